# Floorplan and scan checks on a placed database of kvc_slice or kvc_top

set passed 0
set failed 0

proc item {status name figure} {
  global passed failed
  if {$status eq "PASS"} {
    incr passed
  } elseif {$status eq "FAIL"} {
    incr failed
  }
  puts [format "%-4s  %-34s %s" $status $name $figure]
}

proc judge {ok name figure} {
  item [expr {$ok ? "PASS" : "FAIL"}] $name $figure
}

proc um {value} {
  global dbu
  return [format %.3f [expr {$value / double($dbu)}]]
}

proc config_value {name} {
  global config_text
  set value ""
  foreach line [split $config_text "\n"] {
    if {[regexp "^\\s*(?:export\\s+)?${name}\\s*\[:?\]?=\\s*(.*?)\\s*$" $line -> found]} {
      set value $found
    }
  }
  return $value
}

proc routing_level {layer} {
  if {$layer eq "NULL"} {
    return -1
  }
  return [$layer getRoutingLevel]
}

proc via_top_level {box} {
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  if {$via eq "NULL"} {
    return -1
  }
  return [routing_level [$via getTopLayer]]
}

proc is_flop {master_name} {
  return [regexp {^(ASYNC_)?S?DFF|^SDF} $master_name]
}

# Cells that only carry the supply, the wells or the fill
proc is_physical_only {master} {
  set type [$master getType]
  if {$type in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
    return 1
  }
  return [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]
}

# Standard-cell area: every non-block instance except taps, fill, decaps and end caps
proc std_cell_area {block} {
  set area 0.0
  set cells 0
  set skipped 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[is_physical_only $master]} {
      incr skipped
      continue
    }
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  return [list $area $cells $skipped]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $ax1 > $bx0 && $ay0 < $by1 && $ay1 > $by0}]
}

proc box_list {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc signal_bterms {block} {
  set bterms {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      lappend bterms $bterm
    }
  }
  return $bterms
}

# Sides of the die that a pin touches
proc pin_edges {bterm die} {
  lassign $die x0 y0 x1 y1
  set edges {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMin] == $x0} { lappend edges west }
      if {[$box xMax] == $x1} { lappend edges east }
      if {[$box yMin] == $y0} { lappend edges south }
      if {[$box yMax] == $y1} { lappend edges north }
    }
  }
  return [lsort -unique $edges]
}

proc pin_box {bterm} {
  set box [$bterm getBBox]
  return [box_list $box]
}

# Scan chain tracing
# A chain is followed from a scan input port through SI pins, buffers, inverters
# and lock-up latches to a scan output port. At the top a slice instance is
# crossed from its scan_in[k] to its scan_out[k], adding that slice chain's length.
proc chain_step {net visited_name} {
  upvar $visited_name visited
  set buffered {}
  set crossing {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[info exists visited([$inst getName])]} {
      continue
    }
    if {[is_flop $master_name] && $pin eq "SI"} {
      return [list flop $inst]
    }
    if {$master_name eq "kvc_slice" && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
      set crossing [list slice $inst $index]
    } elseif {[regexp {^(BUF|HB|INV|DHL|DLL)} $master_name]} {
      lappend buffered $inst
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [regexp {^scan_out\[(\d+)\]$} [$bterm getName]]} {
      return [list port $bterm]
    }
  }
  if {$crossing ne ""} {
    return $crossing
  }
  # A net can feed functional buffers as well as the one towards the next SI, so
  # the buffer that leads to a chain element is taken.
  foreach inst $buffered {
    if {[leads_to_chain [output_net $inst] 16]} {
      return [list buffer $inst]
    }
  }
  return [list end {}]
}

proc leads_to_chain {net depth} {
  if {$net eq "NULL" || $depth == 0} {
    return 0
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [regexp {^scan_out\[} [$bterm getName]]} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {([is_flop $master_name] && $pin eq "SI") || ($master_name eq "kvc_slice" && [string match scan_in* $pin])} {
      return 1
    }
    if {[regexp {^(BUF|HB|INV|DHL|DLL)} $master_name] && [leads_to_chain [output_net $inst] [expr {$depth - 1}]]} {
      return 1
    }
  }
  return 0
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Returns {length scan_out_name} or {-1 reason}
proc trace_chain {block bterm slice_chains} {
  array set visited {}
  set net [$bterm getNet]
  set length 0
  while {1} {
    if {$net eq "NULL"} {
      return [list -1 "open after $length flops"]
    }
    set step [chain_step $net visited]
    set kind [lindex $step 0]
    set inst [lindex $step 1]
    switch $kind {
      flop - buffer {
        set visited([$inst getName]) 1
        if {$kind eq "flop"} {
          incr length
        }
        set net [output_net $inst]
      }
      slice {
        set index [lindex $step 2]
        set visited([$inst getName]) 1
        if {![dict exists $slice_chains $index] || [lindex [dict get $slice_chains $index] 0] < 0} {
          return [list -1 "slice chain $index not stitched"]
        }
        incr length [lindex [dict get $slice_chains $index] 0]
        set net [[$inst findITerm "scan_out\[$index\]"] getNet]
      }
      port {
        return [list $length [$inst getName]]
      }
      default {
        return [list -1 "open after $length flops"]
      }
    }
  }
}

proc scan_inputs {block} {
  set ports {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
      dict set ports $index $bterm
    }
  }
  return $ports
}

proc trace_all {block slice_chains} {
  set chains [dict create]
  dict for {index bterm} [scan_inputs $block] {
    dict set chains $index [trace_chain $block $bterm $slice_chains]
  }
  return $chains
}

proc check_chains {chains} {
  set stitched {}
  set open {}
  dict for {index chain} $chains {
    lassign $chain length end
    if {$length > 0} {
      lappend stitched $index $length $end
    } else {
      lappend open "scan_in\[$index\]: $end"
    }
  }
  set count [dict size $chains]
  if {$count == 0} {
    item FAIL "scan chains" "no scan_in ports"
    return
  }
  set require [expr {[info exists ::env(KVC_REQUIRE_CHAINS)] && $::env(KVC_REQUIRE_CHAINS) eq "1"}]
  if {[llength $stitched] == 0} {
    set figure "chains not stitched (0 of $count scan inputs reach a scan output)"
    if {$require} {
      item FAIL "scan chains" "$figure, KVC_REQUIRE_CHAINS=1"
    } else {
      item NOTE "scan chains" "$figure, a FAIL when KVC_REQUIRE_CHAINS=1"
    }
    return
  }
  set lengths {}
  set ends {}
  foreach {index length end} $stitched {
    lappend lengths $length
    lappend ends $end
  }
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  judge [expr {[llength $open] == 0}] "scan chains stitched" \
    "[expr {$count - [llength $open]}] of $count[expr {[llength $open] ? ", open: [join [lrange $open 0 3] {, }]" : ""}]"
  judge [expr {[llength [lsort -unique $ends]] == [llength $ends]}] "scan outputs distinct" \
    "[llength [lsort -unique $ends]] outputs for [llength $ends] chains"
  judge [expr {$longest <= 400}] "scan chain length" "$shortest to $longest flops, limit 400"
  judge [expr {$longest <= 1.10 * $shortest}] "scan chain balance" \
    [format "longest/shortest %.3f, limit 1.100" [expr {$longest / double($shortest)}]]
}

# Flops in the block's own netlist
# Every supply pin of every instance on a power or ground net, and macros clear of each other
proc check_supplies {block} {
  set open {}
  set pins 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      incr pins
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  judge [expr {$pins > 0 && [llength $open] == 0}] "supply pins connected" \
    "[expr {$pins - [llength $open]}] of $pins[expr {[llength $open] ? ", open: [join [lrange $open 0 2] {, }]" : ""}]"
}

proc check_macro_overlap {block} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend boxes [list [$inst getName] [box_list [$inst getBBox]]]
    }
  }
  set clashes {}
  for {set i 0} {$i < [llength $boxes]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $boxes]} {incr j} {
      if {[overlaps [lindex $boxes $i 1] [lindex $boxes $j 1]]} {
        lappend clashes "[lindex $boxes $i 0]/[lindex $boxes $j 0]"
      }
    }
  }
  judge [expr {[llength $boxes] > 0 && [llength $clashes] == 0}] "macros clear of each other" \
    "[llength $boxes] macros, [llength $clashes] overlaps[expr {[llength $clashes] ? ": [join [lrange $clashes 0 2] {, }]" : ""}]"
}

proc check_flops {block} {
  set scan 0
  set plain {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![is_flop $master_name]} {
      continue
    }
    if {[string match SDFH* $master_name]} {
      incr scan
    } else {
      lappend plain "[$inst getName] ($master_name)"
    }
  }
  judge [expr {$scan > 0 && [llength $plain] == 0}] "scan flip-flops" \
    "$scan SDFH, [llength $plain] other[expr {[llength $plain] ? ": [join [lrange $plain 0 2] {, }]" : ""}]"
}

# Routing layer setting and the shapes above it
proc check_layers {block expected} {
  set tech [[ord::get_db] getTech]
  set setting [config_value MAX_ROUTING_LAYER]
  judge [expr {$setting eq $expected}] "MAX_ROUTING_LAYER" "'$setting', expected $expected"
  set layer [$tech findLayer $expected]
  if {$layer eq "NULL"} {
    item FAIL "layers above $expected" "no layer $expected in the technology"
    return
  }
  set limit [routing_level $layer]

  set high_power {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set level [via_top_level $box]
          if {$level < 0} {
            lappend high_power "[$net getName] via of unknown layer"
          }
        } else {
          set level [routing_level [$box getTechLayer]]
        }
        if {$level > $limit} {
          lappend high_power "[$net getName] on level $level"
        }
      }
    }
  }
  judge [expr {[llength $high_power] == 0}] "power grid up to $expected" \
    "[llength $high_power] shapes above[expr {[llength $high_power] ? ": [lindex $high_power 0]" : ""}]"

  set high_pins {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set level [routing_level [$box getTechLayer]]
        if {$level < 1 || $level > $limit} {
          lappend high_pins "[$bterm getName] on [[$box getTechLayer] getName]"
        }
      }
    }
  }
  judge [expr {[llength $high_pins] == 0}] "pins up to $expected" \
    "[llength $high_pins] shapes above[expr {[llength $high_pins] ? ": [lindex $high_pins 0]" : ""}]"
}

# No standard cell on a macro or its halo
proc check_keepout {block macros halo_x halo_y} {
  set keepouts {}
  foreach macro $macros {
    lassign [box_list [$macro getBBox]] x0 y0 x1 y1
    lappend keepouts [list [expr {$x0 - $halo_x}] [expr {$y0 - $halo_y}] [expr {$x1 + $halo_x}] [expr {$y1 + $halo_y}]]
  }
  set intruders {}
  set checked 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    incr checked
    set box [box_list [$inst getBBox]]
    foreach keepout $keepouts macro $macros {
      if {[overlaps $box $keepout]} {
        lappend intruders "[$inst getName] on [$macro getName]"
        break
      }
    }
  }
  judge [expr {$checked > 0 && [llength $intruders] == 0}] "cells clear of macros and halos" \
    "[llength $intruders] of $checked cells inside, halo [um $halo_x] x [um $halo_y] um[expr {[llength $intruders] ? ": [lindex $intruders 0]" : ""}]"
}

proc halo {} {
  global dbu
  set setting [config_value MACRO_PLACE_HALO]
  if {![regexp {^([0-9.]+)\s+([0-9.]+)$} $setting -> x y]} {
    item FAIL "MACRO_PLACE_HALO" "'$setting' is not two numbers"
    return {}
  }
  item PASS "MACRO_PLACE_HALO" "$x $y um"
  return [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
}

proc macro_label {inst} {
  return "[$inst getName] [[$inst getMaster] getName]"
}

# kvc_slice
proc check_slice {block} {
  global dbu
  set core [box_list [$block getCoreArea]]
  set die [box_list [$block getDieArea]]
  lassign $core core_x0 core_y0 core_x1 core_y1
  item INFO "core" "[um [expr {$core_x1 - $core_x0}]] x [um [expr {$core_y1 - $core_y0}]] um, die [um [lindex $die 2]] x [um [lindex $die 3]] um"

  # Macros by role and way
  set role_master [dict create meta fakeram7_256x32 key fakeram_256x128 \
    value_low fakeram_256x128 value_high fakeram_256x128]
  set macros [dict create]
  set strays {}
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set name [$inst getName]
    if {[regexp {(meta|key|value_low|value_high)_way([01])} $name -> role way] \
        && [$master getName] eq [dict get $role_master $role] && ![dict exists $macros $role$way]} {
      dict set macros $role$way $inst
    } else {
      lappend strays [macro_label $inst]
    }
    lassign [box_list [$inst getBBox]] x0 y0 x1 y1
    set x0 [expr {max($x0, $core_x0)}]
    set y0 [expr {max($y0, $core_y0)}]
    set x1 [expr {min($x1, $core_x1)}]
    set y1 [expr {min($y1, $core_y1)}]
    if {$x1 > $x0 && $y1 > $y0} {
      set macro_area [expr {$macro_area + double($x1 - $x0) * ($y1 - $y0)}]
    }
  }
  set order {meta0 meta1 key0 key1 value_low0 value_low1 value_high0 value_high1}
  set missing {}
  foreach role $order {
    if {![dict exists $macros $role]} {
      lappend missing $role
    }
  }
  judge [expr {[llength $missing] == 0 && [llength $strays] == 0}] "macros" \
    "[dict size $macros] of 8 found[expr {[llength $missing] ? ", missing: $missing" : ""}][expr {[llength $strays] ? ", unexpected: [join $strays {, }]" : ""}]"

  # Utilization, as the specification defines it: the synthesized netlist with scan flip-flops
  # (the floorplan database) over the core area free of macros. The placed figure, which
  # includes the buffers of placement repair, is reported beside it.
  set core_area [expr {double($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
  set free_area [expr {$core_area - $macro_area}]
  set placed [std_cell_area $block]
  if {![info exists ::env(KVC_FLOORPLAN_ODB)] || ![file exists $::env(KVC_FLOORPLAN_ODB)]} {
    item FAIL "utilization" "floorplan database not found (KVC_FLOORPLAN_ODB)"
  } elseif {$free_area <= 0 || [lindex $placed 1] == 0} {
    item FAIL "utilization" "no standard cells or no free core area"
  } else {
    set floorplan_db [odb::dbDatabase_create]
    odb::read_db $floorplan_db $::env(KVC_FLOORPLAN_ODB)
    set synthesized [std_cell_area [[$floorplan_db getChip] getBlock]]
    set utilization [expr {100.0 * [lindex $synthesized 0] / $free_area}]
    judge [expr {abs($utilization - 56.0) <= 1.0}] "utilization" \
      [format "%.2f%% (%d cells of the scan netlist, %.1f um2 over %.1f um2 free of macros), target 56 +/- 1" \
        $utilization [lindex $synthesized 1] [expr {[lindex $synthesized 0] / $dbu / $dbu}] [expr {$free_area / $dbu / $dbu}]]
    item NOTE "utilization after placement" \
      [format "%.2f%% (%d cells, %d physical-only cells not counted)" \
        [expr {100.0 * [lindex $placed 0] / $free_area}] [lindex $placed 1] [lindex $placed 2]]
  }
  set setting [config_value KVC_UTILIZATION]
  judge [expr {[string is double -strict $setting] && abs($setting - 0.56) < 1e-9}] "KVC_UTILIZATION" "'$setting', expected 0.56"

  if {[llength $missing] > 0} {
    item FAIL "macro row" "not checked, macros missing"
    return
  }

  # Macro row
  set inside {}
  set row {}
  set orientations {}
  foreach role $order {
    set inst [dict get $macros $role]
    lassign [box_list [$inst getBBox]] x0 y0 x1 y1
    if {$x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1} {
      lappend inside $role
    }
    # The macros sit on the M4 tracks, up to one M4 pitch (48 nm) below the edge.
    if {$y1 > $core_y1 || $core_y1 - $y1 >= 0.048 * $::dbu} {
      lappend row "$role top at [um $y1]"
    }
    lappend orientations "$role:[$inst getOrient]"
  }
  judge [expr {[llength $inside] == 0}] "macros inside core" \
    "[expr {8 - [llength $inside]}] of 8[expr {[llength $inside] ? ", outside: $inside" : ""}]"
  judge [expr {[llength $row] == 0}] "macro row on north core edge" \
    "[expr {8 - [llength $row]}] of 8 at [um $core_y1] um[expr {[llength $row] ? ", off: [join $row {, }]" : ""}]"

  set placed {}
  foreach role $order {
    lappend placed [list [[[dict get $macros $role] getBBox] xMin] $role]
  }
  set sorted [lmap entry [lsort -integer -index 0 $placed] {lindex $entry 1}]
  set overlap 0
  for {set i 1} {$i < 8} {incr i} {
    set west [[dict get $macros [lindex $sorted [expr {$i - 1}]]] getBBox]
    set east [[dict get $macros [lindex $sorted $i]] getBBox]
    if {[$west xMax] > [$east xMin]} {
      incr overlap
    }
  }
  judge [expr {$sorted eq $order && $overlap == 0}] "macro order west to east" [join $sorted " "]

  set bad {}
  foreach role $order {
    set orient [[dict get $macros $role] getOrient]
    set expected [expr {[string index $role end] eq "0" ? "MY" : "R0"}]
    if {$orient ne $expected} {
      lappend bad "$role $orient"
    }
  }
  judge [expr {[llength $bad] == 0}] "facing pairs (way0 MY, way1 R0)" \
    [expr {[llength $bad] ? "wrong: [join $bad {, }]" : [join $orientations " "]}]

  set halo [halo]
  if {$halo eq ""} {
    item FAIL "cells clear of macros and halos" "no halo"
  } else {
    check_keepout $block [dict values $macros] {*}$halo
  }

  # Pins
  set middle [expr {([lindex $die 0] + [lindex $die 2]) / 2.0}]
  set off_south {}
  set misplaced {}
  set unassigned {}
  set counts [dict create west 0 east 0]
  foreach bterm [signal_bterms $block] {
    set name [$bterm getName]
    set edges [pin_edges $bterm $die]
    if {$edges ne "south"} {
      lappend off_south "$name [expr {$edges eq "" ? "off edge" : $edges}]"
    }
    if {[regexp {^(sreq_|core_rst_n$|core_clk$|scan_en$|scan_in\[)} $name]} {
      set side west
    } elseif {[regexp {^(sres_|wb_|scan_out\[)} $name]} {
      set side east
    } else {
      lappend unassigned $name
      continue
    }
    lassign [pin_box $bterm] x0 y0 x1 y1
    if {($side eq "west" && $x1 > $middle) || ($side eq "east" && $x0 < $middle)} {
      lappend misplaced "$name at [um $x0]"
    } else {
      dict incr counts $side
    }
  }
  set total [llength [signal_bterms $block]]
  judge [expr {$total > 0 && [llength $off_south] == 0}] "signal pins on south edge" \
    "[expr {$total - [llength $off_south]}] of $total[expr {[llength $off_south] ? ", off: [join [lrange $off_south 0 3] {, }]" : ""}]"
  judge [expr {[llength $misplaced] == 0 && [llength $unassigned] == 0}] "inputs west, outputs east" \
    "[dict get $counts west] west, [dict get $counts east] east of [um $middle] um (core_clk with the inputs)[expr {[llength $misplaced] ? ", wrong half: [join [lrange $misplaced 0 3] {, }]" : ""}][expr {[llength $unassigned] ? ", no rule: [join [lrange $unassigned 0 3] {, }]" : ""}]"

  check_layers $block M6
  check_flops $block
  check_supplies $block
  check_macro_overlap $block
  check_chains [trace_all $block [dict create]]
}

# kvc_top
proc check_top {block} {
  global dbu
  set core [box_list [$block getCoreArea]]
  set die [box_list [$block getDieArea]]
  lassign $core core_x0 core_y0 core_x1 core_y1
  item INFO "core" "[um [expr {$core_x1 - $core_x0}]] x [um [expr {$core_y1 - $core_y0}]] um, die [um [lindex $die 2]] x [um [lindex $die 3]] um"

  # Slice outline from the slice's own placed database
  if {![info exists ::env(KVC_SLICE_ODB)] || ![file readable $::env(KVC_SLICE_ODB)]} {
    item FAIL "slice database" "cannot read '[expr {[info exists ::env(KVC_SLICE_ODB)] ? $::env(KVC_SLICE_ODB) : ""}]'"
    set slice_block NULL
  } else {
    set slice_db [odb::dbDatabase_create]
    odb::read_db $slice_db $::env(KVC_SLICE_ODB)
    set slice_block [[$slice_db getChip] getBlock]
  }
  set slice_master [[ord::get_db] findMaster kvc_slice]
  if {$slice_master eq "NULL"} {
    item FAIL "slice outline" "no kvc_slice master in the database"
    return
  }
  set slice_width [$slice_master getWidth]
  set slice_height [$slice_master getHeight]
  if {$slice_block ne "NULL"} {
    set slice_die [$slice_block getDieArea]
    judge [expr {[$slice_die dx] == $slice_width && [$slice_die dy] == $slice_height}] "slice outline" \
      "abstract [um $slice_width] x [um $slice_height] um, placed slice [um [$slice_die dx]] x [um [$slice_die dy]] um"
  }

  # Slices
  set slices [dict create]
  set regfiles [dict create]
  set strays {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set name [$inst getName]
    if {[$master getName] eq "kvc_slice" && [regexp {^u_slice_(nw|ne|sw|se)$} $name -> corner]} {
      dict set slices $corner $inst
    } elseif {[$master getName] eq "fakeregfile_128x64" && [regexp {bank\D*([0-7])\D} $name -> bank] \
        && ![dict exists $regfiles $bank]} {
      dict set regfiles $bank $inst
    } else {
      lappend strays [macro_label $inst]
    }
  }
  judge [expr {[dict size $slices] == 4 && [llength $strays] == 0}] "slices" \
    "[dict size $slices] of 4 ([lsort [dict keys $slices]])[expr {[llength $strays] ? ", unexpected: [join [lrange $strays 0 3] {, }]" : ""}]"
  judge [expr {[dict size $regfiles] == 8}] "register files" "[dict size $regfiles] of 8"
  if {[dict size $slices] != 4} {
    item FAIL "slice placement" "not checked, slices missing"
    return
  }

  foreach corner {nw ne sw se} edge {north north south south} expected {R0 R0 MX MX} {
    set inst [dict get $slices $corner]
    lassign [box_list [$inst getBBox]] x0 y0 x1 y1
    set on_edge [expr {$edge eq "north" ? $y1 == $core_y1 : $y0 == $core_y0}]
    set on_side [expr {[string index $corner 1] eq "w" ? $x0 == $core_x0 : $x1 <= $core_x1}]
    judge [expr {$on_edge && $on_side && [$inst getOrient] eq $expected && $x0 >= $core_x0 && $x1 <= $core_x1}] \
      "u_slice_$corner" "[$inst getOrient] at ([um $x0], [um $y0]) to ([um $x1], [um $y1]), expected $expected on $edge edge"
  }
  foreach row {n s} {
    set west [[dict get $slices ${row}w] getBBox]
    set east [[dict get $slices ${row}e] getBBox]
    set gap [expr {[$east xMin] - [$west xMax]}]
    set aligned [expr {[$west yMin] == [$east yMin]}]
    judge [expr {$gap >= 0 && $gap <= 10 * $dbu && $aligned}] "gap between ${row}w and ${row}e" \
      "[um $gap] um, limit 10[expr {$aligned ? "" : ", bottoms at [um [$west yMin]] and [um [$east yMin]] um"}]"
  }
  set setting [config_value KVC_SLICE_GAP]
  judge [expr {[string is double -strict $setting] && $setting >= 0 && $setting <= 10}] "KVC_SLICE_GAP" "'$setting', limit 10"

  # Band and register files
  set band_bottom [expr {max([[[dict get $slices sw] getBBox] yMax], [[[dict get $slices se] getBBox] yMax])}]
  set band_top [expr {min([[[dict get $slices nw] getBBox] yMin], [[[dict get $slices ne] getBBox] yMin])}]
  item INFO "band" "[um $band_bottom] to [um $band_top] um, [um [expr {$band_top - $band_bottom}]] um high"
  set middle [expr {([lindex $die 0] + [lindex $die 2]) / 2.0}]
  set outside {}
  foreach bank [lsort [dict keys $regfiles]] {
    lassign [box_list [[dict get $regfiles $bank] getBBox]] x0 y0 x1 y1
    if {$y0 < $band_bottom || $y1 > $band_top || $x0 < $core_x0 || $x1 > $middle} {
      lappend outside "bank $bank at ([um $x0], [um $y0])"
    }
  }
  judge [expr {[dict size $regfiles] == 8 && [llength $outside] == 0}] "register files in west band" \
    "[expr {[dict size $regfiles] - [llength $outside]}] of 8 west of [um $middle] um inside the band[expr {[llength $outside] ? ", outside: [join $outside {, }]" : ""}]"
  set bad {}
  set macros [concat [dict values $slices] [dict values $regfiles]]
  foreach pair {0 1 2 3} {
    set west_bank [expr {2 * $pair}]
    set east_bank [expr {$west_bank + 1}]
    if {![dict exists $regfiles $west_bank] || ![dict exists $regfiles $east_bank]} {
      lappend bad "pair $pair missing"
      continue
    }
    set west [dict get $regfiles $west_bank]
    set east [dict get $regfiles $east_bank]
    set west_box [$west getBBox]
    set east_box [$east getBBox]
    set between 0
    foreach other [dict values $regfiles] {
      set box [$other getBBox]
      if {$other ne $west && $other ne $east && [$box xMin] >= [$west_box xMax] && [$box xMax] <= [$east_box xMin]} {
        incr between
      }
    }
    if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0" || [$west_box xMax] > [$east_box xMin] \
        || [$west_box yMin] != [$east_box yMin] || $between > 0} {
      lappend bad "banks $west_bank/$east_bank [$west getOrient]/[$east getOrient] channel [um [expr {[$east_box xMin] - [$west_box xMax]}]]"
    }
  }
  judge [expr {[llength $bad] == 0}] "register file facing pairs" \
    [expr {[llength $bad] ? [join $bad {, }] : "banks 2r MY west of 2r+1 R0, r = 0 to 3"}]

  set halo [halo]
  if {$halo eq ""} {
    item FAIL "cells clear of macros and halos" "no halo"
  } else {
    check_keepout $block $macros {*}$halo
  }

  # Pins
  # Requests and AXI4-Lite on the west edge of the band, responses and reports on
  # its east edge. Every other signal pin must be on one of the two.
  set wrong {}
  set counts [dict create west 0 east 0]
  foreach bterm [signal_bterms $block] {
    set name [$bterm getName]
    set edges [pin_edges $bterm $die]
    lassign [pin_box $bterm] x0 y0 x1 y1
    if {[regexp {^(req_|axil_)} $name]} {
      set allowed west
    } elseif {[regexp {^(rsp_|prm_)} $name]} {
      set allowed east
    } else {
      set allowed {west east}
    }
    if {[llength $edges] != 1 || [lindex $edges 0] ni $allowed || $y0 < $band_bottom || $y1 > $band_top} {
      lappend wrong "$name [expr {$edges eq "" ? "off edge" : $edges}] at y [um $y0]"
    } else {
      dict incr counts [lindex $edges 0]
    }
  }
  judge [expr {[llength $wrong] == 0 && [dict get $counts west] > 0 && [dict get $counts east] > 0}] "band pins (req/axil W, rsp/prm E)" \
    "[dict get $counts west] west, [dict get $counts east] east[expr {[llength $wrong] ? ", wrong: [join [lrange $wrong 0 3] {, }]" : ""}]"

  check_layers $block M7
  check_flops $block
  check_supplies $block
  check_macro_overlap $block

  # Chains at the top's ports run through the slices' own chains
  set slice_chains [dict create]
  if {$slice_block ne "NULL"} {
    set slice_chains [trace_all $slice_block [dict create]]
  }
  check_chains [trace_all $block $slice_chains]
}

# Inputs
foreach name {KVC_LEVEL KVC_ODB KVC_CONFIG} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    item FAIL "setting $name" "not set"
  }
}
if {$failed > 0} {
  puts "floorplan: $passed passed, $failed failed"
  exit 1
}
set level $::env(KVC_LEVEL)
puts "check_floorplan: $level, [file normalize $::env(KVC_ODB)]"

if {[catch {
  if {$level ni {kvc_slice kvc_top}} {
    error "unknown level '$level'"
  }
  if {![file readable $::env(KVC_CONFIG)]} {
    error "cannot read flow config '$::env(KVC_CONFIG)'"
  }
  set channel [open $::env(KVC_CONFIG)]
  set config_text [read $channel]
  close $channel
  if {![file readable $::env(KVC_ODB)]} {
    error "cannot read database '$::env(KVC_ODB)'"
  }
  read_db $::env(KVC_ODB)
  set block [ord::get_db_block]
  if {$block eq "NULL" || [$block getName] ne $level} {
    error "database holds [expr {$block eq "NULL" ? "no block" : [$block getName]}], not $level"
  }
  set dbu [$block getDbUnitsPerMicron]
  if {$level eq "kvc_slice"} {
    check_slice $block
  } else {
    check_top $block
  }
} message]} {
  item FAIL "check" $message
}

puts "floorplan: $passed passed, $failed failed"
exit [expr {$failed > 0 ? 1 : 0}]
