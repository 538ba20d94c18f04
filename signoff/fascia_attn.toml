# ------------------------------------------------------------------
# fascia_attn.toml
# Sign-off configuration of the top level
# ------------------------------------------------------------------
include = "signoff/fascia_attn.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/fascia_attn/results/asap7/fascia_attn/base/1_2_yosys.v"
odb   = "build/flow/fascia_attn/results/asap7/fascia_attn/base/6_final.odb"
gds   = "build/flow/fascia_attn/results/asap7/fascia_attn/base/6_final.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/fascia_attn.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fascia_attn.shift.sdc"]

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "attn_tile"
lef  = "build/flow/attn_tile/views/attn_tile.lef"
gds  = "build/flow/attn_tile/results/asap7/attn_tile/base/6_final.gds"
lib  = { slow = "build/flow/attn_tile/views/attn_tile_SS.lib", typical = "build/flow/attn_tile/views/attn_tile_TT.lib", fast = "build/flow/attn_tile/views/attn_tile_FF.lib" }

# ------------------------------------------------------------------
# Port budgets in shift mode, drivers and loads
# ------------------------------------------------------------------
# The locked budgets hold the functional mode; shift keeps the same
# stream and APB budgets, and scan takes half the 10 ns period.
[[timing.port]]
name      = "s_axis_*"
modes     = ["shift"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name      = "m_axis_*"
modes     = ["shift"]
input_ns  = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name      = "apb_*"
modes     = ["shift"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after floorplan and stitched after placement"

# ------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc.cfg_ack", "u_cdc.cfg_req", "u_cdc.shadow_valid", "u_cdc.status_ack", "u_cdc.status_req"]
reason = "request and acknowledge of the configuration and status handshakes, and the shadow's valid level, each through a two-flop attn_sync"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
to     = ["u_core_reset.u_stage0", "u_core_reset.u_stage1"]
modes  = ["func"]
reason = "asserted asynchronously, released through the two-stage core reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
to     = ["u_apb_reset.u_stage0", "u_apb_reset.u_stage1"]
modes  = ["func"]
reason = "asserted asynchronously, released through the two-stage APB reset synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc.status_hold"]
to     = ["u_cdc.status_busy", "u_cdc.status_errors", "u_cdc.status_rows"]
reason = "the core's status snapshot is held while the request is raised, and the APB side loads it on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc.cfg_hold"]
to     = ["u_cdc.shadow_scale", "u_cdc.shadow_window"]
reason = "the APB side holds the window and scale through the handshake, and the core loads its shadow on the synchronized request"

# ------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["apb_prdata[17]", "apb_prdata[18]", "apb_prdata[19]", "apb_prdata[20]", "apb_prdata[21]", "apb_prdata[23]",
          "apb_prdata[24]", "apb_prdata[27]", "apb_prdata[28]", "apb_prdata[29]", "apb_prdata[31]"]
reason = "no register has a field above bit 16, and these bits are 0 in the ID value 0x46410100 as well"

[[allow]]
what   = "unread_input"
names  = ["apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]",
          "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]",
          "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the widest writable field (SCALE) ends at bit 15, so the upper half of a write is unused"

# ------------------------------------------------------------------
# Committed hand-off views
# ------------------------------------------------------------------
# Copies of the views that make top-views writes (flow/attn_tile/views.tcl)
[[rebuilt]]
committed = "views/fascia_attn/*.lef"
built     = "build/flow/fascia_attn/views/*.lef"

[[rebuilt]]
committed = "views/fascia_attn/*.lib"
built     = "build/flow/fascia_attn/views/*.lib"
