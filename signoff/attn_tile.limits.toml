# ------------------------------------------------------------------
# attn_tile.limits.toml
# Sign-off limits of the tile
# ------------------------------------------------------------------
kind = "block"
kit = "asap7"
cells = 56000                         # ceiling, twice the tile's estimate of 28,000

[limits]
ir_drop_pct = 0.8                     # tile's share of the 3% static drop per rail

[power]
corner = "SS"                         # targets are taken at SS 0.63 V 100 C

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[[goal]]
figure = "die_area_um2"               # outline at 58% starting utilization, fixed at RTL freeze
max = 9750
