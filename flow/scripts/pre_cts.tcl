# Port registers on a clock branch of their own
# Registers that capture an input port are timed against the mean clock arrival, so they
# must not sit on the late end of the tree. Behind a buffer of their own they form a
# branch that the builder balances as it does the clock gates' branches. On the slice's
# ungated tree they had been up to 85 ps after the mean.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster $::env(KVC_PORT_CLOCK_BUFFER)]

foreach clock_port $::env(KVC_PORT_CLOCKS) {
  set clock_net [[$block findBTerm $clock_port] getNet]

  # Registers behind each input port, through up to three gates (the top's skid
  # buffer and register block put a mux or two before theirs)
  set captured {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getIoType] ne "INPUT" || $name in $::env(KVC_PORT_CLOCKS)
        || [regexp {^(scan_en|scan_in)} $name]} {
      continue
    }
    set nets [list [list [$bterm getNet] 0]]
    while {[llength $nets] > 0} {
      set nets [lassign $nets entry]
      lassign $entry net depth
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
          continue
        }
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin ne "NULL"} {
          if {[[$iterm getMTerm] getName] eq "D" && [$clock_pin getNet] eq $clock_net} {
            lappend captured $inst
          }
        } elseif {$depth < 3 || [regexp {^(BUF|INV|HB)} [$master getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend nets [list [$output getNet] [expr {$depth + 1}]]
            }
          }
        }
      }
    }
  }
  set captured [lsort -unique $captured]
  set count [llength $captured]
  if {$count == 0} {
    continue
  }

  # One buffer at their centre
  set x 0
  set y 0
  foreach inst $captured {
    lassign [$inst getLocation] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  set buffer [odb::dbInst_create $block $buffer_master kvc_port_clkbuf_$clock_port]
  set port_clock [odb::dbNet_create $block kvc_port_$clock_port]
  $port_clock setSigType CLOCK
  [$buffer findITerm A] connect $clock_net
  [$buffer findITerm Y] connect $port_clock
  $buffer setLocation [expr {$x / $count}] [expr {$y / $count}]
  $buffer setPlacementStatus PLACED
  foreach inst $captured {
    [$inst findITerm CLK] disconnect
    [$inst findITerm CLK] connect $port_clock
  }
  puts "pre_cts: $count registers that capture input ports behind kvc_port_clkbuf_$clock_port"
}

# SRAM and register file clock pins on a branch of their own too
# On the builder's macro tree the SRAMs were clocked 70 ps after the write-buffer
# registers that drive their data pins, so every data pin missed its 50 ps of hold.
# On a branch of their own they are balanced like gated registers instead.
if {[info exists ::env(KVC_MACRO_CLOCK_BRANCH)] && $::env(KVC_MACRO_CLOCK_BRANCH)} {
  set clock_net [[$block findBTerm [lindex $::env(KVC_PORT_CLOCKS) 0]] getNet]
  set macro_pins {}
  foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock] && [[$iterm getMTerm] getName] in $::env(KVC_MACRO_CLOCK_PINS)} {
      lappend macro_pins $iterm
    }
  }
  set x 0
  set y 0
  foreach iterm $macro_pins {
    lassign [$iterm getAvgXY] found pin_x pin_y
    incr x [expr {round($pin_x)}]
    incr y [expr {round($pin_y)}]
  }
  set count [llength $macro_pins]
  if {$count == 0} {
    error "pre_cts: no macro clock pin named $::env(KVC_MACRO_CLOCK_PINS) on the clock root"
  }
  set buffer [odb::dbInst_create $block $buffer_master kvc_macro_clkbuf]
  set macro_clock [odb::dbNet_create $block kvc_macro_clk]
  $macro_clock setSigType CLOCK
  [$buffer findITerm A] connect $clock_net
  [$buffer findITerm Y] connect $macro_clock
  $buffer setLocation [expr {$x / $count}] [expr {$y / $count}]
  $buffer setPlacementStatus PLACED
  foreach iterm $macro_pins {
    $iterm disconnect
    $iterm connect $macro_clock
  }
  puts "pre_cts: $count macro clock pins behind kvc_macro_clkbuf"
}

# Clock gates at a drive the tree can take
# Run 9's slice signed off with 87 clock pins over the slew limit, all on the leaf buffers
# behind the write-buffer slots' ICGx1 gates (0.20 ns at SS): the tree builder buffers
# below a gate, not the gate itself. The gates are resized to KVC_ICG_MASTER before the
# tree is built; the tree stage legalizes them with the rest.
if {[info exists ::env(KVC_ICG_MASTER)]} {
  set icg_master [[ord::get_db] findMaster $::env(KVC_ICG_MASTER)]
  set resized 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
      $inst swapMaster $icg_master
      incr resized
    }
  }
  puts "pre_cts: $resized clock gates resized to $::env(KVC_ICG_MASTER)"
}

# Clock gates cloned by the place of their registers
# A write-buffer slot's registers lie along the whole logic strip, so the builder hung up to
# 55 um of level-3 wire below each slot gate, at 0.18 ns of slew and with the slots' leaves
# far from the ungated ones. Each gate's registers are split in halves along the longer side
# until a group spans at most KVC_ICG_CLONE_SPAN um, and each group gets a copy of the gate
# at its centre, on the same clock, enable and test enable.
proc kvc_split_sinks {sinks span} {
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {max($width, $height) <= $span || [llength $sinks] < 8} {
    return [list $sinks]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [kvc_split_sinks [lrange $sorted 0 [expr {$half - 1}]] $span] \
    [kvc_split_sinks [lrange $sorted $half end] $span]]
}

if {[info exists ::env(KVC_ICG_CLONE_SPAN)]} {
  set span [expr {round($::env(KVC_ICG_CLONE_SPAN) * [$block getDbUnitsPerMicron])}]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  set cloned 0
  foreach gate $gates {
    set gated [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $iterm $x $y]
      }
    }
    set groups [kvc_split_sinks $sinks $span]
    set copy 0
    foreach group $groups {
      set x 0
      set y 0
      foreach sink $group {
        incr x [lindex $sink 1]
        incr y [lindex $sink 2]
      }
      set x [expr {$x / [llength $group]}]
      set y [expr {$y / [llength $group]}]
      if {$copy == 0} {
        $gate setLocation $x $y
        incr copy
        continue
      }
      set name "[$gate getName]_copy$copy"
      set clone [odb::dbInst_create $block [$gate getMaster] $name]
      foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$gated getName]_copy$copy"]
      $net setSigType CLOCK
      [$clone findITerm GCLK] connect $net
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
      }
      $clone setLocation $x $y
      $clone setPlacementStatus PLACED
      incr copy
      incr cloned
    }
  }
  puts "pre_cts: [llength $gates] clock gates, $cloned copies for groups over $::env(KVC_ICG_CLONE_SPAN) um"
}
