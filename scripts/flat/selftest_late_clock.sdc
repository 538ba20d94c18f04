# ------------------------------------------------------------------
# selftest_late_clock.sdc
# Tile root gate made three times slower
# ------------------------------------------------------------------

# This OpenSTA build has no set_annotated_delay, so a derate on the one
# instance pushes the tree's latency instead.
set_timing_derate -late 3.0 -cell_delay [get_cells u_root_gate/u_icg]
