# Clock gates cloned by their registers
# A gate that drives a few hundred registers sits at the top of its own subtree, so its
# clock pin is that subtree's insertion earlier than the registers, and its enable loses as
# much setup (run 11: -0.104 ns from the return registers into the promotion gates). Each
# gate with more than KVC_ICG_CLONE_SINKS registers is split by location into groups of at
# most that many, and every group gets a copy of the gate at its centre, on the same clock,
# enable and test enable. The tree builder then puts at most one leaf level below a gate.
set block [ord::get_db_block]
set group_size $::env(KVC_ICG_CLONE_SINKS)

proc kvc_split_sinks {sinks group_size} {
  if {[llength $sinks] <= $group_size} {
    return [list $sinks]
  }
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set x_span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set y_span [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$x_span >= $y_span ? 0 : 1}]
  set keyed {}
  foreach iterm $sinks {
    lappend keyed [list [lindex [[$iterm getInst] getLocation] $axis] $iterm]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set groups [expr {int(ceil([llength $sinks] / double($group_size)))}]
  set half [expr {int(ceil($groups / 2.0)) * [llength $sinks] / $groups}]
  set low {}
  set high {}
  foreach entry $keyed {
    if {[llength $low] < $half} {
      lappend low [lindex $entry 1]
    } else {
      lappend high [lindex $entry 1]
    }
  }
  return [concat [kvc_split_sinks $low $group_size] [kvc_split_sinks $high $group_size]]
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

set cloned 0
set copies 0
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  if {$gated_net eq "NULL"} {
    continue
  }
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  if {[llength $sinks] <= $group_size} {
    continue
  }
  incr cloned
  set groups [kvc_split_sinks $sinks $group_size]
  set index 0
  foreach group $groups {
    set x 0
    set y 0
    foreach iterm $group {
      lassign [[$iterm getInst] getLocation] inst_x inst_y
      incr x $inst_x
      incr y $inst_y
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]

    # The first group keeps the gate itself
    if {$index == 0} {
      $gate setLocation $x $y
      $gate setPlacementStatus PLACED
      incr index
      continue
    }
    set name "[$gate getName]_clone$index"
    set copy [odb::dbInst_create $block [$gate getMaster] $name]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "[$gated_net getName]_clone$index"]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr index
    incr copies
  }
}
puts "clone_clock_gates: $cloned gates over $group_size registers, $copies copies added"
