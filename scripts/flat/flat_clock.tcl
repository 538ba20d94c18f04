# ------------------------------------------------------------------
# flat_clock.tcl
# Flat clock tree arrivals and stream port registers
# ------------------------------------------------------------------

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/flat_load.tcl
source $script_dir/clock_arrival.tcl

set clock  [get_clocks [flat_setting FLAT_CLOCK]]
set source [lindex [get_property $clock sources] 0]
if {$clock eq "" || $source eq ""} {
    error "no clock [flat_setting FLAT_CLOCK] with a source pin"
}

# ------------------------------------------------------------------
# Tree and arrivals
# ------------------------------------------------------------------
set tree [flat_clock_tree $source]
set tree_file [open $out_dir/clock_tree_$corner.tsv w]
puts $tree_file [join {pin parent kind cell transition early_ps late_ps} "\t"]
set sink_count 0
foreach entry $tree {
    lassign $entry pin parent
    set arrival [flat_clock_arrival $pin $clock]
    set kind node
    set active ""
    if {$parent eq ""} {
        set kind source
    } else {
        set active [flat_active_edge $pin]
    }
    if {$active ne "" && [flat_drives_clock $pin]} {
        set kind divider
    } elseif {$active ne ""} {
        set kind [expr {$arrival ne "" && $active ne [lindex $arrival 0] ? "inverted_sink" : "sink"}]
        incr sink_count
    }
    set cell [expr {$parent eq "" ? "port" : [get_property [$pin instance] ref_name]}]
    if {$arrival eq ""} {
        set arrival {- - -}
    } else {
        lset arrival 1 [format %.3f [lindex $arrival 1]]
        lset arrival 2 [format %.3f [lindex $arrival 2]]
    }
    set parent_name [expr {$parent eq "" ? "" : [get_full_name $parent]}]
    puts $tree_file [join [list [get_full_name $pin] $parent_name $kind $cell {*}$arrival] "\t"]
}
close $tree_file
puts "flat: [llength $tree] clock pins, $sink_count sinks ([flat_elapsed] s)"

# ------------------------------------------------------------------
# Stream port registers
# ------------------------------------------------------------------
# FLAT_STREAM_PORTS=none at the corners that judge no window
set register_file [open $out_dir/port_registers_$corner.tsv w]
puts $register_file [join {instance side} "\t"]
set stream_patterns [flat_setting FLAT_STREAM_PORTS]
if {$stream_patterns ne "none"} {
    set stream_in  [get_ports -filter "direction == input" $stream_patterns]
    set stream_out [get_ports -filter "direction == output" $stream_patterns]
    if {![llength $stream_in] || ![llength $stream_out]} {
        error "no stream ports match $stream_patterns"
    }
    # one path to each endpoint reached from the ports, and from each
    # startpoint that reaches them
    set found {}
    foreach path_end [find_timing_paths -path_delay max -from $stream_in \
                          -group_path_count 100000 -endpoint_path_count 1] {
        set pin [get_property $path_end endpoint]
        if {[$pin is_top_level_port]} continue
        dict set found [get_full_name [$pin instance]] capture 1
    }
    foreach path_end [find_timing_paths -path_delay max -to $stream_out \
                          -group_path_count 100000 -endpoint_path_count 100000 -unique_paths_to_endpoint] {
        set pin [get_property $path_end startpoint]
        if {[$pin is_top_level_port]} continue
        dict set found [get_full_name [$pin instance]] launch 1
    }
    dict for {instance sides} $found {
        foreach side [dict keys $sides] { puts $register_file "$instance\t$side" }
    }
    puts "flat: [dict size $found] stream port registers"
}
close $register_file

# ------------------------------------------------------------------
# Timer's own figures
# ------------------------------------------------------------------
set report [open $out_dir/clock_$corner.rpt w]
sta::redirect_string_begin
report_clock_latency -include_internal_latency -digits 1
puts $report [sta::redirect_string_end]
close $report

# This build's report_clock_skew fails on -clocks, so every clock is
# written and the budget picks its own.
set report [open $out_dir/clock_skew_$corner.rpt w]
sta::redirect_string_begin
report_clock_skew -setup -include_internal_latency -digits 1
report_clock_skew -hold -include_internal_latency -digits 1
puts $report [sta::redirect_string_end]
close $report
puts "flat: clock arrivals written ([flat_elapsed] s)"
