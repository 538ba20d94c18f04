# ------------------------------------------------------------------
# write_netlist.tcl
# Netlist and estimated SPEF of a placed database
# ------------------------------------------------------------------

foreach library $::env(FLAT_LIBS) {
    read_liberty $library
}
read_db $::env(FLAT_ODB)

# tap, fill and decap cells have no Liberty view
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(FLAT_NETLIST)

# placement estimate with the platform's wire RC, for trial runs only
source $::env(FLAT_PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement -spef_file $::env(FLAT_SPEF)
