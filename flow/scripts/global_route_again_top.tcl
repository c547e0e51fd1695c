# kvc_top: the whole design routed globally again, after the repairs at global route
# The stage's hook (flow/scripts/post_grt_top.tcl) repairs setup, hold and transition and
# legalizes what it added or resized, but leaves the routes of the moved cells stale. This
# process starts from a clean router: pin access again for the new and moved cells, then the
# stage's own layers, capacities and iterations, and the stage's database is written again
# only when the route ends without overflow (GRT-0116 otherwise stops the make).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(PRE_GLOBAL_ROUTE_TCL)
pin_access
set kvc_start [clock seconds]
global_route {*}$::env(GLOBAL_ROUTE_ARGS) \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_again_top.rpt
puts "global_route_again_top: global route took [expr {[clock seconds] - $kvc_start}] s"

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators

# Transition on the routes that detailed routing follows
# The hook repaired transition on its own routes; on the new ones run 18's attempt 3 read 66
# signal pins over 150 ps (worst 200 ps), more than the post-route ECO takes (20 drivers).
# The repair and the legalization of what it adds are rerouted incrementally, as after the
# hook's setup repair (67 to 258 cells in runs 17 and 18, each settled).
source [file join [file dirname [info script]] legalize_changed.tcl]
global_route -start_incremental
set kvc_before [kvc_cell_masters]
repair_design_helper
kvc_legalize_changed $kvc_before
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_again_design_top.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators
write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
