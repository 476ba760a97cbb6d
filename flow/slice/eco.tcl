source flow/slice/setup.tcl
source flow/lib/open.tcl

read_db $build/5_4_finish.odb
set ::clock_tree_built 1
read_constraints $sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use

set setup_margin 0
set hold_margin 8
set setup_repair_tns 50
set min_clock_layer M4
set routing_adjustments {M2 0.5 M3 0.4 M4 0.25 M5 0.25 M6 0.25 M7 0.25}
source flow/lib/eco.tcl
