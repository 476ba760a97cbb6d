# the nets that the router's markers name lose their wires and are routed again around the rest
set block [ord::get_db_block]
set nets {}
set file [open $build/route_drc.rpt]
while {[gets $file line] >= 0} {
  if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} continue
  # split by hand, since a Tcl list would drop the escapes in the names
  foreach source [regexp -all -inline {\S+} $sources] {
    if {![regsub {^net:} $source "" name]} continue
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && $net ni $nets} {
      lappend nets $net
    }
  }
}
close $file
puts "nets named by the router's markers: [llength $nets]"

if {[llength $nets]} {
  log_step "reroute"
  global_route -start_incremental
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
  file copy -force $build/route_drc.rpt $build/route_drc_before_eco.rpt
  detailed_route -output_drc $build/route_drc.rpt -droute_end_iter 12 -save_guide_updates -verbose 1
}

source flow/lib/views.tcl
