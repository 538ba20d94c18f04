# ------------------------------------------------------------------
# clock_trim.tcl
# Threshold voltage trim of late clock groups after the ECO
# ------------------------------------------------------------------
# Run through ORFS ('make run') on the ECO's routed database (TRIM_INPUT,
# written to TRIM_OUTPUT). A group
# whose mean late arrival still lies over its window, and a clock net
# whose register pins see too much slew, get SLVT cells in place of
# RVT ones on their clock path, nearest the registers' entry first.
# The cells of both flavours share one footprint, so no wire changes
# and the extracted parasitics stay valid. A delay buffer that the ECO
# adds can land several microns from its entry, where it adds about
# 45 ps instead of one step of 24.5 ps (run R16), which a whole buffer
# cannot correct.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TRIM_INPUT) 5_1_grt.sdc

set block [ord::get_db_block]
set db    [ord::get_db]
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC_FILE)
set_propagated_clock [all_clocks]
# The parasitics are those that the ECO extracted from this route. An
# extraction in this session would drop the router's patches from the
# database that it then writes: run R16's first trim did so, and
# sign-off's routing check found 21,000 Min_Area and Corner_Spacing
# violations.
set trim_spef $::env(OBJECTS_DIR)/eco_after.spef
if {![file exists $trim_spef] || [file mtime $trim_spef] < [file mtime $::env(RESULTS_DIR)/$::env(TRIM_INPUT)]} {
  utl::error FLW 963 "No extraction of this route: $trim_spef is missing or older than $::env(TRIM_INPUT)."
}
source flow/fascia_attn/corner_spef.tcl
read_corner_spef $trim_spef

proc trim_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc trim_late {names} {
  set sum 0.0
  foreach name $names {
    set sum [expr {$sum + [get_property [get_pins $name] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $names]}]
}

# The SLVT twin of an RVT cell, or "" if there is none
proc trim_twin {master} {
  set name [$master getName]
  if {![string match *_ASAP7_75t_R $name]} {
    return ""
  }
  set twin [[ord::get_db] findMaster [string range $name 0 end-1]SL]
  return [expr {$twin eq "NULL" ? "" : $twin}]
}

proc trim_swap {inst} {
  set twin [trim_twin [$inst getMaster]]
  if {$twin eq ""} {
    return 0
  }
  utl::report "clock trim: [$inst getName] [[$inst getMaster] getName] becomes [$twin getName]"
  $inst swapMaster $twin
  return 1
}

# ------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------
# As in eco.tcl: the registers behind a clock gate, a direct leaf or an
# SRAM buffer. Its candidates run from the entry up through the delay
# buffers in front of it, then down the tree below it.
proc trim_below {net} {
  set sinks {}
  set cells {}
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
        lappend cells $inst
        set below [[$inst findITerm Y] getNet]
        if {$below ne "NULL"} {
          lappend pending $below
        }
      } else {
        lappend sinks [trim_pin_name $iterm]
      }
    }
  }
  return [list $sinks $cells]
}

proc trim_in_front {iterm} {
  set cells {}
  while 1 {
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal] && [regexp {^(clk|eco)_delay_} [[$other getInst] getName]]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return $cells
    }
    lappend cells $driver
    set iterm [$driver findITerm A]
  }
}

set port_pins [dict create]
foreach path_end [find_timing_paths -from [get_ports {s_axis_* m_axis_tready}] -path_delay max \
                    -group_path_count 100000 -endpoint_path_count 1] {
  dict set port_pins [string map {\\ {}} [get_full_name [get_cells -of_objects [get_property $path_end endpoint]]]]/CLK 1
}
foreach path_end [find_timing_paths -to [get_ports {m_axis_* s_axis_tready}] -path_delay max \
                    -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  dict set port_pins [string map {\\ {}} [get_full_name [get_cells -of_objects [get_property $path_end startpoint]]]]/CLK 1
}

# ------------------------------------------------------------------
# Late groups
# ------------------------------------------------------------------
set swapped 0
foreach inst [$block getInsts] {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    lassign [trim_below [[$inst findITerm GCLK] getNet]] sinks below
    set entry [$inst findITerm CLK]
    set own $inst
  } elseif {[string match leaf_*_buffer $name] || [string match clk_sram_*_buffer $name]} {
    lassign [trim_below [[$inst findITerm Y] getNet]] sinks below
    set entry [$inst findITerm A]
    set own $inst
  } else {
    continue
  }
  set sinks [lsearch -all -inline -not -glob $sinks u_tile*]
  set clocks [lmap clock [get_property [get_pins [trim_pin_name $entry]] clocks] {get_name $clock}]
  if {![llength $sinks] || "clk_core" ni $clocks} {
    continue
  }
  set at_port 0
  foreach sink $sinks {
    if {[dict exists $port_pins [string map {\\ {}} $sink]]} {
      set at_port 1
    }
  }
  set highest [lindex [expr {$at_port ? $::env(ECO_PORT_WINDOW) : $::env(ECO_CLOCK_WINDOW)}] 1]
  set mean [trim_late $sinks]
  if {$mean <= $highest} {
    continue
  }
  utl::report [format "clock trim: group %s at %.1f ps, over %s" $name $mean $highest]
  foreach cell [concat [trim_in_front $entry] [list $own] $below] {
    if {$mean <= $highest} {
      break
    }
    incr swapped [trim_swap $cell]
    set mean [trim_late $sinks]
  }
  utl::report [format "clock trim: group %s now at %.1f ps" $name $mean]
}

# ------------------------------------------------------------------
# Clock pin slew
# ------------------------------------------------------------------
# Every clock net's driver whose register pins see more than
# ECO_TRIM_SLEW at SS, pclk's too; the limit is 60 ps at TT, where the
# extracted wires give nearly the same slew as at SS. Clock gates are
# not judged there, and their branch's buffers keep their cells, so
# that every gated group keeps its arrival.
foreach inst [$block getInsts] {
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [set net [$output getNet]] eq "NULL" || [$net getSigType] ne "CLOCK"} {
    continue
  }
  set worst 0.0
  foreach iterm [$net getITerms] {
    set load [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && ![$load isBlock] && [regexp {^(DFF|SDF|DHL|DLL)} [$load getName]]} {
      set worst [expr {max($worst, [get_property [get_pins [trim_pin_name $iterm]] slew_max])}]
    }
  }
  if {$worst > $::env(ECO_TRIM_SLEW)} {
    utl::report [format "clock trim: slew %.1f ps below %s" $worst [$inst getName]]
    incr swapped [trim_swap $inst]
  }
}

utl::report "clock trim: $swapped cells swapped"
report_worst_slack -max
report_worst_slack -min
orfs_write_db $::env(RESULTS_DIR)/$::env(TRIM_OUTPUT)
