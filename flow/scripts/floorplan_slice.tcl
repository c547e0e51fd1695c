# kvc_slice outline, macro row, blockages and pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.270
set margin 1.08

# Macros by role and way
set macro_order {meta key value_low value_high}
set channel_width [dict create meta 6.0 key 8.0 value_low 8.0 value_high 8.0]
set role_master [dict create meta fakeram7_256x32 key fakeram_256x128 \
  value_low fakeram_256x128 value_high fakeram_256x128]
set macros [dict create]
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + $area}]
    continue
  }
  set macro_area [expr {$macro_area + $area}]
  set name [$inst getName]
  if {![regexp {(meta|key|value_low|value_high)_way([01])} $name -> role way]} {
    error "floorplan_slice: macro $name ([$master getName]) has no role in the macro row"
  }
  if {[$master getName] ne [dict get $role_master $role]} {
    error "floorplan_slice: macro $name is a [$master getName], not a [dict get $role_master $role]"
  }
  if {[dict exists $macros $role $way]} {
    error "floorplan_slice: two macros for $role way $way"
  }
  dict set macros $role $way $inst
}
foreach role $macro_order {
  foreach way {0 1} {
    if {![dict exists $macros $role $way]} {
      error "floorplan_slice: no macro found for $role way $way"
    }
  }
}

# Outline
# The cells, scan flops included, fill KVC_UTILIZATION of the core area that the
# macros leave free. The macro row sets the width and the area sets the height.
set row_width 0.0
set tallest 0.0
foreach role $macro_order {
  foreach way {0 1} {
    set master [[dict get $macros $role $way] getMaster]
    set row_width [expr {$row_width + [$master getWidth] / double($dbu)}]
    set tallest [expr {max($tallest, [$master getHeight] / double($dbu))}]
  }
  set row_width [expr {$row_width + [dict get $channel_width $role]}]
}
set core_width [expr {ceil($row_width / $site_width) * $site_width}]
set free_area [expr {$cell_area / $::env(KVC_UTILIZATION)}]
set core_height [expr {ceil(($free_area + $macro_area) / $core_width / $row_height) * $row_height}]
if {$core_height < $tallest + 10.0} {
  error "floorplan_slice: core height [format %.2f $core_height] leaves no logic strip below the macros"
}
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
  -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)
puts [format "floorplan_slice: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]

# Macro row
# The SRAM pins are 24 nm squares on M4, 48 nm apart in phase with their macro's
# origin. Placed 18 nm off the M4 tracks they found no access (DRT-0255), so each macro's
# y is taken down to a multiple of the M4 pitch, which puts every pin on a track.
proc macro_on_track {y} {
  return [expr {floor($y / 0.048 + 1e-6) * 0.048}]
}
# Each pair faces its pin channel: way 0 mirrored (MY) with its pins on the east
# edge, way 1 upright (R0) with its pins on the west edge.
set core_top [expr {$margin + $core_height}]
set x $margin
set channels {}
foreach role $macro_order {
  foreach way {0 1} orientation {MY R0} {
    set inst [dict get $macros $role $way]
    set master [$inst getMaster]
    set width [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    place_macro -macro_name [$inst getName] -location [list $x [macro_on_track [expr {$core_top - $height}]]] \
      -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    if {$way == 0} {
      set channel_left [expr {$x + $width}]
      set x [expr {$channel_left + [dict get $channel_width $role]}]
    } else {
      lappend channels [list $channel_left [expr {$core_top - $height}] $x $core_top]
      set x [expr {$x + $width}]
    }
  }
}

# Blockages
# A micron along each pin face is kept free for pin access. The rest of each
# channel takes the capture registers and compares, and carries no partial
# blockage because the detailed placer treats one as hard and fails.
set pin_clearance 1.0
foreach channel $channels {
  lassign $channel left bottom right top
  create_blockage -region [list $left $bottom [expr {$left + $pin_clearance}] $top]
  create_blockage -region [list [expr {$right - $pin_clearance}] $bottom $right $top]
}

# Pins
# All pins are on the south edge, which faces the band at the top: inputs on the
# west half and outputs on the east half, on M3 because M5 carries the straps.
# The clock goes last among the inputs, nearest the middle of the edge.
set inputs {}
set clocks {}
set outputs {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {[$bterm getIoType] eq "OUTPUT"} {
    lappend outputs $name
  } elseif {$name eq "core_clk"} {
    lappend clocks $name
  } else {
    lappend inputs $name
  }
}
lappend inputs {*}$clocks

set track_offset 0.009
set track_pitch 0.036
set middle [expr {$die_width / 2.0}]
foreach pins [list $inputs $outputs] span [list [list $margin $middle] [list $middle [expr {$die_width - $margin}]]] {
  lassign $span low high
  set first [expr {int(ceil(($low + 0.5 - $track_offset) / $track_pitch))}]
  set last [expr {int(floor(($high - 0.5 - $track_offset) / $track_pitch))}]
  set step [expr {($last - $first) / [llength $pins]}]
  if {$step < 2} {
    error "floorplan_slice: [llength $pins] pins do not fit between $low and $high um"
  }
  set track [expr {$first + (($last - $first) - $step * ([llength $pins] - 1)) / 2}]
  foreach pin $pins {
    place_pin -pin_name $pin -layer M3 -location [list [expr {$track_offset + $track * $track_pitch}] 0] \
      -pin_size {0.018 0.270} -force_to_die_boundary
    incr track $step
  }
}
