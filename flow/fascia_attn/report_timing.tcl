# ------------------------------------------------------------------
# report_timing.tcl
# Top timing of one stage at the slow and fast corners
# ------------------------------------------------------------------
source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "3_place"}]
set built [expr {![string match {[23]_*} $stage]}]
if {$built} {
  set ::clock_tree_built 1
}
load_design $stage.odb $stage.sdc
if {$built} {
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
}
if {$stage eq "6_final"} {
  source flow/fascia_attn/corner_spef.tcl
  read_corner_spef $::env(RESULTS_DIR)/6_final.spef
} elseif {[string match 5_* $stage]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set report $::env(REPORTS_DIR)/${stage}_timing.rpt
# summary
report_worst_slack -max -digits 1 > $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report

# worst paths by group, and the endpoints behind the slack
report_checks -corner slow -path_delay max -group_path_count 5 -fields {slew cap fanout} \
  -digits 1 >> $report
report_checks -corner slow -path_delay max -group_path_count 40 -format end >> $report
report_checks -corner fast -path_delay min -group_path_count 5 -fields {slew cap fanout} \
  -format full_clock_expanded -digits 1 >> $report
report_checks -corner fast -path_delay min -group_path_count 40 -format end >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
utl::report "Wrote $report"
