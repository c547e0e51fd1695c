# kvc_top timing constraints (ps, fF)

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
  error "kvc_top.sdc: unknown mode $mode"
}

# Clocks
# axil_aclk is the core clock divided by two outside the block, with rising edges aligned.
if {$mode eq "shift"} {
  set core_period 10000.0
  set axil_period 10000.0
} else {
  set core_period 1111.0
  set axil_period 2222.0
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name axil_aclk -period $axil_period [get_ports axil_aclk]
set_clock_uncertainty -setup 30.0 [all_clocks]
set_clock_uncertainty -hold 5.0 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# The two clock ports may be up to 20 ps apart, so paths between the domains
# carry that skew on top of the uncertainty, in both directions and both modes.
set port_skew 20.0
foreach {launch capture} {core_clk axil_aclk axil_aclk core_clk} {
  set_clock_uncertainty -from $launch -to $capture -setup [expr {30.0 + $port_skew}]
  set_clock_uncertainty -from $launch -to $capture -hold [expr {5.0 + $port_skew}]
}

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The register files have a typical view only, so they carry 10% instead of 5%.
set typical_only [get_lib_cells */fakeregfile_128x64]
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
if {![info exists ::kvc_port_drivers] || $::kvc_port_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10.0 [all_outputs]

# Port budgets
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set axil_outside [at_mean_arrival axil_aclk]

set request_inputs [get_ports {core_rst_n req_valid req_op* req_key* req_version* req_way req_len* req_tag* req_wdata*}]
set request_outputs [get_ports req_ready]
set return_inputs [get_ports {rsp_ready prm_ready}]
set return_outputs [get_ports {rsp_valid rsp_value* rsp_tag* rsp_hit rsp_version* rsp_len* prm_valid prm_key* prm_estimate*}]
set axil_inputs [get_ports {axil_aresetn axil_awvalid axil_awaddr* axil_wvalid axil_wdata* axil_wstrb* \
  axil_bready axil_arvalid axil_araddr* axil_rready}]
set axil_outputs [get_ports {axil_awready axil_wready axil_bvalid axil_bresp* axil_arready axil_rvalid \
  axil_rdata* axil_rresp*}]
set scan_inputs [get_ports {scan_en scan_in*}]
set scan_outputs [get_ports scan_out*]

if {$mode eq "shift"} {
  set request_delay [expr {0.40 * $core_period}]
  set return_delay [expr {0.40 * $core_period}]
  set axil_delay [expr {0.40 * $axil_period}]
} else {
  set request_delay 450.0
  set return_delay 400.0
  set axil_delay 1100.0
}
set scan_delay [expr {0.40 * $core_period}]

# Requests, west
set_input_delay {*}$core_outside -max $request_delay $request_inputs
set_input_delay {*}$core_outside -min 0.0 $request_inputs
set_output_delay {*}$core_outside -max $request_delay $request_outputs
set_output_delay {*}$core_outside -min 0.0 $request_outputs

# Responses and promotion reports, east
set_input_delay {*}$core_outside -max $return_delay $return_inputs
set_input_delay {*}$core_outside -min 0.0 $return_inputs
set_output_delay {*}$core_outside -max $return_delay $return_outputs
set_output_delay {*}$core_outside -min 0.0 $return_outputs

# AXI4-Lite, west
set_input_delay {*}$axil_outside -max $axil_delay $axil_inputs
set_input_delay {*}$axil_outside -min 0.0 $axil_inputs
set_output_delay {*}$axil_outside -max $axil_delay $axil_outputs
set_output_delay {*}$axil_outside -min 0.0 $axil_outputs

# Scan
set_input_delay {*}$core_outside -max $scan_delay $scan_inputs
set_input_delay {*}$core_outside -min 0.0 $scan_inputs
set_output_delay {*}$core_outside -max $scan_delay $scan_outputs
set_output_delay {*}$core_outside -min 0.0 $scan_outputs

# scan_en only changes between shift and capture, and its setup requirement is
# the shift clock's. The flow times it with the functional clocks, so give its
# fan-out tree the cycles of a shift period (nine core or four AXI4-Lite
# cycles) and keep the hold check.
if {$mode eq "flow"} {
  set_multicycle_path -setup 9 -from [get_ports scan_en] -to [get_clocks core_clk]
  set_multicycle_path -hold -end 8 -from [get_ports scan_en] -to [get_clocks core_clk]
  set_multicycle_path -setup 4 -from [get_ports scan_en] -to [get_clocks axil_aclk]
  set_multicycle_path -hold -end 3 -from [get_ports scan_en] -to [get_clocks axil_aclk]
}
