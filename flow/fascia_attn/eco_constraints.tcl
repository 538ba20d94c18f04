# ------------------------------------------------------------------
# eco_constraints.tcl
# Constraints that the post-route sessions add to the block's own
# ------------------------------------------------------------------
# Sourced by fix.tcl and vt_swap.tcl after the block's SDC, with the
# clock tree built. FIX_STREAM_LATE and FIX_STREAM_EARLY are in
# config.mk.

# Scan enable and scan inputs are free in the flow's constraints, so
# that their paths get hold repair. Sign-off holds scan_en at 0 in the
# functional mode and times shift at the 10 ns shift clock, so their
# setup at the functional period is no requirement, and repair here
# leaves it alone (the flow's report showed -189 ps there in run R16).
set_false_path -setup -from [get_ports {scan_en scan_in*}]

# The neighbour of the stream ports, as flat timing models it. The
# block's own constraints stay, so that repair meets both.
set stream_in  [get_ports -filter "direction == input"  {s_axis_* m_axis_*}]
set stream_out [get_ports -filter "direction == output" {s_axis_* m_axis_*}]
create_clock -name fix_stream_late -period 1111
set_clock_latency -source $::env(FIX_STREAM_LATE) [get_clocks fix_stream_late]
create_clock -name fix_stream_early -period 1111
set_clock_latency -source $::env(FIX_STREAM_EARLY) [get_clocks fix_stream_early]
foreach clock {fix_stream_late fix_stream_early} {
  set_clock_uncertainty -setup 33 [get_clocks $clock]
  set_clock_uncertainty -hold 8 [get_clocks $clock]
}
foreach {pattern budget} {s_axis_* 500 m_axis_* 445} {
  set inputs  [get_ports -quiet -filter "direction == input" $pattern]
  set outputs [get_ports -quiet -filter "direction == output" $pattern]
  set_input_delay  -clock fix_stream_late  -max $budget -add_delay $inputs
  set_input_delay  -clock fix_stream_late  -min 0       -add_delay $inputs
  set_output_delay -clock fix_stream_early -max $budget -add_delay $outputs
  set_output_delay -clock fix_stream_early -min 0       -add_delay $outputs
}
