# Cell and clock targets of kvc_slice or kvc_top, one part and corner a session

proc item {status name figure} {
  puts [format "%-4s  %-34s %s" $status $name $figure]
}

proc judge {ok name figure} {
  item [expr {$ok ? "PASS" : "FAIL"}] $name $figure
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# A limit from the environment may tighten the specification's, never loosen it
proc limit {name specified} {
  set value [setting $name $specified]
  if {![string is double -strict $value]} {
    error "$name='$value' is not a number"
  }
  if {$value > $specified} {
    error "$name=$value would loosen the specification's $specified"
  }
  return $value
}

# Taps, fill, decaps and end caps carry no function
proc is_physical_only {master} {
  set type [$master getType]
  if {$type in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
    return 1
  }
  return [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]
}

# Hold buffers by the names their makers give them. insert_buffer appends a number to the
# name it is given, and inside a module of the hierarchical netlist a name takes the module's
# path (<module path>/hold<N>). The tree's delay buffers (delaybuf_*), the clock balance
# chains (kvc_clkbal_*), the port buffers (kvc_portbuf_*, kvc_port_clkbuf_*) and the buffers
# of placement repair are not hold buffers.
#   hold<N>              repair_timing -hold: tree stage, global route, revision B's ECO
#   kvc_eco_hold_<N>     delay cells of the routed ECO (flow/scripts/eco_hold.tcl, eco_top.tcl)
#   kvc_eco_final_hold_<N> delay cells of the top's last ECO round (flow/scripts/eco_final_top.tcl)
#   kvc_revb_hold_<N>    delay cells of revision B's ECO (eco/revb.tcl)
#   kvc_eco_slew_<N>     transition buffers of the routed ECO
#   kvc_revb_port_<N>    output port buffers of revision B's ECO
set hold_kinds {repair eco_delay eco_transition eco_other}
proc hold_kind {name} {
  if {[regexp {(^|/)hold[0-9]+$} $name]} {
    return repair
  }
  if {[regexp {(^|/)kvc_(eco|eco_final|revb)_hold_[0-9]+$} $name]} {
    return eco_delay
  }
  if {[regexp {(^|/)kvc_(eco_slew|revb_port)_[0-9]+$} $name]} {
    return eco_transition
  }
  return ""
}

proc is_buffer {master} {
  return [regexp {^(BUFx|HB[0-9]x)} [$master getName]]
}

# Instance names of a database, to tell what an ECO added to it
proc instance_names {block} {
  set names [dict create]
  foreach inst [$block getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

# Dict of cells, area, slvt and for each hold kind its cells and area, area in dbu squared.
# With the names of the database an ECO started from, hold repair that the ECO ran counts as
# the ECO's, and so does every other buffer or delay cell it added, because its transition and
# setup repair names them as the flow's stages do.
proc cell_figures {block {base_names ""}} {
  set figures [dict create cells 0 area 0.0 slvt 0 revb_named 0]
  set has_base [expr {[dict size $base_names] > 0}]
  foreach kind $::hold_kinds {
    dict set figures $kind [list 0 0.0]
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_physical_only $master]} {
      continue
    }
    set name [$inst getName]
    set cell_area [expr {double([$master getWidth]) * [$master getHeight]}]
    dict incr figures cells
    dict set figures area [expr {[dict get $figures area] + $cell_area}]
    set kind [hold_kind $name]
    if {$has_base && ![dict exists $base_names $name]} {
      if {$kind eq "repair"} {
        set kind eco_delay
      } elseif {$kind eq "" && [is_buffer $master]} {
        set kind eco_other
      }
    }
    if {$kind ne ""} {
      lassign [dict get $figures $kind] count kind_area
      dict set figures $kind [list [incr count] [expr {$kind_area + $cell_area}]]
    }
    if {[string match *kvc_revb_* $name]} {
      dict incr figures revb_named
    }
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      dict incr figures slvt
    }
  }
  return $figures
}

# Figures of the top with each slice copy added
proc add_figures {own slice copies scale} {
  set whole [dict create]
  foreach key {cells slvt revb_named} {
    dict set whole $key [expr {[dict get $own $key] + $copies * [dict get $slice $key]}]
  }
  dict set whole area [expr {[dict get $own area] + $copies * [dict get $slice area] * $scale}]
  foreach kind $::hold_kinds {
    lassign [dict get $own $kind] count kind_area
    lassign [dict get $slice $kind] slice_count slice_area
    dict set whole $kind [list [expr {$count + $copies * $slice_count}] \
      [expr {$kind_area + $copies * $slice_area * $scale}]]
  }
  return $whole
}

proc read_block {path} {
  if {![file readable $path]} {
    error "cannot read database '$path'"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    error "'$path' holds no block"
  }
  return [$chip getBlock]
}

proc judge_cells {label figures hold_limit slvt_limit um2} {
  set cells [dict get $figures cells]
  set area [dict get $figures area]
  set slvt [dict get $figures slvt]
  if {$cells == 0} {
    item FAIL "hold-buffer area$label" "no standard cells"
    item FAIL "SLVT cells$label" "no standard cells"
    return
  }
  set hold_cells 0
  set hold_area 0.0
  set parts {}
  foreach kind $::hold_kinds title {"from the flow's hold repair" "ECO hold cells" "ECO transition buffers" "other ECO buffers"} {
    lassign [dict get $figures $kind] count kind_area
    incr hold_cells $count
    set hold_area [expr {$hold_area + $kind_area}]
    lappend parts [format "%d %s (%.1f um2)" $count $title [expr {$kind_area / $um2}]]
  }
  set hold_pct [expr {100.0 * $hold_area / $area}]
  judge [expr {$hold_pct <= $hold_limit}] "hold-buffer area$label" \
    [format "%.2f%% (%d buffers, %.1f of %.1f um2), limit %s%%" \
      $hold_pct $hold_cells [expr {$hold_area / $um2}] [expr {$area / $um2}] $hold_limit]
  item INFO "hold buffers by source$label" [join $parts ", "]
  set slvt_pct [expr {100.0 * $slvt / $cells}]
  judge [expr {$slvt_pct <= $slvt_limit}] "SLVT cells$label" \
    [format "%.2f%% (%d of %d cells), limit %s%%" $slvt_pct $slvt $cells $slvt_limit]
}

# Hold buffers and threshold voltages
proc check_cells {level} {
  set hold_limit [limit KVC_HOLD_AREA_PCT 10]
  set slvt_limit [limit KVC_SLVT_PCT 35]

  set block [read_block $::env(KVC_ODB)]
  if {[$block getName] ne $level} {
    error "database holds [$block getName], not $level"
  }
  set dbu [$block getDbUnitsPerMicron]
  set um2 [expr {double($dbu) * $dbu}]
  set own [cell_figures $block [base_names KVC_BASE_ODB $level ""]]
  judge_cells "" $own $hold_limit $slvt_limit $um2
  if {[dict get $own revb_named] > 0 && [setting KVC_BASE_ODB] eq ""} {
    item FAIL "ECO buffers" "revision B's ECO cells and no database it started from"
  }
  if {$level ne "kvc_top"} {
    return
  }

  # Whole block, with the slice counted once for each of its placed copies
  set slice_block [read_block [setting KVC_SLICE_ODB]]
  set copies 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "kvc_slice"} {
      incr copies
    }
  }
  set slice [cell_figures $slice_block [base_names KVC_SLICE_BASE_ODB kvc_slice ", slice"]]
  set slice_dbu [$slice_block getDbUnitsPerMicron]
  set scale [expr {$um2 / (double($slice_dbu) * $slice_dbu)}]
  set whole [add_figures $own $slice $copies $scale]
  judge_cells ", with $copies slices" $whole $hold_limit $slvt_limit $um2
  if {[dict get $slice revb_named] > 0 && [setting KVC_SLICE_BASE_ODB] eq ""} {
    item FAIL "ECO buffers, slice" "revision B's ECO cells in the slice and no database it started from"
  }
}

# Names of the database that an ECO started from, if one is named
proc base_names {variable level label} {
  set path [setting $variable]
  if {$path eq ""} {
    return [dict create]
  }
  set block [read_block $path]
  if {[$block getName] ne $level} {
    error "$variable holds [$block getName], not $level"
  }
  item INFO "ECO start$label" [file normalize $path]
  return [instance_names $block]
}

# Clock arrivals at the flip-flops and macros of one clock, {arrival pin} each,
# or an error when the clock has no tree yet
proc clock_sinks {clock block_masters} {
  set block [ord::get_db_block]
  set source [lindex [get_property [get_clocks $clock] sources] 0]
  set port_net ""
  if {$source ne ""} {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      set port_net [[$bterm getNet] getName]
    }
  }

  set flops {}
  set macros {}
  set direct 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    set name [get_full_name $pin]
    if {![string is double -strict $arrival]} {
      error "no clock arrival at $name"
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq $port_net} {
      incr direct
    }
    set master [[[$pin instance] cell] name]
    if {$master eq "kvc_slice"} {
      continue
    }
    if {$master in $block_masters} {
      lappend macros [list $arrival $name]
    } else {
      lappend flops [list $arrival $name]
    }
  }
  if {[llength $flops] == 0} {
    error "no flip-flop on $clock"
  }
  if {$direct > 0} {
    set sinks [expr {[llength $flops] + [llength $macros]}]
    error "no clock tree: $direct of $sinks sinks hang on the port net $port_net"
  }
  return [list [lsort -real -index 0 $flops] [lsort -real -index 0 $macros]]
}

proc mean {sinks} {
  set total 0.0
  foreach sink $sinks {
    set total [expr {$total + [lindex $sink 0]}]
  }
  return [expr {$total / [llength $sinks]}]
}

# Each slice's flip-flops at the top, as the top's arrival at the slice's clock pin
# plus the earliest and the latest insertion inside the slice
proc slice_sinks {clock corner} {
  upvar #0 slice_reached reached
  set sinks {}
  set insertions [setting KVC_SLICE_INSERTION]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "kvc_slice"} {
      continue
    }
    set name [$inst getName]
    if {$insertions eq ""} {
      error "no insertion delay from the slice's database for $name"
    }
    foreach insertion [split $insertions ";"] {
      lassign $insertion slice_clock port earliest latest count earliest_pin latest_pin
      set pin [get_pins -quiet $name/$port]
      if {$pin eq ""} {
        error "$name has no pin $port"
      }
      set clocks {}
      foreach pin_clock [get_property $pin clocks] {
        lappend clocks [get_property $pin_clock name]
      }
      if {$clock ni $clocks} {
        continue
      }
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival]} {
        error "no clock arrival at $name/$port"
      }
      set reached($name/$port) 1
      lappend sinks [list [expr {$arrival + $earliest}] $name/$earliest_pin] \
        [list [expr {$arrival + $latest}] $name/$latest_pin]
      item INFO "$clock at $name ($corner)" [format "%.1f ps at %s, %.1f to %.1f ps at its %d flip-flops" \
        $arrival $port [expr {$arrival + $earliest}] [expr {$arrival + $latest}] $count]
    }
  }
  return $sinks
}

# Insertion delay and skew of one clock at this session's corner. A slice's skew
# counts its SRAM clock pins with the flip-flops. The top's counts its own
# flip-flops and the slices' at their own insertion, and lists the register files'
# clock pins beside them.
proc check_clock {level clock corner block_masters skew_limit insertion_limit} {
  if {[catch {clock_sinks $clock $block_masters} found]} {
    item FAIL "$clock insertion delay ($corner)" $found
    item FAIL "$clock skew ($corner)" $found
    return
  }
  lassign $found flops macros

  lassign [lindex $flops 0] earliest earliest_pin
  lassign [lindex $flops end] latest latest_pin
  set flop_mean [mean $flops]
  set figure [format "%.1f ps latest, %.1f mean, %.1f earliest over %d flip-flops" \
    $latest $flop_mean $earliest [llength $flops]]
  if {$insertion_limit eq ""} {
    item INFO "$clock insertion delay ($corner)" "$figure, no limit in the specification"
  } else {
    judge [expr {$latest <= $insertion_limit}] "$clock insertion delay ($corner)" "$figure, budget $insertion_limit ps"
  }

  if {$level eq "kvc_slice"} {
    set sinks [concat $flops $macros]
    set scope [format "%d flip-flops and %d SRAM clock pins" [llength $flops] [llength $macros]]
  } else {
    if {[catch {slice_sinks $clock $corner} slices]} {
      item FAIL "$clock skew ($corner)" $slices
      return
    }
    set sinks [concat $flops $slices]
    set scope [format "%d flip-flops and %d slices" [llength $flops] [expr {[llength $slices] / 2}]]
  }
  set sinks [lsort -real -index 0 $sinks]
  lassign [lindex $sinks 0] earliest earliest_pin
  lassign [lindex $sinks end] latest latest_pin
  set skew [expr {$latest - $earliest}]
  judge [expr {$skew <= $skew_limit}] "$clock skew ($corner)" \
    [format "%.1f ps (%s to %s) over %s, budget %s ps" $skew $earliest_pin $latest_pin $scope $skew_limit]

  if {[llength $macros] > 0} {
    set macros [lsort -real -index 0 $macros]
    item INFO "$clock macro clock pins ($corner)" [format "%.1f to %.1f ps over %d pins, flip-flop mean %.1f" \
      [lindex $macros 0 0] [lindex $macros end 0] [llength $macros] $flop_mean]
  }
}

proc budget {name} {
  set value [setting $name]
  if {$value ne "" && ![string is double -strict $value]} {
    error "$name='$value' is not a number"
  }
  return $value
}

# Libraries, database, constraints and parasitics of one corner
proc load_timing {level corner {label ""}} {
  foreach library [setting KVC_LIBS] {
    read_liberty $library
  }
  read_db $::env(KVC_ODB)
  set block [ord::get_db_block]
  if {[$block getName] ne $level} {
    error "database holds [$block getName], not $level"
  }

  # Functional mode with the tree propagated, as in sign-off
  set ::env(SIGNOFF_MODE) func
  set ::clock_tree_built 1
  read_sdc $::env(KVC_SDC)

  # The SDC sets the port loads, so the parasitics are read after it
  set spef [setting KVC_SPEF]
  if {$spef ne ""} {
    read_spef $spef
    with_output_to_variable annotation { report_parasitic_annotation }
    regexp {Found (\d+) unannotated} $annotation -> unannotated
    regexp {Found (\d+) partially unannotated} $annotation -> partial
    item INFO "parasitics$label ($corner)" "[file tail $spef], $unannotated drivers unannotated, $partial partly"
  } else {
    item NOTE "parasitics$label ($corner)" "no SPEF given, estimated from placement"
    source $::env(KVC_WIRE_RC)
    estimate_parasitics -placement
  }

  set block_masters {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[$master isBlock]} {
        lappend block_masters [$master getName]
      }
    }
  }
  return $block_masters
}

proc check_clocks {level corner} {
  set skew_limit [limit KVC_CLOCK_SKEW_PS [dict get {kvc_slice 40 kvc_top 50} $level]]
  set insertion_limit [budget KVC_CLOCK_INSERTION_PS]

  set block_masters [load_timing $level $corner]
  set clocks {}
  foreach clock [all_clocks] {
    lappend clocks [get_property $clock name]
  }
  if {[llength $clocks] == 0} {
    item FAIL "clocks ($corner)" "the SDC defines none"
  }
  foreach clock [lsort $clocks] {
    check_clock $level $clock $corner $block_masters $skew_limit $insertion_limit
  }

  # A slice pin that no clock reaches would drop that slice from the skew
  if {$level eq "kvc_top" && [setting KVC_SLICE_INSERTION] ne ""} {
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getName] ne "kvc_slice"} {
        continue
      }
      foreach insertion [split [setting KVC_SLICE_INSERTION] ";"] {
        set pin [$inst getName]/[lindex $insertion 1]
        if {![info exists ::slice_reached($pin)]} {
          item FAIL "slice clock pins ($corner)" "no clock reaches $pin"
        }
      }
    }
  }
}

# Earliest and latest insertion of the slice's flip-flops for the top's skew. The
# clock ports drive ideal edges here, because the top's arrival at the slice's pin
# already carries the driver and the wire up to it.
proc slice_insertion {level corner} {
  if {$level ne "kvc_slice"} {
    error "insertion is measured on kvc_slice, not $level"
  }
  set ::kvc_port_drivers 0
  set block_masters [load_timing $level $corner " of the slice"]
  set clocks [all_clocks]
  if {[llength $clocks] == 0} {
    error "the slice's SDC defines no clock"
  }
  foreach clock $clocks {
    set name [get_property $clock name]
    set port [get_full_name [lindex [get_property $clock sources] 0]]
    if {[catch {clock_sinks $name $block_masters} found]} {
      item FAIL "slice $name insertion ($corner)" $found
      continue
    }
    set flops [lindex $found 0]
    lassign [lindex $flops 0] earliest earliest_pin
    lassign [lindex $flops end] latest latest_pin
    puts [list INSERTION $name $port $earliest $latest [llength $flops] $earliest_pin $latest_pin]
    item INFO "slice $name insertion ($corner)" [format "%.1f to %.1f ps, mean %.1f, over %d flip-flops from an ideal edge at %s" \
      $earliest $latest [mean $flops] [llength $flops] $port]
  }
}

# Session
set level [setting KVC_LEVEL]
set part [setting KVC_PART]
set corner [setting KVC_CORNER]
if {[catch {
  if {$level ni {kvc_slice kvc_top}} {
    error "unknown level '$level'"
  }
  switch $part {
    cells { check_cells $level }
    clocks { check_clocks $level $corner }
    insertion { slice_insertion $level $corner }
    default { error "unknown part '$part'" }
  }
} message]} {
  item FAIL "$part[expr {$corner ne "" ? " ($corner)" : ""}]" $message
}
puts "check_targets: $part done"
