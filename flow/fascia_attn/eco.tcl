# ------------------------------------------------------------------
# eco.tcl
# Clock balance and hold repair on the routed top
# ------------------------------------------------------------------
# Run through ORFS ('make run') on a routed database (ECO_INPUT): first
# a trial route of one pass of the detailed router, then the result of
# the first ECO pass. Parasitics come from its wires, so
# the clock groups and hold paths are read nearly as sign-off reads
# them. New cells are legalized with every other cell locked, and the
# global route is updated for the nets whose pins changed. Every wire
# then goes, and the detailed router routes the whole design again on
# the guides, which are those of the trial route but for the changed
# nets. The router's incremental mode, which keeps the other wires, left
# over 250,000 violations on the routed top of run R14.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 5_1_grt.sdc

set block [ord::get_db_block]
set db    [ord::get_db]
set delay_master [$db findMaster $::env(CLOCK_DELAY_BUFFER)]
set eco_step     $::env(CLOCK_DELAY_STEP)
set eco_hold     $::env(ECO_HOLD_MARGIN)

proc eco_extract {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(OBJECTS_DIR)/$name.spef
  read_spef $::env(OBJECTS_DIR)/$name.spef
}

proc eco_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc eco_late {names} {
  set sum 0.0
  foreach name $names {
    set sum [expr {$sum + [get_property [get_pins $name] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $names]}]
}

# ------------------------------------------------------------------
# Parasitics and constraints
# ------------------------------------------------------------------
# The flow's stages bar the weak cells (DONT_USE_CELLS); without that,
# repair put HB1xp67 buffers on the tile scan outputs' 290 um nets, at
# up to 708 ps of slew (run R16).
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC_FILE)
set_propagated_clock [all_clocks]
eco_extract eco_before
report_worst_slack -max
report_worst_slack -min

# ------------------------------------------------------------------
# Net snapshot
# ------------------------------------------------------------------
# Every net's pins before the edits, to find the nets to reroute.
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] {eco_pin_name $iterm}]]
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental

# ------------------------------------------------------------------
# Clock groups
# ------------------------------------------------------------------
# A group's entry is the input of the buffer or gate at its head: the
# leaf buffers of the direct registers, the clock gates and the SRAM
# buffers. Delay buffers in front of an entry belong to its group.
proc eco_sinks_below {net} {
  set sinks {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match BUF* [$master getName]] && ![$master isBlock]} {
        set below [[$inst findITerm Y] getNet]
        if {$below ne "NULL"} {
          lappend pending $below
        }
      } else {
        lappend sinks [eco_pin_name $iterm]
      }
    }
  }
  return $sinks
}

set groups [dict create]
foreach inst [$block getInsts] {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    set sinks [eco_sinks_below [[$inst findITerm GCLK] getNet]]
    set entry [$inst findITerm CLK]
  } elseif {[string match leaf_*_buffer $name] || [string match clk_sram_*_buffer $name]} {
    set sinks [eco_sinks_below [[$inst findITerm Y] getNet]]
    set entry [$inst findITerm A]
  } else {
    continue
  }
  set sinks [lsearch -all -inline -not -glob $sinks u_tile*]
  set clocks [lmap clock [get_property [get_pins [eco_pin_name $entry]] clocks] {get_name $clock}]
  if {[llength $sinks] && "clk_core" in $clocks} {
    dict set groups $name [list $entry $sinks]
  }
}

# The delay buffer that drives an entry directly, if one does
proc eco_delay_in_front {iterm} {
  set net [$iterm getNet]
  foreach other [$net getITerms] {
    if {[$other isOutputSignal] && [regexp {^(clk|eco)_delay_} [[$other getInst] getName]]} {
      return [$other getInst]
    }
  }
  return ""
}

# ------------------------------------------------------------------
# Tile feed
# ------------------------------------------------------------------
# The H-tree buffers take the flow's cell. They share the footprint of
# the other threshold voltages, so a database built with another one
# (run R16: RVT, tile pins at 290 ps routed) changes only its delay.
set htree_master [$db findMaster $::env(CLOCK_HTREE_BUFFER)]
foreach name {clk_tile_west_buffer clk_tile_east_buffer} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 962 "The H-tree buffer $name is missing."
  }
  if {[$inst getMaster] ne $htree_master} {
    utl::report "eco tile feed: $name becomes [$htree_master getName]"
    $inst swapMaster $htree_master
  }
}

# ------------------------------------------------------------------
# Clock pin slew
# ------------------------------------------------------------------
# A tree buffer whose register or clock gate pins see more than
# ECO_CLOCK_SLEW at SS becomes a trunk buffer. Buffer inputs do not
# count: the feed's own nets are slower by design, and a slower root
# would move every sink. The limit is 60 ps at TT, and the extracted
# wires give nearly the same slew at SS (run R14: 68.6 ps at TT and
# 72.6 ps at SS at u_collector/r_wdata[21]).
set trunk_master [$db findMaster $::env(CLOCK_TRUNK_BUFFER)]
set resized_clock 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match BUF* [$master getName]] || $master eq $trunk_master} {
    continue
  }
  set output [$inst findITerm Y]
  set net [$output getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    continue
  }
  set worst 0.0
  foreach iterm [$net getITerms] {
    set load [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && ![$load isBlock] && [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$load getName]]} {
      set slew [get_property [get_pins [eco_pin_name $iterm]] slew_max]
      set worst [expr {max($worst, $slew)}]
    }
  }
  if {$worst > $::env(ECO_CLOCK_SLEW)} {
    utl::report [format "eco clock slew %.1f ps below %s: %s becomes %s" $worst [$inst getName] \
      [$master getName] [$trunk_master getName]]
    $inst swapMaster $trunk_master
    incr resized_clock
  }
}
utl::report "eco clock slew: $resized_clock tree buffers resized"

# ------------------------------------------------------------------
# Stream port registers
# ------------------------------------------------------------------
# Registers on paths from and to the stream ports, whose clock must
# arrive inside the port window (specification, section 9.2).
set port_pins [dict create]
foreach path_end [find_timing_paths -from [get_ports {s_axis_* m_axis_tready}] -path_delay max \
                    -group_path_count 100000 -endpoint_path_count 1] {
  set cell [get_full_name [get_cells -of_objects [get_property $path_end endpoint]]]
  dict set port_pins [string map {\\ {}} $cell]/CLK 1
}
foreach path_end [find_timing_paths -to [get_ports {m_axis_* s_axis_tready}] -path_delay max \
                    -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set cell [get_full_name [get_cells -of_objects [get_property $path_end startpoint]]]
  dict set port_pins [string map {\\ {}} $cell]/CLK 1
}

# ------------------------------------------------------------------
# Clock balance
# ------------------------------------------------------------------
# A group that holds a stream port register keeps its mean late arrival
# in the port window and the rest in the sink window. A group outside
# its window gains or loses whole delay buffers at its entry. A buffer
# is removed only where a balance put one, at the tree or in an earlier
# pass.
set eco_added 0
set eco_removed 0
set eco_index 0
dict for {name group} $groups {
  lassign $group entry sinks
  set at_port 0
  foreach sink $sinks {
    if {[dict exists $port_pins [string map {\\ {}} $sink]]} {
      set at_port 1
      break
    }
  }
  lassign [expr {$at_port ? $::env(ECO_PORT_WINDOW) : $::env(ECO_CLOCK_WINDOW)}] lowest highest
  set mean [eco_late $sinks]
  set count 0
  if {$mean < $lowest} {
    set count [expr {int(ceil(($lowest - $mean) / $eco_step))}]
  } elseif {$mean > $highest} {
    set count [expr {-int(ceil(($mean - $highest) / $eco_step))}]
  }
  if {$count} {
    utl::report [format "eco clock group %-50s %s mean %.1f ps, window %s to %s, %+d buffers" $name \
      [expr {$at_port ? "port" : "    "}] $mean $lowest $highest $count]
  }
  while {$count > 0} {
    # names stay unique over both passes
    while {[$block findInst eco_delay_${eco_index}_buffer] ne "NULL"} {
      incr eco_index
    }
    set net [$entry getNet]
    set buffer [odb::dbInst_create $block $delay_master eco_delay_${eco_index}_buffer]
    set fed [odb::dbNet_create $block eco_delay_$eco_index]
    $fed setSigType CLOCK
    $entry disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $fed
    $entry connect $fed
    lassign [[$entry getInst] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set entry [$buffer findITerm A]
    incr eco_added
    incr count -1
  }
  while {$count < 0} {
    set delay [eco_delay_in_front $entry]
    if {$delay eq ""} {
      break
    }
    set input [[$delay findITerm A] getNet]
    set output [[$delay findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $delay} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $output
    incr eco_removed
    incr count
  }
  dict set groups $name [list $entry $sinks]
}
utl::report "eco clock balance: $eco_added delay buffers added, $eco_removed removed"

# ------------------------------------------------------------------
# Setup, hold and slew
# ------------------------------------------------------------------
# Setup first, on the balanced tree; a resized cell may then move, and
# its nets are routed again. Hold takes buffers only.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning -verbose
repair_timing -hold -hold_margin $eco_hold -skip_pin_swap -skip_gate_cloning -skip_size_down \
  -skip_vt_swap -skip_crit_vt_swap -verbose
# Cells that repair resizes may move, and their nets are routed again.
repair_design -slew_margin $::env(ECO_SLEW_MARGIN)

# ------------------------------------------------------------------
# Placement of the new cells
# ------------------------------------------------------------------
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# ------------------------------------------------------------------
# Nets to reroute
# ------------------------------------------------------------------
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set pins [lsort [lmap iterm [$net getITerms] {eco_pin_name $iterm}]]
  set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      set inst_name [[$iterm getInst] getName]
      if {![dict exists $cells_before $inst_name]
          || [dict get $cells_before $inst_name] ne [[[$iterm getInst] getMaster] getName]} {
        set changed 1
        break
      }
    }
  }
  if {$changed && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
utl::report "eco: $rerouted nets have changed pins"
global_route -end_incremental

foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# ------------------------------------------------------------------
# Routing and result
# ------------------------------------------------------------------
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
  -or_seed $::env(OR_SEED) -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5
if {![design_is_routed]} {
  utl::error FLW 960 "The design has unrouted nets after the ECO route."
}
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)

eco_extract eco_after
dict for {name group} $groups {
  utl::report [format "eco clock group %-50s %5d sinks, mean %.1f ps" $name [llength [lindex $group 1]] \
    [eco_late [lindex $group 1]]]
}
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -violators
