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
# Three sessions (KVC_ECO_STEP): 'extract' writes the routed database's SPEF, 'analyze'
# reads it and lists the endpoints with the number of delay cells each needs, and 'edit' puts
# them in. Timing queries in the session that had extracted, and insert_buffer after
# read_spef, crashed OpenSTA (signals 11 and 6).

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc

# Settings (ps)
set hold_target 4.0
set setup_reserve 40.0
# What one delay cell adds at the fast corner, counted low so that one more is put in
set cell_delay_fast 10.0
set max_cells 4
set delay_cell HB1xp67_ASAP7_75t_R

set block [ord::get_db_block]
set list_file $::env(RESULTS_DIR)/5_4_eco_hold.txt

proc kvc_eco_worst {} {
  set out {}
  foreach scene [sta::scenes] {
    lappend out [format "%s setup %.1f hold %.1f" $scene \
      [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
  }
  return [join $out ", "]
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
    -slack_max $hold_target -sort_by_slack]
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
  puts "eco_hold: [llength $found] endpoints under $hold_target ps, $listed listed, $skipped left"
  puts "eco_hold: analysis done"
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

# Only the new cells move. insert_buffer names a cell in the hierarchy of its load, so
# those in front of SRAM pins are called u_value_low_way1/kvc_eco_hold_<N> and the like.
set locked {}
foreach inst [$block getInsts] {
  if {![string match *kvc_eco_hold_* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement {200 40}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set changed {}
foreach inst [$block getInsts] {
  if {[string match *kvc_eco_hold_* [$inst getName]]} {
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
