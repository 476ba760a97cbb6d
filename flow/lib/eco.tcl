# The routed design is repaired on its extracted parasitics: slew and capacitance, setup, then hold. The repair runs
# in the session of the detailed route, after the views of the route, so that the router routes the changes
# incrementally on the routing that it holds. Read again in a session of its own, a routed database is routed anew
# from its guides: the routed lane of run lane-route-4 stopped the router on DRT-1231 (no access point at
# u_dfa.byte_class[894]_reg/SI) in its second pass three times, twice after a repair and once with no repair at all,
# while pin access alone found every pin.
log_step "ECO"
foreach {from to} {6_final.odb 5_4_finish.odb 6_final.spef 5_4_finish.spef route_drc.rpt route_drc_finish.rpt
                   route_timing.rpt route_timing_finish.rpt} {
  file copy -force $build/$from $build/$to
}
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer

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
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
if {$repair} {
  log_step "global route"
  remove_fillers
  global_route -start_incremental

  # a level may first move its clocks on the extracted parasitics
  if {[info exists clock_eco]} {
    source $clock_eco
  }

  log_step "repair"
  unset_case_analysis [get_ports scan_en]

  # The resizer sees no wire on a net that it has not estimated (EST-0027), so repair_design misses slew that comes
  # from the extracted wire alone: in lane-route-5 an AO21x1 kept 346.5 ps at the end of a 41 um net. The drivers
  # of nets over the limit on the extracted parasitics are taken one drive strength up first.
  tee -quiet -variable slew_report {report_check_types -max_slew -violators}
  set drivers {}
  foreach line [split $slew_report "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} continue
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
    if {$pin eq ""} continue
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [lsearch -exact $drivers [$iterm getInst]] < 0} {
        lappend drivers [$iterm getInst]
      }
    }
  }
  set upsized 0
  foreach inst $drivers {
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*)x([0-9p]+)(_ASAP7_75t_\S+)$} $master -> family size flavour]} continue
    set drive [string map {p .} $size]
    set choice ""
    set choice_drive 1e9
    foreach candidate [get_lib_cells -quiet */${family}x*${flavour}] {
      set name [get_name $candidate]
      if {![regexp "^${family}x(\[0-9p\]+)${flavour}\$" $name -> other]} continue
      set other_drive [string map {p .} $other]
      set barred 0
      foreach pattern $dont_use {
        if {[string match $pattern $name]} {
          set barred 1
        }
      }
      if {!$barred && $other_drive > $drive && $other_drive < $choice_drive} {
        set choice $name
        set choice_drive $other_drive
      }
    }
    if {$choice ne ""} {
      replace_cell [get_cells [$inst getName]] $choice
      incr upsized
    } else {
      puts "no larger drive for [$inst getName] ($master)"
    }
  }
  puts "drivers of nets over the slew limit: [llength $drivers], taken one size up: $upsized"

  # No slew margin: with 20%, the repair buffered 300 nets, and the route of 1,095 changed nets ended at -36.1 ps
  # (lane-route-6), where none gave +2.6 ps with two pins of one net at 346.5 and 332.1 ps (lane-route-5).
  repair_design
  set_case_analysis 0 [get_ports scan_en]
  # a level may leave moves out of the setup repair
  if {![info exists setup_repair_flags]} {
    set setup_repair_flags {}
  }
  repair_timing -setup -repair_tns $setup_repair_tns -setup_margin $setup_margin {*}$setup_repair_flags
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
  set_case_analysis 0 [get_ports scan_en]

  # only new, resized and moved cells move: every other cell is held where it was routed while they are legalized
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] &&
        [dict get $places $name] eq "[$inst getLocation] [[$inst getMaster] getName]" &&
        [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  puts "cells held in place: [llength $held]"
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
puts "nets touched by the repair: $repaired, named by the router's markers: [expr {[llength $nets] - $repaired}]"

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

  # The incremental global route can leave a net's M1 pin guide edge to edge with its M2 guide, with no area for a
  # via, which stops the detailed route (DRT-0218 at _05856_ in the release build, after a hold buffer beside its
  # driver). Each M1 guide of a net routed again gets an M2 guide over it.
  set m1 [[ord::get_db_tech] findLayer M1]
  set m2 [[ord::get_db_tech] findLayer M2]
  set patched 0
  foreach net $nets {
    foreach guide [$net getGuides] {
      if {[$guide getLayer] eq $m1} {
        odb::dbGuide_create $net $m2 $m1 [$guide getBox] 0
        incr patched
      }
    }
  }
  puts "M2 guides added over M1 pin guides: $patched"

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
  # if the route of the changes fails, the build folder keeps the views of the route before the repair
  if {[catch {detailed_route -output_drc $build/route_drc.rpt -droute_end_iter 12 -verbose 1} message]} {
    foreach {to from} {6_final.odb 5_4_finish.odb 6_final.spef 5_4_finish.spef route_drc.rpt route_drc_finish.rpt
                       route_timing.rpt route_timing_finish.rpt} {
      file copy -force $build/$from $build/$to
    }
    error "the route of the ECO repair failed, and the views before the repair are restored: $message"
  }
} else {
  file copy -force $build/route_drc_finish.rpt $build/route_drc.rpt
}
write_db $build/5_3_eco.odb

source flow/lib/views.tcl
