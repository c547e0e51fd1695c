# Timing repair after the clock tree

# SRAM clock pins onto the nearest register leaf of the built tree
set block [ord::get_db_block]
foreach name $::kvc_sram_clocks {
  set inst [$block findInst $name]
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best_net NULL
  set best_distance -1
  foreach flop [$block getInsts] {
    set clock_pin [$flop findITerm CLK]
    if {$clock_pin eq "NULL" || ![string match SDF* [[$flop getMaster] getName]]} {
      continue
    }
    set net [$clock_pin getNet]
    # Leaves of the ungated register tree only, never behind a clock gate
    if {$net eq "NULL" || ![string match clknet_leaf_*core_clk* [$net getName]]} {
      continue
    }
    lassign [$flop getLocation] flop_x flop_y
    set distance [expr {abs($flop_x - $pin_x) + abs($flop_y - $pin_y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best_distance $distance
      set best_net $net
    }
  }
  if {$best_net eq "NULL"} {
    error "post_cts: no register leaf found for $name"
  }
  $pin connect $best_net
  puts "post_cts: $name/clk on [$best_net getName], [expr {$best_distance / 1000.0}] um from its pin"
}

# The port budgets count from the tree's mean arrival, so the constraints are read
# again once the tree is built. SDC_FILE is unset in this stage, so KVC_SDC names them.
set ::clock_tree_built 1
source $::env(KVC_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
