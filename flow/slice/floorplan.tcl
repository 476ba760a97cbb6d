source flow/slice/setup.tcl
source flow/lib/open.tcl
source flow/lib/scan.tcl
source flow/lib/floorplan.tcl

read_verilog $build/1_synth.v
link_design $design
read_constraints $sdc

# abc buffers for its own load model; placement buffers again from the layout
remove_buffers

log_step "scan swap"
set swapped [swap_scan_flops scan_en]
puts "scan flops: $swapped"

# four lanes in a row above the top strip
set lanes [instances_of scan_lane]
set staging [instances_of fakeram7_256x256]
set reorder [instances_of fakeram_256x64]
lassign [master_size [lindex $lanes 0]] lane_width lane_height
lassign [master_size [lindex $staging 0]] staging_width staging_height
lassign [master_size [lindex $reorder 0]] reorder_width reorder_height

set width [expr {4 * $lane_width + 3 * $lane_gap}]
set height [expr {$strip_height + $lane_height}]
set width [expr {ceil($width / 0.054) * 0.054}]
set height [expr {ceil($height / 0.27) * 0.27}]
set die_width [expr {$width + 2 * $core_margin}]
set die_height [expr {$height + 2 * $core_margin}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $width}] [expr {$core_margin + $height}]] -site $site
source $platform_dir/openRoad/make_tracks.tcl
puts [format "outline: %.3f x %.3f um" $die_width $die_height]

set left $core_margin
set top [expr {$core_margin + $height}]
set lane_bottom [track_below [expr {$top - $lane_height}]]
# the pitch is rounded down to a common multiple of the site (0.054 um) and the grid that place_macro snaps to
# (0.036 um), so that no channel grows past its width
set lane_pitch [expr {floor(($lane_width + $lane_gap) / 0.108) * 0.108}]
set index 0
foreach lane $lanes {
  set x [expr {$left + $index * $lane_pitch}]
  place_macro -macro_name [$lane getName] -location [list $x $lane_bottom] -orientation R0
  incr index
}

# staging: slot 0 in the two pairs west of the centre, slot 1 in the two east; the reorder block in the centre
set centre [expr {$die_width / 2}]
set row_top [expr {$lane_bottom - $station_band}]
set pair_width [expr {2 * $staging_width + $pin_channel}]
set reorder_width_total [expr {2 * $reorder_width + $pin_channel}]
set inner [expr {$reorder_width_total / 2 + $centre_gap}]
set pair_starts [list \
  [expr {$centre - $inner - 2 * $pair_width - $pair_gap}] \
  [expr {$centre - $inner - $pair_width}] \
  [expr {$centre + $inner}] \
  [expr {$centre + $inner + $pair_width + $pair_gap}]]
set y [track_below [expr {$row_top - $staging_height}]]
set index 0
foreach macro $staging {
  set start [lindex $pair_starts [expr {$index / 2}]]
  if {$index % 2} {
    place_macro -macro_name [$macro getName] -location [list [expr {$start + $staging_width + $pin_channel}] $y] -orientation R0
  } else {
    place_macro -macro_name [$macro getName] -location [list $start $y] -orientation MY
  }
  incr index
}

set index 0
foreach macro $reorder {
  set y [track_below [expr {$row_top - ($index / 2 + 1) * ($reorder_height + $macro_gap)}]]
  if {$index % 2} {
    place_macro -macro_name [$macro getName] -location [list [expr {$centre + $pin_channel / 2}] $y] -orientation R0
  } else {
    place_macro -macro_name [$macro getName] -location [list [expr {$centre - $pin_channel / 2 - $reorder_width}] $y] -orientation MY
  }
  incr index
}

# cells stay in the strip; the channels between lanes carry wires only
foreach row [[ord::get_db_block] getRows] {
  if {[[$row getBBox] yMax] > [[ord::get_db_block] micronsToDbu [expr {$lane_bottom - $halo}]]} {
    odb::dbRow_destroy $row
  }
}

log_step taps
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo -halo_width_y $halo

# pins: apb at the west end, each lane's test pins under its own scan pins, ingress and fetch at the centre, hits on
# the east edge
set apb_pins [concat apb_pclk apb_presetn [bus apb_paddr 0 15] apb_psel apb_penable apb_pwrite [bus apb_pwdata 0 31] \
  [bus apb_prdata 0 31] apb_pready apb_pslverr "scan_in\[35\]" "scan_out\[35\]"]
set end_pins [concat scan_en [bus scan_in 32 34] [bus scan_out 32 34]]
set centre_pins [concat [bus in_tdata 0 127] in_tvalid in_tlast in_tready clk rst_n req_tvalid req_tready \
  [bus req_tdata 0 63] [bus in_tdata 128 255]]
set apb_centre [expr {$left + 20}]
set end_centre [expr {$die_width - $core_margin - 20}]
place_pin_row $apb_pins south $apb_centre $pin_pitch
place_pin_row $end_pins south $end_centre $pin_pitch
place_pin_row $centre_pins south $centre $pin_pitch

# A lane's scan pins stand in two groups, chains 0 to 3 at its west end and 4 to 7 at its east end. Each group's
# ports stand below it, moved clear of the other rows by 1 um where they would meet one. With the ports of two lanes
# in one row under the second of them, lane 2's chain 2 ran 280 um to its port through four buffers (406 ps at SS in
# flat run flat-16), and the lane's budget for scan_out[2] read 68.6 ps optimistic in func mode and 78.4 ps in shift.
proc row_span {count centre pitch} {
  set half [expr {($count - 1) * $pitch / 2}]
  return [list [expr {$centre - $half}] [expr {$centre + $half}]]
}
set taken [list [row_span [llength $apb_pins] $apb_centre $pin_pitch] [row_span [llength $end_pins] $end_centre $pin_pitch] \
  [row_span [llength $centre_pins] $centre $pin_pitch]]
set block [ord::get_db_block]
foreach lane $lanes {
  regexp {([0-9]+)} [$lane getName] -> lane_index
  foreach {first last} {0 3 4 7} {
    set pins {}
    set sum 0.0
    foreach kind {scan_in scan_out} {
      for {set chain $first} {$chain <= $last} {incr chain} {
        lappend pins "$kind\[[expr {8 * $lane_index + $chain}]\]"
        lassign [[$lane findITerm "$kind\[$chain\]"] getAvgXY] found x y
        set sum [expr {$sum + [$block dbuToMicrons $x]}]
      }
    }
    set x [expr {$sum / [llength $pins]}]
    set half [expr {([llength $pins] - 1) * $pin_pitch / 2 + 1.0}]
    foreach span $taken {
      lassign $span low high
      if {$x + $half > $low && $x - $half < $high} {
        set west [expr {$low - $half}]
        set east [expr {$high + $half}]
        set x [expr {$x - $west < $east - $x ? $west : $east}]
      }
    }
    set x [expr {min(max($x, $left + $half), $die_width - $core_margin - $half)}]
    puts [format "lane %d chains %d to %d: ports centred at %.1f um" $lane_index $first $last $x]
    place_pin_row $pins south $x $pin_pitch
    lappend taken [row_span [llength $pins] $x $pin_pitch]
  }
}
place_pin_row [concat hit_tvalid hit_tready hit_tlast [bus hit_tdata 0 63]] east \
  [expr {$core_margin + $strip_height / 2}] $pin_pitch

log_step "power grid"
source flow/slice/pdn.tcl

log_step done
set_routing_layers -signal $min_layer-$max_layer
write_db $build/2_floorplan.odb
