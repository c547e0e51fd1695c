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

# Scan ports of the top's own chains, which reach no slice
set own {}
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set through_slice 0
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set through_slice 1
      }
    }
  }
  if {!$through_slice} {
    lappend own $index
  }
}

# Requests, AXI4-Lite, clocks, resets and scan inputs, west
# Left to itself, the pin placer put 460 of the 630 west pins and all the request registers
# in the band's north half, where global route then overflowed (run 21). The AXI4-Lite port
# and the upper half of the write data go to the south half.
set middle [expr {($band_bottom + $band_top) / 2.0}]
set west_south {}
set west {}
foreach port [get_ports {core_clk core_rst_n axil_aclk axil_aresetn req_* axil_* scan_en scan_in*}] {
  set name [get_full_name $port]
  if {[regexp {^scan_in\[(\d+)\]$} $name -> index] && $index in $own} {
    continue
  }
  if {[string match axil_* $name] || ([regexp {^req_wdata\[(\d+)\]$} $name -> bit] && $bit >= 128)} {
    lappend west_south $name
  } else {
    lappend west $name
  }
}
set_io_pin_constraint -region left:[format "%.3f-%.3f" [expr {$band_bottom + 1.0}] $middle] -pin_names $west_south
set_io_pin_constraint -region left:[format "%.3f-%.3f" $middle [expr {$band_top - 1.0}]] -pin_names $west

# Responses, promotion reports and scan outputs, east
set east {}
foreach port [get_ports {rsp_* prm_* scan_out*}] {
  set name [get_full_name $port]
  if {![regexp {^scan_out\[(\d+)\]$} $name -> index] || $index ni $own} {
    lappend east $name
  }
}
set_io_pin_constraint -region right:$band -pin_names $east

# Each own chain runs west to east through a stripe of the band, so its two
# ports share one of equal parts of the band's height, the first in the south.
if {[llength $own] > 0} {
  set part [expr {($band_top - $band_bottom - 2.0) / [llength $own]}]
  set y [expr {$band_bottom + 1.0}]
  foreach index $own {
    set region [format "%.3f-%.3f" $y [expr {$y + $part}]]
    set_io_pin_constraint -region left:$region -pin_names [list "scan_in\[$index\]"]
    set_io_pin_constraint -region right:$region -pin_names [list "scan_out\[$index\]"]
    set y [expr {$y + $part}]
  }
}
