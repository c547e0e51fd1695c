# kvc_slice timing constraints, revision B (ps, fF)

source [file join [file dirname [info script]] kvc_slice.sdc]

# Clocks
set_clock_uncertainty -setup 30.0 [all_clocks]
set_clock_uncertainty -hold 10.0 [all_clocks]

# Electrical limits
set_max_transition 120.0 [current_design]
