# SRAM clock pins off the root before the tree is built
# The tree builder gives macro clock pins a tree of their own, balanced apart from the
# registers; we hang them on register leaves after the tree instead (post_cts.tcl).
set ::kvc_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    continue
  }
  lappend ::kvc_sram_clocks [$inst getName]
  $pin disconnect
}
puts "pre_cts: [llength $::kvc_sram_clocks] SRAM clock pins taken off the root"
