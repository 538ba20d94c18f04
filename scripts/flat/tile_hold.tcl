# ------------------------------------------------------------------
# tile_hold.tcl
# Worst hold paths out of the tiles, one corner
# ------------------------------------------------------------------
# Reads either view through flat_load.tcl: the tiles flat (their
# netlist and parasitics) or by their Liberty view (top netlist only,
# the view among FLAT_LIBS). The worst path to each endpoint behind a
# tile output goes to HOLD_OUT in OpenSTA's JSON path format, which
# tile_hold.py reads. The worst setup path through the same outputs is
# logged beside it.

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/flat_load.tcl

set hold_out   [flat_setting HOLD_OUT]
set hold_count [expr {[info exists ::env(HOLD_COUNT)] ? $::env(HOLD_COUNT) : 2000}]

# tile outputs, as hierarchical pins or as macro pins; HOLD_SIDE=input
# takes the paths into the tiles instead, which end at the macro pins
# in the Liberty view
set hold_side [expr {[info exists ::env(HOLD_SIDE)] ? $::env(HOLD_SIDE) : "output"}]
set tile_outputs [get_pins -of_objects [get_cells u_tile*] -filter "direction == $hold_side"]
if {![llength $tile_outputs]} {
    error "no tile $hold_side pins"
}
puts "tile hold: [llength $tile_outputs] tile $hold_side pins ([flat_elapsed] s)"

set through [expr {$hold_side eq "input" && [llength $block_instances] == 0 ? "-to" : "-through"}]
set ends [find_timing_paths -path_delay min $through $tile_outputs -sort_by_slack \
    -group_path_count $hold_count -endpoint_path_count 1]
if {![llength $ends]} {
    error "no hold path through a tile output"
}

sta::set_report_path_format json
sta::redirect_file_begin $hold_out
sta::report_path_ends $ends
sta::redirect_file_end
sta::set_report_path_format full

set worst [lindex $ends 0]
puts [format "tile hold %s: %d paths, worst %.1f ps (%s to %s) (%d s)" $corner [llength $ends] \
    [get_property $worst slack] \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]] \
    [flat_elapsed]]

# setup on the same paths, for the early clock-to-output of the views
set worst [lindex [find_timing_paths -path_delay max $through $tile_outputs -sort_by_slack -group_path_count 1] 0]
puts [format "tile setup %s: worst %.1f ps (%s to %s) (%d s)" $corner [get_property $worst slack] \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]] \
    [flat_elapsed]]
