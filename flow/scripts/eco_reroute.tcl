# Reroute after an ECO on a routed database
#
# Called between global_route -start_incremental and the end of the ECO, once the changed
# cells are legal. The nets of the changed cells and of every cell within a micron of them
# lose their wires, and so does every net whose stored wire is split on one of its own pins
# (kvc_eco_split_nets).
proc kvc_eco_reroute {changed nets drc_report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round(1.0 * $dbu)}]
  set bin [expr {5 * $dbu}]

  # Neighbours by 5 um bins
  set boxes [dict create]
  foreach inst $changed {
    set box [$inst getBBox]
    set expanded [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    lassign $expanded x0 y0 x1 y1
    for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
      for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
        dict lappend boxes "$bx,$by" $expanded
      }
    }
  }
  set touched $nets
  foreach other [$block getInsts] {
    set obox [$other getBBox]
    set hit 0
    for {set bx [expr {[$obox xMin] / $bin}]} {!$hit && $bx <= [$obox xMax] / $bin} {incr bx} {
      for {set by [expr {[$obox yMin] / $bin}]} {!$hit && $by <= [$obox yMax] / $bin} {incr by} {
        if {![dict exists $boxes "$bx,$by"]} {
          continue
        }
        foreach box [dict get $boxes "$bx,$by"] {
          lassign $box x0 y0 x1 y1
          if {[$obox xMax] >= $x0 && [$obox xMin] <= $x1 && [$obox yMax] >= $y0 && [$obox yMin] <= $y1} {
            set hit 1
            break
          }
        }
      }
    }
    if {$hit} {
      lappend touched {*}[kvc_eco_signal_nets $other]
    }
  }
  lappend touched {*}[kvc_eco_split_nets]
  set touched [lsort -unique $touched]
  puts "eco_reroute: [llength $touched] nets to reroute"

  kvc_eco_destroy_wires $touched
  global_route -end_incremental

  detailed_route -output_drc $drc_report -verbose 1
}

proc kvc_eco_signal_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  return $nets
}

proc kvc_eco_destroy_wires {nets} {
  foreach net $nets {
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# Nets split on a pin
# The router cuts a wire where its routing window ends. Read back from the database, a piece
# that ends on a gcell line inside a pin, with the pin's access point across that line, leaves
# the window on the other side a pin without access point, and an incremental detailed_route
# stops with DRT-1231 (run 12's slice, s3_value[121]/D, with three new cells 20 um away).
# Those nets are rerouted too.
proc kvc_eco_split_nets {} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  set grid_lines [dict create]
  foreach x [$grid getGridX] {
    dict set grid_lines x,$x 1
  }
  foreach y [$grid getGridY] {
    dict set grid_lines y,$y 1
  }
  set decoder [odb::dbWireDecoder]
  set split_nets {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins [dict create]
    foreach iterm [$net getITerms] {
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        dict lappend pins [$layer getName] [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
    set split 0
    set previous {}
    $decoder begin $wire
    while {!$split} {
      set op [$decoder next]
      if {$op == $odb::dbWireDecoder_END_DECODE} {
        break
      }
      if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
          $odb::dbWireDecoder_VWIRE]} {
        set previous {}
        continue
      }
      if {$op ni [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
        continue
      }
      set point [lrange [$decoder getPoint] 0 1]
      set layer [[$decoder getLayer] getName]
      if {$previous ne {} && $previous ne $point && [dict exists $pins $layer]} {
        set axis [expr {[lindex $previous 1] == [lindex $point 1] ? "x" : "y"}]
        foreach end [list $previous $point] {
          lassign $end x y
          if {![dict exists $grid_lines $axis,[expr {$axis eq "x" ? $x : $y}]]} {
            continue
          }
          foreach box [dict get $pins $layer] {
            lassign $box x0 y0 x1 y1
            if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
              set split 1
            }
          }
        }
      }
      set previous $point
    }
    if {$split} {
      lappend split_nets $net
    }
  }
  puts "eco_reroute: [llength $split_nets] nets split on a pin"
  return $split_nets
}
