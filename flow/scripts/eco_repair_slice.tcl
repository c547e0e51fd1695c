# Slew and setup repair on the routed slice (kvc_slice only)
#
# Run 10's routed slice was signed off with two misses that the tree stage's repair, on
# placement parasitics, did not see:
# - slew: 103 pins over the SDC's set_max_transition at SS. Most are single-load nets driven
#   by HB1xp67 hold cells placed 18 to 27 um from their load, leaf clock buffers at the far
#   end of the write-buffer slots' level-3 clock nets (up to 55 um from their driver), and a
#   few long nets behind small buffers.
# - setup: two endpoints at SS, 16 ps short (S0 key to the value SRAM address).
# This stage reads the routed database as the route stage left it (5_3_fillcell_routed.odb,
# a copy that the route stage keeps) and writes 5_3_fillcell.odb, which the hold ECO stage
# then reads, so that hold is repaired after these edits and not before.
#
# Edits, each judged on the routed and extracted database:
# - a buffer or delay cell whose loads lie together away from it moves to their centre
#   (single-load hold cells, the slots' level-3 clock buffers); its input net grows instead,
#   and is driven by a larger cell;
# - other buffers over the limit take the next larger buffer;
# - a flip-flop over the limit, and the cells of each path short of setup, take the SLVT
#   flavour of their cell (the same footprint), where the cell keeps hold slack to spare.
# Moved and resized cells are legalized with every other cell locked, and their nets and
# their neighbours' nets are rerouted, as in the hold ECO (flow/scripts/eco_hold.tcl).
#
# Three sessions (KVC_ECO_STEP), as in the hold ECO: 'extract', 'analyze' and 'edit'.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell_routed.odb 5_route.sdc

# Settings (ps, um)
# Paths with less setup slack than this at SS get SLVT cells
set setup_target 25.0
# A cell becomes faster only where its output keeps this much hold slack
set hold_guard 15.0
# Loads that lie within this span of each other count as together
set cluster_span 50.0
# ...and the driver moves to them when it is further than this from their box
set move_distance 5.0
set upsize {
  BUFx2_ASAP7_75t_L BUFx6f_ASAP7_75t_L
  BUFx3_ASAP7_75t_L BUFx6f_ASAP7_75t_L
  BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L
  BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_L
  BUFx5_ASAP7_75t_L BUFx10_ASAP7_75t_L
  BUFx6f_ASAP7_75t_L BUFx10_ASAP7_75t_L
  BUFx10_ASAP7_75t_L BUFx16f_ASAP7_75t_L
  BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L
  BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set list_file $::env(RESULTS_DIR)/5_3_repair.txt
set eco_spef $::env(RESULTS_DIR)/5_3_repair_extracted.spef

# The limit is the SDC's own
set fh [open $::env(KVC_SDC)]
set sdc_text [read $fh]
close $fh
if {![regexp {set_max_transition\s+([0-9.]+)} $sdc_text -> slew_limit]} {
  error "eco_repair: no set_max_transition in $::env(KVC_SDC)"
}

proc kvc_repair_worst {} {
  set out {}
  foreach scene [sta::scenes] {
    lappend out [format "%s setup %.1f hold %.1f" $scene \
      [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
  }
  return [join $out ", "]
}

# The SLVT flavour of a master, or "" where there is none
proc kvc_slvt {master_name} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master_name -> stem]} {
    return ""
  }
  set master [[ord::get_db] findMaster ${stem}SL]
  if {$master eq "NULL"} {
    return ""
  }
  return ${stem}SL
}

if {$::env(KVC_ECO_STEP) eq "extract"} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $eco_spef
  puts "eco_repair: extracted"
  exit 0
}

if {$::env(KVC_ECO_STEP) eq "analyze"} {
  set ::clock_tree_built 1
  source $::env(KVC_SDC)
  read_spef $eco_spef
  puts "eco_repair: routed and extracted: [kvc_repair_worst] ps"
  set actions [dict create]

  # Setup: the data cells of each path short of the target
  set ends [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $setup_target -sort_by_slack]
  set paths {}
  foreach path_end $ends {
    set outputs {}
    # The pins run from the endpoint back to the clock source; the data part ends at the
    # launching register's clock pin. Pins outlive the path ends, which die at the next
    # timing query.
    foreach pin [[$path_end path] pins] {
      if {[get_property $pin direction] eq "output"} {
        lappend outputs $pin
      }
      if {[get_property $pin is_register_clock]} {
        break
      }
    }
    lappend paths [list [get_full_name [$path_end pin]] [expr {[$path_end slack] * 1e12}] $outputs]
  }
  foreach entry $paths {
    lassign $entry end_name slack outputs
    puts [format "eco_repair: setup %.1f ps at %s, %d cells" $slack $end_name [llength $outputs]]
    foreach pin $outputs {
      set inst [sta::sta_to_db_inst [$pin instance]]
      set master [[$inst getMaster] getName]
      set faster [kvc_slvt $master]
      set hold [get_property $pin slack_min]
      if {$faster eq "" || [$inst isFixed]} {
        continue
      }
      if {$hold eq "" || $hold < $hold_guard} {
        puts [format "eco_repair: kept %s %s: hold %s ps" [$inst getName] $master $hold]
        continue
      }
      dict set actions [$inst getName] [list swap $faster]
    }
  }

  # Slew: the SDC's limit at each pin, from the timer's own check
  set report $::env(RESULTS_DIR)/5_3_repair_slew.rpt
  report_check_types -max_slew -violators > $report
  set fh [open $report]
  set lines [split [read $fh] "\n"]
  close $fh
  # Report names drop the database's escapes
  set by_name [dict create]
  foreach inst [$block getInsts] {
    dict set by_name [string map {\\ ""} [$inst getName]] $inst
  }
  set over [dict create]
  foreach line $lines {
    set line [string trim $line]
    if {$line eq "" || $line eq "max slew" || [string match "Pin *Limit*" $line] \
        || [regexp {^-+$} $line]} {
      continue
    }
    if {![regexp {^(\S+)/(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+)\s+\(VIOLATED\)$} $line \
        -> inst_name pin_name limit slew slack]} {
      error "eco_repair: unparsed slew report line: $line"
    }
    if {![dict exists $by_name $inst_name]} {
      error "eco_repair: no instance $inst_name in the database"
    }
    set inst [dict get $by_name $inst_name]
    set iterm [$inst findITerm $pin_name]
    set net [$iterm getNet]
    dict set over [$net getName] [list $net $slew]
  }
  puts "eco_repair: [dict size $over] nets over the slew limit of $slew_limit ps"

  set left 0
  dict for {net_name entry} $over {
    lassign $entry net slew
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver eq ""} {
      puts "eco_repair: left $net_name: driven by a port"
      incr left
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set x0 1e12; set y0 1e12; set x1 -1e12; set y1 -1e12
    foreach iterm $loads {
      lassign [$iterm getAvgXY] ok x y
      set x0 [expr {min($x0, $x / double($dbu))}]
      set y0 [expr {min($y0, $y / double($dbu))}]
      set x1 [expr {max($x1, $x / double($dbu))}]
      set y1 [expr {max($y1, $y / double($dbu))}]
    }
    lassign [$driver getAvgXY] ok dx dy
    set dx [expr {$dx / double($dbu)}]
    set dy [expr {$dy / double($dbu)}]
    set away [expr {max($x0 - $dx, $dx - $x1, 0) + max($y0 - $dy, $dy - $y1, 0)}]
    set span [expr {max($x1 - $x0, $y1 - $y0)}]
    set is_buffer [expr {[regexp {^(BUF|HB)} $master] && [llength [$inst getITerms]] <= 4}]
    if {[$inst isFixed]} {
      puts "eco_repair: left $net_name: $master [$inst getName] is fixed"
      incr left
    } elseif {$is_buffer && $span <= $cluster_span && $away > $move_distance} {
      set cx [expr {($x0 + $x1) / 2.0}]
      set cy [expr {($y0 + $y1) / 2.0}]
      if {[llength $loads] == 1} {
        # A single load: halfway between the cell's own driver and its load, so that
        # neither net is left long
        set input_net [[$inst findITerm A] getNet]
        foreach iterm [$input_net getITerms] {
          if {[$iterm isOutputSignal]} {
            lassign [$iterm getAvgXY] ok ix iy
            set cx [expr {($cx + $ix / double($dbu)) / 2.0}]
            set cy [expr {($cy + $iy / double($dbu)) / 2.0}]
          }
        }
        foreach bterm [$input_net getBTerms] {
          lassign [$bterm getFirstPinLocation] ok ix iy
          set cx [expr {($cx + $ix / double($dbu)) / 2.0}]
          set cy [expr {($cy + $iy / double($dbu)) / 2.0}]
        }
      }
      dict set actions [$inst getName] [list move $cx $cy]
      puts [format "eco_repair: move %s %s %.1f um to its %d loads (slew %s ps)" \
        [$inst getName] $master $away [llength $loads] $slew]
    } elseif {[dict exists $upsize $master]} {
      dict set actions [$inst getName] [list swap [dict get $upsize $master]]
      puts "eco_repair: upsize [$inst getName] $master (slew $slew ps, [llength $loads] loads)"
    } elseif {[set faster [kvc_slvt $master]] ne "" \
        && [get_property [sta::find_pin [string map {\\ ""} [$inst getName]]/[[$driver getMTerm] getName]] slack_min] >= $hold_guard} {
      dict set actions [$inst getName] [list swap $faster]
      puts "eco_repair: SLVT [$inst getName] $master (slew $slew ps, [llength $loads] loads)"
    } else {
      puts "eco_repair: left $net_name: no edit for $master [$inst getName]"
      incr left
    }
  }

  set fh [open $list_file w]
  dict for {name action} $actions {
    puts $fh [list $name {*}$action]
  }
  close $fh
  puts "eco_repair: [dict size $actions] cells listed, $left nets left"
  puts "eco_repair: analysis done"
  exit 0
}

# Edit
set fh [open $list_file]
set entries [split [string trim [read $fh]] "\n"]
close $fh

remove_fillers
global_route -start_incremental

set changed {}
set touched {}
foreach entry $entries {
  if {$entry eq ""} {
    continue
  }
  set name [lindex $entry 0]
  set action [lindex $entry 1]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco_repair: no instance $name"
  }
  if {$action eq "swap"} {
    set master [$db findMaster [lindex $entry 2]]
    if {$master eq "NULL"} {
      error "eco_repair: no master [lindex $entry 2]"
    }
    $inst swapMaster $master
  } elseif {$action eq "move"} {
    lassign [lrange $entry 2 3] x y
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    $inst setLocation [expr {round($x * $dbu - $width / 2)}] [expr {round($y * $dbu - $height / 2)}]
  } else {
    error "eco_repair: unknown action in $entry"
  }
  lappend changed $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend touched $net
    }
  }
}
puts "eco_repair: [llength $changed] cells edited"

# Only the edited cells move
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $changed $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement {200 40}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets of the edited cells' neighbours are rerouted too (see flow/scripts/eco_hold.tcl)
set reach [expr {round(1.0 * $dbu)}]
set bin [expr {5 * $dbu}]
set boxes [dict create]
foreach inst $changed {
  set box [$inst getBBox]
  set expanded [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
    [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  lassign $expanded x0 y0 x1 y1
  for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
    for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
      dict lappend boxes "$bx,$by" $expanded
    }
  }
}
foreach other [$block getInsts] {
  set obox [$other getBBox]
  set hit 0
  for {set bx [expr {[$obox xMin] / $bin}]} {!$hit && $bx <= [$obox xMax] / $bin} {incr bx} {
    for {set by [expr {[$obox yMin] / $bin}]} {!$hit && $by <= [$obox yMax] / $bin} {incr by} {
      if {![dict exists $boxes "$bx,$by"]} {
        continue
      }
      foreach box [dict get $boxes "$bx,$by"] {
        lassign $box x0 y0 x1 y1
        if {[$obox xMax] >= $x0 && [$obox xMin] <= $x1 && [$obox yMax] >= $y0 && [$obox yMin] <= $y1} {
          set hit 1
          break
        }
      }
    }
  }
  if {!$hit} {
    continue
  }
  foreach iterm [$other getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend touched $net
    }
  }
}
puts "eco_repair: [llength [lsort -unique $touched]] nets to reroute"

foreach net [lsort -unique $touched] {
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_3_repair_drc.rpt -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/5_3_fillcell.odb
puts "eco_repair: done"
