# ------------------------------------------------------------------
# checks_flat.mk
# Flat timing, clock tree and SLVT share checks
# ------------------------------------------------------------------

.PHONY: flat-timing flat-clock clock-histogram slvt-share flat-selftest flat-trial flat-tile

FLAT_PLATFORM_DIR ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
FLAT_LIB_DIR      ?= $(FLAT_PLATFORM_DIR)/lib/NLDM
FLAT_SRAM_LIB     ?= $(FLAT_LIB_DIR)/fakeram_256x128.lib
FLAT_PYTHON       ?= python3
FLAT_STA          ?= sta -no_init -no_splash -threads 1 -exit
FLAT_MAKE          = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# ------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------
# The flow's final netlists and extraction, so that the checks run beside
# sign-off. Sign-off exports the same netlist and, but for the escaping of
# hierarchy dividers in net names, the same SPEF at every corner (run R20;
# make final-equal compares them after each sign-off).
FLAT_TILE_NETLIST    ?= $(TILE_RESULTS)/6_final.v
FLAT_TOP_NETLIST     ?= $(TOP_RESULTS)/6_final.v
FLAT_TILE_PARASITICS ?= $(TILE_WORK)/parasitics
FLAT_TOP_PARASITICS  ?= $(TOP_WORK)/parasitics
FLAT_CORNER_SPEFS     = $(foreach corner,SS TT FF,$(TILE_WORK)/parasitics/$(corner).spef $(TOP_WORK)/parasitics/$(corner).spef)

$(TILE_WORK)/parasitics/%.spef: $(TILE_RESULTS)/6_final.spef
	mkdir -p $(@D) && ln -sfn $(abspath $<) $@

$(TOP_WORK)/parasitics/%.spef: $(TOP_RESULTS)/6_final.spef
	mkdir -p $(@D) && ln -sfn $(abspath $<) $@
FLAT_TOP_ODB         ?= build/flow/fascia_attn/results/asap7/fascia_attn/base/3_place.odb
FLAT_TILE_VIEW_SS    ?= build/flow/attn_tile/views/attn_tile_SS.lib

FLAT_TOP        ?= fascia_attn
FLAT_NETLISTS   ?= $(FLAT_TOP_NETLIST) $(FLAT_TILE_NETLIST)
FLAT_BLOCK      ?= attn_tile
FLAT_TILES      ?= u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7
FLAT_SDC        ?= constraints/fascia_attn.func.sdc
FLAT_EXTRA_SDC  ?=
FLAT_CLOCK      ?= clk_core
FLAT_STREAM     ?= s_axis_* m_axis_*
FLAT_MACROS     ?= fakeram_256x128
FLAT_OUT        ?= build/flat/signoff

# ------------------------------------------------------------------
# Libraries by corner
# ------------------------------------------------------------------
FLAT_CORNERS ?= SS TT FF
flat_libs = $(foreach vt,RVT LVT SLVT,\
  $(FLAT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(FLAT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(FLAT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(FLAT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(FLAT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) $(FLAT_SRAM_LIB)

# ------------------------------------------------------------------
# Limits
# ------------------------------------------------------------------
# Stream clock latency outside: fixed at SS, this block's own largest
# insertion at the other corners.
FLAT_STREAM_LATENCY_SS ?= 595
FLAT_STREAM_LATENCY_TT ?= insertion
FLAT_STREAM_LATENCY_FF ?= insertion

FLAT_CLOCK_LIMITS ?= --insertion-limit 595 --block-insertion-limit 350 \
                     --shared-path-limit 80 --skew-limit 100 --block-skew-limit 80 --window 550 595
FLAT_SLVT_LIMIT   ?= 32

# one sta session for each corner
flat_session = FLAT_CORNER=$(1) FLAT_LIBS='$(call flat_libs,$(1))' FLAT_TOP=$(FLAT_TOP) \
  FLAT_NETLISTS='$(FLAT_NETLISTS)' FLAT_BLOCK='$(FLAT_BLOCK)' FLAT_BLOCK_INSTANCES='$(FLAT_TILES)' \
  FLAT_TOP_PARASITICS=$(FLAT_TOP_PARASITICS) FLAT_BLOCK_PARASITICS=$(FLAT_TILE_PARASITICS) \
  FLAT_SDC=$(FLAT_SDC) FLAT_EXTRA_SDC='$(FLAT_EXTRA_SDC)' FLAT_MODE=func FLAT_CLOCK=$(FLAT_CLOCK) \
  FLAT_STREAM_PORTS='$(or $(FLAT_STREAM),none)' FLAT_STREAM_LATENCY=$(FLAT_STREAM_LATENCY_$(1)) \
  FLAT_OUT=$(FLAT_OUT)

# ------------------------------------------------------------------
# Flat timing
# ------------------------------------------------------------------
flat-timing: $(FLAT_CORNER_SPEFS)
	@mkdir -p $(FLAT_OUT)
	@failed=0; \
	for corner in $(FLAT_CORNERS); do \
	  rm -f $(FLAT_OUT)/timing_$$corner.txt; \
	  echo "flat timing $$corner: log $(FLAT_OUT)/timing_$$corner.log"; \
	  case $$corner in \
	    SS) $(call flat_session,SS) $(FLAT_STA) scripts/flat/flat_timing.tcl > $(FLAT_OUT)/timing_SS.log 2>&1 ;; \
	    TT) $(call flat_session,TT) $(FLAT_STA) scripts/flat/flat_timing.tcl > $(FLAT_OUT)/timing_TT.log 2>&1 ;; \
	    FF) $(call flat_session,FF) $(FLAT_STA) scripts/flat/flat_timing.tcl > $(FLAT_OUT)/timing_FF.log 2>&1 ;; \
	    *) false ;; \
	  esac || failed=1; \
	  grep -q "^flat timing $$corner: PASS" $(FLAT_OUT)/timing_$$corner.txt 2>/dev/null || failed=1; \
	  grep -h '^Error' $(FLAT_OUT)/timing_$$corner.log; \
	  cat $(FLAT_OUT)/timing_$$corner.txt 2>/dev/null; \
	done; \
	if [ $$failed = 0 ]; then echo "flat timing: PASS"; else echo "flat timing: FAIL"; exit 1; fi

# ------------------------------------------------------------------
# Flat insertion delay and skew
# ------------------------------------------------------------------
# Insertion, shared paths and the port register window are judged at
# the slow corner, balance skew at every corner.
FLAT_CLOCK_SLOW   ?= SS
FLAT_CLOCK_TARGETS = $(addprefix flat-clock-,$(FLAT_CORNERS))
FLAT_BUDGET_ARGS  ?= $(addprefix --block-instance ,$(FLAT_TILES)) $(addprefix --macro ,$(FLAT_MACROS)) \
                     $(if $(FLAT_STREAM),,--no-port-registers)

.PHONY: $(FLAT_CLOCK_TARGETS)

# one session a corner, which make -j can run side by side
$(FLAT_CLOCK_TARGETS): flat-clock-%: $(FLAT_CORNER_SPEFS)
	@mkdir -p $(FLAT_OUT)
	@rm -f $(FLAT_OUT)/clock_tree_$*.tsv $(FLAT_OUT)/port_registers_$*.tsv $(FLAT_OUT)/clock_skew_$*.rpt
	@echo "flat clock $*: log $(FLAT_OUT)/clock_$*.log"
	@$(call flat_session,$*) $(if $(filter $(FLAT_CLOCK_SLOW),$*),,FLAT_STREAM_PORTS=none) \
	  $(FLAT_STA) scripts/flat/flat_clock.tcl > $(FLAT_OUT)/clock_$*.log 2>&1 \
	  || { grep -h '^Error' $(FLAT_OUT)/clock_$*.log; echo "flat clock $*: FAIL"; exit 1; }

flat-clock: $(FLAT_CLOCK_TARGETS)
	@$(FLAT_PYTHON) -B scripts/flat/clock_budget.py \
	  $(foreach corner,$(FLAT_CORNERS),--tree $(corner)=$(FLAT_OUT)/clock_tree_$(corner).tsv \
	    --timer-skew $(corner)=$(FLAT_OUT)/clock_skew_$(corner).rpt) \
	  --slow-corner $(FLAT_CLOCK_SLOW) --port-registers $(FLAT_OUT)/port_registers_$(FLAT_CLOCK_SLOW).tsv \
	  $(FLAT_BUDGET_ARGS) $(FLAT_CLOCK_LIMITS) --report $(FLAT_OUT)/clock_budget.rpt

# Late arrivals at SS by sink group, from flat-clock's files
FLAT_HISTOGRAM ?= $(FLAT_OUT)/clock_histogram.png
FLAT_HISTOGRAM_TITLE ?= clock arrivals by sink group

clock-histogram:
	$(FLAT_PYTHON) -B scripts/flat/clock_histogram.py --tree $(FLAT_OUT)/clock_tree_$(FLAT_CLOCK_SLOW).tsv \
	  --port-registers $(FLAT_OUT)/port_registers_$(FLAT_CLOCK_SLOW).tsv --out $(FLAT_HISTOGRAM) \
	  --title '$(FLAT_HISTOGRAM_TITLE)'

# ------------------------------------------------------------------
# SLVT share
# ------------------------------------------------------------------
FLAT_SLVT_PARTITIONS ?= $(FLAT_BLOCK)=$(FLAT_TILE_NETLIST) $(FLAT_TOP)=$(FLAT_TOP_NETLIST)

slvt-share:
	@mkdir -p $(FLAT_OUT)
	@$(FLAT_PYTHON) -B scripts/flat/slvt_share.py $(addprefix --partition ,$(FLAT_SLVT_PARTITIONS)) \
	  $(addprefix --liberty ,$(call flat_libs,TT)) $(addprefix --macro ,$(FLAT_MACROS)) \
	  --limit $(FLAT_SLVT_LIMIT) --report $(FLAT_OUT)/slvt_share.rpt

# ------------------------------------------------------------------
# Trial and block runs
# ------------------------------------------------------------------
# The placed top has ideal clocks and only an estimated SPEF, so its
# figures show that the scripts run, not where the design stands.
FLAT_TRIAL = build/flat/trial

$(FLAT_TRIAL)/top_place.v: $(FLAT_TOP_ODB) scripts/flat/write_netlist.tcl
	@mkdir -p $(@D)/parasitics
	FLAT_LIBS='$(call flat_libs,SS) $(FLAT_TILE_VIEW_SS)' FLAT_ODB=$< FLAT_NETLIST=$@ \
	  FLAT_SPEF=$(@D)/parasitics/SS.spef FLAT_PLATFORM_DIR=$(FLAT_PLATFORM_DIR) \
	  openroad -threads 1 -no_init -no_splash -exit scripts/flat/write_netlist.tcl > $(@D)/write_netlist.log 2>&1
	cp $(@D)/parasitics/SS.spef $(@D)/parasitics/TT.spef
	cp $(@D)/parasitics/SS.spef $(@D)/parasitics/FF.spef

flat-trial: $(FLAT_TRIAL)/top_place.v
	-$(FLAT_MAKE) flat-timing flat-clock slvt-share FLAT_TOP_NETLIST=$< \
	  FLAT_TOP_PARASITICS=$(FLAT_TRIAL)/parasitics FLAT_OUT=$(FLAT_TRIAL)

# The tile alone, to its own limits
FLAT_TILE_ALONE = FLAT_TOP=attn_tile FLAT_NETLISTS=$(FLAT_TILE_NETLIST) FLAT_BLOCK= FLAT_TILES= FLAT_STREAM= \
  FLAT_TOP_PARASITICS=$(FLAT_TILE_PARASITICS) FLAT_SDC=constraints/attn_tile.func.sdc \
  FLAT_CLOCK_LIMITS='--insertion-limit 350 --skew-limit 80'

flat-tile:
	$(FLAT_MAKE) flat-timing flat-clock $(FLAT_TILE_ALONE) FLAT_OUT=build/flat/tile

# ------------------------------------------------------------------
# Self-test
# ------------------------------------------------------------------
FLAT_SELFTEST = build/flat/selftest

# Each bad input must fail, and for the reason it was made for.
flat_expect_fail = $(FLAT_MAKE) $(1) > $(2).log 2>&1 \
  && { cat $(2).log; echo "flat-selftest: $(1) passed on a bad input"; exit 1; } \
  || { grep -qE '$(3)' $(2).log || { cat $(2).log; echo "flat-selftest: no '$(3)' in $(2).log"; exit 1; }; \
       echo "failed as expected: $$(grep -hE '$(3)' $(2).log | head -n 1)"; }

flat-selftest:
	@rm -rf $(FLAT_SELFTEST) && mkdir -p $(FLAT_SELFTEST)
	@echo "== SLVT share: at the limit passes, one cell beyond fails, a missing netlist fails"
	$(FLAT_PYTHON) -B scripts/flat/swap_vt.py --netlist $(FLAT_TILE_NETLIST) --limit $(FLAT_SLVT_LIMIT) \
	  --at-limit $(FLAT_SELFTEST)/tile_at_limit.v --over-limit $(FLAT_SELFTEST)/tile_over_limit.v
	$(FLAT_MAKE) slvt-share FLAT_OUT=$(FLAT_SELFTEST)/at_limit \
	  FLAT_SLVT_PARTITIONS=attn_tile=$(FLAT_SELFTEST)/tile_at_limit.v
	@$(call flat_expect_fail,slvt-share FLAT_OUT=$(FLAT_SELFTEST)/over_limit \
	  FLAT_SLVT_PARTITIONS=attn_tile=$(FLAT_SELFTEST)/tile_over_limit.v,$(FLAT_SELFTEST)/over_limit,^attn_tile .* FAIL$$)
	@$(call flat_expect_fail,slvt-share FLAT_OUT=$(FLAT_SELFTEST)/missing \
	  FLAT_TOP_NETLIST=$(FLAT_SELFTEST)/absent.v,$(FLAT_SELFTEST)/missing_netlist,absent.v)
	@echo "== clock budget: a clean tree passes, each pushed arrival fails its own figure"
	$(FLAT_PYTHON) -B scripts/flat/selftest_trees.py --out $(FLAT_SELFTEST)/trees
	$(FLAT_PYTHON) -B scripts/flat/clock_budget.py $(foreach corner,SS TT FF,--tree $(corner)=$(FLAT_SELFTEST)/trees/clean.$(corner).tsv) \
	  --port-registers $(FLAT_SELFTEST)/trees/port_registers.tsv $(FLAT_BUDGET_ARGS) $(FLAT_CLOCK_LIMITS) \
	  --report $(FLAT_SELFTEST)/trees/clean.rpt > $(FLAT_SELFTEST)/trees/clean.log
	@for expect in $(FLAT_SELFTEST)/trees/bad_*.expect; do \
	  stem=$${expect%.expect}; expected="$$(cat $$expect)"; \
	  if $(FLAT_PYTHON) -B scripts/flat/clock_budget.py $(foreach corner,SS TT FF,--tree $(corner)=$$stem.$(corner).tsv) \
	      --port-registers $(FLAT_SELFTEST)/trees/port_registers.tsv $(FLAT_BUDGET_ARGS) $(FLAT_CLOCK_LIMITS) \
	      --report $$stem.rpt > $$stem.log 2>&1; then \
	    cat $$stem.log; echo "flat-selftest: $$stem passed"; exit 1; \
	  fi; \
	  grep -F "$$expected" $$stem.log | grep -q FAIL || { cat $$stem.log; echo "flat-selftest: $$stem failed otherwise"; exit 1; }; \
	  echo "failed as expected: $$(grep -F "$$expected" $$stem.log | grep FAIL | head -n 1)"; \
	done
	@echo "== tile alone: a slow root gate fails insertion, slow cells fail setup, a missing SPEF fails"
	@$(call flat_expect_fail,flat-clock $(FLAT_TILE_ALONE) FLAT_EXTRA_SDC=scripts/flat/selftest_late_clock.sdc \
	  FLAT_OUT=$(FLAT_SELFTEST)/late_clock,$(FLAT_SELFTEST)/late_clock,insertion.*FAIL)
	@$(call flat_expect_fail,flat-timing $(FLAT_TILE_ALONE) FLAT_CORNERS=SS \
	  FLAT_EXTRA_SDC=scripts/flat/selftest_slow_cells.sdc FLAT_OUT=$(FLAT_SELFTEST)/slow_cells,$(FLAT_SELFTEST)/slow_cells,^setup .* FAIL)
	@$(call flat_expect_fail,flat-timing $(FLAT_TILE_ALONE) FLAT_CORNERS=SS \
	  FLAT_TOP_PARASITICS=$(FLAT_SELFTEST)/absent FLAT_OUT=$(FLAT_SELFTEST)/missing_spef,$(FLAT_SELFTEST)/missing_spef,missing input: .*absent/SS.spef)
	@$(call flat_expect_fail,flat-clock FLAT_TOP_NETLIST=$(FLAT_SELFTEST)/absent.v \
	  FLAT_OUT=$(FLAT_SELFTEST)/missing_top,$(FLAT_SELFTEST)/missing_top,missing input: .*absent.v)
	@echo "flat-selftest: PASS"
