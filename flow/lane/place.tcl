source flow/lane/setup.tcl
source flow/lib/open.tcl
source flow/lib/scan.tcl

read_db $build/2_floorplan.odb
read_constraints $sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use

log_step "global placement"
global_placement -skip_io -density $place_density -timing_driven -routability_driven

set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend chains [list "scan_in\[$chain\]" "scan_out\[$chain\]" clk]
}
log_step "scan chains"
stitch_scan_chains $chains $build/scan_chains.rpt

source flow/lib/place.tcl
