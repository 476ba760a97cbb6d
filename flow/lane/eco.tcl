# The second ECO round on the routed lane, in a session of its own. A detailed route in a new session routes every
# net again from its guides, and in the fourth release build it stopped on DRT-1231 at a scan enable pin that the
# round had not changed (u_inflate.u_bit_reader.lines_left_q[31]_reg/SE), as lane-route-4's had. This round
# therefore changes no placement and no wire: the driver of each net over the slew limit is swapped to the next
# lower threshold flavour of the same cell, whose footprint and pins are the same. In that build the one pin over
# the limit, fill_data_q[99]_reg/D at 333.7 ps at SS behind the input buffer input196, came to 303.6 ps with the
# buffer at LVT, and its hold at FF went from +22.4 to +18.5 ps.
source flow/lane/setup.tcl
source flow/lib/open.tcl

read_db $build/6_final.odb
set ::clock_tree_built 1
read_constraints $sdc
source $platform_dir/setRC.tcl
foreach corner $corners {
  read_spef -corner $corner $build/6_final.spef
}

log_step "ECO"
foreach {from to} {6_final.odb 5_4_finish.odb 6_final.spef 5_4_finish.spef route_drc.rpt route_drc_finish.rpt
                   route_timing.rpt route_timing_finish.rpt} {
  file copy -force $build/$from $build/$to
}

# both modes' arcs
unset_case_analysis [get_ports scan_en]

proc slew_violators {} {
  tee -quiet -variable report {report_check_types -max_slew -violators}
  set pins {}
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
      lappend pins $pin_name
    }
  }
  return $pins
}

# next flavour: RVT to LVT, LVT to SLVT, unless the faster cell is barred
proc faster_flavour {master} {
  global dont_use
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> base flavour]} {
    return ""
  }
  set name $base[dict get {R L L SL} $flavour]
  foreach pattern $dont_use {
    if {[string match $pattern $name]} {
      return ""
    }
  }
  return $name
}

set hold_before [sta::worst_slack_cmd min]
set swapped {}
for {set pass 0} {$pass < 2} {incr pass} {
  set drivers {}
  foreach pin_name [slew_violators] {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
    if {$pin eq ""} continue
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set inst [get_name [get_cells -of_objects $driver]]
      if {$inst ni $drivers} {
        lappend drivers $inst
      }
    }
  }
  if {![llength $drivers]} break
  foreach inst $drivers {
    set master [get_name [get_lib_cells -of_objects [get_cells $inst]]]
    set faster [faster_flavour $master]
    if {$faster eq ""} {
      puts "no faster flavour for $inst ($master)"
      continue
    }
    replace_cell [get_cells $inst] $faster
    lappend swapped "$inst $master $faster"
  }
}
foreach swap $swapped {
  puts "swapped $swap"
}
puts "drivers swapped: [llength $swapped], pins still over the slew limit: [llength [slew_violators]]"
puts [format "worst hold slack before %.1f ps, after %.1f ps" [expr {1e12 * $hold_before}] \
  [expr {1e12 * [sta::worst_slack_cmd min]}]]
set_case_analysis 0 [get_ports scan_en]

# no wire moved, so the finish stage's route markers stand
file copy -force $build/route_drc_finish.rpt $build/route_drc.rpt
write_db $build/5_3_eco.odb

source flow/lib/views.tcl
