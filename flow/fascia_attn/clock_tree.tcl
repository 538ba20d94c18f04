# ------------------------------------------------------------------
# clock_tree.tcl
# Top clock trunk, tile H-tree and register branches
# ------------------------------------------------------------------
# Sourced before clock tree synthesis. clk_core enters at the west end
# of the spine and drives one root buffer. A feed of buffers runs along
# the spine to the H-tree, which splits once into a west and an east
# buffer, each between two columns of facing tile pins, so that the
# eight pins see mirrored paths below the split. The top's own sinks
# hang on two branches from the root, one to the clock gates and one,
# longer by the gate's delay, to the directly clocked registers; the
# tree builder then builds only the nets below them. The SRAM clock pins
# are taken off here and joined to the register tree after it is built.

set block [ord::get_db_block]
set db    [ord::get_db]
set trunk_master [$db findMaster $::env(CLOCK_TRUNK_BUFFER)]
set feed_master  [$db findMaster $::env(CLOCK_FEED_BUFFER)]
set htree_master [$db findMaster $::env(CLOCK_HTREE_BUFFER)]

proc microns {value} {
  return [ord::microns_to_dbu $value]
}

# A buffer placed at a point, driving a new clock net
proc trunk_buffer {block master name driver x y} {
  set net    [odb::dbNet_create $block $name]
  set buffer [odb::dbInst_create $block $master ${name}_buffer]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $driver
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  return $net
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ------------------------------------------------------------------
# Sinks of clk_core
# ------------------------------------------------------------------
set port     [$block findBTerm clk_core]
set port_net [$port getNet]
set tile_pins {}
set sram_pins {}
set gate_pins {}
set register_pins {}
foreach iterm [$port_net getITerms] {
  set inst   [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {$master eq "attn_tile"} {
    lappend tile_pins $iterm
  } elseif {[[$inst getMaster] isBlock]} {
    lappend sram_pins $iterm
  } elseif {[string match ICG* $master]} {
    lappend gate_pins $iterm
  } else {
    lappend register_pins $iterm
  }
}
if {[llength $tile_pins] != 8 || [llength $sram_pins] != 8} {
  utl::error FLW 950 "Expected 8 tile and 8 SRAM clock pins on clk_core, found [llength $tile_pins] and [llength $sram_pins]."
}

# ------------------------------------------------------------------
# Root
# ------------------------------------------------------------------
set core [$block getCoreArea]
set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
set root_x [expr {[$core xMin] + [microns 1.0]}]
set root_net [trunk_buffer $block $feed_master clk_root $port_net $root_x $port_y]

# The top's own branches leave through one buffer beside the root, so
# that the root drives only that and the tile feed.
set own_net [trunk_buffer $block $trunk_master clk_own $root_net [expr {$root_x + [microns 2.0]}] $port_y]
foreach iterm [concat $tile_pins $gate_pins $register_pins] {
  $iterm disconnect
}

# SRAM clock pins wait for the register tree.
set ::sram_clock_pins {}
foreach iterm $sram_pins {
  lappend ::sram_clock_pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
  $iterm disconnect
}

# ------------------------------------------------------------------
# Tile H-tree
# ------------------------------------------------------------------
# Facing pins share an x. Columns are paired west and east, and the
# pairs meet at the split.
set columns [dict create]
foreach iterm $tile_pins {
  lassign [pin_center $iterm] x y
  dict lappend columns $x [list $iterm $y]
}
set column_x [lsort -integer [dict keys $columns]]
if {[llength $column_x] != 4} {
  utl::error FLW 951 "Tile clock pins stand in [llength $column_x] columns, not 4."
}
set spine_y 0
foreach x $column_x {
  set pair [dict get $columns $x]
  if {[llength $pair] != 2} {
    utl::error FLW 952 "Tile column at [ord::dbu_to_microns $x] has [llength $pair] clock pins."
  }
  incr spine_y [expr {([lindex $pair 0 1] + [lindex $pair 1 1]) / 2}]
}
set spine_y [expr {$spine_y / 4}]
set west_x  [expr {([lindex $column_x 0] + [lindex $column_x 1]) / 2}]
set east_x  [expr {([lindex $column_x 2] + [lindex $column_x 3]) / 2}]
set split_x [expr {($west_x + $east_x) / 2}]

# feed along the spine from the root to the split
set feed_stages $::env(CLOCK_TILE_FEED_STAGES)
set driver $root_net
for {set stage 1} {$stage <= $feed_stages} {incr stage} {
  set x [expr {$root_x + ($split_x - $root_x) * $stage / $feed_stages}]
  set driver [trunk_buffer $block $feed_master clk_tile_feed_$stage $driver $x $spine_y]
}

foreach {side half_x columns_of_side} [list west $west_x [lrange $column_x 0 1] east $east_x [lrange $column_x 2 3]] {
  set half_net [trunk_buffer $block $htree_master clk_tile_$side $driver $half_x $spine_y]
  foreach x $columns_of_side {
    foreach entry [dict get $columns $x] {
      [lindex $entry 0] connect $half_net
    }
  }
}

# ------------------------------------------------------------------
# Register branches
# ------------------------------------------------------------------
# Each branch's buffers run from the root to the centroid of its loads.
proc centroid {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] load_x load_y
    incr x $load_x
    incr y $load_y
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

set tree_nets {}
foreach {branch loads stages} [list gates $gate_pins $::env(CLOCK_GATE_STAGES) \
    registers $register_pins $::env(CLOCK_REGISTER_STAGES)] {
  lassign [centroid $loads] load_x load_y
  set driver $own_net
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set name [expr {$stage == $stages ? "clk_trunk_$branch" : "clk_trunk_${branch}_$stage"}]
    set x [expr {$root_x + ($load_x - $root_x) * $stage / $stages}]
    set y [expr {$port_y + ($load_y - $port_y) * $stage / $stages}]
    set driver [trunk_buffer $block $trunk_master $name $driver $x $y]
  }
  foreach iterm $loads {
    $iterm connect $driver
  }
  lappend tree_nets [$driver getName]
  utl::report [format "clock branch %-10s %4d loads, %d buffers" $branch [llength $loads] $stages]
}
utl::report [format "clock tile feed %d buffers, H-tree split at %.1f um" $feed_stages [ord::dbu_to_microns $split_x]]

# ------------------------------------------------------------------
# Tree nets
# ------------------------------------------------------------------
# Every gate's output net and pclk get trees of their own; a net left
# out of the list would get none.
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
lappend tree_nets [[[$block findBTerm pclk] getNet] getName]

# The tree builder splits -clk_nets at spaces and takes the database's
# names, escapes included, so the list is passed as one plain string.
set ::env(CTS_ARGS) [concat $::env(CTS_TREE_ARGS) [list -clk_nets [join $tree_nets " "]]]
