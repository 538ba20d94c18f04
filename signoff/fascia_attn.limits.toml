# ------------------------------------------------------------------
# fascia_attn.limits.toml
# Sign-off limits of the top level
# ------------------------------------------------------------------
kind = "block"
kit = "asap7"
cells = 28000                         # ceiling, twice the top's own estimate of 14,000

[limits]
ir_drop_pct = 2.2                     # top's share of the 3% static drop per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"                         # targets are taken at SS 0.63 V 100 C
macro_mw.fakeram_256x128 = 3.0        # each SRAM in IR analysis

[timing]
max_delay_ns = 1.111                  # crossings and asynchronous inputs, one clk_core period

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "pclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.port]]
name = "s_axis_*"                     # input stream, across a channel
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "m_axis_*"                     # result stream, to the vector unit
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[goal]]
figure = "bench_row_cycles"           # FIGURE row_cycles of the sustained workload, full causal window
max = 4400

[[goal]]
figure = "die_area_um2"               # outline at 52% flat starting utilization, fixed at RTL freeze
max = 114400
