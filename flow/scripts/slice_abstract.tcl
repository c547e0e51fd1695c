# The slices' abstract swapped to the routed slice's, in a top laid out from the globally
# routed slice's views (KVC_SLICE_VIEWS_FROM=grt)
#
# That layout keeps the globally routed slice's abstract in its database, while the routed
# slice's abstract is the one handed off and the one sign-off compares the layout with. The
# routed slice's obstructions reach 0.95 um further west, 0.67 um further east and 0.8 um
# further north (run 23): the top's router had put wires of 18 to 30 nets there, in the
# slices' corners by the channel (28 in run 26). kvc_slice_abstract_swap swaps every slice
# instance to a copy of the routed abstract, removes the old master (sign-off finds a master
# by name, and took the old one while it stood beside the new, run 23), and returns the nets
# with a wire shape where a new obstruction reaches beyond the old ones, for the caller's
# reroute. Where the instances already have the routed abstract, it changes nothing and
# returns no net. Used by the top's ECO edit (flow/scripts/eco_top.tcl), whose reroute then
# takes those nets, and by the last ECO round (flow/scripts/eco_final_top.tcl).

# Obstruction boxes of a master by layer, in the instance's placement. getOrigin is where the
# master's (0, 0) lands: MX mirrors y about it, MY mirrors x.
proc kvc_abstract_obstructions {inst master} {
  lassign [$inst getOrigin] ox oy
  set orient [$inst getOrient]
  set boxes [dict create]
  foreach box [$master getObstructions] {
    if {[$box isVia]} {
      continue
    }
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    switch -- $orient {
      R0 { set rect [list [expr {$ox + $x0}] [expr {$oy + $y0}] [expr {$ox + $x1}] [expr {$oy + $y1}]] }
      MX { set rect [list [expr {$ox + $x0}] [expr {$oy - $y1}] [expr {$ox + $x1}] [expr {$oy - $y0}]] }
      MY { set rect [list [expr {$ox - $x1}] [expr {$oy + $y0}] [expr {$ox - $x0}] [expr {$oy + $y1}]] }
      R180 { set rect [list [expr {$ox - $x1}] [expr {$oy - $y1}] [expr {$ox - $x0}] [expr {$oy - $y0}]] }
      default { error "slice_abstract: [$inst getName] has orientation $orient" }
    }
    dict lappend boxes [[$box getTechLayer] getName] $rect
  }
  return $boxes
}

proc kvc_abstract_inside {inner boxes} {
  lassign $inner x0 y0 x1 y1
  foreach box $boxes {
    lassign $box a b c d
    if {$x0 >= $a && $y0 >= $b && $x1 <= $c && $y1 <= $d} {
      return 1
    }
  }
  return 0
}

proc kvc_slice_abstract_swap {views_lef tag} {
  set block [ord::get_db_block]
  # The routed slice's abstract. A library is named after its file, and the database already
  # holds one named kvc_slice, so the abstract is read from a copy named apart.
  set library_name kvc_slice_routed
  set library [[ord::get_db] findLib $library_name]
  if {$library eq "NULL"} {
    set copy $::env(OBJECTS_DIR)/$library_name.lef
    file copy -force $views_lef $copy
    read_lef -library $copy
    set library [[ord::get_db] findLib $library_name]
    if {$library eq "NULL"} {
      error "$tag: $views_lef not read"
    }
  }
  set new_master [$library findMaster kvc_slice]
  if {$new_master eq "NULL"} {
    error "$tag: $views_lef has no MACRO kvc_slice"
  }

  # For each slice instance: the parts of the new obstructions that the old ones did not cover
  set blocked [dict create]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ne "kvc_slice" || $master eq $new_master} {
      continue
    }
    set old [kvc_abstract_obstructions $inst $master]
    set new [kvc_abstract_obstructions $inst $new_master]
    if {![$inst swapMaster $new_master]} {
      error "$tag: [$inst getName] does not take the abstract in $views_lef"
    }
    incr swapped
    dict for {layer boxes} $new {
      set old_boxes [expr {[dict exists $old $layer] ? [dict get $old $layer] : {}}]
      foreach box $boxes {
        dict lappend blocked $layer [list $box $old_boxes]
      }
    }
  }
  puts "$tag: $swapped slice instances take the abstract in $views_lef"

  # The old abstract goes once no instance uses it: sign-off finds a master by name, and took
  # the old one while it stood beside the new (run 23).
  foreach lib [[ord::get_db] getLibs] {
    set master [$lib findMaster kvc_slice]
    if {$master eq "NULL" || $master eq $new_master} {
      continue
    }
    set users 0
    foreach inst [$block getInsts] {
      if {[$inst getMaster] eq $master} {
        incr users
      }
    }
    if {$users > 0} {
      error "$tag: $users instances still use kvc_slice of library [$lib getName]"
    }
    odb::dbMaster_destroy $master
    puts "$tag: kvc_slice of library [$lib getName] removed"
  }
  if {[[[ord::get_db] findMaster kvc_slice] getLib] ne $library} {
    error "$tag: kvc_slice is not found in $library_name"
  }

  # Nets with a wire shape where a new obstruction reaches beyond the old ones
  set moved_nets {}
  if {[dict size $blocked] > 0} {
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND}} {
        continue
      }
      set wire [$net getWire]
      if {$wire eq "NULL"} {
        continue
      }
      set itr [odb::dbWirePathItr]
      $itr begin $wire
      set path [odb::dbWirePath]
      set hit 0
      while {!$hit && [$itr getNextPath $path]} {
        set path_shape [odb::dbWirePathShape]
        while {!$hit && [$itr getNextShape $path_shape]} {
          set shape [$path_shape cget -shape]
          if {[$shape isVia]} {
            continue
          }
          set layer [[$shape getTechLayer] getName]
          if {![dict exists $blocked $layer]} {
            continue
          }
          foreach entry [dict get $blocked $layer] {
            lassign $entry box old_boxes
            lassign $box a b c d
            set x0 [expr {max([$shape xMin], $a)}]
            set y0 [expr {max([$shape yMin], $b)}]
            set x1 [expr {min([$shape xMax], $c)}]
            set y1 [expr {min([$shape yMax], $d)}]
            if {$x0 < $x1 && $y0 < $y1 && ![kvc_abstract_inside [list $x0 $y0 $x1 $y1] $old_boxes]} {
              set hit 1
              break
            }
          }
        }
      }
      if {$hit} {
        lappend moved_nets $net
      }
    }
  }
  puts "$tag: [llength $moved_nets] nets with wires inside the new obstructions"
  foreach net [lrange $moved_nets 0 49] {
    puts "$tag: blocked net [$net getName]"
  }

  return $moved_nets
}
