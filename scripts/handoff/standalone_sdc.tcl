# ------------------------------------------------------------------
# standalone_sdc.tcl
# One mode and corner's constraints as sign-off applied them
# ------------------------------------------------------------------
# Run by standalone_sdc.py in openroad, with its settings in STANDALONE_*.

proc setting {name} { return $::env(STANDALONE_$name) }

# ------------------------------------------------------------------
# Design as sign-off loads it
# ------------------------------------------------------------------
# Sign-off's timing session reads one corner's Liberty, the final
# database and that corner's SPEF, then its clock helper, and times the
# layout with the tree built.
suppress_message STA 1212
foreach lib [setting LIBS] { read_liberty $lib }
read_db [setting ODB]

# The SPEF of a flat layout carries the divider '|', since a slash is
# part of an instance name there.
proc read_parasitics {} {
    set spef [setting SPEF]
    if {$spef eq ""} return
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    read_spef $spef
    sta::set_path_divider /
}
read_parasitics

source [setting HELPER]
set ::clock_tree_built 1

# ------------------------------------------------------------------
# Sign-off's overrides
# ------------------------------------------------------------------
# Sign-off drops a clock latency set on a pin and a load on a supply
# port. Neither appears in the project's SDCs today; the same
# overrides keep the written file equal to what sign-off timed.
rename ::sta::set_clock_latency_cmd ::sta::sdc_clock_latency_cmd
proc ::sta::set_clock_latency_cmd {clock pin args} {
    if {$pin eq "NULL"} { sdc_clock_latency_cmd $clock $pin {*}$args }
}
foreach command {port_ext_pin_cap port_ext_wire_cap} {
    rename ::sta::set_$command ::sta::sdc_$command
    proc ::sta::set_$command {port args} [format {
        if {[port_direction $port] ni {power ground}} { sdc_%s $port {*}$args }
    } $command]
}

# ------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------
dict for {name value} [setting VARS] {
    set ::$name $value
    set ::env($name) $value
}
set here [pwd]
cd [setting ROOT]
foreach file [setting SDC] { source $file }
cd $here

foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_parasitics

# ------------------------------------------------------------------
# Results
# ------------------------------------------------------------------
set out [setting OUT]
write_sdc -no_timestamp -digits 6 $out/applied.sdc

# reference pins that at_mean_arrival chose
set handle [open $out/reference_pins.txt w]
foreach key [lsort [array names ::clock_arrival::chosen *]] {
    puts $handle [join [split $key ,] " "]
}
close $handle

# clk_core and pclk share no period within the search's limit, which
# the crossings' bound covers
suppress_message STA 1010
source [file join [file dirname [info script]] sdc_slacks.tcl]
write_slacks $out/slacks.txt
puts "units [sta::unit_scale_abbrev_suffix time] [sta::unit_scale_abbrev_suffix capacitance]"
