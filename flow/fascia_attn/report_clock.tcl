# ------------------------------------------------------------------
# report_clock.tcl
# Top clock arrivals by sink group at one corner
# ------------------------------------------------------------------
# Run through ORFS ('make run') with CORNERS set to one corner. Late and
# early arrivals of the rising edge, with the derates of the
# constraints, at the tile clock pins, the SRAM clock pins, the top's
# registers and its stream port registers. A tile's registers are
# reached later by the tile's own tree, which its Liberty gives as the
# clock-tree-path arcs (listed at the end).

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
set report_corner $::env(CORNERS)
if {[llength $report_corner] != 1} {
  utl::error FLW 961 "Report one corner a session, not '$report_corner'."
}
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$stage.odb
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
if {$stage eq "6_final"} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} elseif {[string match 5_* $stage]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

proc in_ps {time} {
  return [format %.1f [sta::time_sta_ui $time]]
}

proc arrivals {pin} {
  set late  [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || $early eq ""} {
    return {}
  }
  return [list [sta::time_ui_sta $late] [sta::time_ui_sta $early]]
}

# ------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------
set groups [dict create]
foreach pin [get_pins u_tile*/clk_core] {
  dict lappend groups tile_pins [list [sta::get_full_name $pin] {*}[arrivals $pin]]
}
foreach pin [get_pins u_*/u_ram/clk] {
  dict lappend groups sram_pins [list [sta::get_full_name $pin] {*}[arrivals $pin]]
}

# stream port registers: on paths from and to the stream ports
set port_cells [dict create]
foreach path_end [find_timing_paths -from [get_ports {s_axis_* m_axis_tready}] -path_delay max \
                    -group_path_count 100000 -endpoint_path_count 1] {
  dict set port_cells [get_full_name [get_cells -of_objects [get_property $path_end endpoint]]] 1
}
foreach path_end [find_timing_paths -to [get_ports {m_axis_* s_axis_tready}] -path_delay max \
                    -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  dict set port_cells [get_full_name [get_cells -of_objects [get_property $path_end startpoint]]] 1
}

foreach pin [sta::all_registers -clock_pins -clock [get_clocks clk_core]] {
  set name [sta::get_full_name $pin]
  set cell [file dirname $name]
  if {[string match u_tile* $cell] || [string match */u_ram $cell]} {
    continue
  }
  set times [arrivals $pin]
  if {![llength $times]} {
    continue
  }
  dict lappend groups registers [list $name {*}$times]
  if {[dict exists $port_cells $cell]} {
    dict lappend groups port_registers [list $name {*}$times]
  }
}
foreach pin [sta::all_registers -clock_pins -clock [get_clocks pclk]] {
  set times [arrivals $pin]
  if {[llength $times]} {
    dict lappend groups pclk_registers [list [sta::get_full_name $pin] {*}$times]
  }
}

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------
set report [open $::env(REPORTS_DIR)/${stage}_${report_corner}_clock_groups.rpt w]
puts $report "stage $stage, corner $report_corner, late and early arrival of the rising edge in ps"
puts $report [format "%-16s %6s %8s %8s %8s %8s %8s  %s" group count late_min late_mean late_max early_min spread worst]
dict for {group entries} $groups {
  set late  [lsort -real -index 1 $entries]
  set early [lsort -real -index 2 $entries]
  set sum 0.0
  foreach entry $entries {
    set sum [expr {$sum + [lindex $entry 1]}]
  }
  puts $report [format "%-16s %6d %8s %8s %8s %8s %8s  %s" $group [llength $entries] \
    [in_ps [lindex $late 0 1]] [in_ps [expr {$sum / [llength $entries]}]] [in_ps [lindex $late end 1]] \
    [in_ps [lindex $early 0 2]] [in_ps [expr {[lindex $late end 1] - [lindex $late 0 1]}]] [lindex $late end 0]]
}
puts $report ""
puts $report "tile and SRAM clock pins"
foreach group {tile_pins sram_pins} {
  foreach entry [lsort -index 0 [dict get $groups $group]] {
    puts $report [format "  %-24s late %7s early %7s" [lindex $entry 0] [in_ps [lindex $entry 1]] [in_ps [lindex $entry 2]]]
  }
}
puts $report ""
puts $report "tile clock-tree-path arcs of the Liberty view"
foreach arc [get_timing_edges -from [get_pins u_tile0/clk_core] -to [get_pins u_tile0/clk_core]] {
  puts $report "  [get_property $arc sense] [get_property $arc delay_max_rise]"
}
close $report
puts [exec cat $::env(REPORTS_DIR)/${stage}_${report_corner}_clock_groups.rpt]
