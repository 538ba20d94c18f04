// ------------------------------------------------------------------
// activity.vlt
// Simulator settings for the gate-level activity runs
// ------------------------------------------------------------------
`verilator_config

// testbench state
coverage_off -file "*fascia_attn_tb*"
coverage_off -file "*fascia_attn_activity.sv"
