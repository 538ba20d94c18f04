# ------------------------------------------------------------------
# sdc_slacks.tcl
# Worst slacks by clock pair and by port
# ------------------------------------------------------------------

proc slack_text {seconds} {
    if {abs($seconds) > 1e-3} { return inf }
    return [format %.4f [expr {$seconds * 1e12}]]
}

proc clock_name {clock} {
    if {$clock in {NULL {}}} { return none }
    return [sta::get_name $clock]
}

# {key slack} of the worst path end under each key
proc worst_by {ends key_script} {
    set worst {}
    foreach end $ends {
        set key [apply [list end $key_script] $end]
        set slack [$end slack]
        if {![dict exists $worst $key] || $slack < [dict get $worst $key]} { dict set worst $key $slack }
    }
    return $worst
}

# Lines 'clocks SIDE LAUNCH CAPTURE ROLE SLACK' and 'port SIDE NAME SLACK', in ps
proc write_slacks {file} {
    set lines {}

    # clock pairs
    set ends [find_timing_paths -path_delay min_max -group_path_count 100000000 -endpoint_path_count 1]
    set worst [worst_by $ends {
        list [$end min_max] [clock_name [sta::get_property $end startpoint_clock]] \
            [clock_name [$end target_clk]] [$end check_role]
    }]
    dict for {key slack} $worst { lappend lines "clocks $key [slack_text $slack]" }

    # ports
    foreach port [concat [all_inputs] [all_outputs]] {
        set name [get_full_name $port]
        set side [expr {[sta::port_direction $port] eq "input" ? "-from" : "-to"}]
        set ends [find_timing_paths $side $port -path_delay min_max -group_path_count 1 -endpoint_path_count 1]
        dict for {key slack} [worst_by $ends { $end min_max }] {
            lappend lines "port $key $name [slack_text $slack]"
        }
    }

    set handle [open $file w]
    puts $handle [join [lsort $lines] \n]
    close $handle
}
