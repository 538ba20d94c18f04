# ------------------------------------------------------------------
# power.tcl
# Standard-cell power of one activity window
# ------------------------------------------------------------------

proc required {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "POWER FAIL: $name not set"
    exit 1
  }
  return $::env($name)
}

# Libraries and netlist
foreach lib [required POWER_LIBS] {
  read_liberty $lib
}
read_verilog [required POWER_NETLIST]
link_design [required POWER_TOP]

# Clocks
# The periods are in the first library's time unit, which the STA takes
# for every command, so they come from the Liberty headers.
source [required POWER_UNITS]
puts "POWER SECTION units"
report_units
create_clock -name clk_core -period $power_clk_core_period [get_ports clk_core]
create_clock -name pclk -period $power_pclk_period [get_ports pclk]
set_propagated_clock [all_clocks]
puts "POWER CLOCK clk_core [get_property [get_clocks clk_core] period]"
puts "POWER CLOCK pclk [get_property [get_clocks pclk] period]"

# Parasitics
set tile_spef [required POWER_TILE_SPEF]
set tiles [get_cells -filter "ref_name == [required POWER_TILE]" *]
if {[llength $tiles] == 0} {
  puts "POWER FAIL: no [required POWER_TILE] instances"
  exit 1
}
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $tile_spef
}
if {[info exists ::env(POWER_TOP_SPEF)] && $::env(POWER_TOP_SPEF) ne ""} {
  read_spef $::env(POWER_TOP_SPEF)
} else {
  puts "POWER NOTE: no top-level SPEF, top nets carry pin load alone"
}
puts "POWER SECTION parasitics"
report_parasitic_annotation
puts "POWER LEAF CELLS [expr {[llength [get_cells -hierarchical *]] - [llength $tiles]}]"
# spare cells drive no load by design, so their outputs carry no parasitics
puts "POWER SPARE OUTPUTS [llength [get_pins -quiet -of_objects [get_cells -quiet -hierarchical spare_*] -filter {direction == output}]]"

# Activity
read_saif -scope [required POWER_SCOPE] [required POWER_SAIF]
puts "POWER SECTION activity"
report_activity_annotation

# Power
puts "POWER SECTION power"
report_power -digits 6

# Tiles and top
# A tile is a hierarchical instance, so its row sums every leaf cell inside
# it. The top's own cells are listed one by one without the SRAM macros, so
# that the two parts can be checked against the design total.
puts "POWER SECTION tiles"
report_power -instances $tiles -digits 6
set top_cells [get_cells -filter "is_hierarchical == 0 && is_memory == 0 && is_macro == 0" *]
puts "POWER SECTION top"
puts "POWER TOP CELLS [llength $top_cells]"
if {[llength $top_cells] > 0} {
  report_power -instances $top_cells -digits 6
}
puts "POWER SECTION end"
