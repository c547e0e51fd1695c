# The top's last ECO round on the routed database that the post-route ECO wrote (5_route.odb):
# the slice instances take the abstract of the routed slice, the nets that the larger
# abstract now blocks are routed again, each hold endpoint still under the target takes
# delay cells, and each driver of a pin over the transition limit less a margin takes a
# faster threshold voltage where that serves, else the next size of its own cell. The
# incremental reroute runs only when a cell went in, a cell was resized or a net is blocked:
# each of the router's passes covers the whole die, whatever the change.
#
# Why: a top laid out from the globally routed slice's views keeps that slice's abstract
# unless the ECO's edit swapped it (flow/scripts/slice_abstract.tcl), and the ECO's delay
# cells are sized from the extraction before their own wires were routed: run 23's top read
# hold -1.9 ps at SS on three endpoints after it.
#
# Three sessions (KVC_ECO_STEP), since insert_buffer after read_spef crashed OpenSTA:
# 'extract' writes the SPEF of 5_route.odb, 'list' lists the hold endpoints under the
# target, from the top's own timing and from flat timing's hold list (KVC_FLAT_HOLD_DIR,
# which flow/flow.mk runs on that SPEF between the two) and the transition drivers, and tries
# the threshold-voltage swaps in its own timing, 'edit' swaps the abstract, makes the listed
# changes, reroutes where needed and writes 5_route.odb again. Run a second time, it finds the
# abstract in place and lists only what is still under the target.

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
# Hold slack (ps) that a transition driver's output needs before it takes a faster flavour
set swap_hold_floor 8.0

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

# Database names of the drivers of the pins over the transition limit as set in the session.
# An output port is a load of its net, whose driver the database names.
proc kvc_final_slew_drivers {block} {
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
      set driver [[sta::sta_to_db_inst [$pin instance]] getName]
    } else {
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne ""} {
        set out [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
        if {$out ne ""} {
          set driver [[sta::sta_to_db_inst [$out instance]] getName]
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
  return [lsort -unique $drivers]
}

# The timing instance of a cell by its database name, which escapes the brackets that timing
# names show

# The worst hold slack (ps) at a cell's outputs, by its database name; a pin that no path
# reaches counts as met
proc kvc_final_sta_inst {name} {
  set inst [sta::find_instance $name]
  if {$inst eq "" || $inst eq "NULL"} {
    set inst [lindex [get_cells -quiet $name] 0]
  }
  if {$inst eq "" || $inst eq "NULL"} {
    error "eco_final: no timing instance for cell $name"
  }
  return $inst
}

proc kvc_final_output_hold {name} {
  set inst [kvc_final_sta_inst $name]
  set worst 1e6
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# The constraints and parasitics again after a swap, with the transition margin
proc kvc_final_constraints {limit margin spef} {
  source $::env(KVC_SDC)
  set_max_transition [expr {$limit * $margin}] [current_design]
  foreach scene [sta::scenes] {
    read_spef -corner $scene $spef
  }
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
  # 0.150 ns after the round's reroute). The limit is the SDC's set_max_transition on the design.
  set fh [open $::env(KVC_SDC)]
  set sdc_text [read $fh]
  close $fh
  if {![regexp {set_max_transition\s+([0-9.]+)\s+\[current_design\]} $sdc_text -> limit]} {
    error "eco_final: $::env(KVC_SDC) sets no max_transition on the design"
  }
  set_max_transition [expr {$limit * $slew_margin}] [current_design]
  set drivers [kvc_final_slew_drivers $block]

  # Each driver first takes a faster threshold voltage (RVT to LVT, LVT to SLVT): the flavours
  # of a cell have the same pins and outline, so no wire changes and the round needs no
  # reroute for it. The swap stands where no pin of the driver's net is then over the limit
  # and the hold slack at the driver's output keeps the target; any other driver takes the
  # next size of its cell in the edit, which reroutes its nets.
  set faster {R L L SL}
  set trials [dict create]
  foreach driver $drivers {
    set db_inst [$block findInst $driver]
    set master [[$db_inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> base vt] || [regexp {^(ICG|fakeram)} $master]} {
      continue
    }
    set target [[ord::get_db] findMaster ${base}[dict get $faster $vt]]
    if {$target eq "NULL" || [kvc_final_output_hold $driver] < $swap_hold_floor} {
      continue
    }
    $db_inst swapMaster $target
    dict set trials $driver [list $master [$target getName]]
  }
  if {[dict size $trials] > 0} {
    # A swapped cell loses the exceptions that the constraints put on its pins, and loads set
    # by the constraints are timed wrongly until the parasitics are read again
    kvc_final_constraints $limit $slew_margin $spef
    set still [kvc_final_slew_drivers $block]
    set reverted 0
    dict for {driver masters} $trials {
      lassign $masters old new
      set hold [kvc_final_output_hold $driver]
      if {$driver in $still || $hold < $hold_target} {
        [$block findInst $driver] swapMaster [[ord::get_db] findMaster $old]
        dict unset trials $driver
        incr reverted
        puts [format "eco_final: transition driver %s: %s does not serve (hold %.1f ps), next size" \
          $driver $new $hold]
      } else {
        puts [format "eco_final: transition driver %s: %s to %s, hold %.1f ps" $driver $old $new $hold]
      }
    }
    if {$reverted > 0} {
      kvc_final_constraints $limit $slew_margin $spef
    }
  }
  set fh [open $slew_file w]
  foreach driver $drivers {
    if {[dict exists $trials $driver]} {
      puts $fh [list $driver swap [lindex [dict get $trials $driver] 1]]
    } else {
      puts $fh [list $driver resize]
    }
  }
  close $fh
  puts "eco_final: [llength $drivers] transition drivers listed, [dict size $trials] of them by a\
    threshold-voltage swap: [kvc_final_worst] ps"
  exit 0
}

if {$::env(KVC_ECO_STEP) ne "edit"} {
  error "eco_final: unknown step $::env(KVC_ECO_STEP)"
}

# The routed slice's abstract (flow/scripts/slice_abstract.tcl)
source [file join [file dirname [info script]] slice_abstract.tcl]
set moved_nets [kvc_slice_abstract_swap $::env(KVC_SLICE_VIEWS)/kvc_slice.lef eco_final]

# The lists
set fh [open $list_file]
set entries {}
foreach entry [split [string trim [read $fh]] "\n"] {
  if {$entry ne ""} {
    lappend entries $entry
  }
}
close $fh
set fh [open $slew_file]
set slew_entries {}
foreach entry [split [string trim [read $fh]] "\n"] {
  if {$entry ne ""} {
    lappend slew_entries $entry
  }
}
close $fh

# Transition drivers that the list step found served by a faster threshold voltage take it
# here, with no wire change; the others take the next size of the same cell and flavour
set resizes {}
set swaps 0
foreach entry $slew_entries {
  lassign $entry name action target
  set db_inst [$block findInst $name]
  if {$db_inst eq "NULL"} {
    error "eco_final: no cell $name"
  }
  set master [[$db_inst getMaster] getName]
  if {$action eq "swap"} {
    set target_master [[ord::get_db] findMaster $target]
    if {$target_master eq "NULL" || ![$db_inst swapMaster $target_master]} {
      error "eco_final: $name does not take $target"
    }
    puts "eco_final: transition driver $name: $master to $target"
    incr swaps
    continue
  }
  if {$action ne "resize"} {
    error "eco_final: unknown transition action in '$entry'"
  }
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
  lappend resizes [list $name $db_inst $master $larger]
}
puts "eco_final: $swaps transition drivers swapped to a faster threshold voltage"

# With no delay cell, no resize and no blocked net, nothing needs a wire: the database is
# written as it stands, its fill included, and the router's passes over the whole die
# (about 12 minutes each at the top, run 24) are not run.
if {[llength $entries] == 0 && [llength $resizes] == 0 && [llength $moved_nets] == 0} {
  puts "eco_final: no delay cell, resize or blocked net: no reroute"
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  puts "eco_final: done"
  exit 0
}

remove_fillers
global_route -start_incremental
# The clock nets' non-default rule would make the reroute lay them again (eco_clock_rules.tcl)
source [file join [file dirname [info script]] eco_clock_rules.tcl]
kvc_eco_drop_clock_rules
set ::clock_tree_built 1
source $::env(KVC_SDC)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# Delay cells
set touched $moved_nets
set inserted 0
foreach entry $entries {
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

set resized {}
foreach resize $resizes {
  lassign $resize name db_inst master larger
  puts "eco_final: transition driver $name: $master to $larger"
  replace_cell [kvc_final_sta_inst $name] [lindex [get_lib_cells $larger] 0]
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
