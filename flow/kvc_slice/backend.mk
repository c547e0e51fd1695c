# kvc_slice clock tree and repair

# BUFx24 everywhere gave 888 tree buffers and no better skew than BUFx12. The builder
# drove four SRAM clock pins (25 fF each) from one buffer, at 160 ps of slew, so macro
# sinks are clustered by two. A cluster size of one crashes the builder.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12_ASAP7_75t_L \
  -macro_clustering_size 2
export PRE_CTS_TCL = $(KVC_FLOW)/scripts/pre_cts.tcl
export KVC_PORT_CLOCK_BUFFER = BUFx12_ASAP7_75t_L
export KVC_PORT_CLOCKS = core_clk
export KVC_MACRO_CLOCK_BRANCH = 1
export KVC_MACRO_CLOCK_BUFFER = BUFx12_ASAP7_75t_L
export KVC_MACRO_CLOCK_PINS = clk
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(KVC_FLOW)/scripts/post_cts.tcl
# A hold margin of 30 (run 10, stopped at global route) put in 10,790 hold buffers and
# global routing then overflowed in the logic strip, so it stays at 10, and the few misses
# left after routing go to the ECO stage. Setup is repaired again at global route, and the
# S0 key to SRAM address paths lost 30 to 40 ps from there to the routed extraction (runs
# 10 and 12), so both repairs work to 60 ps.
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 60
# Run 9's leaf clock buffers behind the ICGx1 gates of the write-buffer slots saw 0.20 ns of
# slew at SS (flow/scripts/pre_cts.tcl).
export KVC_ICG_MASTER = ICGx4_ASAP7_75t_R
# Each slot gate drove about 415 registers along the whole strip, through up to 55 um of
# level-3 wire (flow/scripts/pre_cts.tcl).
export KVC_ICG_CLONE_SPAN = 45

# Leaves more than KVC_BALANCE_TOLERANCE ps ahead of the 90th percentile at SS are delayed by
# a buffer or two (flow/scripts/clock_balance.tcl, tree mode).
# The port registers' branch is left as the builder made it: it launches S0, whose key
# compare drives the SRAM address.
export KVC_BALANCE_CLOCKS = core_clk
export KVC_BALANCE_KEEP = kvc_port_*
export KVC_BALANCE_MODE = tree
export KVC_BALANCE_QUANTILE = 0.90
export KVC_BALANCE_TOLERANCE = 8
export KVC_BALANCE_STAGE_PS = 15
export KVC_BALANCE_MAX_STAGES = 3
export KVC_BALANCE_LOAD_BUFFER = BUFx12_ASAP7_75t_L
export KVC_BALANCE_BUFFER = BUFx12_ASAP7_75t_L

export KVC_HOLD_CELL_REACH = 5
export KVC_LEAF_BUFFER_REACH = 15
# The channels are 6 um wide and full at their north end, so the second try reaches along them
export KVC_LEGALIZE_REACH = 10 3 8 40

export KVC_PORT_BUFFER = BUFx4_ASAP7_75t_R

# Routing settings, hashed by the routing stages only
include $(KVC_FLOW)/kvc_slice/route.mk
