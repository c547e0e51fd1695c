# kvc_top: legalization of the cells that a repair at global route added or resized

# Legalize only what a repair added or resized. In run 17's first attempt the placer, run on the
# whole design after the hold repair (201 buffers, 12 cells resized), moved cells by 14,460 um in
# all and raised the wire length by 3%, and the incremental route after it was still removing
# overflow 25 minutes later; a scratch repair of 28 buffers on run 16's database moved 12,519 um
# likewise. Unchanged cells are locked around the placer, as in the routed ECO.
proc kvc_cell_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

proc kvc_legalize_changed {before} {
  set locked {}
  set changed 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } else {
      incr changed
    }
  }
  puts "legalize_changed: $changed cells added or resized, [llength $locked] locked"
  detailed_placement -max_displacement {60 60}
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

