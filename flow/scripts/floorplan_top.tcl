# kvc_top outline, slices and register files

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.270
set margin 1.08

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

# Slices and register files
set slices [dict create]
set regfiles [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[$master getName] eq "kvc_slice" && [regexp {slice_(nw|ne|sw|se)} $name -> corner]} {
    dict set slices $corner $inst
  } elseif {[$master getName] eq "fakeregfile_128x64" && [regexp {bank\D*([0-7])\D} $name -> bank]} {
    dict set regfiles $bank $inst
  } else {
    error "floorplan_top: macro $name ([$master getName]) has no place in the floorplan"
  }
}
if {[dict size $slices] != 4 || [dict size $regfiles] != 8} {
  error "floorplan_top: found [dict size $slices] slices and [dict size $regfiles] register files"
}

# Outline
# Two slices a row with a plain channel between them, and the band between the rows.
set slice_master [[dict get $slices nw] getMaster]
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]
set gap [snap $::env(KVC_SLICE_GAP) $site_width]
if {$gap > 10.0} {
  error "floorplan_top: slices of a row must be at most 10 um apart"
}
set core_width [expr {ceil((2 * $slice_width + $gap) / $site_width) * $site_width}]
set core_height [expr {ceil((2 * $slice_height + $::env(KVC_BAND_HEIGHT)) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
  -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

# Slices
# The north slices stand upright and the south ones are mirrored (MX), so that
# every slice has its pin edge toward the band.
set core_top [expr {$margin + $core_height}]
# The east slices' x is a multiple of the site and of the M3 pitch, so that their M3
# pins stay on the top's tracks.
set east_x [snap [expr {$margin + $slice_width + $gap}] [expr {2 * $site_width}]]
foreach corner {nw ne sw se} x [list $margin $east_x $margin $east_x] \
  y [list [expr {$core_top - $slice_height}] [expr {$core_top - $slice_height}] $margin $margin] \
  orientation {R0 R0 MX MX} {
  set inst [dict get $slices $corner]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}
set band_bottom [expr {$margin + $slice_height}]
set band_top [expr {$core_top - $slice_height}]
puts [format "floorplan_top: core %.3f x %.3f um, die %.3f x %.3f um, band %.3f to %.3f um" \
  $core_width $core_height $die_width $die_height $band_bottom $band_top]

# Register files
# Four facing pairs across the west end of the band, banks 2r and 2r+1 of sketch
# row r together: the even bank mirrored (MY) with its pins east, the odd bank
# upright with its pins west. The first pair leaves KVC_REGFILE_WEST um for the
# request registers and the hash at the west edge, where the request, AXI-Lite and
# scan inputs enter: with 20 um, global route overflowed in that strip alone
# (run 13: 5,325 of 5,329 overflow units west of x = 25 um, y 135 to 185 um).
set regfile_master [[dict get $regfiles 0] getMaster]
set regfile_width [expr {[$regfile_master getWidth] / double($dbu)}]
set regfile_height [expr {[$regfile_master getHeight] / double($dbu)}]
set regfile_channel $::env(KVC_REGFILE_CHANNEL)
set regfile_gap $::env(KVC_REGFILE_GAP)
# The register files' M4 pins are in phase with their origin, 48 nm apart, so their y
# is a multiple of the M4 pitch.
set regfile_y [snap [expr {($band_bottom + $band_top - $regfile_height) / 2.0}] 0.048]
set x [expr {$margin + $::env(KVC_REGFILE_WEST)}]
set channels {}
foreach pair {0 1 2 3} {
  set west [dict get $regfiles [expr {2 * $pair}]]
  set east [dict get $regfiles [expr {2 * $pair + 1}]]
  place_macro -macro_name [$west getName] -location [list $x $regfile_y] -orientation MY
  set channel_left [expr {$x + $regfile_width}]
  set x [expr {$channel_left + $regfile_channel}]
  place_macro -macro_name [$east getName] -location [list $x $regfile_y] -orientation R0
  foreach inst [list $west $east] {
    $inst setPlacementStatus FIRM
  }
  lappend channels [list $channel_left $regfile_y $x [expr {$regfile_y + $regfile_height}]]
  set x [expr {$x + $regfile_width + $regfile_gap}]
}

# Rows
# Only the band keeps its rows. Beside the slices there is nothing but the plain
# channel between them, and rows there would only collect end caps.
set band_low [expr {round($band_bottom * $dbu)}]
set band_high [expr {round($band_top * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $band_low || [$box yMax] > $band_high} {
    odb::dbRow_destroy $row
  }
}

# Blockages
# Along each register file pin face a micron is kept free for pin access.
set pin_clearance 1.0
foreach channel $channels {
  lassign $channel left bottom right top
  create_blockage -region [list $left $bottom [expr {$left + $pin_clearance}] $top]
  create_blockage -region [list [expr {$right - $pin_clearance}] $bottom $right $top]
}

# West pin strip
# Some 630 pins enter on the band's west edge, on M4 and M6. In run 21 the request
# registers, the hold cells moved onto them and the pins' wires shared the first 10 um of
# the band: 1,721 cells between y = 148 and 168 um there, 956 of them HB1xp67, and the
# global route's guides filled more than 90% of the tracks of most of those gcells on M2
# to M6. Detailed routing went down only 4 to 7% a pass from its fifth pass on. Cells keep
# KVC_WEST_PIN_STRIP um from that edge over the band's height, so that the pins' wires
# reach the cells without crossing cell pins. The strip starts after the rows' end caps,
# which the tap cell step puts in later (in the strip, they failed the placement check).
set west_pin_strip $::env(KVC_WEST_PIN_STRIP)
set end_cap [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
if {$end_cap eq "NULL"} {
  error "floorplan_top: no end cap $::env(TAP_CELL_NAME)"
}
set strip_left [expr {$margin + [$end_cap getWidth] / double($dbu)}]
create_blockage -region [list $strip_left $band_bottom [expr {$margin + $west_pin_strip}] $band_top]
