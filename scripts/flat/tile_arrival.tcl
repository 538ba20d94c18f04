# ------------------------------------------------------------------
# tile_arrival.tcl
# Tile output arrivals, early and late, by clock pin slew
# ------------------------------------------------------------------
# The tile alone, under the conditions of its Liberty view: the
# functional constraints without set_driving_cell, no source latency,
# derates or output loads. For each output in ARRIVAL_PINS and each
# clock pin slew in ARRIVAL_SLEWS (ps), the early and late arrival of
# the output's fall and rise, in ps from the clock edge.
#
# ARRIVAL_LIBS='...' ARRIVAL_NETLIST=final.v ARRIVAL_SPEF=SS.spef \
#   ARRIVAL_SDC=constraints/attn_tile.func.sdc ARRIVAL_PINS='res_data[97]' \
#   ARRIVAL_SLEWS='0 60' sta -no_init -no_splash -threads 1 -exit scripts/flat/tile_arrival.tcl

proc arrival_setting {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        error "$name is not set"
    }
    return [string trim $::env($name)]
}

foreach library [arrival_setting ARRIVAL_LIBS] {
    read_liberty $library
}
read_verilog [arrival_setting ARRIVAL_NETLIST]
if {![link_design attn_tile]} {
    error "link of attn_tile failed"
}
read_spef [arrival_setting ARRIVAL_SPEF]

# constraints as the view reads them
set handle [open [arrival_setting ARRIVAL_SDC]]
set text [regsub -all {\\\n} [read $handle] " "]
close $handle
set kept {}
foreach line [split $text "\n"] {
    if {![regexp {^\s*set_driving_cell\s} $line]} {
        lappend kept $line
    }
}
set view_sdc [file join [pwd] build/flat/hold/tile_arrival.sdc]
file mkdir [file dirname $view_sdc]
set handle [open $view_sdc w]
puts $handle [join $kept "\n"]
close $handle
set ::clock_tree_built 1
read_sdc $view_sdc
set_clock_latency -source 0 [all_clocks]
unset_timing_derate
set_load 0 [all_outputs]

puts [format "%-16s %6s %4s %9s %9s %9s" pin slew edge early late late-early]
foreach slew [arrival_setting ARRIVAL_SLEWS] {
    set_input_transition $slew [get_ports clk_core]
    foreach pin [arrival_setting ARRIVAL_PINS] {
        set port [get_ports $pin]
        if {$port eq ""} {
            error "no port $pin"
        }
        foreach edge {fall rise} {
            set times {}
            foreach side {min max} {
                set ends [find_timing_paths -path_delay $side -${edge}_to $port -unconstrained]
                if {![llength $ends]} {
                    error "no $side path to $pin ($edge)"
                }
                lappend times [expr {[[lindex $ends 0] data_arrival_time] * 1e12}]
            }
            lassign $times early late
            puts [format "%-16s %6.1f %4s %9.1f %9.1f %9.1f" $pin $slew $edge $early $late [expr {$late - $early}]]
        }
    }
}
