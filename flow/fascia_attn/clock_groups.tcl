# ------------------------------------------------------------------
# clock_groups.tcl
# Clock sink groups and their balance by delay buffers
# ------------------------------------------------------------------
# Sourced by the ECO pass and the post-route ECO, on a database with
# extracted parasitics.

proc group_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc group_late {names} {
  set sum 0.0
  foreach name $names {
    set sum [expr {$sum + [get_property [get_pins $name] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $names]}]
}

proc group_sinks_below {net} {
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
        lappend sinks [group_pin_name $iterm]
      }
    }
  }
  return $sinks
}

# The delay buffer that drives an entry directly, if one does
proc group_delay_in_front {iterm} {
  set net [$iterm getNet]
  foreach other [$net getITerms] {
    if {[$other isOutputSignal] && [regexp {^(clk|eco)_delay_} [[$other getInst] getName]]} {
      return [$other getInst]
    }
  }
  return ""
}

# The delay buffers in front of an entry, nearest first
proc group_in_front {iterm} {
  set cells {}
  while {[set delay [group_delay_in_front $iterm]] ne ""} {
    lappend cells $delay
    set iterm [$delay findITerm A]
  }
  return $cells
}

# The SLVT twin of an RVT cell, or "" if there is none
proc group_twin {master} {
  set name [$master getName]
  if {![string match *_ASAP7_75t_R $name]} {
    return ""
  }
  set twin [[ord::get_db] findMaster [string range $name 0 end-1]SL]
  return [expr {$twin eq "NULL" ? "" : $twin}]
}

# ------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------
# A group's entry is the input of the buffer or gate at its head: the
# leaf buffers of the direct registers, the clock gates and the SRAM
# buffers. Delay buffers in front of an entry belong to its group.
# Returns a dictionary of group name to entry and sink pins.
proc clock_groups {} {
  set groups [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set sinks [group_sinks_below [[$inst findITerm GCLK] getNet]]
      set entry [$inst findITerm CLK]
    } elseif {[string match leaf_*_buffer $name] || [string match clk_sram_*_buffer $name]} {
      set sinks [group_sinks_below [[$inst findITerm Y] getNet]]
      set entry [$inst findITerm A]
    } else {
      continue
    }
    set sinks [lsearch -all -inline -not -glob $sinks u_tile*]
    set clocks [lmap clock [get_property [get_pins [group_pin_name $entry]] clocks] {get_name $clock}]
    if {[llength $sinks] && "clk_core" in $clocks} {
      dict set groups $name [list $entry $sinks]
    }
  }
  return $groups
}

# ------------------------------------------------------------------
# Stream port registers
# ------------------------------------------------------------------
# Registers on paths from and to the stream ports, whose clock must
# arrive inside the port window (specification, section 9.2).
proc stream_port_pins {} {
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
  return $port_pins
}

# ------------------------------------------------------------------
# Balance
# ------------------------------------------------------------------
# A group that holds a stream port register keeps its mean late arrival
# in the port window and the rest in the sink window. A group outside
# its window gains or loses whole delay buffers at its entry, never
# going below the window's low end. A buffer is removed only where a
# balance put one, at the tree or in an earlier stage. The port window
# (22 ps) is narrower than one delay buffer, so a group left over its
# high end gets SLVT cells on its own clock path, nearest the entry
# first, as in the clock trim. Returns the groups with their new entries.
proc balance_clock_groups {groups port_pins label} {
  set block [ord::get_db_block]
  set delay_master [[ord::get_db] findMaster $::env(CLOCK_DELAY_BUFFER)]
  set step $::env(CLOCK_DELAY_STEP)
  set added 0
  set removed 0
  set swapped 0
  set index 0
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
    set mean [group_late $sinks]
    set added_here 0
    set removed_here 0
    set count 0
    if {$mean < $lowest} {
      set count [expr {int(ceil(($lowest - $mean) / $step))}]
    } elseif {$mean > $highest} {
      set count [expr {-int(floor(($mean - $lowest) / $step))}]
    }
    if {$count} {
      utl::report [format "$label clock group %-50s %s mean %.1f ps, window %s to %s, %+d buffers" $name \
        [expr {$at_port ? "port" : "    "}] $mean $lowest $highest $count]
    }
    while {$count > 0} {
      # names stay unique over every stage
      while {[$block findInst eco_delay_${index}_buffer] ne "NULL"} {
        incr index
      }
      set net [$entry getNet]
      set buffer [odb::dbInst_create $block $delay_master eco_delay_${index}_buffer]
      set fed [odb::dbNet_create $block eco_delay_$index]
      $fed setSigType CLOCK
      $entry disconnect
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $fed
      $entry connect $fed
      lassign [[$entry getInst] getLocation] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set entry [$buffer findITerm A]
      incr added
      incr added_here
      incr count -1
    }
    while {$count < 0} {
      set delay [group_delay_in_front $entry]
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
      incr removed
      incr removed_here
      incr count
    }
    dict set groups $name [list $entry $sinks]

    # faster cells where whole buffers overshoot; the new buffers have
    # no parasitics yet, so the mean is predicted from the step
    set expected [expr {$mean + ($added_here - $removed_here) * $step}]
    if {$expected > $highest} {
      foreach cell [concat [group_in_front $entry] [list [$entry getInst]]] {
        if {$expected <= $highest} {
          break
        }
        set twin [group_twin [$cell getMaster]]
        if {$twin eq ""} {
          continue
        }
        set before [group_late $sinks]
        $cell swapMaster $twin
        set expected [expr {$expected - ($before - [group_late $sinks])}]
        incr swapped
      }
      utl::report [format "$label clock group %-50s %s expected at %.1f ps after SLVT cells" $name \
        [expr {$at_port ? "port" : "    "}] $expected]
    }
  }
  utl::report "$label clock balance: $added delay buffers added, $removed removed, $swapped cells made SLVT"
  return $groups
}
