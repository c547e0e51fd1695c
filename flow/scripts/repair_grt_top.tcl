# Repair on global-route parasitics, at the tree stage
# The tree stage times the clock on placement estimates. In run 10 the top's leaves came out
# slower on the global route (one leaf buffer 100 ps at FF), so 2,709 endpoints missed hold
# there, and hold repair inside the grt stage, which reroutes after every change, took about
# 20 endpoints a minute. Here the whole design is routed once, repaired on that route's
# parasitics, and legalized; the grt stage then routes it afresh.
global_route -congestion_iterations 30 -allow_congestion
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

repair_design_helper
repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(KVC_GRT_HOLD_MARGIN) \
  -max_buffer_percent $::env(KVC_MAX_BUFFER_PERCENT) -verbose

detailed_placement -max_displacement {60 60}
check_placement -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
