# Abstract and timing view of the slice for one corner

# One corner is loaded a session: with several, every view gets the slow
# clock-to-output. The constraints are read without port drivers, which
# write_timing_model would otherwise count into every arc.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set ::kvc_port_drivers 0
if {$::env(KVC_VIEWS_FROM) eq "final"} {
  read_db $::env(RESULTS_DIR)/6_final.odb
  set ::clock_tree_built 1
  read_sdc $::env(KVC_SDC)
  read_spef $::env(RESULTS_DIR)/6_final.spef
} elseif {$::env(KVC_VIEWS_FROM) eq "grt"} {
  read_db $::env(RESULTS_DIR)/5_1_grt.odb
  set ::clock_tree_built 1
  read_sdc $::env(KVC_SDC)
  source $::env(LAYER_PARASITICS_FILE)
  estimate_parasitics -global_routing
} else {
  read_db $::env(RESULTS_DIR)/3_place.odb
  read_sdc $::env(KVC_SDC)
  source $::env(LAYER_PARASITICS_FILE)
  estimate_parasitics -placement
}

set corner $::env(CORNERS)
write_timing_model -library_name $::env(DESIGN_NAME)_$corner \
  $::env(KVC_VIEWS)/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(KVC_VIEWS)/$::env(DESIGN_NAME).lef
}
