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

# Hold repair names its buffers hold<N>, and inside a module of the hierarchical
# netlist <module path>/hold<N>. The flow's clock tree delay buffers (delaybuf_*)
# and the buffers of placement repair (place<N>) are not hold buffers.
proc is_hold_buffer {inst} {
  return [regexp {(^|/)hold[0-9]+$} [$inst getName]]
}

# {cells area hold_cells hold_area slvt_cells}, area in dbu squared
proc cell_figures {block} {
  set cells 0
  set area 0.0
  set hold_cells 0
  set hold_area 0.0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_physical_only $master]} {
      continue
    }
    set cell_area [expr {double([$master getWidth]) * [$master getHeight]}]
    incr cells
    set area [expr {$area + $cell_area}]
    if {[is_hold_buffer $inst]} {
      incr hold_cells
      set hold_area [expr {$hold_area + $cell_area}]
    }
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  return [list $cells $area $hold_cells $hold_area $slvt]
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
  lassign $figures cells area hold_cells hold_area slvt
  if {$cells == 0} {
    item FAIL "hold-buffer area$label" "no standard cells"
    item FAIL "SLVT cells$label" "no standard cells"
    return
  }
  set hold_pct [expr {100.0 * $hold_area / $area}]
  judge [expr {$hold_pct <= $hold_limit}] "hold-buffer area$label" \
    [format "%.2f%% (%d buffers, %.1f of %.1f um2), limit %s%%" \
      $hold_pct $hold_cells [expr {$hold_area / $um2}] [expr {$area / $um2}] $hold_limit]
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
  set own [cell_figures $block]
  judge_cells "" $own $hold_limit $slvt_limit $um2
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
  lassign $own cells area hold_cells hold_area slvt
  lassign [cell_figures $slice_block] slice_cells slice_area slice_hold_cells slice_hold_area slice_slvt
  set slice_dbu [$slice_block getDbUnitsPerMicron]
  set scale [expr {$um2 / (double($slice_dbu) * $slice_dbu)}]
  set whole [list \
    [expr {$cells + $copies * $slice_cells}] \
    [expr {$area + $copies * $slice_area * $scale}] \
    [expr {$hold_cells + $copies * $slice_hold_cells}] \
    [expr {$hold_area + $copies * $slice_hold_area * $scale}] \
    [expr {$slvt + $copies * $slice_slvt}]]
  judge_cells ", with $copies slices" $whole $hold_limit $slvt_limit $um2
}

# Clock tree figures of one clock at this session's corner. A sink is a flip-flop's
# clock pin; the SRAM, register file and slice clock pins are reported beside them,
# because the tree may clock the SRAMs early on purpose.
proc check_clock {clock corner block_masters skew_limit insertion_limit} {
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
      item FAIL "$clock sinks ($corner)" "no clock arrival at $name"
      return
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq $port_net} {
      incr direct
    }
    if {[[[$pin instance] cell] name] in $block_masters} {
      lappend macros [list $arrival $name]
    } else {
      lappend flops [list $arrival $name]
    }
  }
  set sinks [expr {[llength $flops] + [llength $macros]}]
  if {[llength $flops] == 0} {
    item FAIL "$clock insertion delay ($corner)" "no flip-flop on $clock"
    item FAIL "$clock skew ($corner)" "no flip-flop on $clock"
    return
  }
  if {$direct > 0} {
    set figure "no clock tree: $direct of $sinks sinks hang on the port net $port_net"
    item FAIL "$clock insertion delay ($corner)" $figure
    item FAIL "$clock skew ($corner)" $figure
    return
  }

  set flops [lsort -real -index 0 $flops]
  lassign [lindex $flops 0] earliest earliest_pin
  lassign [lindex $flops end] latest latest_pin
  set total 0.0
  foreach flop $flops {
    set total [expr {$total + [lindex $flop 0]}]
  }
  set mean [expr {$total / [llength $flops]}]
  set skew [expr {$latest - $earliest}]

  set figure [format "%.1f ps latest, %.1f mean, %.1f earliest over %d flip-flops" \
    $latest $mean $earliest [llength $flops]]
  if {$insertion_limit eq ""} {
    item INFO "$clock insertion delay ($corner)" "$figure, no limit in the specification"
  } else {
    judge [expr {$latest <= $insertion_limit}] "$clock insertion delay ($corner)" "$figure, budget $insertion_limit ps"
  }
  set figure [format "%.1f ps (%s to %s)" $skew $earliest_pin $latest_pin]
  if {$skew_limit eq ""} {
    item INFO "$clock skew ($corner)" "$figure, no limit in the specification"
  } else {
    judge [expr {$skew <= $skew_limit}] "$clock skew ($corner)" "$figure, budget $skew_limit ps"
  }
  if {[llength $macros] > 0} {
    set macros [lsort -real -index 0 $macros]
    item INFO "$clock macro clock pins ($corner)" [format "%.1f to %.1f ps over %d pins, flip-flop mean %.1f" \
      [lindex $macros 0 0] [lindex $macros end 0] [llength $macros] $mean]
  }
}

proc budget {name} {
  set value [setting $name]
  if {$value ne "" && ![string is double -strict $value]} {
    error "$name='$value' is not a number"
  }
  return $value
}

proc check_clocks {level corner} {
  set skew_limit [budget KVC_CLOCK_SKEW_PS]
  set insertion_limit [budget KVC_CLOCK_INSERTION_PS]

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
    item INFO "parasitics ($corner)" "[file tail $spef], $unannotated drivers unannotated, $partial partly"
  } else {
    item NOTE "parasitics ($corner)" "no SPEF given, estimated from placement"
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
  set clocks {}
  foreach clock [all_clocks] {
    lappend clocks [get_property $clock name]
  }
  if {[llength $clocks] == 0} {
    item FAIL "clocks ($corner)" "the SDC defines none"
  }
  foreach clock [lsort $clocks] {
    check_clock $clock $corner $block_masters $skew_limit $insertion_limit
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
    default { error "unknown part '$part'" }
  }
} message]} {
  item FAIL "$part[expr {$corner ne "" ? " ($corner)" : ""}]" $message
}
puts "check_targets: $part done"
