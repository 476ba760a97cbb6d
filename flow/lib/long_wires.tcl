# The resizer estimates a net's wire from its placement, so its slew repair does not see a net whose routed wire is
# slower than that estimate. In trial slice-route-16b, after three ECO rounds, 35 pins stood over the 320 ps slew
# limit at SS on the extracted wires, most of them at the far end of a long net behind a strong driver: wire3810/A at
# 369 ps, 80 x 55 um from the BUFx16f that drives it, where no larger driver exists. Here, on the extracted
# parasitics and before the repair, each such net gets a buffer halfway between its driver and the centroid of its
# loads over the limit, which then drives those loads.
log_step "long wires"
set long_wire_master BUFx6f_ASAP7_75t_R
tee -quiet -variable long_wire_report {report_check_types -max_slew -violators}
set long_wire_loads [dict create]
foreach line [split $long_wire_report "\n"] {
  if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} continue
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
  if {$pin eq "" || [get_property $pin direction] ne "input"} continue
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
  if {![dict exists $long_wire_loads [$net getName]] || [lsearch -exact [dict get $long_wire_loads [$net getName]] $pin_name] < 0} {
    dict lappend long_wire_loads [$net getName] $pin_name
  }
}
set long_wire_buffers 0
# names go on from those of an earlier round
set long_wire_index 0
dict for {net_name loads} $long_wire_loads {
  set net [$block findNet $net_name]
  set driver [$net getFirstDriverInst]
  if {$driver eq "NULL" || $driver eq ""} continue
  lassign [$driver getLocation] driver_x driver_y
  set sum_x 0
  set sum_y 0
  foreach load $loads {
    lassign [[sta::sta_to_db_pin [get_pins [string map {[ \\[ ] \\]} $load]]] getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {($driver_x + $sum_x / [llength $loads]) / 2}]
  set y [expr {($driver_y + $sum_y / [llength $loads]) / 2}]
  while {[$block findInst long_wire_$long_wire_index] ne "NULL"} {
    incr long_wire_index
  }
  puts [format "long wire %s from %s (%s): %d loads over the limit, buffer at %.1f %.1f um" $net_name \
    [$driver getName] [[$driver getMaster] getName] [llength $loads] [$block dbuToMicrons $x] [$block dbuToMicrons $y]]
  insert_buffer -buffer_cell $long_wire_master -net [get_nets [string map {[ \\[ ] \\]} $net_name]] \
    -load_pins [lmap load $loads {get_pins [string map {[ \\[ ] \\]} $load]}] \
    -location [list [$block dbuToMicrons $x] [$block dbuToMicrons $y]] -buffer_name long_wire_$long_wire_index
  incr long_wire_buffers
}
puts "long wire buffers: $long_wire_buffers"
