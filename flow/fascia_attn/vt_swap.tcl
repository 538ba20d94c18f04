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
read_spef $vt_spef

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
source flow/fascia_attn/clock_groups.tcl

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
    set best {}
    set nearest [expr {abs($mean - $middle)}]
    foreach cell $cells {
      set own [$cell getMaster]
      foreach master [vt_flavours $own] {
        if {$master eq $own} {
          continue
        }
        $cell swapMaster $master
        set trial [group_late $sinks]
        if {abs($trial - $middle) < $nearest} {
          set nearest [expr {abs($trial - $middle)}]
          set best [list $cell $master]
        }
        $cell swapMaster $own
      }
    }
    if {![llength $best]} {
      break
    }
    lassign $best cell master
    utl::report "clock vt: [$cell getName] [[$cell getMaster] getName] becomes [$master getName]"
    $cell swapMaster $master
    incr clock_swaps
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
utl::report "clock vt: $clock_swaps cells changed"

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
