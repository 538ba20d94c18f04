# ------------------------------------------------------------------
# write_trial.tcl
# Trial top netlist from the placed database
# ------------------------------------------------------------------

read_db $::env(POWER_TRIAL_ODB)
write_verilog $::env(POWER_TRIAL_NETLIST)
