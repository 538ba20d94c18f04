# ------------------------------------------------------------------
# fix.tcl
# Post-route ECO on the trimmed top: last hold, slew and port misses
# ------------------------------------------------------------------
# Run through ORFS ('make run') on the trimmed database (FIX_INPUT), whose
# wires are those of the ECO pass (FIX_WIRES). New cells are placed among
# the routed ones, so this is not a metal-only change. Unlike eco.tcl,
# the clock nets keep their wires unless the edits change them, so the
# clock groups that this stage balances keep their arrivals. The edits:
#  - a leaf clock net whose far register pins see more than FIX_CLOCK_SLEW
#    gets a buffer at those registers (pclk in run R16: 61.3 ps at TT
#    against 60, a leaf buffer in the spine driving registers 40 um away);
#  - a signal net whose far pins see more than FIX_SLEW gets a buffer at
#    those pins (run R16: 324.9 ps against 320 at SS after a 147 um net);
#  - a clock group outside its window gains or loses delay buffers at its
#    entry, as in the ECO pass;
#  - setup and hold repair against the block's constraints and, for the
#    stream ports, against an outside clock as the flat timing check
#    models the neighbour (specification, section 9.2): at FIX_STREAM_LATE
#    for setup into the block and at FIX_STREAM_EARLY for hold at the
#    outputs, the block's largest insertion at FF.
# Parasitics (FIX_SPEF) are those extracted from the wires of FIX_WIRES;
# the stages between changed only threshold voltages, not wires. The
# stage runs twice: on the trimmed database with the ECO pass's
# extraction, and again on the threshold-voltage stage's database with
# the first round's (FIX_AFTER is the extraction that a round writes).
# The second round mends what the first round's route and the flavour
# swaps moved: in run R34 the loader's control gate group read 560.4 ps
# on the ECO pass's route and 532.8 ps after the first round's edits and
# route, under its window, with no round after it.

source $::env(SCRIPTS_DIR)/load.tcl
# With FIX_SPLICED set, the session only checks and reports the design
# whose changed nets the local route has routed (below).
set fix_spliced [expr {[info exists ::env(FIX_SPLICED)] && $::env(FIX_SPLICED) ne ""}]
load_design [expr {$fix_spliced ? $::env(FIX_SPLICED) : $::env(FIX_INPUT)}] 5_1_grt.sdc

set block [ord::get_db_block]
set db    [ord::get_db]
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC_FILE)
set_propagated_clock [all_clocks]
set fix_spef $::env(OBJECTS_DIR)/$::env(FIX_SPEF)
set fix_wires $::env(RESULTS_DIR)/$::env(FIX_WIRES)
if {![file exists $fix_spef] || [file mtime $fix_spef] < [file mtime $fix_wires]} {
  utl::error FLW 964 "No extraction of this route: $fix_spef is missing or older than $fix_wires."
}
source flow/fascia_attn/corner_spef.tcl
read_corner_spef $fix_spef

proc fix_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Centre of a pin's cell, in database units
proc fix_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc fix_um {dbu} {
  return [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# ------------------------------------------------------------------
# Constraints of this session
# ------------------------------------------------------------------
# Scan paths untimed for setup and the stream ports' neighbour
# (flow/fascia_attn/eco_constraints.tcl)
source flow/fascia_attn/eco_constraints.tcl

proc fix_report {label} {
  utl::report "$label:"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  foreach {side ports} [list max $::stream_in min $::stream_in max $::stream_out min $::stream_out] {
    set worst ""
    foreach path_end [find_timing_paths -path_delay $side -group_path_count 1 \
                        -through $ports -endpoint_path_count 1] {
      set worst [get_property $path_end slack]
    }
    utl::report "  stream [expr {$ports eq $::stream_in ? "in " : "out"}] $side: $worst"
  }
}
# The routed design: written as FIX_OUTPUT, then extracted for the
# figures only
proc fix_finish {} {
  if {![design_is_routed]} {
    utl::error FLW 966 "The design has unrouted nets after the fix route."
  }
  orfs_write_db $::env(RESULTS_DIR)/$::env(FIX_OUTPUT)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(OBJECTS_DIR)/$::env(FIX_AFTER)
  read_corner_spef $::env(OBJECTS_DIR)/$::env(FIX_AFTER)
  fix_report "fix routed"
  report_check_types -max_slew -violators
}

if {$fix_spliced} {
  utl::report "fix: design from the local route, $::env(FIX_SPLICED)"
  fix_finish
  exit
}
fix_report "fix before"

# ------------------------------------------------------------------
# Net snapshot
# ------------------------------------------------------------------
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] {fix_pin_name $iterm}]]
}
# A cell swapped to another threshold voltage keeps its footprint, its
# place and its wires, so only the footprint counts as its cell.
proc fix_footprint {inst} {
  return [regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {}]
}

set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [fix_footprint $inst]
}

global_route -start_incremental

# ------------------------------------------------------------------
# Far loads
# ------------------------------------------------------------------
# The loads of a net that lie more than half the farthest load's
# distance from its driver, or FIX_CLOCK_REACH on a clock net, go behind
# new buffers. With 'link' given (clock nets), the far loads are first
# grouped by place: a load joins a group when it lies within 'link' of
# one of the group's loads, and each group gets a buffer of its own
# (run R31: a leaf's three far registers, one 85 um west of its buffer
# and two 43 um east, went behind one buffer at their centre, next to
# the old one, and the west register's pin saw 74.6 ps at TT). A buffer
# is placed the fraction 'at' of the way from the driver to its group's
# centre: half way on a signal net, so that neither side keeps a long
# wire, and most of the way on a clock leaf, whose registers lie
# together. Returns the buffers, or an empty list.
set fix_index 0
proc fix_groups {loads link} {
  set groups {}
  foreach load $loads {
    lassign $load iterm x y
    set joined {}
    set rest {}
    foreach group $groups {
      set near 0
      foreach member $group {
        lassign $member - mx my
        if {abs($x - $mx) + abs($y - $my) <= $link} {
          set near 1
          break
        }
      }
      if {$near} {
        lappend joined {*}$group
      } else {
        lappend rest $group
      }
    }
    lappend rest [concat $joined [list $load]]
    set groups $rest
  }
  return $groups
}

proc fix_split {net master reach at {link ""}} {
  global block fix_index
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    return {}
  }
  lassign [fix_centre $driver] dx dy
  set loads {}
  set farthest 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [fix_centre $iterm] x y
    set distance [expr {abs($x - $dx) + abs($y - $dy)}]
    lappend loads [list $iterm $x $y $distance]
    set farthest [expr {max($farthest, $distance)}]
  }
  if {$reach eq ""} {
    set reach [expr {$farthest / 2}]
  }
  set far_loads {}
  foreach load $loads {
    if {[lindex $load 3] > $reach} {
      lappend far_loads $load
    }
  }
  if {![llength $far_loads]} {
    return {}
  }
  set groups [expr {$link eq "" ? [list $far_loads] : [fix_groups $far_loads $link]}]
  set made {}
  foreach group $groups {
    set far [lmap load $group {fix_pin_name [lindex $load 0]}]
    set sx 0
    set sy 0
    foreach load $group {
      set sx [expr {$sx + [lindex $load 1]}]
      set sy [expr {$sy + [lindex $load 2]}]
    }
    while {[llength [get_cells -quiet fix_split_${fix_index}_buffer*]]} {
      incr fix_index
    }
    set name fix_split_${fix_index}_buffer
    lassign [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]] cx cy
    set x [fix_um [expr {$dx + $at * ($cx - $dx)}]]
    set y [fix_um [expr {$dy + $at * ($cy - $dy)}]]
    set driver_net [get_nets -of_objects [get_pins [fix_pin_name $driver]]]
    insert_buffer -buffer_cell $master -net $driver_net \
      -load_pins [concat {*}[lmap pin $far {get_pins $pin}]] -location [list $x $y] \
      -buffer_name $name -net_name fix_split_$fix_index
    # The new buffer is the driver of the far pins; insert_buffer may
    # append a number to the name that it is given.
    set inst ""
    foreach iterm [[[lindex $group 0 0] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
      }
    }
    if {$inst eq "" || $inst eq [$driver getInst] || [[$inst getMaster] getName] ne $master} {
      utl::error FLW 965 "insert_buffer made no buffer on [$net getName]."
    }
    set name [$inst getName]
    incr fix_index
    utl::report [format "fix split: %s, %d of %d loads behind %s %s at %.1f %.1f um" [$net getName] \
      [llength $far] [llength $loads] $name $master $x $y]
    lappend made $inst
  }
  return $made
}

# ------------------------------------------------------------------
# Clock pin slew
# ------------------------------------------------------------------
# Leaf nets of the tree, register pins only; the sign-off limit is
# 60 ps at TT, where the extracted wires give nearly the slew of SS.
# A split adds a buffer's delay to the registers behind it, so the
# threshold stays near the limit; nets within 5 ps of it are listed.
set split_clock 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
    continue
  }
  set worst 0.0
  foreach iterm [$net getITerms] {
    set load [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && ![$load isBlock] && [regexp {^(DFF|SDF|DHL|DLL)} [$load getName]]} {
      set worst [expr {max($worst, [get_property [get_pins [fix_pin_name $iterm]] slew_max])}]
    }
  }
  if {$worst > $::env(FIX_CLOCK_SLEW) - 5} {
    utl::report [format "fix clock slew: %.1f ps on %s" $worst [$net getName]]
  }
  if {$worst > $::env(FIX_CLOCK_SLEW)} {
    set reach [expr {$::env(FIX_CLOCK_REACH) * [$block getDbUnitsPerMicron]}]
    foreach inst [fix_split $net $::env(FIX_CLOCK_BUFFER) $reach 0.7 [expr {2 * $reach}]] {
      [[$inst findITerm Y] getNet] setSigType CLOCK
      incr split_clock
    }
  }
}
utl::report "fix clock slew: $split_clock buffers added"

# ------------------------------------------------------------------
# Signal slew
# ------------------------------------------------------------------
set split_signal 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
    continue
  }
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
      set worst [expr {max($worst, [get_property [get_pins [fix_pin_name $iterm]] slew_max])}]
    }
  }
  if {$worst > $::env(FIX_SLEW) - 30} {
    utl::report [format "fix slew: %.1f ps on %s" $worst [$net getName]]
  }
  if {$worst > $::env(FIX_SLEW)} {
    if {[llength [fix_split $net $::env(FIX_SLEW_BUFFER) "" 0.5]]} {
      incr split_signal
    }
  }
}
utl::report "fix slew: $split_signal nets split"
fix_report "fix after splits"

# ------------------------------------------------------------------
# Clock balance
# ------------------------------------------------------------------
# The ECO pass balanced the groups on its trial route, and its full route
# then moved them (run R16: group means by up to 25 ps). The groups are
# balanced here on the routed wires, which the clock nets keep.
source flow/fascia_attn/clock_groups.tcl
set groups [balance_clock_groups [clock_groups] [stream_port_pins] fix]

# ------------------------------------------------------------------
# Setup and hold
# ------------------------------------------------------------------
repair_timing -setup -setup_margin $::env(FIX_SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning -verbose
repair_timing -hold -hold_margin $::env(FIX_HOLD_MARGIN) -skip_pin_swap -skip_gate_cloning -skip_size_down \
  -skip_vt_swap -skip_crit_vt_swap -verbose
fix_report "fix after repair"

# ------------------------------------------------------------------
# Placement of the new and resized cells
# ------------------------------------------------------------------
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [fix_footprint $inst]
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
# Long input port nets
# ------------------------------------------------------------------
# The scan inputs enter at the south edge beside the SRAMs, and their
# port buffers stand in the nearest free rows, 31 to 35 um away, mostly
# on M3. A port net has no driver to size or split, so its slew rests
# on its wire alone: in run R25 this stage's route put a neighbour
# along the whole of scan_in[21] (29.1 fF of wire against 13.3 fF in
# the ECO pass's route), and input241/A reached 327.5 ps against the
# limit of 320. Every input port net whose loads lie farther than
# FIX_PORT_REACH from its pin is routed again at twice each layer's
# spacing; in the second round, a net that already has the rule keeps
# its wire.
set port_rule [$block findNonDefaultRule port_spacing]
if {$port_rule eq "NULL"} {
  set port_rule [odb::dbTechNonDefaultRule_create $block port_spacing]
  foreach layer [[$db getTech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      set layer_rule [odb::dbTechLayerRule_create $port_rule $layer]
      $layer_rule setWidth [$layer getWidth]
      $layer_rule setSpacing [expr {2 * [$layer getSpacing]}]
    }
  }
}
set port_reach [expr {$::env(FIX_PORT_REACH) * [$block getDbUnitsPerMicron]}]
set spaced {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set own_rule [$net getNonDefaultRule]
  if {$own_rule ne "NULL" && [$own_rule getName] eq "port_spacing" && [$net getWire] ne "NULL"} {
    continue
  }
  set box [$bterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set far 0
  foreach iterm [$net getITerms] {
    lassign [fix_centre $iterm] x y
    set far [expr {max($far, abs($x - $pin_x) + abs($y - $pin_y))}]
  }
  if {$far > $port_reach} {
    $net setNonDefaultRule $port_rule
    lappend spaced $net
  }
}
utl::report "fix port spacing: [llength $spaced] input port nets over $::env(FIX_PORT_REACH) um"

# ------------------------------------------------------------------
# Nets to reroute
# ------------------------------------------------------------------
# Only the nets whose pins or cells changed lose their wires; the
# router keeps every other wire.
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set pins [lsort [lmap iterm [$net getITerms] {fix_pin_name $iterm}]]
  set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      set inst_name [[$iterm getInst] getName]
      if {![dict exists $cells_before $inst_name]
          || [dict get $cells_before $inst_name] ne [fix_footprint [$iterm getInst]]} {
        set changed 1
        break
      }
    }
  }
  if {($changed || $net in $spaced) && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $cells_before [$inst getName]]} {
    incr added
  }
}
utl::report "fix: $added cells added, $rerouted nets lose their wires"
global_route -end_incremental

# A kept wire can meet a pin on its M2 part away from the pin's access
# points (net5877 at u_loader/write_data[88] SE lands a V2 1 um from
# it). When a repair pass of the router rips up such a net in a box
# that holds the contact but no access point, the router stops with
# DRT-1231: run R18 with only the changed nets unrouted, and run R21
# with their neighbours unrouted too (SI of
# u_spine/g_pair[0].u_stage/mid_data[70]). Two ways round it:
#  - FIX_REROUTE = signal routes every signal net again on its guides
#    and keeps the clock nets' wires, so that the clock arrivals stay as
#    balanced;
#  - FIX_REROUTE = local writes the edited design with its guides and
#    the list of nets to route (FIX_EDITED, with .guide and .changed)
#    and stops. local_cut.py, local_route.tcl and local_splice.py then
#    route those nets in a scratch design that holds every other wire
#    as fixed shapes, and a second session of this script with
#    FIX_SPLICED checks and reports the result (run R28).
if {$::env(FIX_REROUTE) eq "signal"} {
  set cleared 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ne "CLOCK" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  utl::report "fix: wires of $cleared more signal nets removed"
} elseif {$::env(FIX_REROUTE) eq "local"} {
  set edited $::env(RESULTS_DIR)/$::env(FIX_EDITED)
  set stem [file rootname $edited]
  orfs_write_db $edited
  write_guides $stem.guide
  set stream [open $stem.changed w]
  set listed 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"
        || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    puts $stream [$net getName]
    incr listed
  }
  close $stream
  utl::report "fix: edited design written, $listed nets to route listed in $stem.changed"
  exit
} elseif {$::env(FIX_REROUTE) ne "changed"} {
  utl::error FLW 967 "FIX_REROUTE is '$::env(FIX_REROUTE)', not changed, signal or local."
}
if {[info exists ::env(FIX_DRY)] && $::env(FIX_DRY)} {
  utl::report "fix: dry run, no detailed route"
  exit
}

detailed_route -output_drc $::env(REPORTS_DIR)/5_fix_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
  -or_seed $::env(OR_SEED) -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5
fix_finish
