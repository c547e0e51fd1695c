# kvc_top's tree preparation: gates cloned by their registers, then the shared steps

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
