# ------------------------------------------------------------------
# standalone_check.tcl
# Hand-off constraint file read alone in OpenSTA
# ------------------------------------------------------------------
# Run by standalone_sdc.py in sta, with its settings in STANDALONE_*.

proc setting {name} { return $::env(STANDALONE_$name) }

if {[array names ::env SIGNOFF_*] ne ""} {
    error "the session must not see [array names ::env SIGNOFF_*]"
}

# ------------------------------------------------------------------
# Design as an integrator loads it
# ------------------------------------------------------------------
suppress_msg 1212
foreach lib [setting LIBS] { read_liberty $lib }
read_verilog [setting NETLIST]
link_design [setting TOP]

read_sdc -echo [setting SDC]
if {[info commands at_mean_arrival] ne "" || [info exists ::clock_tree_built]} {
    error "[setting SDC] loads the sign-off helper"
}
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The SPEF's divider is '|', and the netlist's flat names hold '/' as
# escaped characters, which OpenSTA's Verilog reader matches with its own
# divider: switched to '|', 217,749 SPEF names went unfound at SS (run R35).
set spef [setting SPEF]
if {$spef ne ""} {
    read_spef $spef
}

# ------------------------------------------------------------------
# Results
# ------------------------------------------------------------------
set out [setting OUT]
write_sdc -no_timestamp -digits 6 $out/applied.sdc
source [file join [file dirname [info script]] sdc_slacks.tcl]
write_slacks $out/slacks.txt
