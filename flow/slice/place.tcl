source flow/slice/setup.tcl
source flow/lib/open.tcl
source flow/lib/scan.tcl

read_db $build/2_floorplan.odb
read_constraints $sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use

log_step "global placement"
global_placement -skip_io -density $place_density -timing_driven -routability_driven

# chains 32 to 34 take the core flops of the top, chain 35 the apb flops
log_step "scan chains"
set chains {}
foreach chain {32 33 34} {
  lappend chains [list "scan_in\[$chain\]" "scan_out\[$chain\]" clk]
}
lappend chains [list "scan_in\[35\]" "scan_out\[35\]" apb_pclk]
stitch_scan_chains $chains $build/scan_chains.rpt

source flow/lib/place.tcl
