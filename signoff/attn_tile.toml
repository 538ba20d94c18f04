# ------------------------------------------------------------------
# attn_tile.toml
# Sign-off configuration of the tile
# ------------------------------------------------------------------
include = "signoff/attn_tile.limits.toml"
design  = "designs/attn_tile.json"

[files]
synth = "build/flow/attn_tile/results/asap7/attn_tile/base/1_2_yosys.v"
odb   = "build/flow/attn_tile/results/asap7/attn_tile/base/6_final.odb"
gds   = "build/flow/attn_tile/results/asap7/attn_tile/base/6_final.gds"

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------
# The tile is tested in the top's bench, whose SRAMs need their model.
[[macro]]
name = "fakeram_256x128"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/attn_tile.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/attn_tile.shift.sdc"]

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after floorplan and stitched after placement"

# ------------------------------------------------------------------
# Pin budgets
# ------------------------------------------------------------------
# The top's side of every tile pin takes 55% of the period.
[[timing.port]]
name       = "*"
input_pct  = [0, 55]
output_pct = [0, 55]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 4

# ------------------------------------------------------------------
# Committed hand-off views
# ------------------------------------------------------------------
# Copies of the views that make tile-views-final writes
[[rebuilt]]
committed = "views/attn_tile/*.lef"
built     = "build/flow/attn_tile/views/*.lef"

[[rebuilt]]
committed = "views/attn_tile/*.lib"
built     = "build/flow/attn_tile/views/*.lib"
