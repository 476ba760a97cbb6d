source flow/lane/setup.tcl
source flow/lib/open.tcl

read_db $build/5_1_grt.odb
set ::clock_tree_built 1
read_constraints $sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use

set min_clock_layer M4
source flow/lib/finish.tcl

# the ECO repair on the extracted parasitics, in the same session
set setup_margin 0
set hold_margin 8
set setup_repair_tns 50
set routing_adjustments {M2 0.5 M3 0.4 M4 0.25 M5 0.25 M6 0.25}
set clock_eco flow/lane/clock_eco.tcl
source flow/lib/eco.tcl
