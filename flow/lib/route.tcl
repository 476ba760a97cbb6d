set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

log_step "global route"
global_route -guide_file $build/route.guide -congestion_iterations 50 \
  -congestion_report_file $build/congestion.rpt -verbose

# Repair on global-route parasitics. The resizer routes the nets that it changes itself, incrementally, while it
# works on global-route parasitics, so only the legalization after each repair is wrapped in an incremental route of
# its own. Wrapped around the repairs as well, the router stopped setup repair on an edge usage of 65535
# (GRT-0228) in the lane's and the slice's route stages (runs lane-route-5 and slice-route-4).
log_step "repair after global route"
estimate_parasitics -global_routing
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
# a trial route of a netlist far from timing may leave setup to the ECO stage (SETUP_REPAIR=0)
if {![info exists ::env(SETUP_REPAIR)] || $::env(SETUP_REPAIR)} {
  repair_timing -setup -repair_tns $setup_repair_tns -setup_margin $setup_margin
}
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
detailed_placement
# The incremental route may end with overflow and report it, rather than stop the stage: in run slice-route-6 it
# stopped on GRT-0116 after 16 hold buffers and a legalization that moved no cell more than 10.7 um, and left no
# database to find the congested places on. The report is read before detailed routing starts.
global_route -end_incremental -allow_congestion -congestion_report_file $build/congestion_repair.rpt

estimate_parasitics -global_routing
set report $build/grt_timing.rpt
tee -quiet -file $report {report_worst_slack -max -digits 1}
tee -quiet -append -file $report {report_tns -digits 1}
tee -quiet -append -file $report {report_worst_slack -min -digits 1}
tee -quiet -append -file $report {report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1}
tee -quiet -append -file $report {report_checks -path_delay min -group_path_count 5 -digits 1}
write_db $build/5_1_grt.odb

