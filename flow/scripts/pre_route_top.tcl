# kvc_top before detailed routing: the routed slice's full obstruction
#
# The top is built from the views of the globally routed slice (KVC_SLICE_VIEWS_FROM=grt), so
# that its layout starts while the slice routes. That abstract obstructs M1 to M6 over
# x 1.08 to 148.122 um and y 0 to 101.273 um of the slice; the routed slice's abstract covers
# x 0.085 to 148.739 and y 0 to 101.939 (run 10), since its routing reaches nearer its edges.
# So that no top wire lands in those strips, routing blockages on M1 to M6 cover the slice's
# west, east and north strips (in the slice's own frame: the north edge has no pin, and the
# side strips stop 1 um short of the south edge, where the pins are).

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne "kvc_slice"} {
    continue
  }
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  # Strips in the slice's frame: x0 y0 x1 y1 (um)
  set strips [list \
    [list 0.0 1.0 1.08 $height] \
    [list 148.122 1.0 $width $height] \
    [list 0.0 101.273 $width $height]]
  set box [$inst getBBox]
  set ox [expr {[$box xMin] / double($dbu)}]
  set oy [expr {[$box yMin] / double($dbu)}]
  set orient [$inst getOrient]
  foreach strip $strips {
    lassign $strip x0 y0 x1 y1
    switch $orient {
      R0 {
        set box_um [list [expr {$ox + $x0}] [expr {$oy + $y0}] [expr {$ox + $x1}] [expr {$oy + $y1}]]
      }
      MX {
        set box_um [list [expr {$ox + $x0}] [expr {$oy + $height - $y1}] [expr {$ox + $x1}] [expr {$oy + $height - $y0}]]
      }
      default {
        error "pre_route_top: slice [$inst getName] has orientation $orient, only R0 and MX are handled"
      }
    }
    lassign $box_um bx0 by0 bx1 by1
    foreach layer_name {M1 M2 M3 M4 M5 M6} {
      odb::dbObstruction_create $block [$tech findLayer $layer_name] \
        [expr {round($bx0 * $dbu)}] [expr {round($by0 * $dbu)}] \
        [expr {round($bx1 * $dbu)}] [expr {round($by1 * $dbu)}]
      incr count
    }
  }
}
puts "pre_route_top: $count routing blockages over the routed slices' edge strips"
