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
        tile-signoff top-signoff own-checks signoff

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
# The tile is built and signed off first, and the top reads its routed
# views. SIGNOFF_ARGS takes --record after a change that moves figures.
SIGNOFF_ARGS ?=

tile-signoff:
	signoff run signoff/attn_tile.toml -j $(JOBS) $(SIGNOFF_ARGS) --out build/signoff/attn_tile.full

top-signoff:
	signoff run signoff/fascia_attn.toml -j $(JOBS) $(SIGNOFF_ARGS) --out build/signoff/fascia_attn.full

# the project's own checks beside sign-off
own-checks: flat-timing flat-clock slvt-share latency-check toggles-check scan-shift-tile scan-shift-top \
  four-state-tile four-state-top power-ratios

# The release run. The tile is built first, beside the RTL-level checks;
# the tile's sign-off then runs beside the top's build, and the scan
# checks of the built netlists beside the top's sign-off. The checks
# that read the sign-off's netlists and parasitics (flat timing and
# clock, SLVT share, power) follow both sign-offs. Both sign-offs run
# with --release (every check, nothing may be open), which compares the
# figures with runs/signoff.csv and cannot write it: after a change that
# moves them, write the record first in a run of its own (make
# top-signoff SIGNOFF_ARGS=--record) and commit it. Every step runs to
# its end even when another fails, and the target fails if any did.
# Each step's log and time go to build/release/.
RELEASE_LOG = build/release

signoff:
	mkdir -p $(RELEASE_LOG)
	date -u +'start %FT%TZ' > $(RELEASE_LOG)/steps.txt
	status=0; \
	step() { local s=$$SECONDS name=$$1; shift; \
	  if $(MAKE) --no-print-directory "$$@" > $(RELEASE_LOG)/$$name.log 2>&1; then r=pass; else r=FAIL; fi; \
	  echo "$$r $$name $$((SECONDS - s)) s $$(date -u +%FT%TZ)" >> $(RELEASE_LOG)/steps.txt; test $$r = pass; }; \
	step rtl-checks -k latency-check toggles-check & rtl=$$!; \
	step tile-build tile-build || status=1; \
	step tile-signoff tile-signoff SIGNOFF_ARGS=--release & tile=$$!; \
	step top-build top-build || status=1; \
	step scan-checks -k scan-shift-tile scan-shift-top four-state-tile four-state-top & scan=$$!; \
	step top-signoff top-signoff SIGNOFF_ARGS=--release || status=1; \
	wait $$rtl || status=1; wait $$tile || status=1; wait $$scan || status=1; \
	step power-ratios power-ratios & power=$$!; \
	step flat-checks -k flat-timing flat-clock slvt-share || status=1; \
	wait $$power || status=1; \
	date -u +'end %FT%TZ' >> $(RELEASE_LOG)/steps.txt; cat $(RELEASE_LOG)/steps.txt; exit $$status

# ------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------
test ci:
	bash scripts/ci.sh
