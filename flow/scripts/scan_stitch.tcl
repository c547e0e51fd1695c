# Scan chains stitched by location on the placed block

# Removes what drove a net that has lost its last load. Only tie cells, buffers
# and inverters are removed, so a repair buffer that fed just an SI pin goes too.
proc scan_stitch_prune {block net} {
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
  set upstream {}
  foreach inst $drivers {
    if {![regexp {^(TIE|BUF|HB|INV)} [[$inst getMaster] getName]]} {
      return
    }
  }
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
    scan_stitch_prune $block $input
  }
}

# Flops of a band walked row by row from the south, turning at the end of every row
proc scan_stitch_serpentine {band} {
  set order {}
  set row {}
  set row_y ""
  set eastward 1
  foreach flop [lsort -integer -index 2 [lsort -integer -index 1 $band]] {
    if {$row_y ne "" && [lindex $flop 2] != $row_y} {
      lappend order {*}$row
      set eastward [expr {!$eastward}]
      set row {}
    }
    set row_y [lindex $flop 2]
    if {$eastward} {
      lappend row [lindex $flop 0]
    } else {
      set row [linsert $row 0 [lindex $flop 0]]
    }
  }
  lappend order {*}$row
  return $order
}

# Once the clock tree is built, the flops of one leaf net follow each other, so that a
# chain changes leaf only a few times. Every change is a hold path across two leaves.
proc scan_stitch_by_clock {band} {
  set leaves [dict create]
  foreach flop $band {
    set net [[[lindex $flop 0] findITerm CLK] getNet]
    set name [expr {$net eq "NULL" ? "" : [$net getName]}]
    dict lappend leaves $name $flop
  }
  set ranked {}
  dict for {name members} $leaves {
    set x 0
    set y 0
    foreach flop $members {
      incr x [lindex $flop 1]
      incr y [lindex $flop 2]
    }
    set count [llength $members]
    lappend ranked [list $name [expr {$y / $count}] [expr {$x / $count}]]
  }
  set order {}
  foreach leaf [lsort -integer -index 1 [lsort -integer -index 2 $ranked]] {
    lappend order {*}[scan_stitch_serpentine [dict get $leaves [lindex $leaf 0]]]
  }
  return $order
}

set block [ord::get_db_block]
set start [clock milliseconds]

# Ports
set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
  if {[$block findBTerm "scan_out\[$chains\]"] eq "NULL"} {
    error "scan_stitch: scan_in\[$chains\] has no scan_out\[$chains\]"
  }
  incr chains
}
if {$chains == 0} {
  error "scan_stitch: no scan_in ports"
}

# Scan flops by x
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin]]
  }
}
set count [llength $flops]
if {$count < $chains} {
  error "scan_stitch: $count scan flip-flops for $chains chains"
}
set flops [lsort -integer -index 1 $flops]

# Vertical bands of equal flop count
set orders {}
set first 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set size [expr {$count / $chains + ($chain < $count % $chains ? 1 : 0)}]
  set band [lrange $flops $first [expr {$first + $size - 1}]]
  incr first $size

  if {[info exists ::kvc_stitch_by_clock] && $::kvc_stitch_by_clock} {
    set order [scan_stitch_by_clock $band]
  } else {
    set order [scan_stitch_serpentine $band]
  }
  lappend orders $order
}

# Free every SI pin
foreach flop $flops {
  set si [[lindex $flop 0] findITerm SI]
  set old [$si getNet]
  $si disconnect
  scan_stitch_prune $block $old
}

# Connect the chains
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set order [lindex $orders $chain]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }

  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_qn"]
      [$inst findITerm QN] connect $net
    }
  }

  # The scan output joins the last QN net. Its tie cell and old net are removed
  # so that the port has exactly one driver.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old [$scan_out getNet]
  if {$old ne "NULL"} {
    $scan_out disconnect
    scan_stitch_prune $block $old
  }
  $scan_out connect $net
  lappend lengths [llength $order]
}

# Report
puts "scan_stitch: $count flip-flops in $chains chains,\
  [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] long,\
  [expr {[clock milliseconds] - $start}] ms"
for {set chain 0} {$chain < $chains} {incr chain} {
  set order [lindex $orders $chain]
  puts [format "  chain %2d  %3d flops  %s to %s" $chain [lindex $lengths $chain] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
}
