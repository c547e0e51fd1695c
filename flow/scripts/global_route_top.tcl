# Global-route congestion check of a placed kvc_top or kvc_slice
#
#   KVC_GRT_ODB=.../3_place.odb KVC_GRT_DIR=out [KVC_GRT_MAX_LAYER=M6] [NUM_CORES=4] \
#     openroad -exit -no_splash flow/scripts/global_route_top.tcl

foreach name {KVC_GRT_ODB KVC_GRT_DIR} {
  if {![info exists ::env($name)]} {
    error "global_route_top: $name is not set"
  }
}
set max_layer M7
if {[info exists ::env(KVC_GRT_MAX_LAYER)]} {
  set max_layer $::env(KVC_GRT_MAX_LAYER)
}
set out $::env(KVC_GRT_DIR)
file mkdir $out

set threads 4
if {[info exists ::env(NUM_CORES)]} {
  set threads $::env(NUM_CORES)
}
set_thread_count $threads
read_db $::env(KVC_GRT_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# Layers as in the platform's fastroute.tcl
set_global_routing_layer_adjustment M2-$max_layer 0.25
set_routing_layers -clock M4-$max_layer
set_routing_layers -signal M2-$max_layer

# The flow runs 30 congestion iterations, which take 20 minutes or more on the
# top. KVC_GRT_ITERATIONS trades the remaining overflow against run time.
set iterations 30
if {[info exists ::env(KVC_GRT_ITERATIONS)]} {
  set iterations $::env(KVC_GRT_ITERATIONS)
}
global_route \
  -congestion_report_file $out/congestion.rpt \
  -congestion_iterations $iterations \
  -allow_congestion \
  -verbose

write_db $out/routed.odb
write_def $out/routed.def

# GCell usage
# The grid holds capacity and usage per routing layer after global_route.
# Overflow is counted per GCell as usage above capacity.
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "global_route_top: the block has no GCell grid after global_route"
}
set xs [$grid getGridX]
set ys [$grid getGridY]
set die [$block getDieArea]
lappend xs [$die xMax]
lappend ys [$die yMax]
set columns [expr {[llength $xs] - 1}]
set rows [expr {[llength $ys] - 1}]

set routing_layers {}
set in_range 0
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  if {[$layer getName] eq "M2"} {
    set in_range 1
  }
  if {$in_range} {
    lappend routing_layers $layer
  }
  if {[$layer getName] eq $max_layer} {
    break
  }
}

set dump [open $out/gcells.txt w]
puts $dump "# dbu $dbu columns $columns rows $rows"
puts $dump "# x0 y0 x1 y1 layer capacity usage (dbu, tracks)"
puts [format "%-6s %10s %10s %10s %8s" layer capacity usage overflow gcells]
set total_capacity 0
set total_usage 0
set total_overflow 0
foreach layer $routing_layers {
  set name [$layer getName]
  set capacity_sum 0
  set usage_sum 0
  set overflow_sum 0
  set overflow_cells 0
  for {set col 0} {$col < $columns} {incr col} {
    set x0 [lindex $xs $col]
    set x1 [lindex $xs [expr {$col + 1}]]
    for {set row 0} {$row < $rows} {incr row} {
      set capacity [expr {round([$grid getCapacity $layer $col $row])}]
      set usage [expr {round([$grid getUsage $layer $col $row])}]
      incr capacity_sum $capacity
      incr usage_sum $usage
      if {$usage > $capacity} {
        incr overflow_sum [expr {$usage - $capacity}]
        incr overflow_cells
      }
      if {$capacity > 0 || $usage > 0} {
        puts $dump "$x0 [lindex $ys $row] $x1 [lindex $ys [expr {$row + 1}]] $name $capacity $usage"
      }
    }
  }
  puts [format "%-6s %10d %10d %10d %8d" $name $capacity_sum $usage_sum $overflow_sum $overflow_cells]
  incr total_capacity $capacity_sum
  incr total_usage $usage_sum
  incr total_overflow $overflow_sum
}
close $dump
puts [format "%-6s %10d %10d %10d" total $total_capacity $total_usage $total_overflow]
