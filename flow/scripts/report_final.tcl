# Routed timing in func mode at each corner, from the flow's extracted parasitics
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(KVC_SDC)

# The flow's final report reads the SPEF once for every corner; each corner reads it here.
foreach corner [sta::scenes] {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set report $::env(KVC_REPORT)
set out [open $report w]
puts $out "level $::env(DESIGN_NAME), mode func, routed, parasitics from 6_final.spef"
foreach corner [sta::scenes] {
  puts $out "$corner setup_wns_ns [format %.3f [expr {[sta::worst_slack_scene $corner max] * 1e9}]]"
  puts $out "$corner setup_tns_ns [format %.3f [expr {[sta::total_negative_slack_scene_cmd $corner max] * 1e9}]]"
  puts $out "$corner hold_wns_ns [format %.3f [expr {[sta::worst_slack_scene $corner min] * 1e9}]]"
  puts $out "$corner hold_tns_ns [format %.3f [expr {[sta::total_negative_slack_scene_cmd $corner min] * 1e9}]]"
}
close $out

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
report_clock_skew >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
