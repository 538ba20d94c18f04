# ------------------------------------------------------------------
# orfs.mk
# ORFS invocation shared by the level Makefiles
# ------------------------------------------------------------------
# Run from the repository root, with every path relative to it.

FLOW_HOME    ?= /opt/orfs/flow
ORFS_CORES   ?= 8
ORFS_SEED     = 1

# DFFHQx4 has no scan twin, so flops must map to DFFHQN, and flops
# stay RVT. The platform overwrites DONT_USE_CELLS, so the list goes
# on make's command line.
ORFS_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL

# $(call orfs,CONFIG,WORK_HOME,VARIANT,TARGETS AND SETTINGS)
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(1) WORK_HOME=$(2) FLOW_VARIANT=$(3) \
  NUM_CORES=$(ORFS_CORES) OR_SEED=$(ORFS_SEED) DONT_USE_CELLS='$(ORFS_DONT_USE)' $(4)
