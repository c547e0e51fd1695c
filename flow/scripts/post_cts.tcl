# Timing repair after the clock tree

# Scan chains again, now leaf by leaf
# Stitched by location alone, a chain changed leaf at most links, and 2,100 shift paths
# missed hold across leaves. The chain lengths stay as they were.
set ::kvc_stitch_by_clock 1
if {$::env(DESIGN_NAME) eq "kvc_slice"} {
  source [file join [file dirname [info script]] scan_stitch.tcl]
} elseif {$::env(DESIGN_NAME) eq "kvc_top"} {
  source [file join [file dirname [info script]] scan_stitch_top.tcl]
}

# A buffer at each scan output
# The restitch joins each scan_out port to its chain's last QN net. Left so, the port met a
# flip-flop with no buffer and the long net broke the slew limit (0.59 ns on scan_out[2]).
set block [ord::get_db_block]
set port_buffer [[ord::get_db] findMaster $::env(KVC_PORT_BUFFER)]
foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  set chain_net [$bterm getNet]
  set name [regsub -all {[^A-Za-z0-9]} [$bterm getName] _]
  set buffer [odb::dbInst_create $block $port_buffer kvc_portbuf_$name]
  set port_net [odb::dbNet_create $block kvc_port_$name]
  $bterm disconnect
  $bterm connect $port_net
  [$buffer findITerm A] connect $chain_net
  [$buffer findITerm Y] connect $port_net
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [$pin_box xMin] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
}

if {[info exists ::env(KVC_MACRO_CLOCK_BUFFER)]} {
  estimate_parasitics -placement
  source [file join [file dirname [info script]] macro_clock_buffers.tcl]
}

# Leaf clock buffers at their flip-flops
# The builder left some leaf buffers of the slot gates' copies up to 73 um from their
# flip-flops, and their nets broke the slew limit. A leaf buffer further than
# KVC_LEAF_BUFFER_REACH um from the centre of its flip-flops moves there.
if {[info exists ::env(KVC_LEAF_BUFFER_REACH)]} {
  set reach [expr {round($::env(KVC_LEAF_BUFFER_REACH) * [$block getDbUnitsPerMicron])}]
  set moved 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend sinks $iterm
      }
    }
    if {$driver eq "" || [llength $sinks] == 0 || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set x 0
    set y 0
    set leaf 1
    foreach iterm $sinks {
      if {[[$iterm getMTerm] getName] ne "CLK" || [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        set leaf 0
        break
      }
      lassign [$iterm getAvgXY] found sink_x sink_y
      incr x $sink_x
      incr y $sink_y
    }
    if {!$leaf} {
      continue
    }
    set x [expr {$x / [llength $sinks]}]
    set y [expr {$y / [llength $sinks]}]
    lassign [$driver getAvgXY] found driver_x driver_y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} {
      [$driver getInst] setLocation $x $y
      incr moved
    }
  }
  puts "post_cts: $moved leaf clock buffers moved to their flip-flops"
}

# The platform bars every *xp* cell. The smallest hold delay cell is let back in, and
# the larger ones stay out: HB4xp67 took 250 ps a stage at the slow corner, and strings of
# them on paths shared with the SRAM write data broke setup by 540 ps.
unset_dont_use [get_lib_cells */HB1xp67_ASAP7_75t_*]

# The port budgets count from the tree's mean arrival, so the constraints are read
# again once the tree is built. SDC_FILE is unset in this stage, so KVC_SDC names them.
set ::clock_tree_built 1
source $::env(KVC_SDC)
estimate_parasitics -placement

# Early branches delayed to the latest, then the budgets read again from the new arrivals
if {[info exists ::env(KVC_BALANCE_CLOCKS)]} {
  source [file join [file dirname [info script]] clock_balance.tcl]
  source $::env(KVC_SDC)
  estimate_parasitics -placement
}
repair_design_helper
repair_timing_helper

# Hold cells beside their endpoints
# Hold repair puts its delay cells at the driver, so an HB1xp67 was left driving up to 60 um
# of wire to its endpoint, at up to 0.21 ns of slew. Each chain of them is moved onto its
# endpoint, the driver's net takes the length instead, and hold is repaired again for what
# the shorter wire no longer delays.
if {[info exists ::env(KVC_HOLD_CELL_REACH)]} {
  set reach [expr {round($::env(KVC_HOLD_CELL_REACH) * [$block getDbUnitsPerMicron])}]
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} {
      continue
    }
    set cell $inst
    set endpoint ""
    while {$endpoint eq ""} {
      set loads {}
      foreach iterm [[[$cell findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      if {[llength $loads] != 1} {
        break
      }
      set next [[lindex $loads 0] getInst]
      if {[string match hold* [$next getName]]} {
        set cell $next
      } else {
        set endpoint [lindex $loads 0]
      }
    }
    if {$endpoint eq ""} {
      continue
    }
    lassign [$endpoint getAvgXY] found x y
    lassign [$inst getLocation] inst_x inst_y
    if {abs($x - $inst_x) + abs($y - $inst_y) > $reach} {
      $inst setLocation $x $y
      incr moved
    }
  }
  puts "post_cts: $moved hold cells moved onto their endpoints"
  estimate_parasitics -placement
  repair_timing_helper -hold
}

# Legalization
# The logic strip below the SRAM row is the fullest part of the slice. With the default
# reach of 27 um some hold buffers and upsized cells found no site there, so a run may
# name short reaches to try in turn (KVC_LEGALIZE_REACH, x and y in um) before a long one.
# With the long reach alone, hold cells had ended up to 60 um from their endpoints.
# A try that fails leaves some cells moved, and which cells it fails on differs from run to
# run (run 19's release run: 3 to 7 cells in the slice, at one thread too), so every cell goes
# back to where it stood before the next try, and the stage repeats.
set legalized 0
if {[info exists ::env(KVC_LEGALIZE_REACH)]} {
  set before {}
  foreach inst [[ord::get_db_block] getInsts] {
    lappend before [list $inst [$inst getPlacementStatus] [$inst getOrient] {*}[$inst getLocation]]
  }
  foreach {reach_x reach_y} $::env(KVC_LEGALIZE_REACH) {
    if {![catch {detailed_placement -max_displacement [list $reach_x $reach_y]} message]} {
      set legalized 1
      break
    }
    puts "post_cts: no legal place within $reach_x by $reach_y um ($message)"
    foreach entry $before {
      lassign $entry inst status orient x y
      if {[$inst getPlacementStatus] ne $status} {
        $inst setPlacementStatus $status
      }
      $inst setOrient $orient
      $inst setLocation $x $y
    }
    # and the failed try's markers (category DPL) go, which name the cells it failed on
    set markers [[ord::get_db_block] findMarkerCategory DPL]
    if {$markers ne "NULL"} {
      odb::dbMarkerCategory_destroy $markers
    }
  }
}
if {!$legalized} {
  detailed_placement -max_displacement {1500 200}
}
check_placement -verbose
