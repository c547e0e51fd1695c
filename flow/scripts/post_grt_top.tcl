# Slew, capacitance, setup and hold repair on the global route's parasitics
# Run 11's routed top had 386 pins over the slew limit at SS and -0.104 ns of setup at the
# promotion gates, and no repair after global route.
#
# Setup is repaired to 10 ps here, not to zero: run 16's routed top lost 9.5 ps against this
# stage's estimate on one input path (req_wdata[203] into u_req_in/head_wdata[203]), through
# hold cells that drive long wires, and the routed ECO repairs hold and transition only.

# Legalize only what a repair added or resized (flow/scripts/legalize_changed.tcl)
source [file join [file dirname [info script]] legalize_changed.tcl]

global_route -start_incremental
estimate_parasitics -global_routing
set kvc_before [kvc_cell_masters]
repair_design_helper
repair_timing -setup -setup_margin 10 -skip_last_gasp -verbose
kvc_legalize_changed $kvc_before
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_top.rpt

# Hold
# Run 16's routed top missed hold by 32 ps at FF on 1,791 endpoints, behind long clock nets
# that the tree stage estimates short (clknet_4_4__leaf_core_clk: 54.7 ps estimated, 82.6 ps
# routed). This stage's estimate read -31.5 ps with 1,936 endpoints within 5 ps, so it sees
# what the routed top has and the tree stage does not; the repair is made here, with the
# tree stage's margin. As in the stock global-route stage, the repair runs outside a
# user-started incremental route (the resizer reroutes the nets it changes itself): a scratch repair on run 16's database inside
# global_route -start_incremental stopped with GRT-0183 (heap underflow) on req_wdata[236].
# Hold repair keeps 5 ps of the 10 ps of setup above.
estimate_parasitics -global_routing
report_worst_slack -min -digits 1
unset_dont_use [get_lib_cells */HB1xp67_ASAP7_75t_*]
set kvc_before [kvc_cell_masters]
set kvc_hold_start [clock seconds]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 5 \
  -max_buffer_percent $::env(KVC_MAX_BUFFER_PERCENT) -verbose
puts "post_grt_top: hold repair took [expr {[clock seconds] - $kvc_hold_start}] s"
set_dont_use [get_lib_cells */HB1xp67_ASAP7_75t_*]
# Transition after the hold cells, which stand on long wires, then one legalization of what
# the two repairs added or resized. The routes are left as they are: the design is routed
# again as a whole in a process of its own (flow/scripts/global_route_again_top.tcl).
# The incremental route after a hold repair of 940 cells (run 17, attempt 4) and after about
# 2,400 (attempts 1 and 2) was still in maze routing after 48, 25 and 41 minutes, and a second
# global_route in the same session (run 18, attempt 1) ended with 10 units of overflow and 9.8%
# more wire than the first, after a probe had shown that such a second call does not start from
# a clean state.
estimate_parasitics -global_routing
repair_design_helper
kvc_legalize_changed $kvc_before
