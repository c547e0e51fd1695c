# A slice with one flip-flop clocked late through six hold buffers, for the skew budget of scripts/check_targets.sh
#
#   KVC_IN=4_cts.odb KVC_OUT=late.odb openroad -exit -no_init -no_splash check_targets_skew_late_flop.tcl

read_db $::env(KVC_IN)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
if {$master eq "NULL"} {
  error "no HB4xp67_ASAP7_75t_R in the libraries"
}

# First flip-flop by name whose clock comes from the tree
set flops {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]] || $clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  lappend flops [$inst getName]
}
if {[llength $flops] == 0} {
  error "no flip-flop with a connected clock pin"
}
set flop [$block findInst [lindex [lsort $flops] 0]]
set clock_pin [$flop findITerm CLK]
set net [$clock_pin getNet]
lassign [$flop getLocation] x y

# Buffer chain between the tree and the clock pin
$clock_pin disconnect
for {set stage 0} {$stage < 6} {incr stage} {
  set buffer [odb::dbInst_create $block $master skew_late_$stage]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block skew_late_net_$stage]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
}
$clock_pin connect $net

puts "late flop [$flop getName]"
write_db $::env(KVC_OUT)
