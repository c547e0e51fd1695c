# The top's hold and transition edit on the routed database, after flow/scripts/eco_hold.tcl
# has extracted it, listed its hold endpoints and swapped threshold voltages.
#
# Two sessions (KVC_ECO_STEP), since insert_buffer after read_spef crashed OpenSTA:
# 'relist' reads the swapped database with the ECO's SPEF, swaps threshold voltages on the
# paths under the setup target (and writes the swapped database again), and lists what is
# still under the hold target and the transition drivers; 'edit' swaps the slices to the
# routed slice's abstract, puts in delay cells and transition buffers, legalizes the new cells
# alone and reroutes.
#
# Why the top has its own list and edit (run 14): eco_hold.tcl lists what is left after the
# swaps by each pin's slack_min property, which read -15.1 ps at worst where the paths read
# -34.0 ps at the slow corner, so 47 endpoints were listed where sign-off found 96 under zero.
# Here the list comes from the paths over every corner, as the analysis' does. The slice's
# run 13c was signed off with eco_hold.tcl as it stands, and keeps it.
# A transition driver whose violating load stands far away takes a buffer halfway to that
# load, not beside the driver: run 14's kvc_portbuf_scan_out_3_/A (0.1735 ns at SS) sits at
# the end of a long wire from a BUFx16f. Nets named in KVC_ECO_REROUTE_NETS are rerouted too,
# for a spacing marker that sign-off's deck found where the router had none.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_swap.odb 5_route.sdc

# Settings (ps), as in eco_hold.tcl
set hold_target 4.0
set setup_reserve 40.0
# What one delay cell adds at the fast corner, counted low, and at most at the slow corner
set cell_delay_fast 10.0
set cell_delay_slow 30.0
set max_cells 4
set delay_cell HB1xp67_ASAP7_75t_R
set slew_buffer BUFx4_ASAP7_75t_SL
# A violating load further than this from its driver gets a buffer halfway (um)
set slew_reach 40.0
# Setup: endpoints under this at any corner take faster threshold voltages on their worst
# path, in rounds, where hold through each cell keeps the floor (ps)
set setup_target 5.0
set setup_swap_hold_floor 20.0
set setup_swap_rounds 4

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set list_file $::env(RESULTS_DIR)/5_4_eco_hold.txt
set slew_file $::env(RESULTS_DIR)/5_4_eco_slew.txt
set eco_spef $::env(RESULTS_DIR)/5_4_eco_extracted.spef

proc kvc_eco_worst {} {
  set out {}
  foreach scene [sta::scenes] {
    lappend out [format "%s setup %.1f hold %.1f" $scene \
      [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
  }
  return [join $out ", "]
}

proc kvc_eco_xy {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$iterm getAvgXY] found x y
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

if {$::env(KVC_ECO_STEP) eq "relist"} {
  set ::clock_tree_built 1
  source $::env(KVC_SDC)
  read_spef $eco_spef
  puts "eco_top: swapped database: [kvc_eco_worst] ps"

  # Setup: the release run's top (run 20) read -20.2 ps of setup at global route after its
  # last transition repair, and the post-route ECO had no setup step. Each endpoint under
  # setup_target at any corner takes a faster threshold voltage (RVT to LVT, LVT to SLVT) on
  # every logic cell of its worst path whose worst hold through it, at any corner, keeps
  # setup_swap_hold_floor. Same pins and outline, so no wire changes; before the hold list,
  # so that the delay cells are counted against the new setup slack.
  set setup_swapped 0
  set faster {R L L SL}
  for {set round 1} {$round <= $setup_swap_rounds} {incr round} {
    set paths {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max $setup_target -sort_by_slack] {
      set pins {}
      foreach pin [[$path_end path] pins] {
        lappend pins [get_full_name $pin]
      }
      lappend paths $pins
    }
    set round_swaps 0
    set kept 0
    foreach pins $paths {
      # Walk back from the endpoint (first) to the launching register or port: the pins past
      # it are the launching clock's tree, which stays as it is (a first try that swapped
      # along the whole list sped up clock buffers and took hold to -44.7 ps at SS)
      foreach pin_name [lrange $pins 1 end] {
        set pin [sta::find_pin $pin_name]
        if {[$pin is_top_level_port]} {
          break
        }
        set inst [$pin instance]
        set master [get_property $inst ref_name]
        if {[regexp {^(ICG|fakeram|kvc_slice)} $master]} {
          break
        }
        if {[get_property $pin direction] ne "output"} {
          if {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
            break
          }
          continue
        }
        if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> base vt]} {
          continue
        }
        set hold ""
        foreach path_end [find_timing_paths -path_delay min -through $pin -group_path_count 1 \
            -endpoint_path_count 1] {
          set hold [expr {[$path_end slack] * 1e12}]
        }
        if {$hold ne "" && $hold < $setup_swap_hold_floor} {
          incr kept
          continue
        }
        set target_master [[ord::get_db] findMaster ${base}[dict get $faster $vt]]
        if {$target_master eq "NULL"} {
          continue
        }
        [sta::sta_to_db_inst $inst] swapMaster $target_master
        incr round_swaps
      }
    }
    incr setup_swapped $round_swaps
    # A swapped cell loses the exceptions on its pins until the constraints are read again
    source $::env(KVC_SDC)
    puts "eco_top: setup round $round: [llength $paths] endpoints under $setup_target ps, $round_swaps cells swapped to a faster threshold voltage, $kept kept for hold: [kvc_eco_worst] ps"
    if {$round_swaps == 0} {
      break
    }
  }
  if {$setup_swapped > 0} {
    orfs_write_db $::env(RESULTS_DIR)/5_4_eco_swap.odb
  }
  puts "eco_top: $setup_swapped cells swapped to a faster threshold voltage for setup"

  # Hold endpoints under the target at any corner, worst first
  set ends [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $hold_target -sort_by_slack]
  set found {}
  foreach path_end $ends {
    lappend found [list [get_full_name [$path_end pin]] [expr {[$path_end slack] * 1e12}]]
  }
  set fh [open $list_file w]
  set listed 0
  set left 0
  foreach entry $found {
    lassign $entry pin_name hold
    set pin [sta::find_pin $pin_name]
    if {$pin eq "" || $pin eq "NULL" || [get_property $pin direction] ne "input"} {
      puts [format "eco_top: left %s: hold %.1f ps at a port" $pin_name $hold]
      incr left
      continue
    }
    # Worst setup through the same pin at any corner and mode
    set setup ""
    foreach path_end [find_timing_paths -path_delay max -to $pin -group_path_count 1 -endpoint_path_count 1] {
      set setup [expr {[$path_end slack] * 1e12}]
    }
    set cells [expr {min($max_cells, int(ceil(($hold_target - $hold) / $cell_delay_fast)))}]
    if {$setup ne ""} {
      set room [expr {int(floor(($setup - $setup_reserve) / $cell_delay_slow))}]
      if {$room < $cells} {
        set cells [expr {max(0, $room)}]
      }
    }
    if {$cells == 0} {
      puts [format "eco_top: left %s: hold %.1f ps, setup %s ps" $pin_name $hold $setup]
      incr left
      continue
    }
    puts $fh [list $pin_name $cells [format %.1f $hold] [expr {$setup eq "" ? "none" : [format %.1f $setup]}]]
    incr listed
  }
  close $fh
  puts "eco_top: [llength $found] endpoints under $hold_target ps, $listed listed, $left left"

  # Transition drivers, each with its violating loads
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set drivers [dict create]
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s.*\(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    set pin [sta::find_pin $pin_name]
    if {$pin eq "" || $pin eq "NULL"} {
      error "eco_top: no pin $pin_name in the slew report"
    }
    # An output port is a load of the net that reaches it, whose driver the database names
    # (run 19: prm_key[69] and prm_key[71] were listed as drivers, and the edit stopped)
    if {[$pin is_top_level_port]} {
      set driver ""
      set bterm [$block findBTerm $pin_name]
      if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
        foreach iterm [[$bterm getNet] getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
          }
        }
      }
      if {$driver eq "" || $driver eq "NULL"} {
        puts "eco_top: slew at port $pin_name: no driving cell pin, left"
        continue
      }
      dict lappend drivers [get_full_name $driver] $pin_name
      continue
    }
    if {[get_property $pin direction] eq "output"} {
      dict lappend drivers $pin_name {}
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
    if {$driver eq ""} {
      puts "eco_top: slew at $pin_name: no driving pin, left"
      continue
    }
    dict lappend drivers [get_full_name $driver] $pin_name
  }
  set fh [open $slew_file w]
  dict for {driver loads} $drivers {
    puts $fh [list $driver [get_property [[sta::find_pin $driver] instance] ref_name] \
      [lsort -unique [lsearch -all -inline -not -exact $loads {}]]]
  }
  close $fh
  puts "eco_top: [dict size $drivers] transition drivers listed"
  puts "eco_top: relist done"
  exit 0
}

# Edit: the routed slice's abstract in place of the globally routed slice's, before the
# incremental route opens, as in the last ECO round, so that this reroute takes the nets
# that its larger obstruction blocks and the last round has none left (flow/scripts/
# slice_abstract.tcl; run 26: 28 nets). A top laid out from the routed slice's views keeps
# its abstract and gets no net back.
source [file join [file dirname [info script]] slice_abstract.tcl]
set abstract_nets [kvc_slice_abstract_swap $::env(KVC_SLICE_VIEWS)/kvc_slice.lef eco_top]

# Fill out and the incremental route opened before any change
remove_fillers
global_route -start_incremental
# The clock nets' non-default rule would make the reroute lay them again (eco_clock_rules.tcl)
source [file join [file dirname [info script]] eco_clock_rules.tcl]
kvc_eco_drop_clock_rules
set ::clock_tree_built 1
source $::env(KVC_SDC)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

set fh [open $list_file]
set entries [split [string trim [read $fh]] "\n"]
close $fh
set touched {}
set inserted 0
foreach entry $entries {
  if {$entry eq ""} {
    continue
  }
  lassign $entry pin_name cells
  set pin [sta::find_pin $pin_name]
  if {$pin eq "" || $pin eq "NULL"} {
    error "eco_top: no pin $pin_name"
  }
  # Database names escape the brackets that timing names show, so objects are converted
  lappend touched [sta::sta_to_db_net [get_nets -of_objects $pin]]
  set db_inst [sta::sta_to_db_inst [$pin instance]]
  set location [kvc_eco_xy [$db_inst findITerm [lindex [split $pin_name /] end]]]
  set load_pins [list $pin_name]
  for {set i 0} {$i < $cells} {incr i} {
    set name kvc_eco_hold_[incr inserted]
    # insert_buffer appends a number to the names it is given
    set buffer [insert_buffer -buffer_cell $delay_cell -load_pins $load_pins -location $location \
      -buffer_name $name -net_name ${name}_net]
    lappend touched [[[sta::sta_to_db_inst $buffer] findITerm Y] getNet]
    set load_pins [list "[get_full_name $buffer]/A"]
  }
}
puts "eco_top: [llength $entries] endpoints, $inserted delay cells"

# Transition drivers: a buffer halfway to each violating load further than slew_reach, else
# the next size of the same cell and flavour
set fh [open $slew_file]
set slew_entries [split [string trim [read $fh]] "\n"]
close $fh
set resized {}
set slew_buffers 0
foreach entry $slew_entries {
  if {$entry eq ""} {
    continue
  }
  lassign $entry pin_name master loads
  set pin [sta::find_pin $pin_name]
  if {$pin eq "" || $pin eq "NULL"} {
    error "eco_top: no pin $pin_name"
  }
  set inst [$pin instance]
  set db_inst [sta::sta_to_db_inst $inst]
  lappend touched [sta::sta_to_db_net [get_nets -of_objects $pin]]
  lassign [kvc_eco_xy [$db_inst findITerm [lindex [split $pin_name /] end]]] x y
  set far 0
  foreach load $loads {
    set load_pin [sta::find_pin $load]
    set load_inst NULL
    if {$load_pin ne "" && $load_pin ne "NULL" && ![$load_pin is_top_level_port]} {
      set load_inst [sta::sta_to_db_inst [$load_pin instance]]
    }
    if {$load_inst eq "" || $load_inst eq "NULL"} {
      puts "eco_top: slew at $load: not a cell pin, the driver is resized instead"
      continue
    }
    lassign [kvc_eco_xy [$load_inst findITerm [lindex [split $load /] end]]] load_x load_y
    set reach [expr {abs($load_x - $x) + abs($load_y - $y)}]
    if {$reach <= $slew_reach} {
      continue
    }
    set far 1
    set location [list [expr {($x + $load_x) / 2.0}] [expr {($y + $load_y) / 2.0}]]
    set name kvc_eco_slew_[incr slew_buffers]
    set buffer [insert_buffer -buffer_cell $slew_buffer -load_pins [list $load] -location $location \
      -buffer_name $name -net_name ${name}_net]
    lappend touched [[[sta::sta_to_db_inst $buffer] findITerm Y] getNet]
    puts [format "eco_top: slew driver %s (%s): %s halfway to %s (%.1f um) at %.1f %.1f" $pin_name \
      $master [get_full_name $buffer] $load $reach {*}$location]
  }
  if {$far} {
    continue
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
    puts "eco_top: slew driver $pin_name ($master): no larger size, left"
    continue
  }
  puts "eco_top: slew driver $pin_name: $master to $larger"
  replace_cell $inst [lindex [get_lib_cells $larger] 0]
  lappend resized $db_inst
}
puts "eco_top: [llength $resized] transition drivers resized, $slew_buffers buffers"

# Nets named for rerouting
set named 0
if {[info exists ::env(KVC_ECO_REROUTE_NETS)]} {
  foreach name $::env(KVC_ECO_REROUTE_NETS) {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco_top: no net $name to reroute"
    }
    lappend touched $net
    incr named
  }
}
puts "eco_top: $named named nets to reroute"

# Only the new cells move. insert_buffer names a cell in the hierarchy of its load.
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
lappend touched {*}$abstract_nets
source [file join [file dirname [info script]] eco_reroute.tcl]
kvc_eco_reroute $changed $touched $::env(REPORTS_DIR)/5_4_eco_drc.rpt

# Fill and supplies as the fill stage made them
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
puts "eco_top: done"
