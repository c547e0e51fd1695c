# Flat timing of kvc_top and its four slices in one mode at one corner

proc item {status name figure} {
  puts [format "%-4s  %-34s %s" $status $name $figure]
}

proc ns {value} {
  return [format %.3f [expr {$value * 1e9}]]
}

# Where a pin lies: the slice instance that holds it, or the top
proc region {pin_name slices} {
  foreach slice $slices {
    if {[string match $slice/* $pin_name]} {
      return $slice
    }
  }
  return top
}

proc path_line {path_end slices} {
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [$path_end pin]]
  return [format "%8s ns  %-10s %-10s %s -> %s" [ns [$path_end slack]] \
    [region $start $slices] [region $end $slices] $start $end]
}

# Loads on the net of a driver pin or input port
proc load_count {name} {
  if {[get_pins -quiet $name] ne ""} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    return -1
  }
  if {$net eq "" || $net eq "NULL"} {
    return 0
  }
  return [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
}

# Netlist, and with an estimate its parasitics, from one level's database (in OpenROAD)
if {$::env(KVC_STEP) eq "netlist"} {
  foreach library $::env(KVC_LIBS) {
    read_liberty $library
  }
  read_db $::env(KVC_ODB)

  # Taps, fill and other cells without signal pins or timing are left out, as in the flow's final netlist
  set physical_only {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set signal_pins 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          incr signal_pins
        }
      }
      set type [$master getType]
      if {$signal_pins == 0 || $type in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
        lappend physical_only [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_only $::env(KVC_NETLIST)

  if {$::env(KVC_ESTIMATE)} {
    source $::env(KVC_WIRE_RC)
    estimate_parasitics -placement -spef_file $::env(KVC_SPEF)
  }
  puts "flat_timing: netlist written"
  exit 0
}

set mode $::env(KVC_MODE)
set corner $::env(KVC_CORNER)
set session "$mode, $corner"
set estimate $::env(KVC_ESTIMATE)
set out $::env(KVC_OUT)
set summary [open $out/summary_${mode}_$corner.txt w]
puts $summary "mode $mode, corner $corner[expr {$estimate ? ", estimated parasitics, ideal clocks" : ""}]"

# Design
foreach library $::env(KVC_LIBS) {
  read_liberty $library
}
read_verilog $::env(KVC_TOP_NETLIST)
read_verilog $::env(KVC_SLICE_NETLIST)
link_design kvc_top

set slices {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq "kvc_slice"} {
    lappend slices [get_full_name $cell]
  }
}
set slices [lsort $slices]
set leaves {}
foreach slice $slices {
  lappend leaves [llength [get_cells $slice/*]]
}
if {[llength $slices] != 4 || 0 in $leaves} {
  item FAIL "slices ($session)" "[llength $slices] kvc_slice instances ($slices) with $leaves cells, expected 4 netlists"
  exit 1
}
item INFO "slices ($session)" "[join $slices {, }] linked as netlists, $leaves cells"

# Parasitics, the top's and the slice's once for each copy
# Each SPEF is read exactly once, before the constraints. Read twice with no timing
# update in between, OpenSTA adds the wire capacitance twice. The SDC sets the port
# loads before it first asks for an arrival, so the reduced nets see them.
read_spef $::env(KVC_TOP_SPEF)
foreach slice $slices {
  read_spef -path $slice $::env(KVC_SLICE_SPEF)
}

# Constraints of the top in this session's mode
# The port budgets are set against the top's mean clock arrival (the constraints' at_mean_arrival,
# from the sign-off command's SDC helper), which takes its registers from all_registers and
# leaves out blocks and SRAMs. With the slices linked as netlists, their flip-flops would count
# too: run 23's flat sessions took a slice flip-flop 14.4 ps earlier than the top's own mean as
# the reference, and read every input port's hold 14.4 ps worse than the top's own timing. While
# the constraints are read, all_registers answers with the top's own registers only.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built [expr {!$estimate}]
set ::kvc_flat_slices $slices
rename ::sta::all_registers ::sta::kvc_all_registers
proc ::sta::all_registers {args} {
  set found {}
  foreach object [::sta::kvc_all_registers {*}$args] {
    set name [get_full_name $object]
    if {[region $name $::kvc_flat_slices] ne "top"} {
      continue
    }
    set instance [expr {"-cells" in $args ? $object : [$object instance]}]
    if {[string match fake* [get_property $instance ref_name]]} {
      continue
    }
    lappend found $object
  }
  return $found
}
read_sdc $::env(KVC_SDC)
rename ::sta::all_registers {}
rename ::sta::kvc_all_registers ::sta::all_registers

# The slice's SRAMs have a typical view only. The slice's own constraints derate
# them by 10%, and the top's constraints do not see them, so the derate is set here.
set typical_only [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only
set_operating_conditions -analysis_type on_chip_variation

# Drivers without loads (open scan inputs, unused SRAM bits, the tree's dummy loads) need no parasitics
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
set idle 0
set section ""
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} {
    continue
  }
  set name [string trim $line]
  if {$name eq "" || $section eq ""} {
    continue
  }
  if {$section eq "unannotated" && [load_count $name] == 0} {
    incr idle
  } else {
    lappend unannotated "$name ($section)"
  }
}
if {[regexp {^Found} [lindex [split [string trim $annotation] "\n"] 0]] == 0} {
  item FAIL "parasitics ($session)" "no annotation report"
} elseif {[llength $unannotated] > 0} {
  item FAIL "parasitics ($session)" "[llength $unannotated] loaded drivers not or partly annotated: [join [lrange $unannotated 0 2] {, }]"
} else {
  item INFO "parasitics ($session)" "every loaded driver annotated, $idle drivers without loads"
}

# Slack
set checks [expr {$corner eq "slow" ? {max min} : {min}}]
foreach check $checks {
  set type [expr {$check eq "max" ? "setup" : "hold"}]
  set wns [sta::worst_slack_cmd $check]
  set tns [sta::total_negative_slack_cmd $check]
  set figure "WNS [ns $wns] ns, TNS [ns $tns] ns"
  item [expr {$wns >= 0 ? "PASS" : "FAIL"}] "$type ($session)" $figure
  puts $summary "$type WNS [ns $wns] ns, TNS [ns $tns] ns"

  report_checks -path_delay $check -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $out/${type}_${mode}_$corner.rpt

  puts $summary "  worst paths (slack, start and end region, start, end):"
  foreach path [find_timing_paths -path_delay $check -group_path_count 10 -sort_by_slack] {
    puts $summary "  [path_line $path $slices]"
  }

  # Paths across each slice's boundary: requests in, results out, and the scan pins
  puts $summary "  worst path across each slice boundary:"
  foreach slice $slices {
    set groups [dict create into {} out_of {} scan {}]
    foreach pin [get_pins $slice/*] {
      set name [string range [get_full_name $pin] [string length $slice/] end]
      if {$name eq "core_clk"} {
        continue
      } elseif {[string match scan_* $name]} {
        dict lappend groups scan $pin
      } elseif {[get_property $pin direction] eq "input"} {
        dict lappend groups into $pin
      } else {
        dict lappend groups out_of $pin
      }
    }
    dict for {group pins} $groups {
      set paths [find_timing_paths -path_delay $check -through $pins -group_path_count 1 -sort_by_slack]
      if {[llength $paths] == 0} {
        item FAIL "$type $group $slice ($session)" "no timed path through [llength $pins] pins"
        continue
      }
      puts $summary [format "  %-10s %-6s %s" $slice $group [path_line [lindex $paths 0] $slices]]
      report_checks -path_delay $check -through $pins -format full_clock_expanded -digits 1 \
        >> $out/${type}_${mode}_${corner}_boundary.rpt
    }
  }
}

# Hold list for the top's last ECO round (--hold-list): each hold endpoint under the target,
# with the top's pin where a delay cell would go. That is the endpoint when it lies in the
# top, and the slice's input pin that the path enters by when it lies in a slice. A path
# wholly inside one slice gets '-': the top cannot mend it.
if {[info exists ::env(KVC_HOLD_LIST)] && $::env(KVC_HOLD_LIST) ne ""} {
  set target $::env(KVC_HOLD_LIST)
  set list_name $out/hold_list_${mode}_$corner.txt
  set fh [open $list_name w]
  set entries 0
  # -slack_max is in the constraints' unit (ps); a path end's slack is in seconds
  foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                      -slack_max $target -sort_by_slack] {
    set end [get_full_name [$path_end pin]]
    set slack [format %.1f [expr {[$path_end slack] * 1e12}]]
    set end_region [region $end $slices]
    set load ""
    if {$end_region eq "top"} {
      set load $end
    } else {
      # Pins from the endpoint back to the start: the first outside the slice drives the
      # top net that enters it
      set outside ""
      foreach pin [[$path_end path] pins] {
        if {[region [get_full_name $pin] $slices] ne $end_region} {
          set outside $pin
          break
        }
      }
      if {$outside ne ""} {
        set net [get_nets -quiet -of_objects $outside]
        if {$net eq ""} {
          set net [get_nets -quiet [get_full_name $outside]]
        }
        foreach pin [get_pins -quiet -of_objects $net] {
          set name [get_full_name $pin]
          if {[$pin is_hierarchical] && [string match $end_region/* $name] \
                && [string first / [string range $name [string length $end_region/] end]] < 0} {
            set load $name
          }
        }
        if {$load eq ""} {
          item FAIL "hold list ($session)" "no input pin of $end_region on the net of [get_full_name $outside] ($end)"
          set load "?"
        }
      } else {
        set load "-"
      }
    }
    puts $fh [list $load $slack $end]
    incr entries
  }
  close $fh
  item INFO "hold list ($session)" "$entries endpoints under $target ps in [file tail $list_name]"
}

close $summary
puts "flat_timing: corner done"
