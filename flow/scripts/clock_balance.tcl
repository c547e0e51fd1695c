# Clock balance after the tree: early branches delayed to the latest
#
# The tree builder balances each clock on its own and gated branches only coarsely. In the
# top's run 8 the axil_aclk registers were clocked about 0.45 ns before the core_clk registers,
# so every path between the two clocks missed hold by that much, and the core_clk leaves
# spread from 430 to 770 ps. axil_aclk is core_clk divided by two with rising edges aligned
# at the ports (pineapple-kvc Specification, Clocking), so both trees must end at one time.
#
# Every sink of the clocks in KVC_BALANCE_CLOCKS gets an effective arrival at the slow
# corner: the arrival at its clock pin, plus, for a hardened block, the middle of the
# insertion delays that its slow timing view gives as its clock tree paths. The target is the KVC_BALANCE_QUANTILE
# quantile of all effective arrivals before any change. From each root down, a net whose sinks all fall
# short of the target by more than KVC_BALANCE_TOLERANCE ps gets a chain of buffers
# between its driver and its loads, as long as the smallest shortfall below it. A chain
# high in the tree serves every sink below it, so a whole early clock takes one chain at
# its root. Two passes are made, since the new loads move the arrivals a little.
#
# Requires: the SDC read with the tree built (propagated clocks) and estimated parasitics.

namespace eval kvc_balance {
  variable block [ord::get_db_block]
  variable dbu [[ord::get_db_block] getDbUnitsPerMicron]
  variable inserted 0
  variable latency_of_master [dict create]
}

# Insertion delay of a hardened block's clock pin, from its slow view's clock tree paths:
# the middle of the earliest and the latest, since the block's own registers spread between
# them and the paths across its edge end on both.
proc kvc_balance::block_latency {master_name} {
  variable latency_of_master
  if {[dict exists $latency_of_master $master_name]} {
    return [dict get $latency_of_master $master_name]
  }
  set latency 0.0
  if {[info exists ::env(KVC_SLICE_VIEWS)]} {
    set lib_file [file join $::env(KVC_SLICE_VIEWS) ${master_name}_slow.lib]
    if {[file exists $lib_file]} {
      set fh [open $lib_file]
      set text [read $fh]
      close $fh
      set bounds {}
      foreach kind {min max} {
        set values_found {}
        foreach start [regexp -all -inline -indices "${kind}_clock_tree_path" $text] {
          set rest [string range $text [lindex $start 0] end]
          # The rising edge's, which the registers use
          if {[regexp {cell_rise[^\{]*\{\s*values\s*\(\s*([^)]*)\)} $rest -> values]} {
            lappend values_found {*}[regexp -all -inline {[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?} $values]
          }
        }
        if {[llength $values_found] == 0} {
          error "clock_balance: no ${kind}_clock_tree_path in $lib_file"
        }
        set values_found [lsort -real $values_found]
        lappend bounds [expr {$kind eq "min" ? [lindex $values_found 0] : [lindex $values_found end]}]
      }
      set latency [expr {([lindex $bounds 0] + [lindex $bounds 1]) / 2.0}]
      puts [format "clock_balance: %s clock tree path %.1f to %.1f ps, counted as %.1f" \
        $master_name {*}$bounds $latency]
    }
  }
  dict set latency_of_master $master_name $latency
  return $latency
}

# Cells that pass the clock on: buffers, inverters and clock gates
proc kvc_balance::is_tree_cell {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 0
  }
  return [regexp {^(BUF|INV|HB|ICG|CKINV)} [$master getName]]
}

proc kvc_balance::pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc kvc_balance::sta_pin {iterm} {
  set pin [sta::find_pin [pin_name $iterm]]
  if {$pin eq "NULL" || $pin eq ""} {
    error "clock_balance: no timing pin [pin_name $iterm]"
  }
  return $pin
}

proc kvc_balance::arrival {iterm} {
  set value [get_property [sta_pin $iterm] arrival_max_rise]
  if {$value eq "" || ![string is double -strict $value] || abs($value) > 1e20} {
    return ""
  }
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    set value [expr {$value + [block_latency [$master getName]]}]
  }
  return $value
}

# Sinks and child nets of a clock net
proc kvc_balance::loads {net} {
  set sinks {}
  set children {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_tree_cell $inst]} {
      # A clock gate passes the clock from CLK only
      if {[string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend children [$output getNet]
        }
      }
    } else {
      lappend sinks $iterm
    }
  }
  return [list $sinks $children]
}

# Branches named in KVC_BALANCE_KEEP keep their arrival, and no net above them is delayed
proc kvc_balance::kept {net} {
  if {![info exists ::env(KVC_BALANCE_KEEP)]} {
    return 0
  }
  foreach pattern $::env(KVC_BALANCE_KEEP) {
    if {[string match $pattern [$net getName]]} {
      return 1
    }
  }
  return 0
}

# Shortfall below each net: the smallest one of the sinks it reaches
proc kvc_balance::collect {net target shortfall_var} {
  upvar $shortfall_var shortfall
  lassign [loads $net] sinks children
  set smallest ""
  foreach iterm $sinks {
    set arrival [arrival $iterm]
    if {$arrival eq ""} {
      continue
    }
    set short [expr {max(0.0, $target - $arrival)}]
    if {$smallest eq "" || $short < $smallest} {
      set smallest $short
    }
  }
  foreach child $children {
    if {[kept $child]} {
      set smallest 0.0
      continue
    }
    set below [collect $child $target shortfall]
    if {$below ne "" && ($smallest eq "" || $below < $smallest)} {
      set smallest $below
    }
  }
  if {$smallest ne ""} {
    dict set shortfall [$net getName] $smallest
  }
  return $smallest
}

proc kvc_balance::driver_location {net} {
  variable dbu
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  }
  return ""
}

# A chain of buffers between a net's driver and all its loads, about $delay ps long
proc kvc_balance::delay_net {net delay probe} {
  variable inserted
  set location [driver_location $net]
  # The first buffer drives the old loads, so it is as strong as the tree's own; the rest
  # drive one buffer input each. A BUFx2 in the first place added 70 to 115 ps where 20 to
  # 50 were wanted, and moved the latest sinks later.
  set cell $::env(KVC_BALANCE_LOAD_BUFFER)
  set load_pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend load_pins [pin_name $iterm]
    }
  }
  if {[llength $load_pins] == 0} {
    return 0
  }
  set before [arrival $probe]
  set added 0.0
  set count 0
  set head_pins $load_pins
  set stage ""
  # The first buffer drives the old loads; each further one drives the chain's head.
  while {$added < $delay - $::env(KVC_BALANCE_STAGE_PS) / 2.0 && $count < $::env(KVC_BALANCE_MAX_STAGES)} {
    set name kvc_clkbal_[incr inserted]
    set args [list -buffer_cell $cell -load_pins $head_pins -buffer_name $name -net_name ${name}_net]
    if {$location ne ""} {
      lappend args -location $location
    }
    # insert_buffer appends a number to the names it is given
    set buffer [insert_buffer {*}$args]
    incr count
    set head_pins [list "[get_full_name $buffer]/A"]
    set cell $::env(KVC_BALANCE_BUFFER)
    set now [arrival $probe]
    set added [expr {$now - $before}]
  }
  return [list $count $added]
}

proc kvc_balance::apply {net added shortfall_var report_var} {
  upvar $shortfall_var shortfall
  upvar $report_var report
  set name [$net getName]
  if {![dict exists $shortfall $name]} {
    return
  }
  set need [expr {[dict get $shortfall $name] - $added}]
  lassign [loads $net] sinks children
  if {$need > $::env(KVC_BALANCE_TOLERANCE)} {
    # A sink below the net whose arrival shows the chain's effect
    set probe [lindex [probe_below $net] 0]
    if {$probe ne ""} {
      lassign [delay_net $net $need $probe] count got
      lappend report [format "%-50s %3d buffers %7.1f ps (short by %.1f)" $name $count $got $need]
      set added [expr {$added + $got}]
    }
  }
  foreach child $children {
    if {![kept $child]} {
      apply $child $added shortfall report
    }
  }
}

proc kvc_balance::probe_below {net} {
  lassign [loads $net] sinks children
  foreach iterm $sinks {
    if {[arrival $iterm] ne ""} {
      return [list $iterm]
    }
  }
  foreach child $children {
    set found [probe_below $child]
    if {$found ne ""} {
      return $found
    }
  }
  return ""
}

proc kvc_balance::sink_arrivals {roots} {
  set arrivals {}
  foreach root $roots {
    set nets [list $root]
    while {[llength $nets] > 0} {
      set nets [lassign $nets net]
      lassign [loads $net] sinks children
      foreach iterm $sinks {
        set arrival [arrival $iterm]
        if {$arrival ne ""} {
          lappend arrivals $arrival
        }
      }
      lappend nets {*}$children
    }
  }
  return [lsort -real $arrivals]
}

proc kvc_balance::fast_arrivals {roots} {
  set arrivals {}
  foreach root $roots {
    set nets [list $root]
    while {[llength $nets] > 0} {
      set nets [lassign $nets net]
      lassign [loads $net] sinks children
      foreach iterm $sinks {
        set value [get_property [sta_pin $iterm] arrival_min_rise]
        if {$value ne "" && [string is double -strict $value] && abs($value) < 1e20} {
          set master [[$iterm getInst] getMaster]
          if {[$master isBlock]} {
            set value [expr {$value + [block_latency_fast [$master getName]]}]
          }
          lappend arrivals $value
        }
      }
      lappend nets {*}$children
    }
  }
  return [lsort -real $arrivals]
}

# The fast view's clock tree paths, for the report only
proc kvc_balance::block_latency_fast {master_name} {
  variable latency_fast
  if {[info exists latency_fast($master_name)]} {
    return $latency_fast($master_name)
  }
  set latency 0.0
  set lib_file [file join $::env(KVC_SLICE_VIEWS) ${master_name}_fast.lib]
  if {[file exists $lib_file]} {
    set fh [open $lib_file]
    set text [read $fh]
    close $fh
    set values_found {}
    foreach kind {min max} {
      foreach start [regexp -all -inline -indices "${kind}_clock_tree_path" $text] {
        set rest [string range $text [lindex $start 0] end]
        if {[regexp {cell_rise[^\{]*\{\s*values\s*\(\s*([^)]*)\)} $rest -> values]} {
          lappend values_found {*}[regexp -all -inline {[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?} $values]
        }
      }
    }
    if {[llength $values_found] > 0} {
      set values_found [lsort -real $values_found]
      set latency [expr {([lindex $values_found 0] + [lindex $values_found end]) / 2.0}]
    }
  }
  set latency_fast($master_name) $latency
  return $latency
}

proc kvc_balance::mean {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [expr {$sum / max(1, [llength $values])}]
}

proc kvc_balance::summary {label arrivals} {
  set n [llength $arrivals]
  if {$n == 0} {
    error "clock_balance: no sink arrival found ($label)"
  }
  set sum 0.0
  foreach a $arrivals {
    set sum [expr {$sum + $a}]
  }
  puts [format "clock_balance: %-28s %6d sinks, min %6.1f mean %6.1f max %6.1f ps" $label $n \
    [lindex $arrivals 0] [expr {$sum / $n}] [lindex $arrivals end]]
}

# Root mode: each clock's mean effective arrival brought to the latest clock's mean by one
# chain at its root. The tree builder's own balance inside each clock is kept. Chains on
# the leaves (tree mode, run 10's first tree) balanced the slow corner, but cell chains
# shrink at the fast corner more than the tree's wires do, and 6,831 endpoints then missed
# hold at FF: repair stopped at 9,982 buffers (RSZ-0060).
proc kvc_balance::run_roots {roots} {
  set means {}
  foreach root $roots {
    set arrivals [sink_arrivals [list $root]]
    summary "[$root getName], slow, before" $arrivals
    summary "[$root getName], fast, before" [fast_arrivals [list $root]]
    lappend means [mean $arrivals]
  }
  set target [lindex [lsort -real $means] end]
  puts [format "clock_balance: target %.1f ps, the latest clock's mean at the slow corner" $target]
  foreach root $roots clock_mean $means {
    set need [expr {$target - $clock_mean}]
    if {$need > $::env(KVC_BALANCE_TOLERANCE)} {
      set probe [lindex [probe_below $root] 0]
      lassign [delay_net $root $need $probe] count got
      puts [format "clock_balance:   %-30s %3d buffers %7.1f ps (short by %.1f)" [$root getName] $count $got $need]
    }
  }
  foreach root $roots {
    summary "[$root getName], slow, after" [sink_arrivals [list $root]]
    summary "[$root getName], fast, after" [fast_arrivals [list $root]]
  }
}

proc kvc_balance::run {} {
  variable block
  set roots {}
  foreach clock_port $::env(KVC_BALANCE_CLOCKS) {
    set bterm [$block findBTerm $clock_port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "clock_balance: no clock port $clock_port"
    }
    lappend roots [$bterm getNet]
  }
  if {$::env(KVC_BALANCE_MODE) eq "root"} {
    run_roots $roots
    variable inserted
    puts "clock_balance: $inserted buffers inserted"
    return
  }
  # The target is set once: the second pass only makes up what the first fell short by.
  set all [sink_arrivals $roots]
  set target [lindex $all [expr {int(floor($::env(KVC_BALANCE_QUANTILE) * ([llength $all] - 1)))}]]
  foreach pass {1 2} {
    foreach root $roots {
      summary "[$root getName], pass $pass" [sink_arrivals [list $root]]
    }
    puts [format "clock_balance: pass %d, target %.1f ps" $pass $target]
    set shortfall [dict create]
    foreach root $roots {
      collect $root $target shortfall
    }
    set report {}
    foreach root $roots {
      apply $root 0.0 shortfall report
    }
    foreach line $report {
      puts "clock_balance:   $line"
    }
  }
  foreach root $roots {
    summary "[$root getName], after" [sink_arrivals [list $root]]
  }
  variable inserted
  puts "clock_balance: $inserted buffers inserted"
}

kvc_balance::run
if {[info exists ::env(KVC_BALANCE_SAVE)]} {
  write_db $::env(KVC_BALANCE_SAVE)
}
