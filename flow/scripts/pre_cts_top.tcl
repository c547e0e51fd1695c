# kvc_top's tree preparation: gates cloned by their registers, then the shared steps

# Clock wires as global route times them, from the tree's first step
# Global route times the top's clock wires at 1.2 to 1.8 times the M5 estimate by which the
# tree builder places and balances its buffers (run 17's probe on run 16's globally routed
# top), so the builder's long west and east nets ended late: on attempt 4 of run 17 the
# registers spread from 698 to 841 ps at SS at global route, and the u_req_in registers that
# capture the request inputs came 31 ps after the mean on average, which took about 1,800 delay
# cells by the request pins. Built on clock wires at 1.5 times M5's resistance, the same tree
# spread from 708 to 807 ps at global route, with those registers 4 ps before the mean (run 18's
# probe). post_cts_top.tcl keeps the same estimate for the repair.
set_wire_rc -clock -resistance [expr {1.5 * 1.93005e-02}] -capacitance 1.71593e-01

source [file join [file dirname [info script]] clone_clock_gates.tcl]
source [file join [file dirname [info script]] pre_cts.tcl]

set block [ord::get_db_block]

# Registers that drive output ports join the port branch
# Sign-off's port window covers the launching registers too.
foreach clock_port $::env(KVC_PORT_CLOCKS) {
  set clock_net [[$block findBTerm $clock_port] getNet]
  set port_clock [$block findNet kvc_port_$clock_port]
  if {$port_clock eq "NULL"} {
    continue
  }
  set launching {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [string match scan_out* [$bterm getName]]
        || [$bterm getNet] eq "NULL"} {
      continue
    }
    set nets [list [list [$bterm getNet] 0]]
    while {[llength $nets] > 0} {
      set nets [lassign $nets entry]
      lassign $entry net depth
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
          continue
        }
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin ne "NULL"} {
          if {[$clock_pin getNet] eq $clock_net} {
            lappend launching $inst
          }
        } elseif {$depth < 3} {
          foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
              lappend nets [list [$input getNet] [expr {$depth + 1}]]
            }
          }
        }
      }
    }
  }
  set launching [lsort -unique $launching]
  foreach inst $launching {
    [$inst findITerm CLK] disconnect
    [$inst findITerm CLK] connect $port_clock
  }
  puts "pre_cts_top: [llength $launching] registers that drive output ports joined kvc_port_$clock_port"
}
