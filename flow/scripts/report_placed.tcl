# Placed timing at the slow corner in func mode, with estimated parasitics and ideal clocks
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb

# Sign-off's functional mode: scan_en held low by case analysis
set ::env(SIGNOFF_MODE) func
read_sdc $::env(KVC_SDC)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

set report $::env(KVC_REPORT)
set out [open $report w]
puts $out "level $::env(DESIGN_NAME), corner $::env(CORNERS), mode func, placed, estimated parasitics, ideal clocks"
puts $out "setup_wns_ns [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]]"
puts $out "setup_tns_ns [format %.3f [expr {[sta::total_negative_slack_cmd max] * 1e9}]]"
puts $out "hold_wns_ns [format %.3f [expr {[sta::worst_slack_cmd min] * 1e9}]]"
close $out

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
check_setup -verbose -unconstrained_endpoints >> $report
