# ------------------------------------------------------------------
# checks_activity.mk
# Group latency and operand toggle checks
# ------------------------------------------------------------------

.PHONY: latency-check latency-selftest toggles-check toggles-selftest

ACTIVITY_PYTHON ?= python3

ACTIVITY_DESIGN := $(shell $(ACTIVITY_PYTHON) -c 'import json, glob; \
  print(" ".join(f for p in json.load(open("design.json"))["files"] for f in sorted(glob.glob(p))))' 2>/dev/null)

ACTIVITY_SOURCES := scripts/latency/sram_model.sv scripts/latency/icg_cell.sv scripts/latency/reset_flop_cell.sv \
  $(ACTIVITY_DESIGN) tb/fascia_attn_tb_pkg.sv tb/fascia_attn_tb.sv tb/fascia_attn_trace.sv

# Trace depth 1 keeps only the wrapper's probes in the dump.
ACTIVITY_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -j 2 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
  --x-initial unique --x-assign unique --trace --trace-depth 1 \
  --top-module fascia_attn_trace -o trace_bench

ACTIVITY_TRACE := bash scripts/latency/trace_run.sh

# ------------------------------------------------------------------
# Group latency
# ------------------------------------------------------------------
LATENCY_BUILD   := build/latency
LATENCY_COLUMNS := 16 8
LATENCY_RUNS    := workload windows
LATENCY_LIMIT   := 44
LATENCY_TRACES  := $(foreach columns,$(LATENCY_COLUMNS),$(foreach run,$(LATENCY_RUNS),$(LATENCY_BUILD)/c$(columns)/$(run).vcd))

$(LATENCY_BUILD)/c%/obj/trace_bench: $(ACTIVITY_SOURCES)
	@test -n "$(ACTIVITY_DESIGN)" || { echo "no design files from design.json"; exit 1; }
	mkdir -p $(LATENCY_BUILD)/c$*
	$(ACTIVITY_VERILATOR) -DATTN_COLUMNS=$* -DATTN_TRACE_LATENCY --Mdir $(LATENCY_BUILD)/c$*/obj \
	  $(ACTIVITY_SOURCES) >$(LATENCY_BUILD)/c$*/verilate.log 2>&1 \
	  || { tail -20 $(LATENCY_BUILD)/c$*/verilate.log; exit 1; }

latency-check: $(foreach columns,$(LATENCY_COLUMNS),$(LATENCY_BUILD)/c$(columns)/obj/trace_bench)
	set -e; for columns in $(LATENCY_COLUMNS); do for run in $(LATENCY_RUNS); do \
	  $(ACTIVITY_TRACE) $(LATENCY_BUILD)/c$$columns/obj/trace_bench $$run $(LATENCY_BUILD)/c$$columns/$$run.vcd; \
	done; done
	$(ACTIVITY_PYTHON) -B scripts/latency/group_latency.py --limit $(LATENCY_LIMIT) $(LATENCY_TRACES) \
	  >$(LATENCY_BUILD)/report.txt; status=$$?; cat $(LATENCY_BUILD)/report.txt; exit $$status

# One group of the workload made one cycle late, and the trace cut in
# half, must both fail, while the untouched trace passes.
LATENCY_SELFTEST := $(LATENCY_BUILD)/selftest

latency-selftest: $(LATENCY_BUILD)/c16/obj/trace_bench
	$(ACTIVITY_TRACE) $< workload $(LATENCY_SELFTEST)/workload.vcd
	$(ACTIVITY_PYTHON) -B scripts/latency/group_latency.py --limit $(LATENCY_LIMIT) $(LATENCY_SELFTEST)/workload.vcd
	$(ACTIVITY_PYTHON) -B scripts/latency/late_group.py --limit $(LATENCY_LIMIT) \
	  $(LATENCY_SELFTEST)/workload.vcd $(LATENCY_SELFTEST)/late.vcd
	! $(ACTIVITY_PYTHON) -B scripts/latency/group_latency.py --limit $(LATENCY_LIMIT) \
	  $(LATENCY_SELFTEST)/late.vcd >$(LATENCY_SELFTEST)/late.txt
	cat $(LATENCY_SELFTEST)/late.txt
	grep -q "ERROR row .*: $$(($(LATENCY_LIMIT) + 1)) cycles, above $(LATENCY_LIMIT)" $(LATENCY_SELFTEST)/late.txt
	head -n $$(($$(wc -l <$(LATENCY_SELFTEST)/workload.vcd) / 2)) $(LATENCY_SELFTEST)/workload.vcd \
	  >$(LATENCY_SELFTEST)/cut.vcd
	cp $(LATENCY_SELFTEST)/workload.log $(LATENCY_SELFTEST)/cut.log
	! $(ACTIVITY_PYTHON) -B scripts/latency/group_latency.py --limit $(LATENCY_LIMIT) \
	  $(LATENCY_SELFTEST)/cut.vcd >$(LATENCY_SELFTEST)/cut.txt
	cat $(LATENCY_SELFTEST)/cut.txt
	grep -q "ERROR trace holds [0-9]* cycles, the bench ran" $(LATENCY_SELFTEST)/cut.txt
	rm -f $(LATENCY_SELFTEST)/late.vcd $(LATENCY_SELFTEST)/cut.vcd
	@echo "latency-selftest: the late group and the cut trace failed"

# ------------------------------------------------------------------
# Operand toggles
# ------------------------------------------------------------------
TOGGLES_BUILD   := build/toggles
TOGGLES_COLUMNS := 16 8
TOGGLES_RUNS    := workload windows protocol backpressure
TOGGLES_TRACES  := $(foreach columns,$(TOGGLES_COLUMNS),$(foreach run,$(TOGGLES_RUNS),$(TOGGLES_BUILD)/c$(columns)/$(run).vcd))

$(TOGGLES_BUILD)/c%/obj/trace_bench: $(ACTIVITY_SOURCES)
	@test -n "$(ACTIVITY_DESIGN)" || { echo "no design files from design.json"; exit 1; }
	mkdir -p $(TOGGLES_BUILD)/c$*
	$(ACTIVITY_VERILATOR) -DATTN_COLUMNS=$* -DATTN_TRACE_TOGGLES --Mdir $(TOGGLES_BUILD)/c$*/obj \
	  $(ACTIVITY_SOURCES) >$(TOGGLES_BUILD)/c$*/verilate.log 2>&1 \
	  || { tail -20 $(TOGGLES_BUILD)/c$*/verilate.log; exit 1; }

toggles-check: $(foreach columns,$(TOGGLES_COLUMNS),$(TOGGLES_BUILD)/c$(columns)/obj/trace_bench)
	set -e; for columns in $(TOGGLES_COLUMNS); do for run in $(TOGGLES_RUNS); do \
	  $(ACTIVITY_TRACE) $(TOGGLES_BUILD)/c$$columns/obj/trace_bench $$run $(TOGGLES_BUILD)/c$$columns/$$run.vcd; \
	done; done
	$(ACTIVITY_PYTHON) -B scripts/toggles/operand_toggles.py $(TOGGLES_TRACES) \
	  >$(TOGGLES_BUILD)/report.txt; status=$$?; cat $(TOGGLES_BUILD)/report.txt; exit $$status

# One operand bit flipped after a masked slot, and the trace cut in
# half, must both fail, while the untouched trace passes.
TOGGLES_SELFTEST := $(TOGGLES_BUILD)/selftest

toggles-selftest: $(TOGGLES_BUILD)/c8/obj/trace_bench
	$(ACTIVITY_TRACE) $< windows $(TOGGLES_SELFTEST)/c8/windows.vcd
	$(ACTIVITY_PYTHON) -B scripts/toggles/operand_toggles.py $(TOGGLES_SELFTEST)/c8/windows.vcd
	$(ACTIVITY_PYTHON) -B scripts/toggles/flip_operand.py \
	  $(TOGGLES_SELFTEST)/c8/windows.vcd $(TOGGLES_SELFTEST)/c8/flipped.vcd
	! $(ACTIVITY_PYTHON) -B scripts/toggles/operand_toggles.py \
	  $(TOGGLES_SELFTEST)/c8/flipped.vcd >$(TOGGLES_SELFTEST)/flipped.txt
	cat $(TOGGLES_SELFTEST)/flipped.txt
	grep -q "ERROR .*: 1 operand bit toggles" $(TOGGLES_SELFTEST)/flipped.txt
	head -n $$(($$(wc -l <$(TOGGLES_SELFTEST)/c8/windows.vcd) / 2)) $(TOGGLES_SELFTEST)/c8/windows.vcd \
	  >$(TOGGLES_SELFTEST)/c8/cut.vcd
	cp $(TOGGLES_SELFTEST)/c8/windows.log $(TOGGLES_SELFTEST)/c8/cut.log
	! $(ACTIVITY_PYTHON) -B scripts/toggles/operand_toggles.py \
	  $(TOGGLES_SELFTEST)/c8/cut.vcd >$(TOGGLES_SELFTEST)/cut.txt
	cat $(TOGGLES_SELFTEST)/cut.txt
	grep -q "ERROR trace holds [0-9]* cycles, the bench ran" $(TOGGLES_SELFTEST)/cut.txt
	rm -f $(TOGGLES_SELFTEST)/c8/flipped.vcd $(TOGGLES_SELFTEST)/c8/cut.vcd
	@echo "toggles-selftest: the flipped bit and the cut trace failed"

# ------------------------------------------------------------------
# Normalizer clock gate
# ------------------------------------------------------------------
# Every bench run with each tile's normalizer gate judged from the tile
# pins, and the self-test on a copy with u_tile0's first slot enable
# stuck at 0, which must fail.
.PHONY: gate-check gate-selftest

GATES_BUILD := build/gates

gate-check:
	mkdir -p $(GATES_BUILD)
	bash tests/normalizer_gate.sh $(GATES_BUILD)/c16 > $(GATES_BUILD)/c16.log 2>&1 \
	  || { tail -20 $(GATES_BUILD)/c16.log; exit 1; }
	COLUMNS=8 bash tests/normalizer_gate.sh $(GATES_BUILD)/c8 > $(GATES_BUILD)/c8.log 2>&1 \
	  || { tail -20 $(GATES_BUILD)/c8.log; exit 1; }
	tail -n 1 $(GATES_BUILD)/c16.log $(GATES_BUILD)/c8.log > $(GATES_BUILD)/report.txt
	cat $(GATES_BUILD)/report.txt

gate-selftest:
	bash tests/normalizer_gate.sh --selftest $(GATES_BUILD)/selftest
