# Non-default routing rules off before an ECO's incremental reroute
#
# The tree stage gives the clock nets a non-default rule (double spacing). The router meets
# it while it lays those wires, and the routed database ends with no violation. Read back for
# an ECO, the same wires break the rule in hundreds of places, next to the supply rails and
# the cells' pins on M1 and M2, and every pass of the reroute covers the whole die until the
# router has laid those clock nets again. On run 26's routed slice, a detailed_route with no
# net changed found 921 such markers in its first pass (19 minutes at four threads beside
# the top's route); with the rules off it found none (6 minutes). The slice's ECO reroute
# of 29 nets took nine passes (1,117 markers in the first), and the top's of 238 nets in run
# 24 nine passes (3,404).
#
# The rules guide the router only: the deck's spacing is the plain one, which the wires keep,
# and the nets that the ECO does not touch keep their wires. The written database holds the
# nets without their rules.
proc kvc_eco_drop_clock_rules {} {
  set dropped 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr dropped
    }
  }
  puts "eco_clock_rules: $dropped nets routed under a non-default rule lose it for the reroute"
  return $dropped
}
