# ------------------------------------------------------------------
# pdn.tcl
# Power grid of the top level
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -pins {M9}

# rails and lower straps
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4   -offset 0.3
# IR analysis feeds each tile's whole current into the middle of its M5
# pins, at y = 62.1 um (lower row) and 200.34 um (upper row). The M6 and M8
# pitches divide the 138.24 um between these lines, and their offsets put
# a VSS and VDD pair of straps on either side of both.
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.76  -offset 2.148
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8  -offset 2.0

# power straps
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.6   -pitch 11.52 -offset 0.74
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.6   -pitch 10.8  -offset 4.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default V6 arrays stand 34 nm apart, the rule wants 45.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
# The default V8 arrays break the wire rules in the GDS.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macro keep-outs, as in the rows
set macro_halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) \
                    $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]

# ------------------------------------------------------------------
# SRAM grid
# ------------------------------------------------------------------
# The SRAM rails run on M4 across the macro, and M5 straps pick them up
# and join the core grid's M6. The SRAMs obstruct M1 to M4 only, so the
# core grid's M6 to M9 run on over the banks; an M9 of the SRAM grid
# would cut the core's M9 there, and with it the supply pins over the
# west of the die (run R13: 10.1% and 13.8% of drop in the banks).

define_pdn_grid -macro -name sram -cells fakeram_256x128 -voltage_domains CORE \
  -halo $macro_halo -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# ------------------------------------------------------------------
# Tile grid
# ------------------------------------------------------------------
# Each tile brings its own grid up to M5 straps, joined by the core M6.
# The core grid keeps 0.5 um from the tiles in y, not the rows' 1 um. With
# 1 um the spine's first and last VSS rails (y = 123.66 and 138.78 um) had
# no via stack over a tile column and ran 86 um on M1 and M2 alone (run
# R14: 53.5 mV of drop in the spine).

set tile_halo [list $::env(MACRO_ROWS_HALO_X) 0.5 $::env(MACRO_ROWS_HALO_X) 0.5]
define_pdn_grid -macro -name tile -cells attn_tile -voltage_domains CORE -halo $tile_halo
add_pdn_connect -grid tile -layers {M5 M6}
