set design scan_lane
set build build/lane
set sdc constraints/lane/func.sdc

source flow/lib/platform.tcl
set macro_lefs {}
set macro_libs {}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_64x64} {
  lappend macro_lefs $lef_dir/$macro.lef
  foreach corner {ss ff tt} {
    dict lappend macro_libs $corner $lib_dir/$macro.lib
  }
}

# floorplan
set utilization 0.56
set utilization_tolerance 0.02
set core_margin 1.08
set aspect_ratio 2.0
# the routed lane of run lane-route-3 had 29% more cell area than its scan netlist; 25% keeps the outline inside
# its 42,400 um2 goal
set repair_allowance 0.25
set bank_rows 2
set pin_channel 20.0
set min_spine 21.0
set bottom_channel 6.0
set macro_gap 1.08
set halo 2.0
set place_density 0.5
set pin_layer M3
set pin_pitch 0.324

# routing and scan
set min_layer M2
set max_layer M6
set supply_pin_layer M6
set scan_chains 8
