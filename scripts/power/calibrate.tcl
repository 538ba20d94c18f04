# ------------------------------------------------------------------
# calibrate.tcl
# Power of three inverters with known activity
# ------------------------------------------------------------------

foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
set folder $::env(POWER_CALIBRATION_DIR)
read_verilog $folder/calibration.v
link_design power_calibration
source $::env(POWER_UNITS)
report_units

# Clocked the same way as the design
create_clock -name clk_core -period $power_clk_core_period [get_ports clk]
set_propagated_clock [all_clocks]
set_input_transition $power_slew [all_inputs]
set_load $power_load [all_outputs]

read_saif -scope power_calibration $folder/calibration.saif
report_activity_annotation
report_power -instances [get_cells u_*] -digits 6
puts "POWER CALIBRATION END"
