set design scan_slice
set build build/slice
set sdc constraints/slice/func.sdc

source flow/lib/platform.tcl
set macro_lefs {}
set macro_libs {}
foreach macro {fakeram7_256x256 fakeram_256x64} {
  lappend macro_lefs $lef_dir/$macro.lef
  dict lappend macro_libs ss $lib_dir/$macro.lib
  dict lappend macro_libs ff $lib_dir/$macro.lib
}

# the lane is hardened once and placed four times from its abstract
lappend macro_lefs build/lane/views/scan_lane.lef
dict lappend macro_libs ss build/lane/views/scan_lane_ss.lib
dict lappend macro_libs ff build/lane/views/scan_lane_ff.lib

# floorplan
set core_margin 1.08
set strip_height 130.0
set lane_gap 10.0
set station_band 20.0
set pin_channel 20.0
set centre_gap 30.0
set pair_gap 10.0
set halo 2.0
# stacked memories need a gap, or a memory's lowest pin lies within M4 spacing of the memory below
set macro_gap 1.08
set place_density 0.5
set pin_layer M3
set east_pin_layer M4
set pin_pitch 0.324

# routing and scan
set min_layer M2
set max_layer M7
set scan_chains 4
