# Hold ECO on the routed database
#
# The tree stage repairs hold with placement parasitics. Routed, a few shift paths between
# gated leaves still miss at the fast corner (run 10's slice at global route: -12 ps on the
# scan inputs of write-buffer slot 6). This stage reads the routed database before fill
# (5_3_fillcell.odb), extracts it, and puts a delay cell in front of each endpoint that
# misses hold at the fast corner by more than the margin, as long as the same pin keeps
# enough setup slack at the slow corner. It then legalizes the new cells alone, reroutes the
# touched nets incrementally, fills, and writes 5_route.odb for the finish stage.
#
# Following 'signoff help closing', ECOs: remove_fillers, global_route -start_incremental,
# the edits, detailed_placement with the other cells locked, then the reroute of
# flow/scripts/eco_reroute.tcl, fill and global_connect.
#
# Four sessions (KVC_ECO_STEP): 'extract' writes the routed database's SPEF, 'analyze'
# reads it and lists the endpoints under the swap target, 'swap' slows cells on their paths
# by threshold voltage where setup allows (no wire changes) and lists what is still under the
# hold target with the number of delay cells each needs, and 'edit' puts those in. Timing queries in the session that had extracted, and insert_buffer after
# read_spef, crashed OpenSTA (signals 11 and 6).

source $::env(SCRIPTS_DIR)/load.tcl
if {$::env(KVC_ECO_STEP) eq "edit"} {
  load_design 5_4_eco_swap.odb 5_route.sdc
} else {
  load_design 5_3_fillcell.odb 5_route.sdc
}

# Settings (ps)
set hold_target 4.0
set setup_reserve 40.0
# What one delay cell adds at the fast corner, counted low so that one more is put in
set cell_delay_fast 10.0
set max_cells 4
set delay_cell HB1xp67_ASAP7_75t_R
# Threshold-voltage swaps: setup slack a swapped cell keeps at the slow corner, and rounds
set swap_setup_reserve 60.0
set swap_hold_target 8.0
set swap_rounds 4

set block [ord::get_db_block]
set list_file $::env(RESULTS_DIR)/5_4_eco_hold.txt
set slew_file $::env(RESULTS_DIR)/5_4_eco_slew.txt
# Buffer put after a transition driver that has no larger size
set slew_buffer BUFx4_ASAP7_75t_SL

proc kvc_eco_worst {} {
  set out {}
  foreach scene [sta::scenes] {
    lappend out [format "%s setup %.1f hold %.1f" $scene \
      [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
  }
  return [join $out ", "]
}

# Drivers of the pins over their transition limit move to a faster threshold voltage (RVT to
# LVT, LVT to SLVT) where the hold slack through them stays at hold_floor; same pins and
# outline, so no wire changes.
# The driver pins of the nets with a pin over its transition limit
proc kvc_eco_slew_drivers {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set drivers {}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s.*\(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    set pin [sta::find_pin $pin_name]
    if {$pin eq "" || $pin eq "NULL"} {
      error "eco_hold: no pin $pin_name in the slew report"
    }
    if {[get_property $pin direction] ne "output"} {
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} {
        continue
      }
      set pin [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
      if {$pin eq ""} {
        continue
      }
    }
    dict set drivers [get_full_name $pin] 1
  }
  return [dict keys $drivers]
}

proc kvc_eco_slew_swaps {hold_floor} {
  set faster {R L L SL}
  for {set round 1} {$round <= 3} {incr round} {
    set drivers {}
    foreach pin_name [kvc_eco_slew_drivers] {
      dict set drivers $pin_name 1
    }
    set swaps 0
    foreach pin_name [dict keys $drivers] {
      set pin [sta::find_pin $pin_name]
      set inst [$pin instance]
      set master [get_property $inst ref_name]
      if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> base vt] || [regexp {^(ICG|fakeram)} $master]} {
        puts "eco_hold: slew at $pin_name: driver $master left"
        continue
      }
      set hold [get_property $pin slack_min]
      if {$hold ne "" && $hold < $hold_floor} {
        puts "eco_hold: slew at $pin_name: hold $hold ps, left"
        continue
      }
      set target_master [[ord::get_db] findMaster ${base}[dict get $faster $vt]]
      if {$target_master eq "NULL"} {
        continue
      }
      [sta::sta_to_db_inst $inst] swapMaster $target_master
      incr swaps
    }
    source $::env(KVC_SDC)
    puts "eco_hold: slew round $round: [dict size $drivers] drivers, $swaps swapped to a faster threshold voltage, [sta::max_slew_violation_count] pins over the limit"
    if {$swaps == 0} {
      break
    }
  }
}

set eco_spef $::env(RESULTS_DIR)/5_4_eco_extracted.spef
if {$::env(KVC_ECO_STEP) eq "extract"} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $eco_spef
  puts "eco_hold: extracted"
  exit 0
}

if {$::env(KVC_ECO_STEP) eq "analyze"} {
  set ::clock_tree_built 1
  source $::env(KVC_SDC)
  read_spef $eco_spef
  puts "eco_hold: routed and extracted: [kvc_eco_worst] ps"

  set ends [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $swap_hold_target -sort_by_slack]
  # The path ends die at the next timing query, so they are read out first
  set found {}
  foreach path_end $ends {
    lappend found [list [get_full_name [$path_end pin]] [expr {[$path_end slack] * 1e12}]]
  }
  set fh [open $list_file w]
  set listed 0
  set skipped 0
  foreach entry $found {
    lassign $entry pin_name hold
    set pin [sta::find_pin $pin_name]
    if {$pin eq "" || $pin eq "NULL" || [get_property $pin direction] ne "input"} {
      incr skipped
      continue
    }
    set setup [get_property $pin slack_max]
    if {$setup eq "" || $setup < $setup_reserve} {
      puts [format "eco_hold: left %s: hold %.1f ps, setup %s ps" $pin_name $hold $setup]
      incr skipped
      continue
    }
    set cells [expr {min($max_cells, int(ceil(($hold_target - $hold) / $cell_delay_fast)))}]
    puts $fh [list $pin_name $cells [format %.1f $hold] [format %.1f $setup]]
    incr listed
  }
  close $fh
  puts "eco_hold: [llength $found] endpoints under $swap_hold_target ps, $listed listed, $skipped left"
  puts "eco_hold: analysis done"
  exit 0
}

# Swap: before any cell goes in, cells on each listed endpoint's fastest path move to a slower
# threshold voltage (SLVT to LVT, LVT to RVT) where the worst setup slack through them keeps
# swap_setup_reserve. The flavours of one cell differ in the threshold-voltage layer alone, with
# the same pins and outline, so the routed wires stand and no cell moves. The endpoints still
# under the target stay listed for the edit; with none left, the swapped database is the result.
if {$::env(KVC_ECO_STEP) eq "swap"} {
  set ::clock_tree_built 1
  source $::env(KVC_SDC)
  read_spef $eco_spef
  puts "eco_hold: before the swaps: [kvc_eco_worst] ps"
  report_check_types -max_slew -max_capacitance -violators
  kvc_eco_slew_swaps $swap_hold_target
  set fh [open $list_file]
  set entries [split [string trim [read $fh]] "\n"]
  close $fh
  set slower {SL L L R}
  set swapped 0
  for {set round 1} {$round <= $swap_rounds} {incr round} {
    # The pins of each endpoint's fastest path, endpoint first, read out before any change
    set paths {}
    foreach entry $entries {
      if {$entry eq ""} {
        continue
      }
      set pin_name [lindex $entry 0]
      set ends [find_timing_paths -path_delay min -to [sta::find_pin $pin_name] -group_path_count 1 \
        -endpoint_path_count 1]
      set pins {}
      foreach path_end $ends {
        if {[$path_end slack] * 1e12 >= $swap_hold_target} {
          continue
        }
        foreach pin [[$path_end path] pins] {
          lappend pins [get_full_name $pin]
        }
      }
      if {$pins ne ""} {
        lappend paths $pins
      }
    }
    set round_swaps 0
    foreach pins $paths {
      # Walk back from the endpoint to the launching register, and swap the first cell allowed
      foreach pin_name [lrange $pins 1 end] {
        set pin [sta::find_pin $pin_name]
        set inst [$pin instance]
        set master [get_property $inst ref_name]
        # The launching register's output is the last pin taken; its clock pin ends the walk
        if {[regexp {^(ICG|fakeram)} $master]} {
          break
        }
        if {[get_property $pin direction] ne "output"} {
          if {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
            break
          }
          continue
        }
        if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $master -> base vt]} {
          continue
        }
        set setup [get_property $pin slack_max]
        if {$setup eq "" || $setup < $swap_setup_reserve} {
          continue
        }
        # Through the database, whose change the timing engine follows for every corner
        set target_master [[ord::get_db] findMaster ${base}[dict get $slower $vt]]
        if {$target_master eq "NULL"} {
          continue
        }
        [sta::sta_to_db_inst $inst] swapMaster $target_master
        incr round_swaps
        break
      }
    }
    incr swapped $round_swaps
    # A swapped cell loses the exceptions that the constraints put on its pins (the session's
    # setup read -1.13 ns after the first round, the written database +30 ps), so they are read again
    source $::env(KVC_SDC)
    puts "eco_hold: swap round $round: [llength $paths] endpoints under $swap_hold_target ps, $round_swaps cells swapped: [kvc_eco_worst] ps"
    if {$round_swaps == 0} {
      break
    }
  }
  kvc_eco_slew_swaps $swap_hold_target
  # What is left for the delay cells
  file copy -force $list_file $list_file.before_swap
  set fh [open $list_file w]
  set left 0
  foreach entry $entries {
    if {$entry eq ""} {
      continue
    }
    set pin_name [lindex $entry 0]
    set pin [sta::find_pin $pin_name]
    set hold [expr {[get_property $pin slack_min]}]
    set setup [get_property $pin slack_max]
    if {$hold < $hold_target} {
      set cells [expr {min($max_cells, int(ceil(($hold_target - $hold) / $cell_delay_fast)))}]
      puts $fh [list $pin_name $cells [format %.1f $hold] [format %.1f $setup]]
      incr left
    }
  }
  close $fh
  puts "eco_hold: $swapped cells swapped to a slower threshold voltage, $left endpoints left under $hold_target ps"
  report_check_types -max_slew -max_capacitance -violators
  # Drivers still over the transition limit, for the edit: a larger size, or a buffer
  set fh [open $slew_file w]
  foreach pin_name [kvc_eco_slew_drivers] {
    puts $fh [list $pin_name [get_property [[sta::find_pin $pin_name] instance] ref_name]]
  }
  close $fh
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco_swap.odb
  puts "eco_hold: swap done"
  exit 0
}

# Edit: fill out and the incremental route opened before any change
remove_fillers
global_route -start_incremental
set ::clock_tree_built 1
source $::env(KVC_SDC)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

set fh [open $list_file]
set entries [split [string trim [read $fh]] "\n"]
close $fh
set touched {}
set inserted 0
set dbu [$block getDbUnitsPerMicron]
foreach entry $entries {
  if {$entry eq ""} {
    continue
  }
  lassign $entry pin_name cells
  set pin [sta::find_pin $pin_name]
  if {$pin eq "" || $pin eq "NULL"} {
    error "eco_hold: no pin $pin_name"
  }
  # Database names escape the brackets that timing names show, so objects are converted
  lappend touched [sta::sta_to_db_net [get_nets -of_objects $pin]]
  set db_inst [sta::sta_to_db_inst [$pin instance]]
  set iterm [$db_inst findITerm [lindex [split $pin_name /] end]]
  lassign [$iterm getAvgXY] found x y
  set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  set load_pins [list $pin_name]
  for {set i 0} {$i < $cells} {incr i} {
    set name kvc_eco_hold_[incr inserted]
    # insert_buffer appends a number to the names it is given
    set buffer [insert_buffer -buffer_cell $delay_cell -load_pins $load_pins -location $location \
      -buffer_name $name -net_name ${name}_net]
    set db_buffer [sta::sta_to_db_inst $buffer]
    lappend touched [[$db_buffer findITerm Y] getNet]
    set load_pins [list "[get_full_name $buffer]/A"]
  }
}
puts "eco_hold: [llength $entries] endpoints, $inserted delay cells"

# Transition drivers: the next size of the same cell and flavour, or a buffer beside the
# driver that takes all its loads
set fh [open $slew_file]
set slew_entries [split [string trim [read $fh]] "\n"]
close $fh
set resized {}
set resizes {}
set slew_buffers 0
foreach entry $slew_entries {
  if {$entry eq ""} {
    continue
  }
  lassign $entry pin_name
  set pin [sta::find_pin $pin_name]
  if {$pin eq "" || $pin eq "NULL"} {
    error "eco_hold: no pin $pin_name"
  }
  set inst [$pin instance]
  set db_inst [sta::sta_to_db_inst $inst]
  set master [get_property $inst ref_name]
  set net [get_nets -of_objects $pin]
  lappend touched [sta::sta_to_db_net $net]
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
  if {$larger ne ""} {
    lappend resizes [list $pin_name $master $larger $inst $db_inst]
    continue
  }
  set loads {}
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    lappend loads [get_full_name $load]
  }
  set iterm [$db_inst findITerm [lindex [split $pin_name /] end]]
  lassign [$iterm getAvgXY] found x y
  set name kvc_eco_slew_[incr slew_buffers]
  set buffer [insert_buffer -buffer_cell $slew_buffer -load_pins $loads \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name $name -net_name ${name}_net]
  lappend touched [[[sta::sta_to_db_inst $buffer] findITerm Y] getNet]
  puts "eco_hold: slew driver $pin_name ($master): $slew_buffer [get_full_name $buffer] on [llength $loads] loads"
}
# The resizes come after every buffer: insert_buffer after replace_cell in a session that had
# inserted nothing yet stopped with EST-0104 (inconsistent parasitics state) on a clean
# checkout's slice (run 19's release run)
foreach resize $resizes {
  lassign $resize pin_name master larger inst db_inst
  puts "eco_hold: slew driver $pin_name: $master to $larger"
  replace_cell $inst [lindex [get_lib_cells $larger] 0]
  lappend resized $db_inst
}
puts "eco_hold: [llength $resized] transition drivers resized, $slew_buffers buffers"

# Only the new cells move. insert_buffer names a cell in the hierarchy of its load, so
# those in front of SRAM pins are called u_value_low_way1/kvc_eco_hold_<N> and the like.
set locked {}
foreach inst [$block getInsts] {
  if {![string match *kvc_eco_* [$inst getName]] && [lsearch -exact $resized $inst] < 0 \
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
  if {[string match *kvc_eco_* [$inst getName]]} {
    lappend changed $inst
  }
}
source [file join [file dirname [info script]] eco_reroute.tcl]
kvc_eco_reroute $changed $touched $::env(REPORTS_DIR)/5_4_eco_drc.rpt

# Fill and supplies as the fill stage made them
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
puts "eco_hold: done"
