# Scan flip-flops in place of the plain ones

# Every DFFHQNx1..3 becomes the SDFHx1..3 of the same threshold voltage. Both have
# only QN, so the function is unchanged. SE goes to scan_en, and SI takes the
# flop's own QN until the chains are stitched after placement, so a flop holds
# its value in shift.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavor]} {
    continue
  }
  set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_${flavor}]
  if {$scan_master eq "NULL"} {
    error "scan_replace: no SDFHx${drive}_ASAP7_75t_${flavor} for [$inst getName]"
  }

  set name [$inst getName]
  set data [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  [$scan_flop findITerm D] connect $data
  [$scan_flop findITerm CLK] connect $clock
  [$scan_flop findITerm SE] connect $scan_enable
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block ${name}_qn]
  }
  [$scan_flop findITerm QN] connect $output
  [$scan_flop findITerm SI] connect $output
  incr swapped
}

# Every flop must now be a scan flop
foreach inst [$block getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]]} {
    error "scan_replace: [$inst getName] ([[$inst getMaster] getName]) has no scan equivalent"
  }
}
puts "scan_replace: $swapped flip-flops replaced by SDFH"
