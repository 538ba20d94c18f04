# ------------------------------------------------------------------
# post_cts.tcl
# Constraints again on the built tree, then repair
# ------------------------------------------------------------------
# The port budgets count from the mean clock arrival at the registers,
# which exists only now, so the constraints are read again before the
# repair. ORFS has dropped SDC_FILE in this stage, and BLOCK_SDC_FILE
# names the same file.

set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# repair
repair_timing_helper

# No optimize_mirroring here: on the tile it mirrored 14,127 cells in one
# run and 14,128 in another from the same database (u_normalizer/_07402_,
# MX or R180; runs R19 and R24), so the stage did not repeat.
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# summary
report_worst_slack -max
report_worst_slack -min
report_tns
