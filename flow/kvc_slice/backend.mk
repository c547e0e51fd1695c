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
# Run 9 signed off 14 ps short of hold at FF and 23 ps short of setup at SS with margins
# of 10 and 0: routing without repair at global route costs both a few tens of picoseconds.
export HOLD_SLACK_MARGIN = 30
export SETUP_SLACK_MARGIN = 30
# Run 9's leaf clock buffers behind the ICGx1 gates of the write-buffer slots saw 0.20 ns of
# slew at SS (flow/scripts/pre_cts.tcl).
export KVC_ICG_MASTER = ICGx4_ASAP7_75t_R

export KVC_PORT_BUFFER = BUFx4_ASAP7_75t_R

# Routing settings, hashed by the routing stages only
include $(KVC_FLOW)/kvc_slice/route.mk
