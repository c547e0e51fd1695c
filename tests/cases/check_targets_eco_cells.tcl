# A slice with cells named as hold repair and the ECOs name theirs, for the hold-buffer count of scripts/check_targets.sh
#
#   KVC_IN=3_place.odb KVC_OUT=flow.odb KVC_ECO=flow openroad -exit -no_init -no_splash check_targets_eco_cells.tcl
#   KVC_IN=flow.odb KVC_OUT=revb.odb KVC_ECO=revb openroad -exit -no_init -no_splash check_targets_eco_cells.tcl

read_db $::env(KVC_IN)
set block [ord::get_db_block]

# flow: 2 ECO hold cells, 1 ECO transition buffer and 1 cell of the flow's hold repair;
# threshold5 is none
set cells(flow) {
  kvc_eco_hold_11 HB1xp67_ASAP7_75t_R
  u_way0/kvc_eco_hold_23 HB1xp67_ASAP7_75t_R
  kvc_eco_slew_1402 BUFx4_ASAP7_75t_SL
  hold900001 HB1xp67_ASAP7_75t_R
  u_way0/threshold5 BUFx2_ASAP7_75t_R
}
# revb, on the flow case and against it: 2 ECO hold cells (hold900002 is hold repair that the
# ECO ran), 1 ECO transition buffer, and 1 other ECO buffer named as the flow's repair names its own
set cells(revb) {
  kvc_revb_hold_17 HB1xp67_ASAP7_75t_R
  hold900002 HB1xp67_ASAP7_75t_R
  kvc_revb_port_1 BUFx4_ASAP7_75t_L
  wire900003 BUFx2_ASAP7_75t_R
}
if {![info exists cells($::env(KVC_ECO))]} {
  error "KVC_ECO must be flow or revb"
}

foreach {name master_name} $cells($::env(KVC_ECO)) {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no $master_name in the libraries"
  }
  if {[$block findInst $name] ne "NULL"} {
    error "$name is already in the database"
  }
  odb::dbInst_create $block $master $name
  puts "added $name $master_name"
}
write_db $::env(KVC_OUT)
