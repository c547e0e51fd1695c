# Reroute after an ECO on a routed database
#
# Called between global_route -start_incremental and the end of the ECO, once the changed
# cells are legal. The nets given, the nets of the changed cells, and every net whose stored
# wire is split on one of its own pins (kvc_eco_split_nets) lose their wires.
#
# An earlier rule also took the nets of every cell within a micron of a changed cell. It did
# not address the cause of DRT-1231 (the split wires below), and it made the reroute close to
# a whole detailed route: 4,568 nets for 160 changed cells in run 19's top, whose router took
# 36 minutes for its first pass. Revision B's ECO (eco/revb.tcl) dropped it after the run 13
# slice (6,435 nets for 166 changed cells); its second and third attempts then routed the slice
# to 0 violations with 474 and 624 nets.
proc kvc_eco_reroute {changed nets drc_report} {
  set touched $nets
  foreach inst $changed {
    lappend touched {*}[kvc_eco_signal_nets $inst]
  }
  lappend touched {*}[kvc_eco_split_nets]
  set touched [lsort -unique $touched]
  puts "eco_reroute: [llength $changed] changed cells, [llength $touched] nets to reroute"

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
