# kvc_top's tree stage: the shared post_cts.tcl, with a larger buffer allowance for repair
# Run 10's first tree stopped in hold repair at 9,982 buffers (RSZ-0060, the default 20% of
# the instances). The allowance is a guard against a stop, not a target.
rename repair_timing_helper kvc_repair_timing_helper_stock
proc repair_timing_helper {args} {
  kvc_repair_timing_helper_stock -max_buffer_percent $::env(KVC_MAX_BUFFER_PERCENT) {*}$args
}

# Clock wires as global route times them
# The tree stage estimates clock wires with M5's resistance (flow/scripts/wire_rc.tcl), and its
# setup and hold repair reads the clock arrivals from that estimate. On run 16's globally
# routed top the 2,318 clock nets took 1.2 to 1.8 times the estimated wire delay (median by
# net length), and the eight nets of the tree's fourth level, 61 to 149 um long from the die's
# middle to the west and east leaf buffers, up to 36 ps more (clknet_4_4__leaf_core_clk: 56.0
# ps estimated, 92.4 ps at global route). The u_req_in and u_promote registers behind them
# were clocked late enough to miss hold by 28 ps at global route, on 2,359 endpoints within
# 10 ps, and repair there took about 2,400 delay cells, whose legalization the global route
# could not absorb (run 17). From here on in this stage, clock wires are estimated at 1.5 times
# M5's resistance (the platform's M5 values, 0.0193 kohm/um and 0.1716 fF/um), so that the
# repair below sees the late leaves. Since run 18 the tree is built on the same estimate
# (pre_cts_top.tcl); the platform's setting read back by the stage is set again here.
set_wire_rc -clock -resistance [expr {1.5 * 1.93005e-02}] -capacitance 1.71593e-01

source [file join [file dirname [info script]] post_cts.tcl]
