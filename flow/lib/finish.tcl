# fill goes in ahead of detailed routing, so the router sees every cell; asap7 has no antenna rules
log_step "fill"
set fill_cells {}
foreach flavour {L R SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_cells
global_connect
check_placement

log_step "detailed route"
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
# the trial lane had 8 spacing markers on M4 left after the fourth iteration and none removed in 23 more, so the
# router stops after 12; what is left goes to the ECO stage
detailed_route -output_drc $build/route_drc.rpt -droute_end_iter 12 -save_guide_updates -verbose 1
write_db $build/5_2_route.odb

source flow/lib/views.tcl
