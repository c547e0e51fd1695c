# A buffer at each SRAM and register file clock pin
# The SRAMs' own branch leaves up to four 25 fF clock pins on one leaf buffer, at up to
# 160 ps of slew. A buffer two microns outside each pin drives it alone.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffered 0
set pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in $::env(KVC_MACRO_CLOCK_PINS)} {
      lappend pins $iterm
    }
  }
}
foreach iterm $pins {
  set inst [$iterm getInst]
  set net [$iterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] <= 2} {
    continue
  }
  lassign [$iterm getAvgXY] found pin_x pin_y
  set box [$inst getBBox]
  set offset [expr {2 * $dbu}]
  if {$pin_x < ([$box xMin] + [$box xMax]) / 2} {
    set offset [expr {-$offset}]
  }
  set name [regsub -all {[^A-Za-z0-9]} "[$inst getName]_[[$iterm getMTerm] getName]" _]
  insert_buffer -buffer_cell $::env(KVC_MACRO_CLOCK_BUFFER) -load_pins [list "[$inst getName]/[[$iterm getMTerm] getName]"] \
    -location [list [expr {($pin_x + $offset) / double($dbu)}] [expr {$pin_y / double($dbu)}]] \
    -buffer_name kvc_clkbuf_$name -net_name kvc_clk_$name
  incr buffered
}
puts "macro_clock_buffers: $buffered clock pins buffered"
