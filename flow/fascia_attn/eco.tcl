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
source flow/fascia_attn/corner_spef.tcl
load_design $::env(ECO_INPUT) 5_1_grt.sdc

set block [ord::get_db_block]
set db    [ord::get_db]
set eco_hold     $::env(ECO_HOLD_MARGIN)

proc eco_extract {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(OBJECTS_DIR)/$name.spef
  read_corner_spef $::env(OBJECTS_DIR)/$name.spef
}

proc eco_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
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
set eco_slack_before [list [sta::worst_slack_cmd max] [sta::worst_slack_cmd min]]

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
# A cell swapped to another threshold voltage keeps its footprint, its
# place and its wires, so only the footprint counts as its cell.
proc eco_footprint {inst} {
  return [regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {}]
}

set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [eco_footprint $inst]
}

# Every wire is routed again at the end of this stage, so the trial's
# wires go once their parasitics are read, and the global routes are
# made again in this session. Read back from a detailed wire, a net with
# a pin on a gcell's edge had no route to that pin, and repair_design
# stopped on it (RSZ-0074 on u_loader/_317_, run R31).
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route {*}$::env(GLOBAL_ROUTE_ARGS)
# Removing the wires drops their parasitics too: run R31's balance then
# read the groups about 100 ps early and delayed each by two to five
# buffers, and its final registers arrived 22 ps later than release
# 1.0.2's (run R33). The trial's extraction is read again, and the
# session stops unless the worst slacks are those read before.
read_corner_spef $::env(OBJECTS_DIR)/eco_before.spef
set eco_slack_again [list [sta::worst_slack_cmd max] [sta::worst_slack_cmd min]]
foreach before $eco_slack_before again $eco_slack_again {
  if {abs($before - $again) > 1e-13} {
    utl::error FLW 967 "The trial's parasitics were not restored: worst slacks $eco_slack_before before, $eco_slack_again after."
  }
}
utl::report "eco: trial parasitics read again, worst slacks $eco_slack_again"
global_route -start_incremental

# ------------------------------------------------------------------
# Clock groups
# ------------------------------------------------------------------
source flow/fascia_attn/clock_groups.tcl
set groups [clock_groups]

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
# Clock balance
# ------------------------------------------------------------------
set port_pins [stream_port_pins]
set groups [balance_clock_groups $groups $port_pins eco]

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
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [eco_footprint $inst]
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
          || [dict get $cells_before $inst_name] ne [eco_footprint [$iterm getInst]]} {
        set changed 1
        break
      }
    }
  }
  if {$changed} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
}
utl::report "eco: $rerouted nets have changed pins or cells"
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
    [group_late [lindex $group 1]]]
}
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -violators
