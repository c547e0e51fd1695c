# kvc_top's tree stage: the shared post_cts.tcl, with a larger buffer allowance for repair
# Run 10's first tree stopped in hold repair at 9,982 buffers (RSZ-0060, the default 20% of
# the instances). The allowance is a guard against a stop, not a target.
rename repair_timing_helper kvc_repair_timing_helper_stock
proc repair_timing_helper {args} {
  kvc_repair_timing_helper_stock -max_buffer_percent $::env(KVC_MAX_BUFFER_PERCENT) {*}$args
}
source [file join [file dirname [info script]] post_cts.tcl]
