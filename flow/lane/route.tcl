source flow/lane/setup.tcl
source flow/lib/open.tcl

read_db $build/4_cts.odb
set ::clock_tree_built 1
read_constraints $sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use

# extraction took 12 ps of hold from the global-route figure (run lane-route-2), and the slice takes a few more
set setup_margin 0
set hold_margin 16
# setup repair here is slow, so it works on the worst half of the failing endpoints
set setup_repair_tns 50
set min_clock_layer M4
set routing_adjustments {M2 0.5 M3 0.4 M4 0.25 M5 0.25 M6 0.25}
source flow/lib/route.tcl
