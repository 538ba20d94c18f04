# ------------------------------------------------------------------
# flat_timing.tcl
# Flat setup and hold with the external stream clock
# ------------------------------------------------------------------

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/flat_load.tcl
source $script_dir/clock_arrival.tcl

set clock [get_clocks [flat_setting FLAT_CLOCK]]
if {$clock eq ""} {
    error "no clock [flat_setting FLAT_CLOCK]"
}

# ------------------------------------------------------------------
# External stream clock
# ------------------------------------------------------------------
# The neighbour's latency is fixed at the slow corner. At the other
# corners it is this block's own largest insertion at that corner,
# measured from the clock pin as the limit is.
set stream_patterns [flat_setting FLAT_STREAM_PORTS]
set stream_latency  [flat_setting FLAT_STREAM_LATENCY]
if {$stream_patterns ne "none" && $stream_latency eq "insertion"} {
    set source [lindex [get_property $clock sources] 0]
    set pin_arrival [lindex [flat_clock_arrival $source $clock] 2]
    set stream_latency ""
    foreach entry [flat_clock_tree $source] {
        set pin [lindex $entry 0]
        if {[flat_active_edge $pin] eq ""} continue
        set late [lindex [flat_clock_arrival $pin $clock] 2]
        if {$late eq ""} continue
        set insertion [expr {$late - $pin_arrival}]
        if {$stream_latency eq "" || $insertion > $stream_latency} {
            set stream_latency $insertion
        }
    }
    if {$stream_latency eq ""} {
        error "no clock arrival at any register"
    }
    set stream_latency [format %.1f $stream_latency]
    puts "flat: largest insertion at $corner $stream_latency ps ([flat_elapsed] s)"
}

if {$stream_patterns ne "none"} {
    set stream_in  [get_ports -filter "direction == input" $stream_patterns]
    set stream_out [get_ports -filter "direction == output" $stream_patterns]
    if {![llength $stream_in] || ![llength $stream_out]} {
        error "no stream ports match $stream_patterns"
    }

    create_clock -name stream_outside -period [get_property $clock period]
    set_clock_latency -source $stream_latency [get_clocks stream_outside]
    # uncertainty as on clk_core in the functional constraints
    set_clock_uncertainty -setup 33 [get_clocks stream_outside]
    set_clock_uncertainty -hold 8 [get_clocks stream_outside]

    # budgets each way: input stream 500 ps, result stream 445 ps
    foreach {pattern budget} {s_axis_* 500 m_axis_* 445} {
        set inputs  [get_ports -quiet -filter "direction == input" $pattern]
        set outputs [get_ports -quiet -filter "direction == output" $pattern]
        if {![llength $inputs] || ![llength $outputs]} {
            error "no input or no output port matches $pattern"
        }
        set_input_delay  -clock stream_outside -max $budget -add_delay $inputs
        set_input_delay  -clock stream_outside -min 0       -add_delay $inputs
        set_output_delay -clock stream_outside -max $budget -add_delay $outputs
        set_output_delay -clock stream_outside -min 0       -add_delay $outputs
    }

    # The SDC's delays on these ports count from the mean arrival on
    # clk_core and can't be unset once they name a reference pin, so
    # their paths are cut here and the outside clock's alone are timed.
    set_false_path -from $clock -through $stream_in
    set_false_path -through $stream_out -to $clock
    puts "flat: stream ports against an outside clock at $stream_latency ps"
}

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------
set report [open $out_dir/timing_$corner.rpt w]
sta::redirect_string_begin
puts "corner $corner, stream clock latency $stream_latency ps"
check_setup -verbose
report_checks -path_delay max -group_path_count 5 -digits 1 -format full_clock_expanded
report_checks -path_delay min -group_path_count 5 -digits 1 -format full_clock_expanded
if {$stream_patterns ne "none"} {
    report_checks -path_delay max -from $stream_in -digits 1 -format full_clock_expanded
    report_checks -path_delay min -from $stream_in -digits 1 -format full_clock_expanded
    report_checks -path_delay max -to $stream_out -digits 1 -format full_clock_expanded
    report_checks -path_delay min -to $stream_out -digits 1 -format full_clock_expanded
}
report_tns -digits 1
puts $report [sta::redirect_string_end]
close $report

# ------------------------------------------------------------------
# Slack
# ------------------------------------------------------------------
proc flat_worst {side args} {
    set ends [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1 {*}$args]
    if {![llength $ends]} { return {} }
    set worst [lindex $ends 0]
    foreach path_end $ends {
        if {[get_property $path_end slack] < [get_property $worst slack]} { set worst $path_end }
    }
    return [list [get_property $worst slack] \
        [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]] \
        [get_name [get_property $worst startpoint_clock]] [get_name [get_property $worst endpoint_clock]]]
}

set figures [list setup max {} hold min {}]
if {$stream_patterns ne "none"} {
    lappend figures stream_in_setup max [list -from $stream_in] stream_in_hold min [list -from $stream_in] \
        stream_out_setup max [list -to $stream_out] stream_out_hold min [list -to $stream_out]
}
set summary [open $out_dir/timing_$corner.txt w]
set failed 0
foreach {label side selection} $figures {
    set worst [flat_worst $side {*}$selection]
    if {![llength $worst]} {
        set line [format "%-18s %s  no path  FAIL" $label $corner]
        set failed 1
    } else {
        lassign $worst slack from to start_clock end_clock
        set verdict [expr {$slack >= 0 ? "PASS" : "FAIL"}]
        set outside_clock [expr {[string match *_in_* $label] ? $start_clock : $end_clock}]
        if {[string match stream_* $label] && $outside_clock ne "stream_outside"} {
            set verdict "FAIL (timed against $outside_clock, not the outside clock)"
        }
        if {$verdict ne "PASS"} { set failed 1 }
        set line [format "%-18s %s %9.1f ps  %s  (%s to %s)" $label $corner $slack $verdict $from $to]
    }
    puts $line
    puts $summary $line
}
set verdict [expr {$failed ? "FAIL" : "PASS"}]
puts $summary "flat timing $corner: $verdict"
close $summary
puts "flat timing $corner: $verdict ([flat_elapsed] s)"
exit $failed
