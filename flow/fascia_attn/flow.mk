# ------------------------------------------------------------------
# flow.mk
# Top level synthesis, floorplan and placement targets
# ------------------------------------------------------------------
# make -f flow/fascia_attn/flow.mk top-place, or include this file from
# the repository Makefile. Every stage keeps its database in TOP_RESULTS.

include flow/common/orfs.mk

TOP_WORK       = build/flow/fascia_attn
TOP_CONFIG     = flow/fascia_attn/config.mk
TOP_VARIANT    = base
TOP_RESULTS    = $(TOP_WORK)/results/asap7/fascia_attn/$(TOP_VARIANT)
TOP_LOGS       = $(TOP_WORK)/logs/asap7/fascia_attn/$(TOP_VARIANT)
TOP_REPORTS    = $(TOP_WORK)/reports/asap7/fascia_attn/$(TOP_VARIANT)

# Tile views and netlist from the tile's flow. The LEF is the routed
# tile's once tile-views-final has written it (views/attn_tile.lef), so
# that the top is placed and routed on the abstract that sign-off reads;
# before that (the early placement in CI) it is the placed tile's. The
# placed tile's Liberty loses its clock-tree-path arcs for the top's
# ideal-clock placement. A copy is replaced only when its content
# changes, so that a rerun of the tile's views with equal results
# reopens no top stage.
TILE_PLACED_DIR  ?= build/flow/attn_tile/results/asap7/attn_tile/base
TILE_BUILT_VIEWS ?= build/flow/attn_tile/views
TILE_LEF_SOURCE  ?= $(firstword $(wildcard $(TILE_BUILT_VIEWS)/attn_tile.lef) $(TILE_PLACED_DIR)/attn_tile.lef)
TOP_TILE_DIR     ?= $(TOP_WORK)/tile_placed
TOP_TILE_VIEWS    = $(addprefix $(TOP_TILE_DIR)/,attn_tile.lef attn_tile_slow.lib attn_tile_fast.lib 1_2_yosys.v)

# cp, unless the content is the same
copy_changed = mkdir -p $(@D) && if ! cmp -s $(1) $(2); then cp $(1) $(2); fi

$(TOP_TILE_DIR)/%.lib: $(TILE_PLACED_DIR)/%.lib flow/fascia_attn/tile_views.py
	mkdir -p $(@D)
	python3 flow/fascia_attn/tile_views.py $< $@.new
	$(call copy_changed,$@.new,$@)
	rm -f $@.new

$(TOP_TILE_DIR)/attn_tile.lef: $(TILE_LEF_SOURCE)
	$(call copy_changed,$<,$@)

$(TOP_TILE_DIR)/1_2_yosys.v: $(TILE_PLACED_DIR)/1_2_yosys.v
	$(call copy_changed,$<,$@)

top_orfs = $(call orfs,$(TOP_CONFIG),$(TOP_WORK),$(TOP_VARIANT),TILE_VIEW_DIR=$(TOP_TILE_DIR) $(1))

# From the clock tree on, the top is timed on the routed tile's views,
# clock-tree-path arcs included, one Liberty file a corner.
TOP_BUILT_DIR     = $(TOP_WORK)/tile_built
TOP_BUILT_FILES   = $(addprefix $(TOP_BUILT_DIR)/,attn_tile.lef attn_tile_slow.lib attn_tile_fast.lib 1_2_yosys.v)

$(TOP_BUILT_DIR)/attn_tile_slow.lib: $(TILE_BUILT_VIEWS)/attn_tile_SS.lib
	$(call copy_changed,$<,$@)

$(TOP_BUILT_DIR)/attn_tile_fast.lib: $(TILE_BUILT_VIEWS)/attn_tile_FF.lib
	$(call copy_changed,$<,$@)

$(TOP_BUILT_DIR)/attn_tile_typical.lib: $(TILE_BUILT_VIEWS)/attn_tile_TT.lib
	$(call copy_changed,$<,$@)

$(TOP_BUILT_DIR)/attn_tile.lef: $(TILE_LEF_SOURCE)
	$(call copy_changed,$<,$@)

$(TOP_BUILT_DIR)/1_2_yosys.v: $(TILE_PLACED_DIR)/1_2_yosys.v
	$(call copy_changed,$<,$@)

top_built_orfs = $(call orfs,$(TOP_CONFIG),$(TOP_WORK),$(TOP_VARIANT),TILE_VIEW_DIR=$(TOP_BUILT_DIR) $(1))

.PHONY: top-synth top-floorplan top-place top-cts top-route top-eco top-eco2 top-trim top-fix top-vt top-final top-views top-report top-picture \
  top-early top-elapsed

# ------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------
top-synth: $(TOP_RESULTS)/tile_views.stamp
	$(call top_orfs,synth)

# The synthesized database holds the tile's abstract, and the floorplan is
# sized from the tile's netlist, so a new tile view reopens both.
$(TOP_RESULTS)/tile_views.stamp: $(TOP_TILE_VIEWS)
	rm -f $(TOP_RESULTS)/1_synth.odb
	mkdir -p $(@D)
	touch $@

# ORFS does not follow its hooks, so a change to a floorplan hook removes
# the floorplan database, and every later stage follows.
TOP_FLOORPLAN_HOOKS = $(addprefix flow/fascia_attn/,plan.tcl floorplan.py pins.tcl macros.tcl pdn.tcl) \
  flow/common/scan_swap.tcl
$(TOP_RESULTS)/floorplan_hooks.stamp: $(TOP_FLOORPLAN_HOOKS)
	rm -f $(TOP_RESULTS)/2_1_floorplan.odb
	mkdir -p $(@D)
	touch $@

top-floorplan: top-synth $(TOP_RESULTS)/floorplan_hooks.stamp
	$(call top_orfs,floorplan)

top-place: top-floorplan
	$(call top_orfs,place)
	$(MAKE) --no-print-directory -f flow/fascia_attn/flow.mk top-report top-picture

# The stages below restart from the previous stage's database. They ran
# at 14 threads in run R14 (placement at 8), and the count is pinned so
# that a rebuild repeats them.
top-cts top-route top-eco top-eco2 top-trim top-fix top-vt top-final top-views: ORFS_CORES = 14

top-cts: $(TOP_BUILT_FILES)
	$(call top_built_orfs,do-cts)
	$(MAKE) --no-print-directory -f flow/fascia_attn/flow.mk top-report REPORT_STAGE=4_cts

# Routing: global route, a trial detailed route of one pass, the ECO on
# its extracted wires (clock balance, hold and slew, then the detailed
# route again, flow/fascia_attn/eco.tcl), and fill. top-eco restarts
# from the trial route.
top-route: $(TOP_BUILT_FILES)
	$(call top_built_orfs,do-5_1_grt)
	$(MAKE) --no-print-directory -f flow/fascia_attn/flow.mk top-report REPORT_STAGE=5_1_grt
	$(call top_built_orfs,do-5_2_route DETAILED_ROUTE_END_ITERATION=0)
	cp $(TOP_RESULTS)/5_2_route.odb $(TOP_RESULTS)/5_2_trial.odb
	$(MAKE) --no-print-directory -f flow/fascia_attn/flow.mk top-eco

# Two passes: the second corrects what the first pass's full route moved
# (run R16: clock group means up to 25 ps, hold by 14 ps). top-eco2
# restarts from the first pass.
top-eco: $(TOP_BUILT_FILES)
	$(call top_built_orfs,run RUN_SCRIPT=flow/fascia_attn/eco.tcl RUN_LOG_NAME_STEM=5_2_eco1 \
	  ECO_INPUT=5_2_trial.odb ECO_OUTPUT=5_2_eco1.odb)
	$(MAKE) --no-print-directory -f flow/fascia_attn/flow.mk top-eco2

top-eco2: $(TOP_BUILT_FILES)
	$(call top_built_orfs,run RUN_SCRIPT=flow/fascia_attn/eco.tcl RUN_LOG_NAME_STEM=5_2_eco2 \
	  ECO_INPUT=5_2_eco1.odb ECO_OUTPUT=5_2_eco2.odb)
	$(MAKE) --no-print-directory -f flow/fascia_attn/flow.mk top-trim

# Threshold voltage trim of groups still late, on the routed database
top-trim: $(TOP_BUILT_FILES)
	$(call top_built_orfs,run RUN_SCRIPT=flow/fascia_attn/clock_trim.tcl RUN_LOG_NAME_STEM=5_2_trim \
	  TRIM_INPUT=5_2_eco2.odb TRIM_OUTPUT=5_2_trim.odb)
	$(MAKE) --no-print-directory -f flow/fascia_attn/flow.mk top-fix

# Metal ECO that keeps every untouched wire: the last hold, slew and
# stream port misses (flow/fascia_attn/fix.tcl)
top-fix: $(TOP_BUILT_FILES)
	$(call top_built_orfs,run RUN_SCRIPT=flow/fascia_attn/fix.tcl RUN_LOG_NAME_STEM=5_2_fix \
	  FIX_INPUT=5_2_trim.odb FIX_WIRES=5_2_eco2.odb FIX_OUTPUT=5_2_fix.odb)
	$(MAKE) --no-print-directory -f flow/fascia_attn/flow.mk top-vt

# Faster flavour for the drivers of nets still near the slew limit on
# the metal ECO's route, and named clock cells (flow/fascia_attn/vt_swap.tcl), then fill
top-vt: $(TOP_BUILT_FILES)
	$(call top_built_orfs,run RUN_SCRIPT=flow/fascia_attn/vt_swap.tcl RUN_LOG_NAME_STEM=5_2_vt \
	  VT_INPUT=5_2_fix.odb VT_OUTPUT=5_2_route.odb)
	$(call top_built_orfs,do-5_3_fillcell do-5_route do-5_route.sdc)

top-final: $(TOP_BUILT_FILES)
	$(call top_built_orfs,do-finish)
	$(call top_built_orfs,do-gds)
	$(MAKE) --no-print-directory -f flow/fascia_attn/flow.mk top-report top-picture REPORT_STAGE=6_final

# Hand-off views: the abstract LEF and one Liberty file a corner, each
# corner in a session of its own (see flow/attn_tile/views.tcl).
TOP_VIEWS    = $(TOP_WORK)/views
top_view_run = $(call top_built_orfs,run RUN_SCRIPT=flow/attn_tile/views.tcl RUN_LOG_NAME_STEM=6_views_$(2) \
  VIEW_STAGE=6_final CORNERS=$(1) VIEW_NAME=$(2) VIEW_DIR=$(TOP_VIEWS) VIEW_LEF=$(3))

top-views: $(TOP_BUILT_FILES) $(TOP_BUILT_DIR)/attn_tile_typical.lib
	$(call top_view_run,slow,SS,1)
	$(call top_view_run,typical,TT,0)
	$(call top_view_run,fast,FF,0)
	cp $(TOP_RESULTS)/fascia_attn.lef $(TOP_VIEWS)/fascia_attn.lef

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------
REPORT_STAGE ?= 3_place
top_stage_orfs = $(if $(filter 2_% 3_%,$(REPORT_STAGE)),$(call top_orfs,$(1)),$(call top_built_orfs,$(1)))

# Once the tree is built, the clock arrivals by sink group at SS too.
top-report:
	mkdir -p $(TOP_REPORTS)
	$(call top_stage_orfs,RUN_SCRIPT=flow/fascia_attn/report_timing.tcl RUN_LOG_NAME_STEM=$(REPORT_STAGE)_report_timing REPORT_STAGE=$(REPORT_STAGE) run)
	$(if $(filter 2_% 3_%,$(REPORT_STAGE)),,$(call top_stage_orfs,RUN_SCRIPT=flow/fascia_attn/report_clock.tcl \
	  RUN_LOG_NAME_STEM=$(REPORT_STAGE)_report_clock REPORT_STAGE=$(REPORT_STAGE) CORNERS=slow run))

top-picture:
	$(call top_stage_orfs,RUN_SCRIPT=flow/fascia_attn/picture.tcl RUN_LOG_NAME_STEM=$(REPORT_STAGE)_picture \
	  REPORT_STAGE=$(REPORT_STAGE) run)

top-early:
	signoff run signoff/fascia_attn.toml --early $(TOP_RESULTS)/3_place.odb

top-elapsed:
	$(call top_orfs,elapsed)
