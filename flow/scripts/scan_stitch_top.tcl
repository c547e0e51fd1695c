# Own scan chains of kvc_top stitched by location on the placed block

# Removes what drove a net that has lost its last load. Only tie cells, buffers
# and inverters are removed, so a repair buffer that fed just an SI pin goes too.
proc scan_top_prune {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  foreach inst $drivers {
    if {![regexp {^(TIE|BUF|HB|INV)} [[$inst getMaster] getName]]} {
      return
    }
  }
  set upstream {}
  foreach inst $drivers {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend upstream [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input $upstream {
    scan_top_prune $input
  }
}

# Clock port behind a clock net, through buffers, inverters and clock gates
proc scan_top_clock {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next NULL
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^ICG} $master]} {
        set next [[$inst findITerm CLK] getNet]
      } elseif {[regexp {^(BUF|HB|INV)} $master]} {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} {
            set next [$input getNet]
          }
        }
      }
    }
    set net $next
  }
  return ""
}

# Whether a net reaches a macro input, through buffers and inverters
proc scan_top_reaches_block {net} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      return 1
    }
    if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [scan_top_reaches_block [$output getNet]]} {
          return 1
        }
      }
    }
  }
  return 0
}

# No buffer, inverter or latch among the loads of a flop's output
proc scan_top_plain_output {inst} {
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV|DHL|DLL)} [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

# Flops of a group in bins of the given height from the south, each bin walked
# west to east or back in turn
proc scan_top_serpentine {flops height} {
  set bins [dict create]
  foreach flop $flops {
    dict lappend bins [expr {[lindex $flop 2] / $height}] $flop
  }
  set order {}
  set eastward 1
  foreach bin [lsort -integer [dict keys $bins]] {
    set row [lsort -integer -index 1 [dict get $bins $bin]]
    if {!$eastward} {
      set row [lreverse $row]
    }
    lappend order {*}$row
    set eastward [expr {!$eastward}]
  }
  return $order
}

# Once the clock tree is built, the flops of one leaf net follow each other, so
# that a chain changes leaf only a few times. Every change is a hold path across
# two leaves.
proc scan_top_by_leaf {flops} {
  set leaves [dict create]
  foreach flop $flops {
    dict lappend leaves [[[lindex $flop 0] findITerm CLK] getNet] $flop
  }
  set ranked {}
  dict for {net members} $leaves {
    set sum 0
    foreach flop $members {
      incr sum [lindex $flop 1]
    }
    lappend ranked [list [expr {$sum / [llength $members]}] $members]
  }
  set order {}
  foreach leaf [lsort -integer -index 0 $ranked] {
    lappend order {*}[lindex $leaf 1]
  }
  return $order
}

set block [ord::get_db_block]
set by_leaf [expr {[info exists ::kvc_stitch_by_clock] && $::kvc_stitch_by_clock}]
set dbu [$block getDbUnitsPerMicron]
set start [clock milliseconds]

# Own chains
# A chain whose scan_in reaches a slice runs through the slice's own chain and
# is left alone.
set own {}
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
  if {[$block findBTerm "scan_out\[$index\]"] eq "NULL"} {
    error "scan_stitch_top: scan_in\[$index\] has no scan_out\[$index\]"
  }
  if {![scan_top_reaches_block [[$block findBTerm "scan_in\[$index\]"] getNet]]} {
    lappend own $index
  }
}
set chains [llength $own]
if {$chains == 0} {
  error "scan_stitch_top: no scan ports left for the top's own flip-flops"
}

# Scan flops with their places and clocks
set flops {}
set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [scan_top_clock [[$inst findITerm CLK] getNet]]
  if {$clock eq ""} {
    error "scan_stitch_top: no clock port found behind [$inst getName]"
  }
  set box [$inst getBBox]
  set flop [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] $clock]
  lappend flops $flop
  dict lappend domains $clock $flop
}
set count [llength $flops]
if {$count < $chains} {
  error "scan_stitch_top: $count scan flip-flops for $chains chains"
}

# Chain lengths
# Test time follows the longest chain, so every chain gets the same share, as
# in the balanced wrapper chains of "Optimal Test Solution for Core Based
# System on Chip", section 4.1.1 (core access time, section 3.1.3.1).
set sizes {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend sizes [expr {$count / $chains + ($chain < $count % $chains ? 1 : 0)}]
}

# Clock domains
# Most flops are on core_clk. Each smaller domain (axil_aclk) is kept whole in
# one chain, so that the chain changes clock once and needs one lock-up latch.
set main ""
dict for {clock members} $domains {
  if {$main eq "" || [llength $members] > [llength [dict get $domains $main]]} {
    set main $clock
  }
}
set others [lsearch -all -inline -not -exact [dict keys $domains] $main]
if {[llength $others] >= $chains} {
  error "scan_stitch_top: [llength $others] small clock domains for $chains chains"
}

# The first stage of each reset pipe samples its port like a synchronizer, and
# a chain must not end on it.
set first_stage {^u_\w+_reset/stage\\?\[0\\?\]}

set rest [lsort -integer -index 2 [lsort -integer -index 1 [dict get $domains $main]]]
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]

# Stripes
# The main domain is cut into horizontal stripes of equal count and each is
# walked west to east, from its scan_in on the west edge to its scan_out on the
# east edge. A small domain opens the stripe at its own height.
set cuts {}
foreach size [lrange $sizes [llength $others] end] {
  lappend cuts [list $size {}]
}
foreach clock $others size [lrange $sizes 0 [expr {[llength $others] - 1}]] {
  set members [dict get $domains $clock]
  if {[llength $members] > $size} {
    error "scan_stitch_top: $clock has [llength $members] flops, more than a chain of $size"
  }
  set sum 0
  foreach flop $members {
    incr sum [lindex $flop 2]
  }
  set height [expr {$sum / [llength $members]}]
  set below 0
  foreach flop $rest {
    if {[lindex $flop 2] < $height} {
      incr below
    }
  }
  set position [expr {int(double($below) / [llength $rest] * [llength $cuts])}]
  set opening [scan_top_serpentine $members [expr {4 * $row_height}]]
  if {$by_leaf} {
    set opening [scan_top_by_leaf $opening]
  }

  # The checks trace a chain through the latch only when it is the sole buffer,
  # inverter or latch on the launching flop's output, so such a flop goes last.
  for {set last [expr {[llength $opening] - 1}]} {$last >= 0} {incr last -1} {
    set inst [lindex $opening $last 0]
    if {![regexp $first_stage [$inst getName]] && [scan_top_plain_output $inst]} {
      break
    }
  }
  if {$last < 0} {
    error "scan_stitch_top: no flop on $clock can launch into a lock-up latch"
  }
  set opening [concat [lreplace $opening $last $last] [list [lindex $opening $last]]]
  set cuts [linsert $cuts $position [list [expr {$size - [llength $members]}] $opening]]
}
set stripes {}
set first 0
foreach cut $cuts {
  lassign $cut size opening
  set stripe [lsort -integer -index 1 [lrange $rest $first [expr {$first + $size - 1}]]]
  incr first $size
  if {$by_leaf} {
    set stripe [scan_top_by_leaf $stripe]
  }
  lappend stripes [concat $opening $stripe]
}

set ordered {}
foreach order $stripes {
  if {[regexp $first_stage [[lindex $order end 0] getName]]} {
    # trade places with the flop before it
    set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
  }
  set sum 0
  foreach flop $order {
    incr sum [lindex $flop 2]
  }
  lappend ordered [list [expr {$sum / [llength $order]}] $order]
}

# Ports
# pins_top.tcl keeps each own chain's two ports at the same height, so stripes
# and ports are paired from the south.
set ports {}
foreach index $own {
  set box [[$block findBTerm "scan_in\[$index\]"] getBBox]
  lappend ports [list $index [$box yMin]]
}
set ports [lsort -integer -index 1 $ports]
set ordered [lsort -integer -index 0 $ordered]

# Free every SI pin
# Lock-up latches of an earlier stitch go first, so that the chains can be
# stitched again, for example by clock leaf once the tree is built.
foreach inst [$block getInsts] {
  if {[string match scan_lockup_* [$inst getName]]} {
    set old [[$inst findITerm Q] getNet]
    odb::dbInst_destroy $inst
    if {$old ne "NULL"} {
      odb::dbNet_destroy $old
    }
  }
}
foreach flop $flops {
  set si [[lindex $flop 0] findITerm SI]
  set old [$si getNet]
  $si disconnect
  scan_top_prune $old
}

# Connect the chains
# Where the clock changes, a latch open while core_clk is low holds the bit through the
# capturing edge. axil_aclk is core_clk divided by two, so its low phase begins on a
# core_clk rising edge, and a latch on axil_aclk missed hold by 0.44 ns into core_clk
# (run 8). On core_clk, the faster clock, the latch gives half a core cycle either way.
set report {}
set latches {}
foreach port $ports entry $ordered {
  set index [lindex $port 0]
  set order [lindex $entry 1]
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $net
  }

  set clocks {}
  set previous ""
  foreach flop $order {
    lassign $flop inst x y clock
    if {$previous ne "" && [lindex $previous 3] ne $clock} {
      set launch [lindex $previous 0]
      regexp {_(R|L|SL)$} [[$launch getMaster] getName] -> flavor
      set latch_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_$flavor]
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_$index\_[llength $latches]"]
      [$latch findITerm D] connect $net
      set latch_clock [expr {$clock eq "core_clk" ? $inst : $launch}]
      [$latch findITerm CLK] connect [[$latch_clock findITerm CLK] getNet]
      set net [odb::dbNet_create $block "[$latch getName]_q"]
      [$latch findITerm Q] connect $net
      set launch_box [$launch getBBox]
      $latch setLocation [$launch_box xMin] [$launch_box yMin]
      $latch setPlacementStatus PLACED
      lappend latches [list $latch core_clk [$launch getName] [$inst getName]]
    }
    if {$previous eq "" || [lindex $previous 3] ne $clock} {
      lappend clocks $clock
    }
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_qn"]
      [$inst findITerm QN] connect $net
    }
    set previous $flop
  }

  # The scan output joins the last QN net. Its tie cell and old net are removed
  # so that the port has exactly one driver.
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set old [$scan_out getNet]
  if {$old ne "NULL"} {
    $scan_out disconnect
    scan_top_prune $old
  }
  $scan_out connect $net
  lappend report [list $index [llength $order] $clocks [[lindex $order 0 0] getName] [[lindex $order end 0] getName]]
}

# Lock-up latches into legal sites beside their launching flops
if {[llength $latches] > 0} {
  detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
  check_placement
}

# Report
set lengths [lmap line $report {lindex $line 1}]
puts "scan_stitch_top: $count flip-flops in $chains chains,\
  [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] long,\
  [llength $latches] lock-up latches, [expr {[clock milliseconds] - $start}] ms"
foreach line [lsort -integer -index 0 $report] {
  lassign $line index length clocks first last
  puts [format "  chain %2d  %3d flops  %-20s %s to %s" $index $length [join $clocks ">"] $first $last]
}
foreach latch $latches {
  lassign $latch inst clock launch capture
  set box [$inst getBBox]
  puts [format "  latch %s on %s at (%.3f, %.3f) um, %s to %s" [$inst getName] $clock \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] $launch $capture]
}
