# kvc_top pins on the band's west and east edges

# The band lies between the bottom of the north slices and the top of the south slices.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band_bottom 0.0
set band_top [expr {[[$block getDieArea] yMax] / double($dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "kvc_slice"} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set band_top [expr {min($band_top, [$box yMin] / double($dbu))}]
  } else {
    set band_bottom [expr {max($band_bottom, [$box yMax] / double($dbu))}]
  }
}
set band [format "%.3f-%.3f" [expr {$band_bottom + 1.0}] [expr {$band_top - 1.0}]]

# Requests, AXI4-Lite, clocks, resets and scan inputs, west
set west {}
foreach port [get_ports {core_clk core_rst_n axil_aclk axil_aresetn req_* axil_* scan_en scan_in*}] {
  lappend west [get_full_name $port]
}
set_io_pin_constraint -region left:$band -pin_names $west

# Responses, promotion reports and scan outputs, east
set east {}
foreach port [get_ports {rsp_* prm_* scan_out*}] {
  lappend east [get_full_name $port]
}
set_io_pin_constraint -region right:$band -pin_names $east
