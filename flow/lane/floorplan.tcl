source flow/lane/setup.tcl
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

# outline from the cell and macro area
lassign [design_area] cell_area macro_area

set banks [instances_of fakeram_256x128]
set transitions [instances_of fakeram_256x64]
set symbols [instances_of fakeregfile_64x64]
lassign [master_size [lindex $banks 0]] bank_width bank_height
set bank_height_total [expr {$bank_rows * $bank_height}]
lassign [master_size [lindex $transitions 0]] transition_width transition_height
lassign [master_size [lindex $symbols 0]] symbol_width symbol_height

set site_width 0.054
set row_height 0.27
set core_area [expr {($cell_area * (1 + $repair_allowance) + $macro_area) / $utilization}]
set width [expr {max(4 * $bank_width + 2 * $pin_channel + $min_spine, sqrt($core_area / $aspect_ratio))}]
set width [expr {ceil($width / $site_width) * $site_width}]
set transition_rows [expr {([llength $transitions] + 1) / 2}]
set height [expr {max($core_area / $width, $bank_height_total + $transition_rows * $transition_height + ($bank_rows + $transition_rows) * $macro_gap + $bottom_channel)}]
set height [expr {ceil($height / $row_height) * $row_height}]
puts [format "outline: %.3f x %.3f um, cells %.0f um2, macros %.0f um2" $width $height $cell_area $macro_area]
set die_width [expr {$width + 2 * $core_margin}]
set die_height [expr {$height + 2 * $core_margin}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $width}] [expr {$core_margin + $height}]] -site $site
source $platform_dir/openRoad/make_tracks.tcl

# window banks: two rows of two face-to-face pairs at the top, the spine between the pairs
# A memory's lowest M4 pin sits at its bottom edge, so stacked memories abutting each other break M4 spacing
# (run lane-route-2); every memory that has another below it is raised by a gap.
set spine [expr {$width - 4 * $bank_width - 2 * $pin_channel}]
set left $core_margin
set right [expr {$core_margin + $width}]
set top [expr {$core_margin + $height}]
set columns [list \
  [list $left MY] \
  [list [expr {$left + $bank_width + $pin_channel}] R0] \
  [list [expr {$left + 2 * $bank_width + $pin_channel + $spine}] MY] \
  [list [expr {$left + 3 * $bank_width + 2 * $pin_channel + $spine}] R0]]
set index 0
foreach bank $banks {
  lassign [lindex $columns [expr {$index % 4}]] x orientation
  set y [track_below [expr {$top - $bank_height_total - $macro_gap + ($index / 4) * ($bank_height + $macro_gap)}]]
  place_macro -macro_name [$bank getName] -location [list $x $y] -orientation $orientation
  incr index
}

# transition table: face-to-face pairs in the lower east under the banks, the class select in their channel
set bank_bottom [track_below [expr {$top - $bank_height_total - $macro_gap}]]
set index 0
foreach macro $transitions {
  if {$index % 2} {
    set x [expr {$right - $transition_width}]
    set orientation R0
  } else {
    set x [expr {$right - 2 * $transition_width - $pin_channel}]
    set orientation MY
  }
  set y [track_below [expr {$bank_bottom - ($index / 2 + 1) * ($transition_height + $macro_gap)}]]
  place_macro -macro_name [$macro getName] -location [list $x $y] -orientation $orientation
  incr index
}

# symbol lists in the lower west, pins facing the decoder
set y [track_below [expr {($bank_bottom + $core_margin - $symbol_height) / 2}]]
place_macro -macro_name [[lindex $symbols 0] getName] -location [list $left $y] -orientation MY

log_step taps
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo -halo_width_y $halo

# pins on the bottom edge by link: test at the ends, command and status west, fill centre, hits east
set links [list \
  [concat cmd_valid cmd_ready [bus cmd_op 0 3] [bus cmd_data 0 63]] \
  [concat stat_idle stat_error [bus stat_code 0 3]] \
  [concat [bus fill_data 0 63] fill_valid fill_window clk rst_n fill_credit [bus fill_data 64 127]] \
  [concat hit_valid hit_ready hit_end [bus hit_data 0 63]]]
set group_gap 8
set pins {}
foreach link $links {
  lappend pins {*}$link {*}[lrepeat $group_gap {}]
}
place_pin_row [lrange $pins 0 end-$group_gap] south [expr {$die_width / 2}] $pin_pitch
set test_span [expr {8 * $pin_pitch}]
place_pin_row [concat scan_en [bus scan_in 0 3] [bus scan_out 0 3]] south [expr {$core_margin + $halo + $test_span}] $pin_pitch
place_pin_row [concat [bus scan_in 4 7] [bus scan_out 4 7]] south [expr {$die_width - $core_margin - $halo - $test_span}] $pin_pitch

log_step "power grid"
source flow/lane/pdn.tcl

log_step done
set_routing_layers -signal $min_layer-$max_layer
write_db $build/2_floorplan.odb
