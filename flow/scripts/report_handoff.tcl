# Hand-off timing report and constraints of one mode at one corner

# One corner and one mode a session, with sign-off's parasitics of that corner: constraints
# read twice in one session would keep the first mode's case analysis.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

set mode $::env(KVC_HANDOFF_MODE)
set corner $::env(CORNERS)
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(KVC_SDC)
read_spef $::env(KVC_HANDOFF_SPEF)

set design $::env(DESIGN_NAME)
set report $::env(KVC_HANDOFF_DIR)/reports/${design}_${mode}_${corner}.rpt
file mkdir [file dirname $report]
set out [open $report w]
puts $out "$design, mode $mode, corner $corner, parasitics [file tail $::env(KVC_HANDOFF_SPEF)] from sign-off"
set scene [lindex [sta::scenes] 0]
puts $out "setup_wns_ns [format %.4f [expr {[sta::worst_slack_scene $scene max] * 1e9}]]"
puts $out "setup_tns_ns [format %.4f [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}]]"
puts $out "hold_wns_ns [format %.4f [expr {[sta::worst_slack_scene $scene min] * 1e9}]]"
puts $out "hold_tns_ns [format %.4f [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}]]"
puts $out "max_slew_violations [sta::max_slew_violation_count]"
puts $out "max_capacitance_violations [sta::max_capacitance_violation_count]"
close $out

# Worst paths
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 >> $report

# Transition and capacitance, worst pin and violators
report_check_types -max_slew -max_capacitance >> $report
report_check_types -max_slew -max_capacitance -violators >> $report

# Resolved constraints of the mode, once
if {$corner eq "slow"} {
  write_sdc -no_timestamp $::env(KVC_HANDOFF_DIR)/${design}_${mode}.sdc
}
puts "report_handoff: $report"
