# ------------------------------------------------------------------
# flow.mk
# Top level flow targets, run from the repository root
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
TILE_PLACED_LEF  ?= build/flow/attn_tile/views_placed/attn_tile.lef
TILE_LEF_SOURCE  ?= $(firstword $(wildcard $(TILE_BUILT_VIEWS)/attn_tile.lef) $(TILE_PLACED_LEF))
TOP_TILE_DIR     ?= $(TOP_WORK)/tile_placed
TOP_TILE_VIEWS    = $(addprefix $(TOP_TILE_DIR)/,attn_tile.lef attn_tile_slow.lib attn_tile_fast.lib 1_2_yosys.v)

# The tile's files come from its own targets. A missing one stops the
# top here, and make -n lists the top's stages all the same.
$(TILE_PLACED_DIR)/%:
	@echo "$@ is missing: build the tile first"; exit 1

$(TILE_BUILT_VIEWS)/%:
	@echo "$@ is missing: build the tile first"; exit 1

$(TILE_PLACED_LEF):
	@echo "$@ is missing: build the tile first"; exit 1

# cp, unless the content is the same. The copies are made on every call
# and keep their date when equal, since the stages follow content.
copy_changed = mkdir -p $(@D) && if ! cmp -s $(1) $(2); then cp $(1) $(2); fi

.PHONY: top-copies-always
top-copies-always:

$(TOP_TILE_DIR)/%.lib: $(TILE_PLACED_DIR)/%.lib flow/fascia_attn/tile_views.py top-copies-always
	mkdir -p $(@D)
	python3 flow/fascia_attn/tile_views.py $< $@.new
	$(call copy_changed,$@.new,$@)
	rm -f $@.new

$(TOP_TILE_DIR)/attn_tile.lef: $(TILE_LEF_SOURCE) top-copies-always
	$(call copy_changed,$<,$@)

$(TOP_TILE_DIR)/1_2_yosys.v: $(TILE_PLACED_DIR)/1_2_yosys.v top-copies-always
	$(call copy_changed,$<,$@)

# From the clock tree on, the top is timed on the routed tile's views,
# clock-tree-path arcs included, one Liberty file a corner.
TOP_BUILT_DIR     = $(TOP_WORK)/tile_built
TOP_BUILT_FILES   = $(addprefix $(TOP_BUILT_DIR)/,attn_tile.lef attn_tile_slow.lib attn_tile_fast.lib 1_2_yosys.v)
TOP_BUILT_TYPICAL = $(TOP_BUILT_DIR)/attn_tile_typical.lib

$(TOP_BUILT_DIR)/attn_tile_slow.lib: $(TILE_BUILT_VIEWS)/attn_tile_SS.lib top-copies-always
	$(call copy_changed,$<,$@)

$(TOP_BUILT_DIR)/attn_tile_fast.lib: $(TILE_BUILT_VIEWS)/attn_tile_FF.lib top-copies-always
	$(call copy_changed,$<,$@)

$(TOP_BUILT_TYPICAL): $(TILE_BUILT_VIEWS)/attn_tile_TT.lib top-copies-always
	$(call copy_changed,$<,$@)

$(TOP_BUILT_DIR)/attn_tile.lef: $(TILE_LEF_SOURCE) top-copies-always
	$(call copy_changed,$<,$@)

$(TOP_BUILT_DIR)/1_2_yosys.v: $(TILE_PLACED_DIR)/1_2_yosys.v top-copies-always
	$(call copy_changed,$<,$@)

# $(call top_orfs,THREADS,TARGETS AND SETTINGS), on the placed or the routed tile
top_orfs       = $(call orfs,$(TOP_CONFIG),$(TOP_WORK),$(TOP_VARIANT),$(1),TILE_VIEW_DIR=$(TOP_TILE_DIR) $(2))
top_built_orfs = $(call orfs,$(TOP_CONFIG),$(TOP_WORK),$(TOP_VARIANT),$(1),TILE_VIEW_DIR=$(TOP_BUILT_DIR) $(2))

.PHONY: top-synth top-floorplan top-placed top-place top-cts top-grt top-trial top-route top-eco top-trim \
  top-post-eco top-vt top-post-eco2 top-fill top-final top-gds top-views top-views-SS top-views-TT top-views-FF top-build \
  top-report top-picture top-report-place top-report-cts top-report-grt top-report-final top-early top-elapsed

# ------------------------------------------------------------------
# Stage inputs
# ------------------------------------------------------------------
# Every stage reads the configuration, the constraints, the wire model
# and ORFS itself, and the tile's views, besides its own scripts and
# the database before it.
TOP_OBJECTS  = $(TOP_WORK)/objects/asap7/fascia_attn/$(TOP_VARIANT)
TOP_STAMPS   = $(TOP_RESULTS)/stamps
TOP_RTL      = $(sort $(wildcard rtl/*.sv))
TOP_COMMON   = $(TOP_CONFIG) flow/common/synth.mk constraints/fascia_attn.func.sdc flow/fascia_attn/layer_rc.tcl \
  $(ORFS_INPUTS)
top_result   = $(addprefix $(TOP_RESULTS)/,$(1))

# $(call top_stage,NAME,INPUTS,OUTPUTS,COMMAND)
top_stage = $(call stage,$(TOP_STAMPS)/$(1).json,$(TOP_COMMON) $(2),$(3),'tools=$(STAGE_TOOLS)',$(4))

# ------------------------------------------------------------------
# Synthesis, floorplan and placement
# ------------------------------------------------------------------
# These read the placed tile's views alone, so they can run beside the
# tile's clock tree and routing. Placement runs at 8 threads.
top-synth: $(TOP_TILE_VIEWS)
	$(call top_stage,synth,$(TOP_RTL) flow/common/synth.tcl $(TOP_TILE_VIEWS),\
	  $(call top_result,1_1_yosys_canonicalize.rtlil 1_2_yosys.v 1_2_yosys.sdc 1_synth.odb 1_synth.sdc),\
	  $(call top_orfs,8,do-yosys-canonicalize do-yosys do-1_synth))

top-floorplan: top-synth
	$(call top_stage,floorplan,$(call top_result,1_synth.odb 1_synth.sdc 1_2_yosys.v) $(TOP_TILE_VIEWS) \
	  $(addprefix flow/fascia_attn/,plan.tcl floorplan.py pins.tcl macros.tcl pdn.tcl) flow/common/scan_swap.tcl \
	  flow/common/dont_use.tcl,\
	  $(call top_result,2_1_floorplan.odb 2_1_floorplan.sdc 2_2_floorplan_macro.odb 2_3_floorplan_tapcell.odb \
	    2_4_floorplan_pdn.odb 2_floorplan.odb 2_floorplan.sdc) $(TOP_OBJECTS)/fascia_attn.plan.tcl,\
	  $(call top_orfs,8,do-floorplan))

top-placed: top-floorplan
	$(call top_stage,place,$(call top_result,2_floorplan.odb 2_floorplan.sdc) $(TOP_TILE_VIEWS) \
	  $(TOP_OBJECTS)/fascia_attn.plan.tcl flow/fascia_attn/pins.tcl flow/common/connect_supplies.tcl \
	  flow/common/spares.tcl flow/common/spares.mk flow/fascia_attn/scan_stitch.tcl,\
	  $(call top_result,3_1_place_gp_skip_io.odb 3_2_place_iop.odb 3_3_place_gp.odb 3_4_place_resized.odb \
	    3_5_place_dp.odb 3_place.odb 3_place.sdc 3_scan_chains.txt),\
	  $(call top_orfs,8,do-place))

top-place: top-placed top-report-place

# ------------------------------------------------------------------
# Clock tree and routing
# ------------------------------------------------------------------
# These read the routed tile's views and run at 14 threads, as in run
# R14 and since, so that a rebuild repeats them.
top-cts: top-placed $(TOP_BUILT_FILES)
	$(call top_stage,cts,$(call top_result,3_place.odb 3_place.sdc) $(TOP_BUILT_FILES) \
	  $(addprefix flow/fascia_attn/,clock_tree.tcl post_cts.tcl clock_balance.tcl) flow/common/post_cts.tcl,\
	  $(call top_result,4_1_cts.odb 4_cts.odb 4_cts.sdc),\
	  $(call top_built_orfs,14,do-cts))

# Routing: global route, a trial detailed route of one pass, the ECO
# pass on its extracted wires (clock balance, hold and slew, then the
# detailed route again, flow/fascia_attn/eco.tcl), the trim, the
# post-route ECO, the flavour swap, the post-route ECO again and fill.
top-grt: top-cts
	$(call top_stage,grt,$(call top_result,4_cts.odb 4_cts.sdc) $(TOP_BUILT_FILES),\
	  $(call top_result,5_1_grt.odb 5_1_grt.sdc route.guide),\
	  $(call top_built_orfs,14,do-5_1_grt))

# The trial route is kept as 5_2_trial.odb, since the flavour swap
# writes 5_2_route.odb.
top-trial: top-grt
	$(call top_stage,trial,$(call top_result,5_1_grt.odb 5_1_grt.sdc route.guide) $(TOP_BUILT_FILES),\
	  $(call top_result,5_2_trial.odb),\
	  $(call top_built_orfs,14,do-5_2_route DETAILED_ROUTE_END_ITERATION=0) '&&' \
	  cp $(TOP_RESULTS)/5_2_route.odb $(TOP_RESULTS)/5_2_trial.odb)

# One ECO pass on the trial route: clock balance, hold and slew, then a
# full route. It writes its extraction to eco_after.spef, which the trim
# and the post-route ECO read. The post-route ECO balances the clock
# groups again on the routed wires, where a second pass with its own full
# route did so until run R20.
top-eco: top-trial
	$(call top_stage,eco1,$(call top_result,5_2_trial.odb 5_1_grt.sdc route.guide) $(TOP_BUILT_FILES) \
	  flow/fascia_attn/eco.tcl flow/fascia_attn/clock_groups.tcl flow/fascia_attn/corner_spef.tcl,\
	  $(call top_result,5_2_eco1.odb) $(TOP_OBJECTS)/eco_after.spef,\
	  $(call top_built_orfs,14,run RUN_SCRIPT=flow/fascia_attn/eco.tcl RUN_LOG_NAME_STEM=5_2_eco1 \
	    ECO_INPUT=5_2_trial.odb ECO_OUTPUT=5_2_eco1.odb))

# Threshold voltage trim of groups still late, on the routed database
top-trim: top-eco
	$(call top_stage,trim,$(call top_result,5_2_eco1.odb 5_1_grt.sdc) $(TOP_OBJECTS)/eco_after.spef \
	  $(TOP_BUILT_FILES) flow/fascia_attn/clock_trim.tcl flow/fascia_attn/corner_spef.tcl,\
	  $(call top_result,5_2_trim.odb),\
	  $(call top_built_orfs,14,run RUN_SCRIPT=flow/fascia_attn/clock_trim.tcl RUN_LOG_NAME_STEM=5_2_trim \
	    TRIM_INPUT=5_2_eco1.odb TRIM_OUTPUT=5_2_trim.odb))

# Post-route ECO on the trimmed database (flow/fascia_attn/fix.tcl): the
# last hold, slew and stream port misses, with cells placed and the
# changed nets routed again. Input port nets whose loads lie farther
# than FIX_PORT_REACH um from the pin are routed at double spacing (the
# scan inputs, 31 to 35 um, run R25).
#
# TOP_FIX_ROUTE chooses the route. 'local' (the default since run R28)
# routes only the changed nets, the kept signal nets with M1 or M2 metal
# over a new, resized or moved cell and those in the guides of changed
# nets with a non-default rule, in a scratch design of the region within
# LOCAL_HALO um of their guides that holds every other wire as fixed
# shapes (local_cut.py, local_route.tcl at 8 threads, local_splice.py),
# and keeps every other wire; it sets FIX_REROUTE=local over config.mk's
# value. 'signal' routes every signal net again and keeps the clock wires,
# as release 1.0.1 did (run R27: 1,909 s against 1,195 s).
TOP_FIX_ROUTE ?= local
TOP_LOCAL_DIR  = $(TOP_OBJECTS)/local_route
LOCAL_HALO     = 10
LOCAL_BLOAT    = 0.054
# $(call top_fix_command,INPUT,WIRES,SPEF,STEM,OUTPUT,AFTER,LOCAL_DIR):
# one round of the post-route ECO on INPUT, whose wires are those of
# WIRES, extracted in SPEF; STEM names its logs and files, AFTER the
# extraction that it writes of OUTPUT.
top_fix_settings = FIX_INPUT=$(1) FIX_WIRES=$(2) FIX_SPEF=$(3) FIX_AFTER=$(6) FIX_PORT_REACH=20

ifeq ($(TOP_FIX_ROUTE),signal)
top_fix_scripts =
top_fix_command = $(call top_built_orfs,14,run RUN_SCRIPT=flow/fascia_attn/fix.tcl RUN_LOG_NAME_STEM=5_2_$(4) \
  $(top_fix_settings) FIX_OUTPUT=$(5))
else ifeq ($(TOP_FIX_ROUTE),local)
top_fix_scripts = $(addprefix flow/fascia_attn/,local_try.sh local_retry.py local_near.py local_cut.py local_route.tcl local_splice.py)
top_fix_command = \
  $(call top_built_orfs,14,run RUN_SCRIPT=flow/fascia_attn/fix.tcl RUN_LOG_NAME_STEM=5_2_$(4) \
    $(top_fix_settings) FIX_REROUTE=local FIX_EDITED=5_2_$(4)_edited.odb) '&&' \
  bash flow/fascia_attn/local_try.sh $(7) $(TOP_LOGS)/5_2_$(4)_route.log \
    $(call top_result,5_2_$(4)_edited.odb $(1) 5_2_$(4)_edited.changed 5_2_$(4)_edited.guide) \
    $(LOCAL_HALO) $(LOCAL_BLOAT) -- \
  $(call top_built_orfs,8,run RUN_SCRIPT=flow/fascia_attn/local_route.tcl RUN_LOG_NAME_STEM=5_2_$(4)_route \
    LOCAL_DIR=$(7)) '&&' \
  openroad -exit -no_init -python flow/fascia_attn/local_splice.py $(call top_result,5_2_$(4)_edited.odb) \
    $(7) $(call top_result,$(1)) $(LOCAL_HALO) $(call top_result,5_2_$(4)_spliced.odb) '&&' \
  $(call top_built_orfs,14,run RUN_SCRIPT=flow/fascia_attn/fix.tcl RUN_LOG_NAME_STEM=5_2_$(4)_finish \
    $(top_fix_settings) FIX_SPLICED=5_2_$(4)_spliced.odb FIX_OUTPUT=$(5))
else
$(error TOP_FIX_ROUTE is '$(TOP_FIX_ROUTE)', not signal or local)
endif

top_fix_inputs = $(TOP_BUILT_FILES) flow/fascia_attn/fix.tcl flow/fascia_attn/clock_groups.tcl $(top_fix_scripts) \
  $(addprefix flow/fascia_attn/,corner_spef.tcl eco_constraints.tcl)

top-post-eco: top-trim
	$(call top_stage,post_eco,$(call top_result,5_2_trim.odb 5_2_eco1.odb 5_1_grt.sdc) $(TOP_OBJECTS)/eco_after.spef \
	  $(top_fix_inputs),\
	  $(call top_result,5_2_fix.odb) $(TOP_OBJECTS)/fix_after.spef,\
	  $(call top_fix_command,5_2_trim.odb,5_2_eco1.odb,eco_after.spef,fix,5_2_fix.odb,fix_after.spef,$(TOP_LOCAL_DIR)))

# Faster flavour for the drivers of nets still near the slew limit on
# the post-route ECO's route (flow/fascia_attn/vt_swap.tcl)
top-vt: top-post-eco
	$(call top_stage,vt,$(call top_result,5_2_fix.odb 5_1_grt.sdc) $(TOP_OBJECTS)/fix_after.spef \
	  $(TOP_BUILT_FILES) flow/fascia_attn/vt_swap.tcl flow/fascia_attn/clock_groups.tcl \
	  $(addprefix flow/fascia_attn/,corner_spef.tcl eco_constraints.tcl),\
	  $(call top_result,5_2_vt.odb),\
	  $(call top_built_orfs,14,run RUN_SCRIPT=flow/fascia_attn/vt_swap.tcl RUN_LOG_NAME_STEM=5_2_vt \
	    VT_INPUT=5_2_fix.odb VT_OUTPUT=5_2_vt.odb))

# The post-route ECO's second round, on the threshold-voltage stage's
# database with the first round's extraction (see fix.tcl); it writes
# 5_2_route.odb, which fill reads.
top-post-eco2: top-vt
	$(call top_stage,post_eco2,$(call top_result,5_2_vt.odb 5_2_fix.odb 5_1_grt.sdc) $(TOP_OBJECTS)/fix_after.spef \
	  $(top_fix_inputs),\
	  $(call top_result,5_2_route.odb) $(TOP_OBJECTS)/fix2_after.spef,\
	  $(call top_fix_command,5_2_vt.odb,5_2_fix.odb,fix_after.spef,fix2,5_2_route.odb,fix2_after.spef,$(TOP_LOCAL_DIR)2))

top-fill: top-post-eco2
	$(call top_stage,fill,$(call top_result,5_2_route.odb 5_1_grt.sdc) $(TOP_BUILT_FILES),\
	  $(call top_result,5_3_fillcell.odb 5_route.odb 5_route.sdc),\
	  $(call top_built_orfs,14,do-5_3_fillcell do-5_route do-5_route.sdc))

top-route: top-fill top-report-grt

top-final: top-fill
	$(call top_stage,final,$(call top_result,5_route.odb 5_route.sdc) $(TOP_BUILT_FILES),\
	  $(call top_result,6_1_fill.odb 6_1_fill.sdc 6_final.odb 6_final.sdc 6_final.def 6_final.v 6_final.spef),\
	  $(call top_built_orfs,14,do-finish))

# The tile's layout goes into the top's GDS.
top-gds: top-final
	$(call top_stage,gds,$(call top_result,6_final.odb 6_final.def) $(TILE_PLACED_DIR)/6_final.gds,\
	  $(call top_result,6_1_merged.gds 6_final.gds),\
	  $(call top_built_orfs,14,do-gds))

# ------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------
# The abstract LEF and one Liberty file a corner, each corner in a
# session of its own (see flow/attn_tile/views.tcl).
TOP_VIEWS = $(TOP_WORK)/views

# $(call top_view_stage,CORNER,NAME,LEF)
top_view_stage = $(call top_stage,views_$(2),$(call top_result,6_final.odb 6_final.spef) $(TOP_BUILT_FILES) \
  $(TOP_BUILT_TYPICAL) $(VIEW_SCRIPTS) $(if $(filter 1,$(3)),$(call top_result,6_final.gds) flow/common/edge_width.py),\
  $(TOP_VIEWS)/fascia_attn_$(2).lib $(TOP_VIEWS)/fascia_attn_$(2)_late.lib $(call top_result,fascia_attn_views_$(2).sdc) \
    $(if $(filter 1,$(3)),$(call top_result,fascia_attn.lef) $(TOP_VIEWS)/fascia_attn.lef),\
  $(call top_built_orfs,14,run RUN_SCRIPT=flow/attn_tile/views.tcl RUN_LOG_NAME_STEM=6_views_$(2) \
    VIEW_STAGE=6_final CORNERS=$(1) VIEW_NAME=$(2) VIEW_DIR=$(TOP_VIEWS) VIEW_LEF=$(3)) \
  $(if $(filter 1,$(3)),'&&' cp $(TOP_RESULTS)/fascia_attn.lef $(TOP_VIEWS)/fascia_attn.lef '&&' \
    $(EDGE_WIDTH) $(TOP_VIEWS)/fascia_attn.lef $(call top_result,6_final.gds) $(ORFS_PLATFORM_DIR)/KLayout/asap7.lyt))

top-views: top-views-SS top-views-TT top-views-FF

# The SS session rewrites the results folder's LEF, which the GDS merge
# reads, so it waits for the merge.
top-views-SS: top-final top-gds $(TOP_BUILT_TYPICAL)
	$(call top_view_stage,slow,SS,1)

top-views-TT: top-final $(TOP_BUILT_TYPICAL)
	$(call top_view_stage,typical,TT,0)

top-views-FF: top-final $(TOP_BUILT_TYPICAL)
	$(call top_view_stage,fast,FF,0)

# Reports run beside the next stage in a make -j build.
top-build: top-place top-report-cts top-route top-gds top-report-final top-views

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------
# Once the tree is built, the clock arrivals by sink group at SS too.
# Reports only read the database, at 4 threads.
REPORT_STAGE ?= 3_place
report_placed = $(filter 2_% 3_%,$(1))
top_any_orfs  = $(if $(call report_placed,$(1)),$(call top_orfs,4,$(2)),$(call top_built_orfs,4,$(2)))
top_timing    = $(call top_any_orfs,$(1),RUN_SCRIPT=flow/fascia_attn/report_timing.tcl \
  RUN_LOG_NAME_STEM=$(1)_report_timing REPORT_STAGE=$(1) run)
top_clock     = $(call top_any_orfs,$(1),RUN_SCRIPT=flow/fascia_attn/report_clock.tcl \
  RUN_LOG_NAME_STEM=$(1)_report_clock REPORT_STAGE=$(1) CORNERS=slow run)
top_picture   = $(call top_any_orfs,$(1),RUN_SCRIPT=flow/fascia_attn/picture.tcl RUN_LOG_NAME_STEM=$(1)_picture \
  REPORT_STAGE=$(1) run)

# $(call top_report_stage,STAGE,PICTURE)
top_report_stage = $(call top_stage,report_$(1),$(call top_result,$(1).odb $(1).sdc \
    $(if $(filter 6_final,$(1)),6_final.spef)) $(if $(call report_placed,$(1)),$(TOP_TILE_VIEWS),$(TOP_BUILT_FILES)) \
  $(addprefix flow/fascia_attn/,report_timing.tcl report_clock.tcl picture.tcl corner_spef.tcl),\
  $(TOP_REPORTS)/$(1)_timing.rpt $(if $(call report_placed,$(1)),,$(TOP_REPORTS)/$(1)_slow_clock_groups.rpt) \
    $(if $(2),$(TOP_WORK)/fascia_attn_$(1).png),\
  $(call top_timing,$(1)) $(if $(call report_placed,$(1)),,'&&' $(call top_clock,$(1))) \
    $(if $(2),'&&' $(call top_picture,$(1))))

top-report-place: top-placed
	$(call top_report_stage,3_place,1)

top-report-cts: top-cts
	$(call top_report_stage,4_cts,)

top-report-grt: top-grt
	$(call top_report_stage,5_1_grt,)

top-report-final: top-final
	$(call top_report_stage,6_final,1)

# Any stage by hand, without a stamp
top-report:
	mkdir -p $(TOP_REPORTS)
	$(call top_timing,$(REPORT_STAGE))
	$(if $(call report_placed,$(REPORT_STAGE)),,$(call top_clock,$(REPORT_STAGE)))

top-picture:
	$(call top_picture,$(REPORT_STAGE))

top-early:
	signoff run signoff/fascia_attn.toml --early $(TOP_RESULTS)/3_place.odb

top-elapsed:
	$(call top_orfs,1,elapsed)
