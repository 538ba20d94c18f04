# ------------------------------------------------------------------
# Makefile
# Fascia-ATTN build, test and sign-off targets
# ------------------------------------------------------------------
# Every target runs from the repository root. build/ holds all results.

SHELL  := /bin/bash
PYTHON ?= python3
JOBS   ?= 8

include flow/attn_tile/Makefile
include flow/fascia_attn/flow.mk
include scripts/checks_activity.mk
include scripts/checks_flat.mk
include scripts/checks_scan.mk
include scripts/checks_power.mk
include scripts/handoff.mk

.PHONY: all test ci model-test cases-check function assertions tile-early-ci top-early-ci \
        floorplan-check floorplan-check-selftest top-floorplan-check place tile-gate top-gate \
        tile-signoff top-signoff own-checks signoff spare-report spare-pictures tile-gate-selftest

all: place

# ------------------------------------------------------------------
# Model and directed cases
# ------------------------------------------------------------------
model-test:
	$(PYTHON) -B -m pytest -p no:cacheprovider -q model/

cases-check:
	rm -rf build/cases && mkdir -p build/cases
	$(PYTHON) -B tests/gen_cases.py --output build/cases
	diff -r -x index.txt tests/cases build/cases && diff tests/cases/index.txt build/cases/index.txt

# ------------------------------------------------------------------
# Function: lock, design rules, bench, coverage and mutants
# ------------------------------------------------------------------
function:
	signoff run signoff/fascia_attn.toml -j $(JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/function

# The bench again with the RTL's assertions compiled in
assertions:
	bash scripts/bench_assert.sh build/signoff/function build/assertions

# ------------------------------------------------------------------
# Placement of both levels
# ------------------------------------------------------------------
place: tile-place tile-views top-place

# ------------------------------------------------------------------
# Early sign-off and floorplan targets
# ------------------------------------------------------------------
tile-early-ci:
	signoff run signoff/attn_tile.toml --early $(TILE_RESULTS)/3_place.odb --out build/signoff/attn_tile.early

top-early-ci:
	signoff run signoff/fascia_attn.toml --early $(TOP_RESULTS)/3_place.odb --out build/signoff/fascia_attn.early

# Open timing setup, illegal placement or macros, floating supplies
tile-gate:
	$(call tile_orfs,8,run RUN_SCRIPT=scripts/placed_gate.tcl RUN_LOG_NAME_STEM=3_gate CORNERS=slow)

top-gate:
	$(call top_orfs,8,run RUN_SCRIPT=scripts/placed_gate.tcl RUN_LOG_NAME_STEM=3_gate CORNERS=slow)

# The gate must fail on a copy of the placed tile with one scan flop
# unclocked, while the spare flops' tied clock pins pass.
tile-gate-selftest:
	mkdir -p build/gate_selftest
	openroad -exit -no_init -python scripts/break_clock.py $(TILE_RESULTS)/3_place.odb build/gate_selftest/unclocked.odb
	! $(MAKE) --no-print-directory tile-gate GATE_ODB=$(CURDIR)/build/gate_selftest/unclocked.odb

floorplan-check:
	openroad -exit -no_init -python scripts/check_floorplan.py tile $(TILE_RESULTS)/3_place.odb $(TILE_RESULTS)/2_floorplan.odb $(TILE_CONFIG)

# The check must fail on a copy with one pin moved off the north edge.
floorplan-check-selftest:
	openroad -exit -no_init -python scripts/break_floorplan.py $(TILE_RESULTS)/3_place.odb build/floorplan_check/broken.odb
	! openroad -exit -no_init -python scripts/check_floorplan.py tile build/floorplan_check/broken.odb $(TILE_RESULTS)/2_floorplan.odb $(TILE_CONFIG)

top-floorplan-check:
	openroad -exit -no_init -python scripts/check_floorplan.py top $(TOP_RESULTS)/3_place.odb $(TOP_RESULTS)/2_floorplan.odb $(TOP_CONFIG) $(TILE_RESULTS)/2_floorplan.odb

# ------------------------------------------------------------------
# Back end and sign-off of both levels
# ------------------------------------------------------------------
# SIGNOFF_ARGS takes --record after a change that moves figures.
SIGNOFF_ARGS ?=

tile-signoff:
	signoff run signoff/attn_tile.toml -j $(JOBS) $(SIGNOFF_ARGS) --out build/signoff/attn_tile.full

top-signoff:
	signoff run signoff/fascia_attn.toml -j $(JOBS) $(SIGNOFF_ARGS) --out build/signoff/fascia_attn.full

# the project's own checks beside sign-off
own-checks: flat-timing flat-clock slvt-share latency-check toggles-check gate-check scan-shift-tile scan-shift-top \
  four-state-tile four-state-top power-ratios

# ------------------------------------------------------------------
# Release checks
# ------------------------------------------------------------------
# The sign-offs and the own checks as the release runs them, each
# stamped with the content of its inputs (flow/common/stage.mk): one
# that passed is not run again until an input changes, and its folder
# and log stay as they were.
RELEASE_LOG    = build/release
RELEASE_STAMPS = $(RELEASE_LOG)/stamps
RELEASE_MAKE  := $(MAKE) --no-print-directory
SIGNOFF_TOOL   = $(shell signoff --version 2>/dev/null)

# $(call release_check,NAME,INPUTS,OUTPUTS,COMMAND)
release_check = $(call stage,$(RELEASE_STAMPS)/$(1).json,$(2),$(3),,$(4))

# Sign-off reads the sources, the specification, the bench's cases,
# the committed views and the record besides the layouts. A run that
# ends OPEN is not stamped.
SIGNOFF_SOURCES = signoff rtl tb constraints designs design.json doc/specification.rst model tests/cases views \
  runs/signoff.csv flow/attn_tile/config.mk flow/fascia_attn/config.mk
TILE_SIGNED     = $(addprefix $(TILE_RESULTS)/,1_2_yosys.v 6_final.odb 6_final.gds) \
  $(addprefix $(TILE_VIEWS)/,attn_tile.lef attn_tile_SS.lib attn_tile_TT.lib attn_tile_FF.lib)
TOP_SIGNED      = $(addprefix $(TOP_RESULTS)/,1_2_yosys.v 6_final.odb 6_final.gds) \
  $(addprefix $(TOP_VIEWS)/,fascia_attn.lef fascia_attn_SS.lib fascia_attn_TT.lib fascia_attn_FF.lib)

# RELEASE_SIGNOFF=--record writes the figures of a run whose flow
# changed them (runs/signoff.csv, to be committed before the release
# run). The mode is part of the stage's command, so a release run after
# it signs off again with --release.
RELEASE_SIGNOFF ?= --release

# The constraints read SIGNOFF_MODE from the environment and then hold
# scan_en at 0, which sign-off wants and the flow must not have: a
# make variable of that name reaches every flow stage, and in run R24 it
# cost the tile its scan_en port buffer and a routable layout.
ifneq ($(origin SIGNOFF_MODE),undefined)
$(error SIGNOFF_MODE is set ($(origin SIGNOFF_MODE)): the constraints would hold scan_en at 0 in every flow stage)
endif

# $(call release_signoff,LEVEL,JOBS,LAYOUT FILES)
release_signoff = $(call stage,$(RELEASE_STAMPS)/signoff_$(1).json,$(SIGNOFF_SOURCES) $(3),\
  build/signoff/$(1).full/report.json,'tools=$(SIGNOFF_TOOL)',\
  signoff run signoff/$(1).toml -j $(2) $(RELEASE_SIGNOFF) --out build/signoff/$(1).full '&&' \
  grep -q '"verdict": "PASS"' build/signoff/$(1).full/report.json)

.PHONY: final-equal final-equal-tile final-equal-top release-tile-signoff release-top-signoff release-latency release-toggles release-gates release-scan-shift-tile \
  release-scan-shift-top release-four-state-tile release-four-state-top release-power release-flat-timing \
  release-flat-clock release-slvt-share

# The tile's sign-off takes 4 jobs, beside the top's 14-thread routing.
release-tile-signoff:
	$(call release_signoff,attn_tile,4,$(TILE_SIGNED))

release-top-signoff:
	$(call release_signoff,fascia_attn,8,$(TILE_SIGNED) $(TOP_SIGNED))

# RTL simulations
release-latency:
	$(call release_check,latency,$(ACTIVITY_SOURCES) design.json scripts/latency scripts/checks_activity.mk,\
	  $(LATENCY_BUILD)/report.txt,$(RELEASE_MAKE) latency-check)

release-gates:
	$(call release_check,gates,$(ACTIVITY_SOURCES) design.json tb/fascia_attn_gates.sv tests/normalizer_gate.sh \
	  scripts/checks_activity.mk,$(GATES_BUILD)/report.txt,$(RELEASE_MAKE) gate-check)

release-toggles:
	$(call release_check,toggles,$(ACTIVITY_SOURCES) design.json scripts/latency scripts/toggles \
	  scripts/checks_activity.mk,$(TOGGLES_BUILD)/report.txt,$(RELEASE_MAKE) toggles-check)

# Scan shift and four-state reset of the built netlists
SCAN_CHECK_INPUTS = scripts/scan_shift scripts/four_state scripts/checks_scan.mk

release-scan-shift-tile:
	$(call release_check,scan_shift_tile,$(SCAN_SHIFT_TILE_NETLIST) $(SCAN_SHIFT_TILE_CHAINS) $(SCAN_CHECK_INPUTS),\
	  build/scan_shift/tile/report.txt,$(RELEASE_MAKE) scan-shift-tile)

release-scan-shift-top:
	$(call release_check,scan_shift_top,$(SCAN_SHIFT_TOP_NETLIST) $(SCAN_SHIFT_TOP_CHAINS) \
	  $(SCAN_SHIFT_TILE_NETLIST) $(SCAN_SHIFT_TILE_CHAINS) $(SCAN_CHECK_INPUTS),\
	  build/scan_shift/top/report.txt,$(RELEASE_MAKE) scan-shift-top)

release-four-state-tile:
	$(call release_check,four_state_tile,$(FOUR_STATE_TILE_NETLIST) $(SCAN_CHECK_INPUTS),\
	  build/four_state/tile/report.txt,$(RELEASE_MAKE) four-state-tile)

release-four-state-top:
	$(call release_check,four_state_top,$(FOUR_STATE_TOP_NETLIST) $(FOUR_STATE_TILE_NETLIST) $(SCAN_CHECK_INPUTS),\
	  build/four_state/top/report.txt,$(RELEASE_MAKE) four-state-top)

# Power ratios on the sign-off netlists and parasitics. Three jobs: the
# simulator build takes two threads, and then the three windows'
# simulations and STA sessions take one each.
release-power:
	$(call release_check,power,$(POWER_TILE_NETLIST) $(POWER_TILE_SPEF) $(POWER_TOP_NETLIST) \
	  $(filter-out none,$(POWER_TOP_SPEF)) $(POWER_TB_FILES) scripts/power scripts/checks_power.mk,\
	  $(POWER_OUT)/ratios.txt,$(RELEASE_MAKE) -j3 power-ratios)

# Flat checks on the final netlists and extraction. Their files in
# FLAT_OUT have names of their own, so they run side by side.
FLAT_CHECK_INPUTS = $(FLAT_NETLISTS) $(TOP_RESULTS)/6_final.spef $(TILE_RESULTS)/6_final.spef $(FLAT_SDC) \
  scripts/flat scripts/checks_flat.mk

release-flat-timing:
	$(call release_check,flat_timing,$(FLAT_CHECK_INPUTS),\
	  $(foreach corner,$(FLAT_CORNERS),$(FLAT_OUT)/timing_$(corner).txt),$(RELEASE_MAKE) flat-timing)

release-flat-clock:
	$(call release_check,flat_clock,$(FLAT_CHECK_INPUTS),$(FLAT_OUT)/clock_budget.rpt,$(RELEASE_MAKE) flat-clock)

release-slvt-share:
	$(call release_check,slvt_share,$(FLAT_NETLISTS) scripts/flat scripts/checks_flat.mk,\
	  $(FLAT_OUT)/slvt_share.rpt,$(RELEASE_MAKE) slvt-share)

# The flow's final netlist and SPEF of each level against sign-off's export
final-equal: final-equal-tile final-equal-top

final-equal-tile:
	python3 -B scripts/final_equal.py $(TILE_RESULTS) build/signoff/attn_tile.full

final-equal-top:
	python3 -B scripts/final_equal.py $(TOP_RESULTS) build/signoff/fascia_attn.full

# ------------------------------------------------------------------
# Release run
# ------------------------------------------------------------------
# The tile is placed first, beside the RTL checks. The tile's clock
# tree, routing and views then run beside the top's synthesis,
# floorplan and placement, which read the placed tile's views. The
# top's clock tree waits for the routed tile's views, and the tile's
# sign-off runs beside the top's back end. The scan checks, flat timing
# and clock, SLVT share and power read the flow's final netlists and
# extraction and run beside the top's sign-off; final-equal then shows
# that sign-off read the same netlists and parasitics.
#
# Both sign-offs run with --release (every check, nothing may be open),
# which compares the figures with runs/signoff.csv and cannot write it:
# after a change that moves them, write the record first in a run of its
# own (make top-signoff SIGNOFF_ARGS=--record) and commit it. Every step
# runs to its end even when another fails, and the target fails if any
# did. Each step's log and time go to build/release/, and a step that
# runs again appends to its log.
#
# Every stage and check is stamped with the content of its inputs, so
# make signoff after an interruption or a change runs only what is out
# of date. make -n signoff lists every step's commands in turn.
RELEASE_DRY = $(findstring n,$(firstword -$(MAKEFLAGS)))

signoff:
	mkdir -p $(RELEASE_LOG)
	$(if $(RELEASE_DRY),:,date -u +'start %FT%TZ' >> $(RELEASE_LOG)/steps.txt)
	status=0; \
	$(if $(RELEASE_DRY),\
	step() { echo "== step $$1"; shift; $(MAKE) --no-print-directory "$$@"; }; background=false,\
	step() { local s=$$SECONDS name=$$1; shift; \
	  echo "== $$* at $$(date -u +%FT%TZ)" >> $(RELEASE_LOG)/$$name.log; \
	  if $(MAKE) --no-print-directory "$$@" >> $(RELEASE_LOG)/$$name.log 2>&1; then r=pass; else r=FAIL; fi; \
	  echo "$$r $$name $$((SECONDS - s)) s $$(date -u +%FT%TZ)" >> $(RELEASE_LOG)/steps.txt; test $$r = pass; }; \
	background=true); \
	later() { if $$background; then "$$@" & else "$$@"; fi; }; \
	later step rtl-checks -k release-latency release-toggles release-gates; rtl=$$!; \
	step tile-place -j3 tile-place tile-views || status=1; \
	later step tile-build -j5 tile-build; tile=$$!; \
	step top-place -j2 top-place || status=1; \
	wait $$tile || status=1; \
	later step tile-signoff release-tile-signoff; tile_signoff=$$!; \
	step top-build -j5 top-build || status=1; \
	later step scan-checks -k release-scan-shift-tile release-scan-shift-top release-four-state-tile \
	  release-four-state-top; scan=$$!; \
	later step power-ratios release-power; power=$$!; \
	later step flat-checks -k -j3 release-flat-timing release-flat-clock release-slvt-share; flat=$$!; \
	step top-signoff release-top-signoff || status=1; \
	wait $$rtl || status=1; wait $$tile_signoff || status=1; wait $$scan || status=1; \
	wait $$power || status=1; wait $$flat || status=1; \
	step final-equal -k final-equal || status=1; \
	$(if $(RELEASE_DRY),exit 0,\
	date -u +'end %FT%TZ' >> $(RELEASE_LOG)/steps.txt; cat $(RELEASE_LOG)/steps.txt; exit $$status)

# ------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------
# Counts by kind and shares of each level's final database, and the
# placed layouts with the spares marked
SPARE_STAGE ?= 6_final

spare-report:
	mkdir -p build/spares
	openroad -exit -no_init -python scripts/spare_report.py $(TILE_RESULTS)/$(SPARE_STAGE).odb \
	  $(TOP_RESULTS)/$(SPARE_STAGE).odb > build/spares/report.log 2>&1
	grep -v '^\[\|^OpenROAD\|license\|^Features' build/spares/report.log | tee build/spares/report.txt

spare-pictures:
	mkdir -p build/spares
	STAGE_ODB=$(TILE_RESULTS)/3_place.odb PICTURE=build/spares/attn_tile_spares.png PICTURE_WIDTH=600 \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init -gui flow/common/spare_picture.tcl > build/spares/tile.log 2>&1
	STAGE_ODB=$(TOP_RESULTS)/3_place.odb PICTURE=build/spares/fascia_attn_spares.png PICTURE_WIDTH=1600 \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init -gui flow/common/spare_picture.tcl > build/spares/top.log 2>&1

# ------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------
test ci:
	bash scripts/ci.sh
