# Scan output nets renamed apart from their ports (kvc_top)
#
# The tree stage puts a buffer between each scan_out port and its chain. At the top, a
# slice's chain ends on a net that kept the port's name, so the written netlist joined it to
# the port again through that buffer. Run 11's sign-off found the loop in structure and
# equivalence, and flat timing found it on every slice chain. The names change here, on the
# routed database, and no wire moves.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

set block [ord::get_db_block]
set ports [dict create]
foreach bterm [$block getBTerms] {
  dict set ports [string map {\\ ""} [$bterm getName]] $bterm
}

set renamed 0
foreach net [$block getNets] {
  set name [string map {\\ ""} [$net getName]]
  if {![dict exists $ports $name]} {
    continue
  }
  set port_net [[dict get $ports $name] getNet]
  if {$port_net ne "NULL" && [$port_net getId] == [$net getId]} {
    continue
  }
  $net rename kvc_chain_[regsub -all {[^A-Za-z0-9]} $name _]
  incr renamed
}
puts "port_nets: $renamed nets renamed"

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
