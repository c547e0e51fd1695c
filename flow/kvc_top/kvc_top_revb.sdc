# kvc_top timing constraints, revision B (ps, fF)

source [file join [file dirname [info script]] kvc_top.sdc]

# Clocks
set_clock_uncertainty -setup 30.0 [all_clocks]
set_clock_uncertainty -hold 10.0 [all_clocks]

# Between the two clocks the 20 ps of port skew comes on top, as in revision A
foreach {launch capture} {core_clk axil_aclk axil_aclk core_clk} {
  set_clock_uncertainty -from $launch -to $capture -setup [expr {30.0 + $port_skew}]
  set_clock_uncertainty -from $launch -to $capture -hold [expr {10.0 + $port_skew}]
}

# Electrical limits
set_max_transition 120.0 [current_design]
