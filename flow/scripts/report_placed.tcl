# Timing of a placed, clocked or globally routed stage, slow and fast corners, func mode
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage 3_place
if {[info exists ::env(KVC_REPORT_STAGE)]} {
  set stage $::env(KVC_REPORT_STAGE)
}
read_db $::env(RESULTS_DIR)/$stage.odb

# Sign-off's functional mode: scan_en held low by case analysis
set ::env(SIGNOFF_MODE) func
if {$stage ne "3_place"} {
  set ::clock_tree_built 1
}
read_sdc $::env(KVC_SDC)
source $::env(LAYER_PARASITICS_FILE)
if {[string match 5_* $stage]} {
  estimate_parasitics -global_routing
  set parasitics "global-route parasitics"
} else {
  estimate_parasitics -placement
  set parasitics "placement parasitics"
}
set clocks [expr {$stage eq "3_place" ? "ideal clocks" : "propagated clocks"}]

set report $::env(KVC_REPORT)
set out [open $report w]
puts $out "level $::env(DESIGN_NAME), stage $stage, mode func, $parasitics, $clocks"
foreach corner [sta::scenes] {
  puts $out "$corner setup_wns_ns [format %.3f [expr {[sta::worst_slack_scene $corner max] * 1e9}]]"
  puts $out "$corner setup_tns_ns [format %.3f [expr {[sta::total_negative_slack_scene_cmd $corner max] * 1e9}]]"
  puts $out "$corner hold_wns_ns [format %.3f [expr {[sta::worst_slack_scene $corner min] * 1e9}]]"
  puts $out "$corner hold_tns_ns [format %.3f [expr {[sta::total_negative_slack_scene_cmd $corner min] * 1e9}]]"
}
close $out

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1 >> $report
if {$stage ne "3_place"} {
  report_clock_skew >> $report
}
check_setup -verbose -unconstrained_endpoints >> $report
