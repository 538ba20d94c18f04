# ------------------------------------------------------------------
# handoff.mk
# Hand-off folder of the signed-off top
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------
HANDOFF_DIR          ?= build/handoff/fascia_attn
HANDOFF_TOP_RESULTS  ?= $(TOP_RESULTS)
HANDOFF_TOP_VIEWS    ?= $(TOP_VIEWS)
HANDOFF_TOP_SIGNOFF  ?= build/signoff/fascia_attn.full
HANDOFF_TILE_RESULTS ?= $(TILE_RESULTS)
HANDOFF_TILE_VIEWS   ?= $(TILE_BUILT_VIEWS)
HANDOFF_TILE_SIGNOFF ?= build/signoff/attn_tile.full
HANDOFF_POWER        ?= $(POWER_OUT)
HANDOFF_PLATFORM     ?= $(or $(POWER_FLOW_HOME),$(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
HANDOFF_MACROS       ?= fakeram_256x128

# Standalone constraints, written from sign-off's configuration
HANDOFF_SDC_CONFIG   ?= signoff/fascia_attn.toml
HANDOFF_SDC_WORK     ?= build/handoff/fascia_attn.sdc
HANDOFF_SDC_JOBS     ?= 3
HANDOFF_SDC_ARGS     ?=

# Activity of the power-ratio runs, recorded against the sign-off netlists
HANDOFF_ACTIVITY_SUMS ?= scripts/handoff/activity.sha256
HANDOFF_ACTIVITY      = $(foreach run,idle halfrate workload,$(POWER_OUT)/window/$(run).saif)

standalone_sdc = python3 -B scripts/handoff/standalone_sdc.py --work $(HANDOFF_SDC_WORK) --jobs $(HANDOFF_SDC_JOBS)
handoff_sdc_read = --netlist $(HANDOFF_DIR)/top/fascia_attn.v --spef-dir $(HANDOFF_DIR)/top --sdc-dir $(HANDOFF_DIR)/top

handoff_activity = python3 -B scripts/handoff/manifest.py activity --sums $(HANDOFF_ACTIVITY_SUMS) \
	--window "$(POWER_OUT)/window" --top-netlist "$(POWER_TOP_NETLIST)" --tile-netlist "$(POWER_TILE_NETLIST)"

.PHONY: handoff handoff-sdc handoff-sdc-check handoff-sdc-selftest handoff-activity-check handoff-activity-record

# ------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------
handoff: handoff-sdc
	python3 -B scripts/handoff/manifest.py build --output "$(HANDOFF_DIR)" \
	  --top-results "$(HANDOFF_TOP_RESULTS)" --top-views "$(HANDOFF_TOP_VIEWS)" --top-signoff "$(HANDOFF_TOP_SIGNOFF)" \
	  --tile-results "$(HANDOFF_TILE_RESULTS)" --tile-views "$(HANDOFF_TILE_VIEWS)" \
	  --tile-signoff "$(HANDOFF_TILE_SIGNOFF)" --power "$(HANDOFF_POWER)" \
	  --activity-sums "$(HANDOFF_ACTIVITY_SUMS)" --platform "$(HANDOFF_PLATFORM)" \
	  --constraints "$(HANDOFF_SDC_WORK)/standalone" \
	  $(addprefix --macro ,$(HANDOFF_MACROS))

# The repository's SDCs read the sign-off helper and SIGNOFF_MODE. Each
# mode is sourced as sign-off does, one openroad session a corner, and
# OpenSTA writes back what it applied: the hand-off files need neither.
handoff-sdc:
	$(standalone_sdc) write --config $(HANDOFF_SDC_CONFIG) --netlist $(HANDOFF_TOP_RESULTS)/6_final.v \
	  --signoff $(HANDOFF_TOP_SIGNOFF) --flow-home $(FLOW_HOME) $(HANDOFF_SDC_ARGS)

# After make handoff: the delivered files read alone in sta on the
# hand-off's netlist and SPEF, against the sessions that wrote them
handoff-sdc-check:
	$(standalone_sdc) check $(handoff_sdc_read)

# A copy with one port delay moved and one without its case analysis
handoff-sdc-selftest:
	$(standalone_sdc) selftest $(handoff_sdc_read)

# The activity files are rebuilt by the rules of checks_power.mk when
# missing or older than their inputs, in about 25 minutes with make -j2.
# The rules read the working tree's bench, so an uncommitted bench edit
# gives other activity and the check fails.
handoff-activity-check: $(HANDOFF_ACTIVITY)
	$(handoff_activity)

handoff-activity-record: $(HANDOFF_ACTIVITY)
	$(handoff_activity) --record
