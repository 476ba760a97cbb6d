# scan_en is left free while the design is repaired, or it gets no buffer tree, and is held again for timing repair
log_step "design repair"
unset_case_analysis [get_ports scan_en]
buffer_ports
estimate_parasitics -placement
repair_design
detailed_placement
set_case_analysis 0 [get_ports scan_en]

# ci places without timing repair, which takes most of the stage
if {$::env(TIMING_REPAIR)} {
  estimate_parasitics -placement
  log_step "timing repair"
  repair_timing -setup -repair_tns 100
  detailed_placement
}

log_step "checks and reports"
check_placement -verbose

estimate_parasitics -placement
set report $build/place_timing.rpt
tee -quiet -file $report {report_worst_slack -max -digits 1}
tee -quiet -append -file $report {report_tns -digits 1}
tee -quiet -append -file $report {report_worst_slack -min -digits 1}
tee -quiet -append -file $report {report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1}
tee -quiet -file $build/place_cells.rpt {report_cell_usage}
set flavours {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> flavour]} {
    dict incr flavours $flavour
  }
}
set file [open $build/place_cells.rpt a]
puts $file "\nCells by threshold flavour: $flavours"
close $file
tee -quiet -file $build/place_design.rpt {report_design_area}

write_db $build/3_place.odb

tee -variable unconstrained {check_setup -verbose}
if {[string trim $unconstrained] ne ""} {
  error "check_setup is not clean"
}
