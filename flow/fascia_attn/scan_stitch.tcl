# ------------------------------------------------------------------
# scan_stitch.tcl
# Top scan chains and tile chain outputs
# ------------------------------------------------------------------
# Sourced after detailed placement. The top's clk_core flops form
# chains 32 to 34 in stripes of equal count from west to east, and its
# pclk flops form chain 35, so that no chain crosses a clock domain.
# Each tile's chain k already enters from scan_in[4t+k] in the RTL; its
# scan_out pin is joined to scan_out[4t+k] here. SDFH has only QN, so
# every flop inverts the shifted data.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set port_buffer  $::env(SCAN_PORT_BUFFER)
set chain_file   $::env(RESULTS_DIR)/3_scan_chains.txt
set core_chains  {32 33 34}
set apb_chain    35
set not_last     {*sync_stage0*}

set buffer_master [[ord::get_db] findMaster $port_buffer]
if {$buffer_master eq "NULL"} {
  utl::error FLW 941 "Scan port buffer $port_buffer not found."
}

# ------------------------------------------------------------------
# Clock domains
# ------------------------------------------------------------------
# The clock pin is traced back through clock gates and buffers to a
# port, before the clock tree exists.
proc clock_port {iterm} {
  for {set step 0} {$step < 16} {incr step} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

set domains [dict create clk_core {} pclk {}]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  if {![dict exists $domains $port]} {
    utl::error FLW 942 "Scan flop [$inst getName] is clocked from '$port', not clk_core or pclk."
  }
  set box [$inst getBBox]
  dict lappend domains $port [list $inst \
    [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ------------------------------------------------------------------
# Order
# ------------------------------------------------------------------
# A stripe is walked in columns of about sqrt(3 / density) that
# alternate direction, from its west end to its east end.
proc walk {flops} {
  set xs [lmap flop $flops {lindex $flop 1}]
  set ys [lmap flop $flops {lindex $flop 2}]
  set x_min [tcl::mathfunc::min {*}$xs]
  set span_x [expr {max(1, [tcl::mathfunc::max {*}$xs] - $x_min)}]
  set span_y [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set column [expr {max(1, int(sqrt(3.0 * $span_x * $span_y / [llength $flops])))}]
  set keyed {}
  foreach flop $flops {
    set index [expr {([lindex $flop 1] - $x_min) / $column}]
    set key [expr {$index % 2 ? -[lindex $flop 2] : [lindex $flop 2]}]
    lappend keyed [list $index $key $flop]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# A synchronizer's first stage must not end a chain.
proc move_from_end {order patterns} {
  set last [expr {[llength $order] - 1}]
  while {$last > 0} {
    set name [[lindex $order $last 0] getName]
    set hit 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set hit 1
      }
    }
    if {!$hit} {
      break
    }
    incr last -1
  }
  if {$last < [llength $order] - 1} {
    set moved [lindex $order $last]
    set order [concat [lreplace $order $last $last] [list $moved]]
  }
  return $order
}

set chains [dict create]
set core_flops [lsort -integer -index 1 [dict get $domains clk_core]]
set count [llength $core_flops]
set first 0
foreach chain $core_chains {
  set index [lsearch $core_chains $chain]
  set length [expr {$count / [llength $core_chains] + ($index < $count % [llength $core_chains] ? 1 : 0)}]
  set stripe [lrange $core_flops $first [expr {$first + $length - 1}]]
  incr first $length
  dict set chains $chain [move_from_end [walk $stripe] $not_last]
}
dict set chains $apb_chain [move_from_end [walk [dict get $domains pclk]] $not_last]

# ------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------
# A new cell goes just inside the core beside its pin, for legalization.
proc place_at_pin {inst bterm core} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - $height)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc port_net {block bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$bterm getName]]
    $bterm connect $net
  }
  return $net
}

# The port's tie cell goes, and a buffer beside the port drives it.
proc drive_port {block bterm driver master core} {
  set net [port_net $block $bterm]
  foreach iterm [$net getITerms] {
    set tie [$iterm getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
    } else {
      utl::error FLW 943 "[$bterm getName] is driven by [$tie getName], not a tie cell."
    }
  }
  set name [regsub -all {[][]} [$bterm getName] "_"]
  set tail [odb::dbInst_create $block $master "${name}buffer"]
  [$tail findITerm A] connect $driver
  [$tail findITerm Y] connect $net
  place_at_pin $tail $bterm $core
}

proc find_port {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 944 "Port $name not found."
  }
  return $bterm
}

# ------------------------------------------------------------------
# Top chains
# ------------------------------------------------------------------
set summary {}
dict for {chain order} $chains {
  set in_term [find_port $block "scan_in\[$chain\]"]
  set out_term [find_port $block "scan_out\[$chain\]"]

  set head [odb::dbInst_create $block $buffer_master "scan_in_${chain}_buffer"]
  [$head findITerm A] connect [port_net $block $in_term]
  set driver [odb::dbNet_create $block "scan_in_${chain}_buffered"]
  [$head findITerm Y] connect $driver
  place_at_pin $head $in_term $core

  foreach flop $order {
    set inst [lindex $flop 0]
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $driver
    set output [$inst findITerm QN]
    set driver [$output getNet]
    if {$driver eq "NULL"} {
      set driver [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $driver
    }
  }
  drive_port $block $out_term $driver $buffer_master $core

  set length [llength $order]
  lappend summary [list $chain "scan_in\[$chain\]" "scan_out\[$chain\]" $length \
    [expr {$length % 2 ? "odd" : "even"}]]
}

# ------------------------------------------------------------------
# Tile chain outputs
# ------------------------------------------------------------------
for {set tile 0} {$tile < 8} {incr tile} {
  set inst [$block findInst "u_tile$tile"]
  if {$inst eq "NULL"} {
    utl::error FLW 945 "Tile u_tile$tile not found."
  }
  for {set chain 0} {$chain < 4} {incr chain} {
    set pin [$inst findITerm "scan_out\[$chain\]"]
    set driver [$pin getNet]
    if {$driver eq "NULL"} {
      set driver [odb::dbNet_create $block "u_tile${tile}_scan_out_$chain"]
      $pin connect $driver
    }
    set bit [expr {4 * $tile + $chain}]

    # A buffer at the tile's pin in the spine drives the long way to the
    # port: the nets of tile column 1 run down a channel without rows,
    # where repair can put no buffer (run R14: 338 ps of slew).
    set head [odb::dbInst_create $block $buffer_master "u_tile${tile}_scan_out_${chain}_buffer"]
    [$head findITerm A] connect $driver
    set driver [odb::dbNet_create $block "u_tile${tile}_scan_out_${chain}_buffered"]
    [$head findITerm Y] connect $driver
    set pin_box [$pin getBBox]
    set tile_box [$inst getBBox]
    set keepout_y [expr {[[$inst getHalo] yMax] + $dbu / 2}]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    if {[$pin_box yMin] > ([$tile_box yMin] + [$tile_box yMax]) / 2} {
      set y [expr {[$tile_box yMax] + $keepout_y}]
    } else {
      set y [expr {[$tile_box yMin] - $keepout_y - [[$head getMaster] getHeight]}]
    }
    $head setLocation $x $y
    $head setPlacementStatus PLACED

    drive_port $block [find_port $block "scan_out\[$bit\]"] $driver $buffer_master $core
  }
}

# ------------------------------------------------------------------
# Legalization and repair
# ------------------------------------------------------------------
# The new nets run from the tiles' pins at the spine to the south
# edge, so they are repaired for slew and load before legalization.
# Legalization resets every cell to its row's orientation, so the
# flips of the detailed placement step are made again.
estimate_parasitics -placement
repair_design_helper
detailed_placement
optimize_mirroring
global_connect
utl::info FLW 946 "Placement violations after scan stitching [check_placement -verbose]."

# ------------------------------------------------------------------
# Chain file
# ------------------------------------------------------------------
# The tile chains' lengths are in the tile's own chain file.
set handle [open $chain_file w]
puts $handle "# Generated by flow/fascia_attn/scan_stitch.tcl"
puts $handle "# design [$block getName], [dict size $chains] top chains, tile chains 0 to 31 in the tile's chain file, QN outputs"
puts $handle "# chain  scan_in  scan_out  length  inversions (odd: scan_out is the inverted scan_in)"
foreach line $summary {
  puts $handle [format "chain %d %s %s %d %s" {*}$line]
  utl::report [format "scan chain %d  %-12s %-12s %5d flops  %s inversions" {*}$line]
}
puts $handle "# chain  position (1 next to scan_in)  instance  x_um  y_um"
dict for {chain order} $chains {
  set position 0
  foreach flop $order {
    incr position
    puts $handle [format "%d %d %s %.3f %.3f" $chain $position [[lindex $flop 0] getName] \
      [expr {double([lindex $flop 1]) / $dbu}] [expr {double([lindex $flop 2]) / $dbu}]]
  }
}
close $handle
utl::report "Scan chain order written to $chain_file."
