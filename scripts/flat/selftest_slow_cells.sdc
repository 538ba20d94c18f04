# ------------------------------------------------------------------
# selftest_slow_cells.sdc
# Late cell derate far beyond the 5% OCV
# ------------------------------------------------------------------

set_timing_derate -late 1.30 -cell_delay
