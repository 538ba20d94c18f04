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
