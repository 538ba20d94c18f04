# ------------------------------------------------------------------
# checks_power.mk
# Idle and half-rate standard-cell power ratios
# ------------------------------------------------------------------
# Run with make -j2: simulations and STA sessions take one thread each,
# and the simulator build takes two while nothing else runs.

# ------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------
POWER_FLOW_HOME      ?= $(or $(FLOW_HOME),/opt/orfs/flow)
POWER_LIB_DIR        ?= $(POWER_FLOW_HOME)/platforms/asap7/lib/NLDM
# the flow's final netlists and extraction, as the flat checks read them
POWER_TILE_NETLIST   ?= $(TILE_RESULTS)/6_final.v
POWER_TILE_SPEF      ?= $(TILE_RESULTS)/6_final.spef
POWER_TOP_NETLIST    ?= $(TOP_RESULTS)/6_final.v
POWER_TOP_SPEF       ?= $(TOP_RESULTS)/6_final.spef
POWER_TRIAL_ODB      ?= build/flow/fascia_attn/results/asap7/fascia_attn/base/3_place.odb

# Slow corner as the flow's WC corner: SS, 0.63 V, 100 C
POWER_VTS            ?= LVT RVT SLVT
POWER_CELL_LIBS      ?= $(foreach vt,$(POWER_VTS),\
                         $(POWER_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                         $(POWER_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                         $(POWER_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                         $(POWER_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
                         $(POWER_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
POWER_SRAM_LIB       ?= $(POWER_LIB_DIR)/fakeram_256x128.lib
POWER_LIBS           = $(POWER_CELL_LIBS) $(POWER_SRAM_LIB)

# One-cell calibration
POWER_CAL_LIB        ?= $(POWER_LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
POWER_CAL_CELL       ?= INVx1_ASAP7_75t_R

# ------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------
POWER_OUT            ?= build/power/final
POWER_CAL            ?= $(POWER_OUT)/calibration
POWER_IDLE_LIMIT     ?= 0.15
POWER_HALF_LIMIT     ?= 0.60
POWER_MIN_COVERAGE   ?= 0.90
POWER_SEED           ?= 1
POWER_CLK_CORE_NS    ?= 1.111
POWER_PCLK_NS        ?= 10.0
POWER_SIM_TIMEOUT    ?= 5400
POWER_STA_TIMEOUT    ?= 3600
POWER_STA_THREADS    ?= 1
POWER_SCOPE          ?= fascia_attn_activity/bench/dut
POWER_RUNS           := idle halfrate workload
POWER_TB_FILES       := tb/fascia_attn_tb_pkg.sv tb/fascia_attn_tb.sv tb/fascia_attn_activity.sv
POWER_SIM_MODELS     := scripts/power/fakeram_256x128.v scripts/power/activity.vlt

# The tile's flat netlist gives about 420 MB of C++, which compiles in a
# third of the time without optimisation.
POWER_VERILATOR_FLAGS:= --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
                         -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-LATCH -Wno-COMBDLY \
                         --x-initial unique --x-assign unique --coverage-toggle --coverage-underscore \
                         -j 2 -MAKEFLAGS "OPT_FAST=-O0" --output-split 30000 --output-split-cfuncs 3000 \
                         --top-module fascia_attn_activity -o activity -Itb

.PHONY: power-ratios power-trial power-selftest power-trial-selftest power-inputs power-calibration ir-map \
        power-calibration-selftest
.PRECIOUS: $(POWER_OUT)/activity/%.dat $(POWER_OUT)/window/%.saif $(POWER_OUT)/sta/%.log

# ------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------
power-ratios: power-inputs $(POWER_OUT)/ratios.txt

power-calibration: $(POWER_CAL)/calibration.txt

# Placed top without clock tree or parasitics, with the tile's final views
power-trial: build/power/trial/top_place.v
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) power-ratios POWER_OUT=build/power/trial \
	  POWER_TOP_NETLIST=build/power/trial/top_place.v POWER_TOP_SPEF=none

power-trial-selftest: build/power/trial/top_place.v
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) power-selftest POWER_OUT=build/power/trial \
	  POWER_TOP_NETLIST=build/power/trial/top_place.v POWER_TOP_SPEF=none

build/power/trial/top_place.v: $(POWER_TRIAL_ODB) scripts/power/write_trial.tcl
	mkdir -p $(@D)
	POWER_TRIAL_ODB=$(POWER_TRIAL_ODB) POWER_TRIAL_NETLIST=$@.new \
	  openroad -exit -no_init -threads 2 scripts/power/write_trial.tcl > $(@D)/write_trial.log 2>&1
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

power-inputs:
	@missing=0; \
	for file in $(POWER_TILE_NETLIST) $(POWER_TILE_SPEF) $(POWER_TOP_NETLIST) $(POWER_LIBS) $(POWER_CAL_LIB) \
	            $(filter-out none,$(POWER_TOP_SPEF)); do \
	  [ -s $$file ] || { echo "POWER FAIL: missing input $$file"; missing=1; }; \
	done; \
	[ -n "$(POWER_TOP_SPEF)" ] || { echo "POWER FAIL: POWER_TOP_SPEF is empty"; missing=1; }; \
	[ $$missing -eq 0 ]

# ------------------------------------------------------------------
# Models and netlist
# ------------------------------------------------------------------
$(POWER_OUT)/cells.v: scripts/power/cell_models.py $(POWER_CELL_LIBS) | power-inputs
	mkdir -p $(@D)
	python3 -B scripts/power/cell_models.py --output $@ $(POWER_CELL_LIBS)

$(POWER_OUT)/netlist.v: scripts/power/prepare_netlist.py $(POWER_TOP_NETLIST) $(POWER_TILE_NETLIST) | power-inputs
	mkdir -p $(@D)
	python3 -B scripts/power/prepare_netlist.py netlist --top $(POWER_TOP_NETLIST) --tile $(POWER_TILE_NETLIST) \
	  --output $@

$(POWER_OUT)/tile.spef: scripts/power/prepare_netlist.py $(POWER_TILE_SPEF) | power-inputs
	mkdir -p $(@D)
	python3 -B scripts/power/prepare_netlist.py spef --input $(POWER_TILE_SPEF) --output $@

$(POWER_OUT)/top.spef: scripts/power/prepare_netlist.py $(filter-out none,$(POWER_TOP_SPEF)) | power-inputs
	mkdir -p $(@D)
	if [ "$(POWER_TOP_SPEF)" = none ]; then echo none > $@; \
	else python3 -B scripts/power/prepare_netlist.py spef --input $(POWER_TOP_SPEF) --output $@; fi

# ------------------------------------------------------------------
# Units and calibration
# ------------------------------------------------------------------
# $(call power_units,FOLDER,LIBS,CELL_LIB)
power_units = mkdir -p $(1) && \
	python3 -B scripts/power/calibrate.py units --libs $(2) --cell-lib $(3) --cell $(POWER_CAL_CELL) \
	  --clk-core-ns $(POWER_CLK_CORE_NS) --pclk-ns $(POWER_PCLK_NS) --output $(1)/units.tcl

# $(call power_calibrate,FOLDER,LIBS)
power_calibrate = POWER_LIBS="$(2)" POWER_CALIBRATION_DIR=$(1) POWER_UNITS=$(1)/units.tcl timeout 600 \
	sta -no_init -no_splash -threads 1 -exit scripts/power/calibrate.tcl > $(1)/sta.log 2>&1; \
	python3 -B scripts/power/calibrate.py check --expected $(1)/expected.json --log $(1)/sta.log \
	  --output $(1)/calibration.txt

# The STA reads every library before the calibration, as in the power runs,
# so that its command units are the same.
$(POWER_CAL)/calibration.txt: scripts/power/calibrate.py scripts/power/calibrate.tcl $(POWER_LIBS) | power-inputs
	rm -f $@
	$(call power_units,$(@D),$(POWER_LIBS),$(POWER_CAL_LIB))
	$(call power_calibrate,$(@D),$(POWER_LIBS))

# ------------------------------------------------------------------
# Gate-level activity
# ------------------------------------------------------------------
$(POWER_OUT)/sim/activity: $(POWER_OUT)/cells.v $(POWER_OUT)/netlist.v $(POWER_SIM_MODELS) $(POWER_TB_FILES)
	rm -rf $(POWER_OUT)/sim && mkdir -p $(POWER_OUT)/sim
	/usr/bin/time -f "build %e s" -o $(POWER_OUT)/sim/build.time \
	  verilator $(POWER_VERILATOR_FLAGS) --Mdir $(POWER_OUT)/sim/obj scripts/power/activity.vlt \
	  $(POWER_OUT)/cells.v scripts/power/fakeram_256x128.v $(POWER_OUT)/netlist.v $(POWER_TB_FILES) \
	  > $(POWER_OUT)/sim/build.log 2>&1
	cp $(POWER_OUT)/sim/obj/activity $@

# Toggle counts of every net over the run's window
$(POWER_OUT)/activity/%.dat: $(POWER_OUT)/sim/activity
	mkdir -p $(@D)
	rm -f $@ $(@:.dat=.log)
	/usr/bin/time -f "run %e s" -o $(@:.dat=.time) timeout $(POWER_SIM_TIMEOUT) \
	  $(POWER_OUT)/sim/activity +verilator+seed+1 +verilator+coverage+file+$@.part +test=$* +seed=$(POWER_SEED) \
	  +period_ns=$(POWER_CLK_CORE_NS) +power_window=$* > $(@:.dat=.log) 2>&1 || true
	grep -q "^POWER WINDOW PASS $* " $(@:.dat=.log) || \
	  { echo "POWER FAIL: $(@:.dat=.log)"; grep -m3 "FAIL\|ERROR\|Error" $(@:.dat=.log); exit 1; }
	mv $@.part $@

$(POWER_OUT)/window/%.saif: scripts/power/activity_saif.py $(POWER_OUT)/activity/%.dat
	mkdir -p $(@D)
	python3 -B scripts/power/activity_saif.py --counts $(POWER_OUT)/activity/$*.dat \
	  --log $(POWER_OUT)/activity/$*.log --netlist $(POWER_OUT)/netlist.v --scope $(POWER_SCOPE) \
	  --output $@ > $(@:.saif=.log)
	cat $(@:.saif=.log)

# ------------------------------------------------------------------
# Power
# ------------------------------------------------------------------
# $(call power_sta,SAIF,LOG,SCOPE)
power_sta = mkdir -p $(dir $(2)) && \
	POWER_LIBS="$(POWER_LIBS)" POWER_UNITS=$(POWER_CAL)/units.tcl POWER_NETLIST=$(POWER_OUT)/netlist.v POWER_TOP=fascia_attn \
	POWER_TILE=attn_tile POWER_TILE_SPEF=$(POWER_OUT)/tile.spef \
	POWER_TOP_SPEF=$$(grep -qx none $(POWER_OUT)/top.spef || echo $(POWER_OUT)/top.spef) \
	POWER_SCOPE=$(3) POWER_SAIF=$(1) \
	/usr/bin/time -f "sta %e s" -o $(basename $(2)).time timeout $(POWER_STA_TIMEOUT) \
	sta -no_init -no_splash -threads $(POWER_STA_THREADS) -exit scripts/power/power.tcl > $(2).part 2>&1 && \
	mv $(2).part $(2)

$(POWER_OUT)/sta/%.log: scripts/power/power.tcl $(POWER_OUT)/window/%.saif $(POWER_OUT)/netlist.v \
                        $(POWER_OUT)/tile.spef $(POWER_OUT)/top.spef $(POWER_CAL)/calibration.txt
	$(call power_sta,$(POWER_OUT)/window/$*.saif,$@,$(POWER_SCOPE))

$(POWER_OUT)/ratios.txt: scripts/power/ratios.py $(foreach run,$(POWER_RUNS),$(POWER_OUT)/sta/$(run).log) \
                         $(POWER_CAL)/calibration.txt
	python3 -B scripts/power/ratios.py --folder $(POWER_OUT) $(POWER_RATIO_ARGS) --output $@

# ------------------------------------------------------------------
# Self-test
# ------------------------------------------------------------------
POWER_SELF           ?= $(POWER_OUT)/selftest
POWER_RATIO_ARGS     = --idle-limit $(POWER_IDLE_LIMIT) --half-limit $(POWER_HALF_LIMIT) \
                       --min-coverage $(POWER_MIN_COVERAGE) --top-netlist $(POWER_TOP_NETLIST) \
                       --top-spef $(POWER_TOP_SPEF) --tile-netlist $(POWER_TILE_NETLIST) \
                       --calibration $(POWER_CAL)/calibration.txt --clk-core-ns $(POWER_CLK_CORE_NS)

$(POWER_SELF)/swap/sta/idle.log: scripts/power/power.tcl $(POWER_OUT)/window/workload.saif $(POWER_OUT)/netlist.v \
                                 $(POWER_OUT)/tile.spef $(POWER_OUT)/top.spef $(POWER_CAL)/calibration.txt
	$(call power_sta,$(POWER_OUT)/window/workload.saif,$@,$(POWER_SCOPE))

$(POWER_SELF)/scope/sta/idle.log: scripts/power/power.tcl $(POWER_OUT)/window/idle.saif $(POWER_OUT)/netlist.v \
                                  $(POWER_OUT)/tile.spef $(POWER_OUT)/top.spef $(POWER_CAL)/calibration.txt
	$(call power_sta,$(POWER_OUT)/window/idle.saif,$@,fascia_attn_activity/bench)

# Library copies with one unit line changed
POWER_FIRST_LIB      = $(firstword $(POWER_LIBS))
POWER_NS_LIBS        = $(POWER_SELF)/timeunit/first.lib $(wordlist 2,$(words $(POWER_LIBS)),$(POWER_LIBS))
POWER_NOCAP_LIBS     = $(patsubst $(POWER_CAL_LIB),$(POWER_SELF)/nocap/cell.lib,$(POWER_LIBS))

power-calibration-selftest: | power-inputs
	rm -rf $(POWER_SELF)/timeunit $(POWER_SELF)/stale $(POWER_SELF)/nocap
	mkdir -p $(POWER_SELF)/timeunit $(POWER_SELF)/stale $(POWER_SELF)/nocap

	@echo "selftest: first library's time unit changed to 1ns"
	gzip -cdf $(POWER_FIRST_LIB) | sed 's/time_unit : "1ps";/time_unit : "1ns";/' > $(POWER_SELF)/timeunit/first.lib
	grep -q 'time_unit : "1ns";' $(POWER_SELF)/timeunit/first.lib
	$(call power_units,$(POWER_SELF)/timeunit,$(POWER_NS_LIBS),$(POWER_CAL_LIB))
	$(call power_calibrate,$(POWER_SELF)/timeunit,$(POWER_NS_LIBS)) > $(POWER_SELF)/timeunit.log 2>&1
	grep -qx "set power_clk_core_period 1.111" $(POWER_SELF)/timeunit/units.tcl
	grep -q "STA command units: time 1ns" $(POWER_SELF)/timeunit.log
	grep -qx "POWER CALIBRATION PASS internal factor 1" $(POWER_SELF)/timeunit.log

	@echo "selftest: clock periods left in nanoseconds against picosecond units"
	$(call power_units,$(POWER_SELF)/stale,$(POWER_LIBS),$(POWER_CAL_LIB))
	sed -i -e 's/^set power_clk_core_period .*/set power_clk_core_period $(POWER_CLK_CORE_NS)/' \
	  -e 's/^set power_pclk_period .*/set power_pclk_period $(POWER_PCLK_NS)/' $(POWER_SELF)/stale/units.tcl
	! { $(call power_calibrate,$(POWER_SELF)/stale,$(POWER_LIBS)); } > $(POWER_SELF)/stale.log 2>&1
	grep -q "POWER FAIL: calibration: u_clock switching factor 0.001" $(POWER_SELF)/stale.log

	@echo "selftest: calibration library without capacitive_load_unit"
	gzip -cdf $(POWER_CAL_LIB) | sed '/capacitive_load_unit/d' > $(POWER_SELF)/nocap/cell.lib
	! { $(call power_units,$(POWER_SELF)/nocap,$(POWER_NOCAP_LIBS),$(POWER_SELF)/nocap/cell.lib); } \
	  > $(POWER_SELF)/nocap.log 2>&1
	grep -q "POWER FAIL: calibration: .*cell.lib: no capacitive_load_unit" $(POWER_SELF)/nocap.log

	@echo "POWER CALIBRATION SELFTEST PASS: unit change followed, two bad inputs failed"

# Every case must fail, each for its own reason
power-selftest: $(foreach run,$(POWER_RUNS),$(POWER_OUT)/sta/$(run).log) $(POWER_SELF)/swap/sta/idle.log \
                $(POWER_SELF)/scope/sta/idle.log $(POWER_CAL)/calibration.txt power-calibration-selftest
	rm -f $(POWER_SELF)/*.log $(POWER_SELF)/*.dat $(POWER_SELF)/*.saif

	@echo "selftest: missing tile parasitics"
	! $(MAKE) --no-print-directory -j1 -f $(firstword $(MAKEFILE_LIST)) power-ratios \
	  POWER_TILE_SPEF=$(POWER_SELF)/absent.spef > $(POWER_SELF)/missing.log 2>&1
	grep -q "POWER FAIL: missing input $(POWER_SELF)/absent.spef" $(POWER_SELF)/missing.log

	@echo "selftest: empty toggle counts"
	: > $(POWER_SELF)/empty.dat
	! python3 -B scripts/power/activity_saif.py --counts $(POWER_SELF)/empty.dat \
	  --log $(POWER_OUT)/activity/idle.log --netlist $(POWER_OUT)/netlist.v --scope $(POWER_SCOPE) \
	  --output $(POWER_SELF)/empty.saif > $(POWER_SELF)/empty.log 2>&1
	grep -q "no toggle counts" $(POWER_SELF)/empty.log

	@echo "selftest: workload activity read as idle"
	cp $(POWER_OUT)/sta/halfrate.log $(POWER_OUT)/sta/workload.log $(POWER_SELF)/swap/sta/
	! python3 -B scripts/power/ratios.py --folder $(POWER_SELF)/swap $(POWER_RATIO_ARGS) \
	  --output $(POWER_SELF)/swap/ratios.txt > $(POWER_SELF)/swap.log 2>&1
	grep -q "POWER FAIL: idle: .* of full load" $(POWER_SELF)/swap.log

	@echo "selftest: activity scope that matches nothing"
	cp $(POWER_OUT)/sta/halfrate.log $(POWER_OUT)/sta/workload.log $(POWER_SELF)/scope/sta/
	! python3 -B scripts/power/ratios.py --folder $(POWER_SELF)/scope $(POWER_RATIO_ARGS) \
	  --output $(POWER_SELF)/scope/ratios.txt > $(POWER_SELF)/scope.log 2>&1
	grep -q "POWER FAIL: idle: .* pins annotated, below" $(POWER_SELF)/scope.log

	@echo "selftest: ratios without a calibration"
	mkdir -p $(POWER_SELF)/uncalibrated
	! python3 -B scripts/power/ratios.py --folder $(POWER_OUT) $(POWER_RATIO_ARGS) \
	  --calibration $(POWER_SELF)/absent.txt --output $(POWER_SELF)/uncalibrated/ratios.txt \
	  > $(POWER_SELF)/uncalibrated.log 2>&1
	grep -q "POWER FAIL: no passing calibration in $(POWER_SELF)/absent.txt" $(POWER_SELF)/uncalibrated.log

	@echo "selftest: clk_core period read in the wrong time unit"
	mkdir -p $(POWER_SELF)/period/sta
	cp $(POWER_OUT)/sta/halfrate.log $(POWER_OUT)/sta/workload.log $(POWER_SELF)/period/sta/
	sed 's/^POWER CLOCK clk_core .*/POWER CLOCK clk_core $(POWER_CLK_CORE_NS)/' $(POWER_OUT)/sta/idle.log \
	  > $(POWER_SELF)/period/sta/idle.log
	! python3 -B scripts/power/ratios.py --folder $(POWER_SELF)/period $(POWER_RATIO_ARGS) \
	  --output $(POWER_SELF)/period/ratios.txt > $(POWER_SELF)/period.log 2>&1
	grep -q "POWER FAIL: idle: .* clk_core period 0.001111 ns in the STA" $(POWER_SELF)/period.log

	@echo "POWER SELFTEST PASS: all six bad inputs failed, calibration cases as above"

# ------------------------------------------------------------------
# IR drop map
# ------------------------------------------------------------------
# The map of one rail from the sign-off run's voltage file. Macros are
# single nodes there, so their outlines (the floorplan's) are painted
# with their node's drop.
IR_MAP_RUN      ?= build/signoff/fascia_attn.full
IR_MAP_NET      ?= VSS
IR_MAP_OUT      ?= build/power/ir_$(IR_MAP_NET).png
IR_MAP_OUTLINES ?= --outline u_r0/u_ram=2.16,176.256,16.72,84 \
                    --outline u_q0/u_ram=28.88,176.256,16.72,84 \
                    --outline u_k0/u_ram=45.6,176.256,16.72,84 \
                    --outline u_v0/u_ram=72.32,176.256,16.72,84 \
                    --outline u_r1/u_ram=2.16,2.184,16.72,84 \
                    --outline u_q1/u_ram=28.88,2.184,16.72,84 \
                    --outline u_k1/u_ram=45.6,2.184,16.72,84 \
                    --outline u_v1/u_ram=72.32,2.184,16.72,84 \
                    --outline u_tile0=97.296,2.16,80.568,120.42 \
                    --outline u_tile1=181.872,2.16,80.568,120.42 \
                    --outline u_tile2=266.448,2.16,80.568,120.42 \
                    --outline u_tile3=350.976,2.16,80.568,120.42 \
                    --outline u_tile4=97.296,139.86,80.568,120.42 \
                    --outline u_tile5=181.872,139.86,80.568,120.42 \
                    --outline u_tile6=266.448,139.86,80.568,120.42 \
                    --outline u_tile7=350.976,139.86,80.568,120.42

ir-map:
	@mkdir -p $(dir $(IR_MAP_OUT))
	$(PYTHON) -B scripts/power/ir_map.py $(IR_MAP_RUN)/ir/$(IR_MAP_NET).voltage.csv $(IR_MAP_OUT) $(IR_MAP_OUTLINES)
