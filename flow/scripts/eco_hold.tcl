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
# the edits, detailed_placement with the other cells locked, dbWire_destroy on each touched
# net, global_route -end_incremental, detailed_route, fill, global_connect.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc

# Settings (ps)
set hold_target 4.0
set setup_reserve 40.0
set max_rounds 3
set delay_cell HB1xp67_ASAP7_75t_R

set ::clock_tree_built 1
source $::env(KVC_SDC)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
extract_parasitics -ext_model_file $::env(RCX_RULES)
set eco_spef $::env(RESULTS_DIR)/5_eco_extracted.spef
write_spef $eco_spef
read_spef $eco_spef

set block [ord::get_db_block]
proc kvc_eco_worst {} {
  set out {}
  foreach scene [sta::scenes] {
    lappend out [format "%s setup %.1f hold %.1f" $scene \
      [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
  }
  return [join $out ", "]
}
puts "eco_hold: before: [kvc_eco_worst] ps"

remove_fillers
global_route -start_incremental

set touched {}
set inserted 0
set skipped 0
for {set round 1} {$round <= $max_rounds} {incr round} {
  set ends [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $hold_target -sort_by_slack]
  if {[llength $ends] == 0} {
    break
  }
  set count 0
  foreach path_end $ends {
    set pin [$path_end pin]
    set pin_name [get_full_name $pin]
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set setup [get_property $pin slack_max]
    if {$setup eq "" || $setup < $setup_reserve} {
      incr skipped
      continue
    }
    set net [get_nets -of_objects $pin]
    set net_name [get_full_name $net]
    set db_net [$block findNet $net_name]
    if {$db_net ne "NULL"} {
      lappend touched $db_net
    }
    set iterm [$block findITerm $pin_name]
    lassign [$iterm getAvgXY] found x y
    set dbu [$block getDbUnitsPerMicron]
    set name kvc_eco_hold_[incr inserted]
    insert_buffer -buffer_cell $delay_cell -load_pins [list $pin_name] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name $name -net_name ${name}_net
    lappend touched [$block findNet ${name}_net]
    incr count
  }
  puts "eco_hold: round $round, [llength $ends] endpoints under $hold_target ps, $count delay cells"
  if {$count == 0} {
    break
  }
}
puts "eco_hold: $inserted delay cells, $skipped endpoints left for want of setup slack"
puts "eco_hold: after the edits: [kvc_eco_worst] ps"

# Only the new cells move
set new_insts {}
foreach inst [$block getInsts] {
  if {[string match kvc_eco_hold_* [$inst getName]]} {
    lappend new_insts $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement {200 40}
if {[info exists locked]} {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

foreach net [lsort -unique $touched] {
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1

# Fill and supplies as the fill stage made them
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
puts "eco_hold: done"
