source flow/lib/platform.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(OUT)
file mkdir $out

foreach lib [cell_libs [string toupper $corner]] {
  read_liberty $lib
}
foreach macro {fakeram7_256x256 fakeram_256x64 fakeram_256x128 fakeregfile_64x64} {
  read_liberty $lib_dir/$macro.lib
}

# the layout's clock tree is timed as built, and the port budgets count from its mean arrival
set ::clock_tree_built 1

# the lane netlist gives the module that the slice netlist instantiates four times; the model level reads the
# lane's Liberty in its place, as the slice's own timing does
if {$::env(LEVEL) eq "flat"} {
  read_verilog $::env(LANE_NETLIST)
  read_verilog $::env(SLICE_NETLIST)
  link_design scan_slice
  set lanes [get_cells -filter "ref_name == scan_lane" *]
  if {[llength $lanes] != 4} {
    error "expected four lanes in the slice netlist, found [llength $lanes]"
  }
  read_spef $::env(SLICE_SPEF)
  foreach lane $lanes {
    read_spef -path [get_full_name $lane] $::env(LANE_SPEF)
  }
  read_sdc constraints/slice/$mode.sdc
  # the lane's memories are typical-only too, which the slice constraints cannot name while the lane is a macro
  set lane_memories [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
  set_timing_derate -cell_delay -early 0.90 $lane_memories
  set_timing_derate -cell_delay -late 1.10 $lane_memories
} elseif {$::env(LEVEL) eq "model"} {
  read_liberty $::env(LANE_LIBERTY)
  read_verilog $::env(SLICE_NETLIST)
  link_design scan_slice
  set lanes [get_cells -filter "ref_name == scan_lane" *]
  if {[llength $lanes] != 4} {
    error "expected four lanes in the slice netlist, found [llength $lanes]"
  }
  read_spef $::env(SLICE_SPEF)
  read_sdc constraints/slice/$mode.sdc
} else {
  read_verilog $::env(LANE_NETLIST)
  link_design scan_lane
  read_spef $::env(LANE_SPEF)
  read_sdc constraints/lane/$mode.sdc
  set lanes {}
}

# summary by check
set file [open $out/${mode}_${corner}.txt w]
foreach {check delay} {setup max hold min} {
  puts $file [format "%s_wns_ps %.1f" $check [worst_slack -$delay]]
  puts $file [format "%s_tns_ps %.1f" $check [total_negative_slack -$delay]]
}

# worst slack through every lane port, for the budget report
proc through_slack {pin delay} {
  set ends [find_timing_paths -through $pin -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    return none
  }
  return [format "%.1f" [expr {[[lindex $ends 0] slack] * 1e12}]]
}

# a lane input that the top ties to a constant has no path in the flat design
proc tied {pin} {
  set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $drivers] != 1} {
    return 0
  }
  return [string match TIE* [get_property [get_cells -of_objects $drivers] ref_name]]
}

if {$lanes eq {}} {
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name eq "clk"} continue
    puts $file "port lane $name setup [through_slack $port max] hold [through_slack $port min]"
  }
} else {
  foreach lane $lanes {
    set instance [get_full_name $lane]
    foreach pin [get_pins -of_objects $lane] {
      set name [get_name $pin]
      if {$name eq "clk"} continue
      if {[tied $pin]} {
        puts $file "port $instance $name setup tied hold tied"
        continue
      }
      puts $file "port $instance $name setup [through_slack $pin max] hold [through_slack $pin min]"
    }
  }
}
close $file

report_checks -path_delay max -group_path_count 5 -digits 1 > $out/${mode}_${corner}_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out/${mode}_${corner}_hold.rpt
