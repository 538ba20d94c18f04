# ------------------------------------------------------------------
# vt_swap.tcl
# Faster drivers for the last slow nets after the post-route ECO
# ------------------------------------------------------------------
# Run through ORFS ('make run') on the post-route ECO's routed database
# (VT_INPUT, written to VT_OUTPUT). A signal net whose sinks see more
# than VT_SLEW at any loaded corner gets the next faster flavour of its
# driver (RVT to LVT, LVT to SLVT; flops, clock gates and the rest of
# DONT_USE_CELLS are never taken). The flavours share one footprint, so
# no wire changes and the extracted parasitics stay valid. Reason: after
# the post-route ECO's own route, run R20's sign-off found one pin over the
# slew limit of 320 ps at SS (u_spine/g_pair[3].u_stage/mid_data[225] D,
# 320.6 ps), which the post-route ECO's extraction after its route showed too
# (320.62 ps).
# The parasitics are those that the post-route ECO extracted after it wrote
# its database; an extraction in this session would drop the router's
# patches from the database written here (see clock_trim.tcl).

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(VT_INPUT) 5_1_grt.sdc

set block [ord::get_db_block]
set db    [ord::get_db]
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC_FILE)
set_propagated_clock [all_clocks]
set vt_spef $::env(OBJECTS_DIR)/fix_after.spef
if {![file exists $vt_spef] || [file mtime $vt_spef] < [file mtime $::env(RESULTS_DIR)/$::env(VT_INPUT)]} {
  utl::error FLW 968 "No extraction of this route: $vt_spef is missing or older than $::env(VT_INPUT)."
}
source flow/fascia_attn/corner_spef.tcl
read_corner_spef $vt_spef
# Scan paths untimed for setup and the stream ports' neighbour, as in
# the post-route ECO, for the clock trim's guard below
source flow/fascia_attn/eco_constraints.tcl

proc vt_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# The next faster flavour of a cell, or "" if there is none or it is
# not to be used
proc vt_twin {master} {
  set name [$master getName]
  if {[string match *_ASAP7_75t_R $name]} {
    set twin [[ord::get_db] findMaster [string range $name 0 end-1]L]
  } elseif {[string match *_ASAP7_75t_L $name]} {
    set twin [[ord::get_db] findMaster [string range $name 0 end-1]SL]
  } else {
    return ""
  }
  if {$twin eq "NULL"} {
    return ""
  }
  # flops stay RVT, and no other cell of DONT_USE_CELLS is taken
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern [$twin getName]]} {
      return ""
    }
  }
  return $twin
}

# Worst slew at a net's sinks, in ps, over the loaded corners
proc vt_worst {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set worst [expr {max($worst, [get_property [get_pins [vt_pin_name $iterm]] slew_max])}]
    }
  }
  return $worst
}

proc vt_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# ------------------------------------------------------------------
# Clock groups
# ------------------------------------------------------------------
# The post-route ECO balances the groups before its route, and a delay
# buffer that its placement puts away from its entry adds up to two
# steps (run R34: the loader's capture group, a port group, at 597.1 ps
# against 578). On the routed wires a group outside its window takes,
# one cell at a time, the flavour of its own delay buffers or entry cell
# that brings its mean nearest the window's middle. Clock cells take
# every flavour that has a timing view, whatever DONT_USE_CELLS bars.
# A swap stands only if the worst setup and hold slacks stay at or
# above the lower of their values before the trim and the post-route
# ECO's margins (FIX_SETUP_MARGIN, FIX_HOLD_MARGIN), with the stream
# ports' neighbour: in run R34 the trim made the collector's output
# gate LVT, which raised its group from 543.7 to 555.8 ps, and flat
# timing then failed setup at SS by 10.4 ps on m_axis_tready into that
# gate's enable. Candidates are tried nearest the window's middle first.
source flow/fascia_attn/clock_groups.tcl

proc vt_slacks {} {
  return [list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
lassign [vt_slacks] vt_setup_start vt_hold_start
set vt_setup_floor [expr {min($vt_setup_start, $::env(FIX_SETUP_MARGIN))}]
set vt_hold_floor  [expr {min($vt_hold_start, $::env(FIX_HOLD_MARGIN))}]
utl::report [format "clock vt: worst setup %.1f ps and hold %.1f ps before, floors %.1f and %.1f ps" \
  $vt_setup_start $vt_hold_start $vt_setup_floor $vt_hold_floor]
set vt_refused 0

proc vt_flavours {master} {
  set name [$master getName]
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $name -> stem]} {
    return {}
  }
  set found {}
  foreach flavour {R L SL} {
    set other [[ord::get_db] findMaster $stem$flavour]
    if {$other ne "NULL" && [llength [get_lib_cells -quiet */$stem$flavour]]} {
      lappend found $other
    }
  }
  return $found
}

set port_pins [stream_port_pins]
set clock_swaps 0
dict for {name group} [clock_groups] {
  lassign $group entry sinks
  set at_port 0
  foreach sink $sinks {
    if {[dict exists $port_pins [string map {\\ {}} $sink]]} {
      set at_port 1
      break
    }
  }
  lassign [expr {$at_port ? $::env(ECO_PORT_WINDOW) : $::env(ECO_CLOCK_WINDOW)}] lowest highest
  set middle [expr {($lowest + $highest) / 2.0}]
  set start [group_late $sinks]
  set mean $start
  set cells [concat [group_in_front $entry] [list [$entry getInst]]]
  for {set round 0} {$round < 8 && ($mean < $lowest || $mean > $highest)} {incr round} {
    set nearest [expr {abs($mean - $middle)}]
    set candidates {}
    foreach cell $cells {
      set own [$cell getMaster]
      foreach master [vt_flavours $own] {
        if {$master eq $own} {
          continue
        }
        $cell swapMaster $master
        set trial [group_late $sinks]
        if {abs($trial - $middle) < $nearest} {
          lappend candidates [list [expr {abs($trial - $middle)}] $cell $master]
        }
        $cell swapMaster $own
      }
    }
    set taken 0
    foreach candidate [lsort -real -index 0 $candidates] {
      lassign $candidate - cell master
      set own [$cell getMaster]
      $cell swapMaster $master
      lassign [vt_slacks] setup hold
      if {$setup < $vt_setup_floor || $hold < $vt_hold_floor} {
        utl::report [format "clock vt: %s as %s refused, worst setup %.1f ps, hold %.1f ps" \
          [$cell getName] [$master getName] $setup $hold]
        $cell swapMaster $own
        incr vt_refused
        continue
      }
      utl::report "clock vt: [$cell getName] [$own getName] becomes [$master getName]"
      incr clock_swaps
      set taken 1
      break
    }
    if {!$taken} {
      break
    }
    set mean [group_late $sinks]
  }
  if {$mean != $start} {
    utl::report [format "clock vt: group %-50s %s from %.1f to %.1f ps, window %s to %s" $name \
      [expr {$at_port ? "port" : "    "}] $start $mean $lowest $highest]
  } elseif {$mean < $lowest || $mean > $highest} {
    utl::report [format "clock vt: group %-50s %s at %.1f ps, window %s to %s, no flavour helps" $name \
      [expr {$at_port ? "port" : "    "}] $mean $lowest $highest]
  }
}
utl::report "clock vt: $clock_swaps cells changed, $vt_refused swaps refused by the slack floors"

utl::report "slew vt before:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set swapped 0
set left {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set worst [vt_worst $net]
  if {$worst <= $::env(VT_SLEW)} {
    continue
  }
  set driver [vt_driver $net]
  set twin [expr {$driver eq "" ? "" : [vt_twin [[$driver getInst] getMaster]]}]
  if {$twin eq ""} {
    utl::report [format "slew vt: %.1f ps on %s, no faster driver" $worst [$net getName]]
    lappend left [$net getName]
    continue
  }
  set inst [$driver getInst]
  set from [[$inst getMaster] getName]
  $inst swapMaster $twin
  incr swapped
  utl::report [format "slew vt: %.1f ps on %s, %s %s to %s" $worst [$net getName] \
    [$inst getName] $from [$twin getName]]
}
utl::report "slew vt: $swapped drivers swapped, [llength $left] nets without a faster driver"

# The same parasitics after the swap
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] eq "SIGNAL"} {
    set worst [vt_worst $net]
    if {$worst > $::env(VT_SLEW)} {
      utl::report [format "slew vt after: %.1f ps on %s" $worst [$net getName]]
    }
  }
}
utl::report "slew vt after:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -violators

if {[info exists ::env(VT_DRY)] && $::env(VT_DRY)} {
  utl::report "slew vt: dry run, nothing written"
  exit
}
orfs_write_db $::env(RESULTS_DIR)/$::env(VT_OUTPUT)
