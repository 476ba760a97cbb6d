# the routed design is repaired on its extracted parasitics: slew and capacitance, setup, then hold
foreach corner $corners {
  read_spef -corner $corner $build/5_4_finish.spef
}

# each net's pins and their places, to find the nets that the repair touches
set block [ord::get_db_block]
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [$inst getMaster]"
  }
  return [lsort $pins]
}
set before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before [$net getName] [net_pins $net]
  }
}
set places [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] "[$inst getLocation] [[$inst getMaster] getName]"
}

# a trial run may leave the repair out (ECO_REPAIR=0), which leaves only the router's markers to route again
set repair [expr {![info exists ::env(ECO_REPAIR)] || $::env(ECO_REPAIR)}]
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
if {$repair} {
  log_step "global route"
  remove_fillers
  global_route -start_incremental

  log_step "repair"
  unset_case_analysis [get_ports scan_en]
  repair_design
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -setup -repair_tns $setup_repair_tns -setup_margin $setup_margin
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
  set_case_analysis 0 [get_ports scan_en]
  detailed_placement
}

# nets whose pins changed or moved lose their wires, and so do the nets that the router's markers name
set nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
    lappend nets $net
  }
}
set repaired [llength $nets]

# A cell that moves can land under the wires of nets that it does not touch, and the router then finds no access
# to its pins (DRT-1231 at u_dfa.byte_class[894]_reg/SI in the lane's first ECO run). Nets with a pin within 3 um
# of a moved or new cell lose their wires too.
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places $name] || [dict get $places $name] ne "[$inst getLocation] [[$inst getMaster] getName]"} {
    if {![string match FILL* [[$inst getMaster] getName]] && ![string match DECAP* [[$inst getMaster] getName]]} {
      lappend moved $inst
    }
  }
}
set reach [$block micronsToDbu 3.0]
set grid [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict lappend grid "[expr {[$box xMin] / $reach}] [expr {[$box yMin] / $reach}]" $inst
}
set near 0
foreach inst $moved {
  set box [$inst getBBox]
  set column [expr {[$box xMin] / $reach}]
  set row [expr {[$box yMin] / $reach}]
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key "[expr {$column + $dx}] [expr {$row + $dy}]"
      if {![dict exists $grid $key]} continue
      foreach neighbour [dict get $grid $key] {
        foreach iterm [$neighbour getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK" && $net ni $nets} {
            lappend nets $net
            incr near
          }
        }
      }
    }
  }
}
puts "moved or new cells: [llength $moved], nets beside them: $near"
set file [open $build/route_drc_finish.rpt]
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
puts "nets touched by the repair: $repaired, beside moved cells: $near, named by the router's markers: [expr {[llength $nets] - $repaired - $near}]"

if {[llength $nets]} {
  log_step "reroute"
  if {!$repair} {
    global_route -start_incremental
  }
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental

  if {$repair} {
    log_step "fill"
    set fill_cells {}
    foreach flavour {L R SL} {
      foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavour
      }
    }
    filler_placement $fill_cells
    global_connect
    check_placement
  }

  log_step "detailed route"
  detailed_route -output_drc $build/route_drc.rpt -droute_end_iter 12 -verbose 1
} else {
  file copy -force $build/route_drc_finish.rpt $build/route_drc.rpt
}
write_db $build/5_3_eco.odb

source flow/lib/views.tcl
