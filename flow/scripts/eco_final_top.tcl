# The top's last ECO round on the routed database that the post-route ECO wrote (5_route.odb):
# the slice instances take the abstract of the routed slice, the nets that the larger
# abstract now blocks are routed again, and each hold endpoint still under the target
# takes one delay cell, and each driver of a pin over the transition limit takes the next size
# of its own cell.
#
# Why: a top laid out from the globally routed slice's views (KVC_SLICE_VIEWS_FROM=grt)
# keeps that slice abstract in its database, while the routed slice's abstract is the one
# handed off and the one sign-off compares the layout with. The routed slice's obstructions
# reach 0.95 um further west, 0.67 um further east and 0.8 um further north (run 23): the
# top's router had put wires of 30 or so nets there, in the slices' corners by the channel.
# And the ECO's delay cells are sized from the extraction before their own wires were
# routed: run 23's top read hold -1.9 ps at SS on three endpoints after it.
#
# Three sessions (KVC_ECO_STEP), since insert_buffer after read_spef crashed OpenSTA:
# 'extract' writes the SPEF of 5_route.odb, 'list' lists the hold endpoints under the
# target, from the top's own timing and from flat timing's hold list (KVC_FLAT_HOLD_DIR,
# which flow/flow.mk runs on that SPEF between the two), 'edit' swaps the abstract, puts in
# the delay cells, reroutes and writes 5_route.odb again. Run a second time, it finds the abstract in place and lists only what is still
# under the target.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

# Settings (ps)
set hold_target 2.0
set setup_reserve 40.0
set cell_delay_slow 30.0
# A delay cell's delay at FF, by which the cells for one endpoint are counted, and their limit
set cell_delay_fast 10.0
set max_cells 3
set delay_cell HB1xp67_ASAP7_75t_R
# Transition: pins within this share of the SDC's limit count as over it, since sign-off's
# extraction read prm_key[105] at 0.150 ns where the flow's read it under 0.15 ns (run 23)
set slew_margin 0.99

set block [ord::get_db_block]
set spef $::env(RESULTS_DIR)/5_6_eco_final.spef
set list_file $::env(RESULTS_DIR)/5_6_eco_final.txt
set slew_file $::env(RESULTS_DIR)/5_6_eco_final_slew.txt

proc kvc_final_worst {} {
  set out {}
  foreach scene [sta::scenes] {
    lappend out [format "%s setup %.1f hold %.1f" $scene \
      [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
  }
  return [join $out ", "]
}

if {$::env(KVC_ECO_STEP) eq "extract"} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  puts "eco_final: extracted"
  exit 0
}

if {$::env(KVC_ECO_STEP) eq "list"} {
  set ::clock_tree_built 1
  source $::env(KVC_SDC)
  foreach scene [sta::scenes] {
    read_spef -corner $scene $spef
  }
  puts "eco_final: routed database: [kvc_final_worst] ps"
  set fh [open $list_file w]
  set listed 0
  set left 0
  # Names and slacks first: a later find_timing_paths frees the path ends of an earlier one.
  # -slack_max is in the SDC's unit (ps); a path end's slack is in seconds.
  set found {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                      -slack_max $hold_target -sort_by_slack] {
    lappend found [list [get_full_name [$path_end pin]] [expr {[$path_end slack] * 1e12}]]
  }
  foreach entry $found {
    lassign $entry pin_name hold
    set pin [sta::find_pin $pin_name]
    if {$pin eq "" || $pin eq "NULL" || [get_property $pin direction] ne "input"} {
      puts [format "eco_final: left %s: hold %.1f ps at a port" $pin_name $hold]
      incr left
      continue
    }
    set setup ""
    foreach setup_end [find_timing_paths -path_delay max -to $pin -group_path_count 1 -endpoint_path_count 1] {
      set setup [expr {[$setup_end slack] * 1e12}]
    }
    if {$setup ne "" && $setup < $setup_reserve + $cell_delay_slow} {
      puts [format "eco_final: left %s: hold %.1f ps, setup %.1f ps" $pin_name $hold $setup]
      incr left
      continue
    }
    set setup_text [expr {$setup eq "" ? "none" : [format %.1f $setup]}]
    puts $fh [list $pin_name [format %.1f $hold] $setup_text 1]
    puts [format "eco_final: %s: hold %.1f ps, setup %s ps, one delay cell" $pin_name $hold $setup_text]
    incr listed
  }
  puts "eco_final: $listed endpoints under $hold_target ps listed, $left left"

  # Flat timing's hold list (scripts/flat_timing.sh --hold-list, in modes func and shift at
  # SS and FF): the slices timed as netlists with their own parasitics. The slice's Liberty view
  # has one hold and one clock-to-output figure a pin, taken with an ideal clock edge, while
  # the top's tree reaches the slices' clock pins with up to 92 ps of slew at FF (run 23). Run
  # 23's slice outputs into the top's return registers read -3 ps flat and +0.2 ps here. Each
  # top pin under the target there takes delay cells too, on the same setup terms.
  if {[info exists ::env(KVC_FLAT_HOLD_DIR)] && $::env(KVC_FLAT_HOLD_DIR) ne ""} {
    set flat_files [lsort [glob -nocomplain $::env(KVC_FLAT_HOLD_DIR)/hold_list_*.txt]]
    if {[llength $flat_files] != 4} {
      error "eco_final: [llength $flat_files] flat hold lists in $::env(KVC_FLAT_HOLD_DIR), expected 4"
    }
    set flat [dict create]
    set flat_inside 0
    foreach file $flat_files {
      set in [open $file]
      foreach line [split [string trim [read $in]] "\n"] {
        if {$line eq ""} {
          continue
        }
        lassign $line load slack end
        if {$load in {- ?}} {
          puts [format "eco_final: flat %s: hold %.1f ps, no top pin to mend it (%s)" $end $slack [file tail $file]]
          incr flat_inside
          continue
        }
        if {![dict exists $flat $load] || $slack < [lindex [dict get $flat $load] 0]} {
          dict set flat $load [list $slack $end [file tail $file]]
        }
      }
      close $in
    }
    set listed_pins {}
    foreach entry $found {
      lappend listed_pins [lindex $entry 0]
    }
    set flat_listed 0
    dict for {pin_name info} $flat {
      lassign $info hold end source
      if {$pin_name in $listed_pins} {
        continue
      }
      set pin [sta::find_pin $pin_name]
      if {$pin eq "" || $pin eq "NULL" || [get_property $pin direction] ne "input"} {
        puts [format "eco_final: flat %s left: hold %.1f ps, not an input pin of the top's database" $pin_name $hold]
        incr left
        continue
      }
      set setup ""
      foreach setup_end [find_timing_paths -path_delay max -to $pin -group_path_count 1 -endpoint_path_count 1] {
        set setup [expr {[$setup_end slack] * 1e12}]
      }
      # As many cells as the miss needs at FF, where flat timing's misses lie
      set count [expr {min($max_cells, max(1, int(ceil(($hold_target - $hold) / $cell_delay_fast))))}]
      if {$setup ne "" && $setup < $setup_reserve + $count * $cell_delay_slow} {
        puts [format "eco_final: flat %s left: hold %.1f ps, setup %.1f ps" $pin_name $hold $setup]
        incr left
        continue
      }
      set setup_text [expr {$setup eq "" ? "none" : [format %.1f $setup]}]
      puts $fh [list $pin_name [format %.1f $hold] $setup_text $count]
      puts [format "eco_final: flat %s: hold %.1f ps (%s, %s), setup %s ps, %d delay cells" \
        $pin_name $hold $end $source $setup_text $count]
      incr flat_listed
    }
    puts "eco_final: flat timing: $flat_listed more pins listed, $flat_inside endpoints inside a slice left"
  }
  close $fh

  # Drivers of the pins over the transition limit less the margin (run 23: prm_key[105] at
  # 0.150 ns after the round's reroute). An output port is a load of its net, whose driver the
  # database names. The limit is the SDC's set_max_transition on the design.
  set fh [open $::env(KVC_SDC)]
  set sdc_text [read $fh]
  close $fh
  if {![regexp {set_max_transition\s+([0-9.]+)\s+\[current_design\]} $sdc_text -> limit]} {
    error "eco_final: $::env(KVC_SDC) sets no max_transition on the design"
  }
  set_max_transition [expr {$limit * $slew_margin}] [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set drivers {}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s.*\(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    set pin [sta::find_pin $pin_name]
    set driver ""
    if {$pin eq "" || $pin eq "NULL" || [$pin is_top_level_port]} {
      set bterm [$block findBTerm $pin_name]
      if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
        foreach iterm [[$bterm getNet] getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver [[$iterm getInst] getName]
          }
        }
      }
    } elseif {[get_property $pin direction] eq "output"} {
      set driver [get_full_name [$pin instance]]
    } else {
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne ""} {
        set out [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
        if {$out ne ""} {
          set driver [get_full_name [$out instance]]
        }
      }
    }
    if {$driver eq ""} {
      puts "eco_final: slew at $pin_name: no driving cell, left"
      continue
    }
    puts "eco_final: slew at $pin_name: driver $driver"
    lappend drivers $driver
  }
  set fh [open $slew_file w]
  foreach driver [lsort -unique $drivers] {
    puts $fh $driver
  }
  close $fh
  puts "eco_final: [llength [lsort -unique $drivers]] transition drivers listed"
  exit 0
}

if {$::env(KVC_ECO_STEP) ne "edit"} {
  error "eco_final: unknown step $::env(KVC_ECO_STEP)"
}

# The routed slice's abstract. A library is named after its file, and the database already
# holds one named kvc_slice, so the abstract is read from a copy named apart.
set views_lef $::env(KVC_SLICE_VIEWS)/kvc_slice.lef
set library_name kvc_slice_routed
set library [[ord::get_db] findLib $library_name]
if {$library eq "NULL"} {
  set copy $::env(OBJECTS_DIR)/$library_name.lef
  file copy -force $views_lef $copy
  read_lef -library $copy
  set library [[ord::get_db] findLib $library_name]
  if {$library eq "NULL"} {
    error "eco_final: $views_lef not read"
  }
}
set new_master [$library findMaster kvc_slice]
if {$new_master eq "NULL"} {
  error "eco_final: $views_lef has no MACRO kvc_slice"
}

# Obstruction boxes of a master by layer, in the instance's placement. getOrigin is where the
# master's (0, 0) lands: MX mirrors y about it, MY mirrors x.
proc kvc_final_obstructions {inst master} {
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
      default { error "eco_final: [$inst getName] has orientation $orient" }
    }
    dict lappend boxes [[$box getTechLayer] getName] $rect
  }
  return $boxes
}

proc kvc_final_inside {inner boxes} {
  lassign $inner x0 y0 x1 y1
  foreach box $boxes {
    lassign $box a b c d
    if {$x0 >= $a && $y0 >= $b && $x1 <= $c && $y1 <= $d} {
      return 1
    }
  }
  return 0
}

# For each slice instance: the parts of the new obstructions that the old ones did not cover
set blocked [dict create]
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne "kvc_slice" || $master eq $new_master} {
    continue
  }
  set old [kvc_final_obstructions $inst $master]
  set new [kvc_final_obstructions $inst $new_master]
  if {![$inst swapMaster $new_master]} {
    error "eco_final: [$inst getName] does not take the abstract in $views_lef"
  }
  incr swapped
  dict for {layer boxes} $new {
    set old_boxes [expr {[dict exists $old $layer] ? [dict get $old $layer] : {}}]
    foreach box $boxes {
      dict lappend blocked $layer [list $box $old_boxes]
    }
  }
}
puts "eco_final: $swapped slice instances take the abstract in $views_lef"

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
    error "eco_final: $users instances still use kvc_slice of library [$lib getName]"
  }
  odb::dbMaster_destroy $master
  puts "eco_final: kvc_slice of library [$lib getName] removed"
}
if {[[[ord::get_db] findMaster kvc_slice] getLib] ne $library} {
  error "eco_final: kvc_slice is not found in $library_name"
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
          if {$x0 < $x1 && $y0 < $y1 && ![kvc_final_inside [list $x0 $y0 $x1 $y1] $old_boxes]} {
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
puts "eco_final: [llength $moved_nets] nets with wires inside the new obstructions"
foreach net [lrange $moved_nets 0 49] {
  puts "eco_final: blocked net [$net getName]"
}

# Delay cells
set fh [open $list_file]
set entries [split [string trim [read $fh]] "\n"]
close $fh

remove_fillers
global_route -start_incremental
set ::clock_tree_built 1
source $::env(KVC_SDC)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

set touched $moved_nets
set inserted 0
foreach entry $entries {
  if {$entry eq ""} {
    continue
  }
  set pin_name [lindex $entry 0]
  set pin [sta::find_pin $pin_name]
  if {$pin eq "" || $pin eq "NULL"} {
    error "eco_final: no pin $pin_name"
  }
  lappend touched [sta::sta_to_db_net [get_nets -of_objects $pin]]
  set db_inst [sta::sta_to_db_inst [$pin instance]]
  lassign [[$db_inst findITerm [lindex [split $pin_name /] end]] getAvgXY] found x y
  set dbu [$block getDbUnitsPerMicron]
  set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  set count [lindex $entry 3]
  if {$count eq ""} {
    set count 1
  }
  set load_pins [list $pin_name]
  for {set i 0} {$i < $count} {incr i} {
    set name kvc_eco_final_hold_[incr inserted]
    set buffer [insert_buffer -buffer_cell $delay_cell -load_pins $load_pins -location $location \
      -buffer_name $name -net_name ${name}_net]
    lappend touched [[[sta::sta_to_db_inst $buffer] findITerm Y] getNet]
    set load_pins [list "[get_full_name $buffer]/A"]
  }
}
puts "eco_final: [llength $entries] endpoints, $inserted delay cells"

# Transition drivers: the next size of the same cell and threshold voltage
set fh [open $slew_file]
set slew_entries [split [string trim [read $fh]] "\n"]
close $fh
set resized {}
foreach name $slew_entries {
  if {$name eq ""} {
    continue
  }
  set db_inst [$block findInst $name]
  if {$db_inst eq "NULL"} {
    error "eco_final: no cell $name"
  }
  set master [[$db_inst getMaster] getName]
  set larger ""
  if {[regexp {^(.*)x([0-9]+)(f?)_ASAP7_75t_(R|L|SL)$} $master -> function size suffix vt]} {
    for {set next [expr {$size + 1}]} {$next <= 2 * $size && $larger eq ""} {incr next} {
      foreach candidate [list ${function}x${next}_ASAP7_75t_$vt ${function}x${next}f_ASAP7_75t_$vt] {
        if {[[ord::get_db] findMaster $candidate] ne "NULL"} {
          set larger $candidate
          break
        }
      }
    }
  }
  if {$larger eq ""} {
    puts "eco_final: transition driver $name ($master): no larger size, left"
    continue
  }
  puts "eco_final: transition driver $name: $master to $larger"
  replace_cell [sta::find_instance $name] [lindex [get_lib_cells $larger] 0]
  lappend resized $db_inst
}
puts "eco_final: [llength $resized] transition drivers resized"

# Only the new cells move
set locked {}
foreach inst [$block getInsts] {
  if {![string match *kvc_eco_final_* [$inst getName]] && [lsearch -exact $resized $inst] < 0 \
        && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement {200 40}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set changed $resized
foreach inst [$block getInsts] {
  if {[string match *kvc_eco_final_* [$inst getName]]} {
    lappend changed $inst
  }
}
source [file join [file dirname [info script]] eco_reroute.tcl]
kvc_eco_reroute $changed $touched $::env(REPORTS_DIR)/5_6_eco_final_drc.rpt

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
puts "eco_final: done"
