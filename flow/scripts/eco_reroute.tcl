# Reroute after an ECO on a routed database
#
# Called between global_route -start_incremental and the end of the ECO, once the changed
# cells are legal. The nets of the changed cells and of every cell within a micron of them
# lose their wires, because a neighbour's wire left in place had ended on a pin whose
# access point a new cell had taken (DRT-1231, run 10's slice). When detailed routing still
# stops with DRT-1231, the named pin's instance has every net rerouted as well and routing
# is run again, as 'signoff help closing' advises.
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
  set touched [lsort -unique $touched]
  puts "eco_reroute: [llength $touched] nets to reroute"

  kvc_eco_destroy_wires $touched
  global_route -end_incremental

  # Detailed routing, again after each DRT-1231
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $drc_report -verbose 1} message]} {
      break
    }
    if {$attempt >= 4 || ![regexp {Pin (\S+) does not have access point} $message -> pin_name]} {
      error $message
    }
    set inst_name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "eco_reroute: no instance $inst_name after: $message"
    }
    set more [kvc_eco_signal_nets $inst]
    puts "eco_reroute: DRT-1231 on $pin_name, attempt $attempt, [llength $more] more nets rerouted"
    global_route -start_incremental
    kvc_eco_destroy_wires $more
    global_route -end_incremental
  }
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
