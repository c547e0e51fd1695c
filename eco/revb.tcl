# Revision B ECO on a routed revision A database (kvc_slice and kvc_top)

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

proc kvc_worst {} {
  set out {}
  foreach scene [sta::scenes] {
    lappend out [format "%s setup %.1f hold %.1f" $scene \
      [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
  }
  return [join $out ", "]
}

proc kvc_slew_count {file} {
  report_check_types -max_slew -violators > $file
  set fh [open $file]
  set count [regexp -all {\(VIOLATED\)} [read $fh]]
  close $fh
  return $count
}

# Signal nets on the pins of the given instances
proc kvc_signal_nets {insts} {
  set nets {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK} && ![$net isDoNotTouch]} {
        lappend nets $net
      }
    }
  }
  return $nets
}

# Revision A database, revision B constraints, sign-off parasitics
read_db $::env(KVC_REVA_ODB)

# Hardened blocks take their revision B abstract. The database keeps the one it was laid out
# with, and a library of that name is not read again, so each file needs a name of its own.
if {[info exists ::env(KVC_BLOCK_LEFS)]} {
  foreach lef $::env(KVC_BLOCK_LEFS) {
    set name [file rootname [file tail $lef]]
    if {[[ord::get_db] findLib $name] ne "NULL"} {
      error "revb: a library named $name is already in the database"
    }
    read_lef -library $lef
    set library [[ord::get_db] findLib $name]
    if {$library eq "NULL"} {
      error "revb: $lef not read"
    }
    foreach master [$library getMasters] {
      set swapped 0
      foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq [$master getName] && [$inst getMaster] ne $master} {
          if {![$inst swapMaster $master]} {
            error "revb: [$inst getName] does not take the abstract in $lef"
          }
          incr swapped
        }
      }
      puts "revb: $swapped instances of [$master getName] take the abstract in $lef"
    }
  }
}
set ::clock_tree_built 1
read_sdc $::env(KVC_SDC)
source $::env(LAYER_PARASITICS_FILE)
remove_fillers
global_route -start_incremental
# At the top, the clock nets' non-default rule comes off for the reroute, as in the top's ECO
# (flow/scripts/eco_clock_rules.tcl): read back, the routed clock wires break it in hundreds of
# places and every pass of the reroute covers the whole die until they are laid again. A
# revision A top whose ECO edit ran has lost the rules already; this serves one whose ECO
# changed no wire. The slice's revision B keeps the rules, so that its signed-off layout
# repeats (run 21's figures).
if {$::env(DESIGN_NAME) eq "kvc_top"} {
  source [file join [file dirname [file normalize [info script]]] .. flow scripts eco_clock_rules.tcl]
  kvc_eco_drop_clock_rules
}

# Global-route estimates go in first and the SPEF over them. With the SPEF alone the resizer
# has no estimate to fall back on (EST-0027), and every net that it made or changed was timed
# without its wire. The estimate must follow global_route -start_incremental (EST-0104).
estimate_parasitics -global_routing
foreach corner $::env(CORNERS) {
  set spef $::env(KVC_SPEF_[string toupper $corner])
  puts "revb: $corner corner parasitics from $spef"
  read_spef -corner $corner $spef
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(REPORTS_DIR)
puts "revb: revision A under revision B constraints: [kvc_worst] ps"

# The top only: flat timing's hold list (scripts/flat_timing.sh --revision B --hold-list, on
# revision A's database with the slice's revision B netlist, in modes func and shift at SS and
# FF). Where flat timing reads a top pin's hold worse than this session does, as on paths out
# of the slices (the slice's Liberty view has one figure a pin, taken with an ideal clock edge;
# run 23: 3 ps), the difference is kept and added to this session's slack at that pin when the
# delay cells below are counted.
set flat_offset [dict create]
if {[info exists ::env(KVC_FLAT_HOLD_DIR)] && $::env(KVC_FLAT_HOLD_DIR) ne ""} {
  set flat_files [lsort [glob -nocomplain $::env(KVC_FLAT_HOLD_DIR)/hold_list_*.txt]]
  if {[llength $flat_files] != 4} {
    error "revb: [llength $flat_files] flat hold lists in $::env(KVC_FLAT_HOLD_DIR), expected 4"
  }
  set flat [dict create]
  foreach file $flat_files {
    set in [open $file]
    foreach line [split [string trim [read $in]] "\n"] {
      if {$line eq ""} {
        continue
      }
      lassign $line load slack end
      if {$load in {- ?}} {
        puts [format "revb: flat %s: hold %.1f ps, no top pin to mend it" $end $slack]
        continue
      }
      if {![dict exists $flat $load] || $slack < [dict get $flat $load]} {
        dict set flat $load $slack
      }
    }
    close $in
  }
  dict for {pin_name slack} $flat {
    set pin [sta::find_pin $pin_name]
    if {$pin eq "" || $pin eq "NULL" || [get_property $pin direction] ne "input"} {
      puts [format "revb: flat %s: hold %.1f ps, not an input pin here" $pin_name $slack]
      continue
    }
    set here ""
    foreach path_end [find_timing_paths -path_delay min -to $pin -group_path_count 1 -endpoint_path_count 1] {
      set here [expr {[$path_end slack] * 1e12}]
    }
    if {$here ne "" && $slack < $here} {
      dict set flat_offset $pin_name [expr {$slack - $here}]
      puts [format "revb: flat %s: hold %.1f ps, here %.1f ps" $pin_name $slack $here]
    }
  }
  puts "revb: [dict size $flat] pins in flat timing's hold lists, [dict size $flat_offset] read worse there"
}
puts "revb: [kvc_slew_count $reports/revb_slew_before.rpt] pins over the transition limit"

# Starting point of every instance
set start [dict create]
set start_area 0.0
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  set master [$inst getMaster]
  dict set start [$inst getName] [list [$master getName] $x $y [$inst getOrient]]
  if {![$master isFiller]} {
    set start_area [expr {$start_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}

# Clock nets and the cells that drive them stay as they are. A clock gate's enable is a data
# load, which repair_design stops on (RSZ-3006) when the gate is dont_touch, so gates are
# left free and take their own size back after repair.
set clock_nets [sta::find_all_clk_nets]
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend clock_nets $net
  }
}
set is_clock [dict create]
foreach net $clock_nets {
  dict set is_clock $net 1
}
set clock_cells {}
set clock_gates {}
foreach net [dict keys $is_clock] {
  set_dont_touch [sta::find_net [$net getName]]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set gate 0
    foreach input [$inst getITerms] {
      set input_net [$input getNet]
      if {[$input isInputSignal] && $input_net ne "NULL" && ![dict exists $is_clock $input_net]} {
        set gate 1
      }
    }
    if {$gate} {
      lappend clock_gates $inst
    } else {
      lappend clock_cells $inst
    }
  }
}
set clock_cells [lsort -unique $clock_cells]
set clock_gates [lsort -unique $clock_gates]
foreach inst $clock_cells {
  set_dont_touch [sta::find_instance [$inst getName]]
}
puts "revb: [dict size $is_clock] clock nets and [llength $clock_cells] clock cells kept, [llength $clock_gates] clock gates"

# Transition, setup, then hold
# The platform bars every *xp* cell. HB1xp67 is let back in for hold repair alone: as a slew
# or wire buffer it drove 14 fF at 0.33 ns and added 0.1 ns a stage on setup paths.
set_dont_use $::env(DONT_USE_CELLS)
set delay_cells [get_lib_cells */HB1xp67_ASAP7_75t_*]
set slew_margin 10
set setup_margin 20
repair_design -slew_margin $slew_margin
puts "revb: after transition repair: [kvc_worst] ps"

# Registers keep their size in setup repair, so that the tree's sinks stay in place. Hold
# repair needs them free: it puts no buffer in front of a load that is dont_touch.
set registers {}
foreach cell [all_registers -cells] {
  if {![[sta::sta_to_db_inst $cell] isDoNotTouch]} {
    lappend registers $cell
  }
}
proc kvc_repair_setup {registers margin} {
  set_dont_touch $registers
  repair_timing -setup -setup_margin $margin -skip_last_gasp
  unset_dont_touch $registers
}
kvc_repair_setup $registers $setup_margin
puts "revb: after setup repair: [kvc_worst] ps"

# Hold repair stops with an error at its buffer limit (RSZ-0060). What it has put in by then
# stays, and the delay cells below take the rest.
proc kvc_repair_hold {margin setup_margin delay_cells} {
  unset_dont_use $delay_cells
  if {[catch {repair_timing -hold -hold_margin $margin -setup_margin $setup_margin -max_buffer_percent 10} message]} {
    if {![string match *RSZ-0060* $message]} {
      error $message
    }
    puts "revb: hold repair stopped at its buffer limit"
  }
  set_dont_use $delay_cells
}
# Attempt 2 ended with +3.1 ps of hold at FF in the ECO's view, and routing took 3.3 ps of it
# on one scan input (g_slot[1].value[88] SI, -0.19 ps at sign-off). The margin is 6 ps.
set hold_margin 6.0
kvc_repair_hold $hold_margin $setup_margin $delay_cells
puts "revb: after hold repair: [kvc_worst] ps"

# Hold cells far from their loads break the transition limit, and mending that can cost hold
repair_design -slew_margin $slew_margin
kvc_repair_hold $hold_margin $setup_margin $delay_cells
puts "revb: after the second round: [kvc_worst] ps"

# Endpoints that hold repair left get a chain of delay cells in front of them, where setup
# has room. repair_timing -hold stops short on a few endpoints in every round (RSZ-0064).
set delay_cell HB1xp67_ASAP7_75t_R
set cell_delay_fast 10.0
set setup_reserve 40.0
set max_cells 4
set ends [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $hold_margin -sort_by_slack]
set found {}
foreach path_end $ends {
  set pin_name [get_full_name [$path_end pin]]
  set hold [expr {[$path_end slack] * 1e12}]
  if {[dict exists $flat_offset $pin_name]} {
    set hold [expr {$hold + [dict get $flat_offset $pin_name]}]
  }
  lappend found [list $pin_name $hold]
}
# Pins that flat timing reads under the margin while this session does not
dict for {pin_name offset} $flat_offset {
  if {[lsearch -exact -index 0 $found $pin_name] >= 0} {
    continue
  }
  set hold ""
  foreach path_end [find_timing_paths -path_delay min -to [sta::find_pin $pin_name] -group_path_count 1 \
                      -endpoint_path_count 1] {
    set hold [expr {[$path_end slack] * 1e12 + $offset}]
  }
  if {$hold ne "" && $hold < $hold_margin} {
    puts [format "revb: flat %s: %.1f ps with flat timing's difference" $pin_name $hold]
    lappend found [list $pin_name $hold]
  }
}
set inserted 0
set left 0
unset_dont_use $delay_cells
foreach entry $found {
  lassign $entry pin_name hold
  set pin [sta::find_pin $pin_name]
  if {$pin eq "" || $pin eq "NULL" || [get_property $pin direction] ne "input"} {
    puts [format "revb: left %s: hold %.1f ps at a port" $pin_name $hold]
    incr left
    continue
  }
  set setup [get_property $pin slack_max]
  if {$setup eq "" || $setup < $setup_reserve} {
    puts [format "revb: left %s: hold %.1f ps, setup %s ps" $pin_name $hold $setup]
    incr left
    continue
  }
  set db_inst [sta::sta_to_db_inst [$pin instance]]
  set iterm [$db_inst findITerm [lindex [split $pin_name /] end]]
  lassign [$iterm getAvgXY] ok x y
  set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  set count [expr {min($max_cells, int(ceil(($hold_margin - $hold) / $cell_delay_fast)))}]
  set load_pins [list $pin_name]
  for {set i 0} {$i < $count} {incr i} {
    set name kvc_revb_hold_[incr inserted]
    set buffer [insert_buffer -buffer_cell $delay_cell -load_pins $load_pins -location $location \
      -buffer_name $name -net_name ${name}_net]
    set load_pins [list "[get_full_name $buffer]/A"]
  }
}
set_dont_use $delay_cells
puts "revb: [llength $found] endpoints left by hold repair, $inserted delay cells put in, $left left"
puts "revb: after delay cells: [kvc_worst] ps"

# Setup once more, judged after hold repair
kvc_repair_setup $registers $setup_margin
puts "revb: after the last setup repair: [kvc_worst] ps"

# Legalize with every unchanged cell locked, so that only new and resized cells move. Clock
# gates take their own size back first.
proc kvc_legalize {start clock_gates} {
  foreach inst $clock_gates {
    set master [lindex [dict get $start [$inst getName]] 0]
    if {[[$inst getMaster] getName] ne $master} {
      puts "revb: clock gate [$inst getName] back from [[$inst getMaster] getName] to $master"
      $inst swapMaster [[ord::get_db] findMaster $master]
    }
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $start $name] && [lindex [dict get $start $name] 0] eq [[$inst getMaster] getName]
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
}
kvc_legalize $start $clock_gates
puts "revb: legalized: [kvc_worst] ps"
puts "revb: [kvc_slew_count $reports/revb_slew_legal.rpt] pins over the transition limit"

# Legalizing moves new cells up to 25 um from where repair put them. One more round on the
# moved cells' wires, and a second legalization.
repair_design -slew_margin $slew_margin
kvc_repair_setup $registers $setup_margin
kvc_repair_hold $hold_margin $setup_margin $delay_cells

# repair_design leaves a few drivers over the limit, such as the buffer on the output port
# wb_urgent (136 ps at SS). Each of them takes the next larger size of its own cell.
report_check_types -max_slew -violators > $reports/revb_slew_round.rpt
set fh [open $reports/revb_slew_round.rpt]
set slew_report [read $fh]
close $fh
set drivers {}
foreach {line pin_name} [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $slew_report] {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    set net [get_nets -quiet $pin_name]
  } else {
    set net [get_nets -quiet -of_objects $pin]
  }
  if {$net eq ""} {
    continue
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    lappend drivers [get_full_name [get_cells -of_objects $driver]]
  }
}
foreach name [lsort -unique $drivers] {
  set db_inst [$block findInst $name]
  if {$db_inst eq "NULL" || [$db_inst isDoNotTouch] || [lsearch -exact $clock_gates $db_inst] >= 0} {
    continue
  }
  set cell [[$db_inst getMaster] getName]
  if {![regexp {^([A-Z0-9]+)x[0-9a-z]+(_ASAP7_75t_[A-Z]+)$} $cell -> family vt]} {
    continue
  }
  set area [get_property [lindex [get_lib_cells */$cell] 0] area]
  set next ""
  set next_area 0.0
  foreach candidate [get_lib_cells */${family}x*${vt}] {
    set candidate_name [get_name $candidate]
    set allowed 1
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern $candidate_name]} {
        set allowed 0
      }
    }
    set candidate_area [get_property $candidate area]
    if {$allowed && $candidate_area > $area && ($next eq "" || $candidate_area < $next_area)} {
      set next $candidate_name
      set next_area $candidate_area
    }
  }
  if {$next ne ""} {
    puts "revb: $name from $cell to $next"
    replace_cell [get_cells $name] [lindex [get_lib_cells */$next] 0]
  }
}

# An output whose driver stands far from its pin takes a buffer halfway. In attempt 2 the
# ECO's global-route estimate read wb_urgent, 85 um from its driver place4329, under the
# limit after the next size (BUFx4), and the routed net gave 152 ps at SS; no other output
# of the slice is more than 36 um from its driver.
set port_reach 60.0
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [dict exists $is_clock $net]
      || [$net getSigType] eq "CLOCK" || [$net isDoNotTouch]} {
    continue
  }
  lassign [$bterm getFirstPinLocation] ok pin_x pin_y
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] ok x y
    set reach [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    if {$reach <= $port_reach} {
      continue
    }
    set location [list [expr {($x + $pin_x) / 2.0 / $dbu}] [expr {($y + $pin_y) / 2.0 / $dbu}]]
    set name kvc_revb_port_[incr port_buffers]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets [$net getName]] -location $location \
      -buffer_name $name -net_name ${name}_net
    puts [format "revb: %s put in halfway from %s to the port %s (%.1f um) at %.1f %.1f" $name \
      [[$iterm getInst] getName] [$bterm getName] $reach {*}$location]
  }
}

kvc_legalize $start $clock_gates
puts "revb: after the round on legal cells: [kvc_worst] ps"
puts "revb: [kvc_slew_count $reports/revb_slew_after.rpt] pins over the transition limit"

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name] || [lindex [dict get $start $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
set added 0
set resized 0
set moved 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isFiller]} {
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
foreach inst $changed {
  set name [$inst getName]
  if {![dict exists $start $name]} {
    incr added
    continue
  }
  incr resized
  lassign [dict get $start $name] master x y orient
  lassign [$inst getLocation] new_x new_y
  if {$new_x != $x || $new_y != $y || [$inst getOrient] ne $orient} {
    incr moved
  }
}
puts "revb: $added cells added, $resized resized, $moved of them moved"
puts [format "revb: cell area %.2f um2 from %.2f, %.2f%% added" $area $start_area \
  [expr {100.0 * ($area - $start_area) / $start_area}]]

# Reroute the nets of new and changed cells, and of every net whose stored wire is cut on a
# gcell line inside one of its own pins (kvc_eco_split_nets in flow/scripts/eco_reroute.tcl),
# which leaves the next routing window a pin without access point (DRT-1231). Clock nets keep
# their wires. An earlier rule, every net within a micron of a changed cell, was dropped: on the
# run 13 slice it took 6,435 nets for 166 changed cells.
source [file join [file dirname [file normalize [info script]]] .. flow scripts eco_reroute.tcl]
set touched [kvc_signal_nets $changed]
foreach net [kvc_eco_split_nets] {
  if {[$net getSigType] ne "CLOCK" && ![dict exists $is_clock $net] && ![$net isDoNotTouch]} {
    lappend touched $net
  }
}
set touched [lsort -unique $touched]
puts "revb: [llength $touched] nets to reroute"
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

set route_args [list -output_drc $reports/revb_drc.rpt -verbose 1]
if {[info exists ::env(OR_SEED)]} {
  lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
puts "revb: done"
