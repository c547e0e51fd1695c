# Slew, capacitance and setup repair on the global route's parasitics
# Run 11's routed top had 386 pins over the slew limit at SS and -0.104 ns of setup at the
# promotion gates, and no repair after global route. The stock repair there also repairs
# hold, which took about 20 endpoints a minute on the top (run 10), so hold stays with the
# tree stage and the ECO.
global_route -start_incremental
estimate_parasitics -global_routing
repair_design_helper
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_last_gasp -verbose
detailed_placement -max_displacement {60 60}
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_top.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
