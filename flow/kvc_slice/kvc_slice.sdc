# kvc_slice timing constraints (ps, fF)

# Mode
# The sign-off runs name the mode in SIGNOFF_MODE. The flow leaves it unset and
# times the functional clocks with scan_en free, so that shift paths are repaired for hold too.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
}
if {$mode ni {flow func shift}} {
  error "kvc_slice.sdc: unknown mode $mode"
}

# Clocks
if {$mode eq "shift"} {
  set core_period 10000.0
} else {
  set core_period 1111.0
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30.0 [all_clocks]
set_clock_uncertainty -hold 5.0 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have a typical view only, so they carry 10% instead of 5%.
set typical_only [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only

# Test mode
# scan_en selects shift, so sign-off holds it per mode. The flow leaves it free.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
}

# Electrical limits
set_max_transition 150.0 [current_design]

# Port drivers and loads
# Timing views are written with kvc_port_drivers set to 0, because write_timing_model
# would otherwise count the driver into every arc.
if {![info exists ::kvc_port_drivers] || $::kvc_port_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10.0 [all_outputs]

# Port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

set request_inputs [get_ports {core_rst_n sreq_*}]
set result_outputs [get_ports {sres_* wb_release* wb_urgent}]
set scan_inputs [get_ports {scan_en scan_in*}]
set scan_outputs [get_ports scan_out*]

# The top launches a request from its hash register and a result is captured in
# its return register, each one cycle away across the band. Every slice port is
# registered at its pin, so the slice needs about 40% of the cycle on its side
# (pin buffer, wire to the S0 register and setup, or clock-to-output and the wire
# out) and the top keeps 60% for its register, the band wiring and the four copies' spread.
if {$mode eq "shift"} {
  set io_delay [expr {0.40 * $core_period}]
  set scan_delay [expr {0.40 * $core_period}]
} else {
  set io_delay [expr {0.60 * $core_period}]
  set scan_delay [expr {0.40 * $core_period}]
}

# Request and reset from the top
set_input_delay {*}$outside -max $io_delay $request_inputs
set_input_delay {*}$outside -min 0.0 $request_inputs

# Result and write-buffer credits to the top
set_output_delay {*}$outside -max $io_delay $result_outputs
set_output_delay {*}$outside -min 0.0 $result_outputs

# Scan
set_input_delay {*}$outside -max $scan_delay $scan_inputs
set_input_delay {*}$outside -min 0.0 $scan_inputs
set_output_delay {*}$outside -max $scan_delay $scan_outputs
set_output_delay {*}$outside -min 0.0 $scan_outputs

# scan_en only changes between shift and capture, and its setup requirement is
# the shift clock's. The flow times it with the functional clock, so give its
# fan-out tree the nine core cycles of a shift period and keep the hold check.
if {$mode eq "flow"} {
  set_multicycle_path -setup 9 -from [get_ports scan_en] -to [get_clocks core_clk]
  set_multicycle_path -hold -end 8 -from [get_ports scan_en] -to [get_clocks core_clk]
}
