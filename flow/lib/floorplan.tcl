proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc master_size {inst} {
  set block [ord::get_db_block]
  set master [$inst getMaster]
  return [list [$block dbuToMicrons [$master getWidth]] [$block dbuToMicrons [$master getHeight]]]
}

proc design_area {} {
  set block [ord::get_db_block]
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    lassign [master_size $inst] width height
    if {[[$inst getMaster] isBlock]} {
      set macros [expr {$macros + $width * $height}]
    } else {
      set cells [expr {$cells + $width * $height}]
    }
  }
  return [list $cells $macros]
}

# place_macro moves a macro until its M4 pins sit on tracks, so each height is rounded down to the M4 pitch first
proc track_below {y} {
  return [expr {floor($y / 0.048 + 1e-6) * 0.048}]
}

proc bus {name from to} {
  set bits {}
  for {set i $from} {$i <= $to} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# pins in a row along the south edge (M3) or up the east edge (M4), centred on a point and on the tracks;
# an empty name leaves a gap
proc place_pin_row {pins edge centre pitch} {
  set die [[ord::get_db_block] getDieArea]
  set block [ord::get_db_block]
  set start [expr {$centre - ([llength $pins] - 1) * $pitch / 2}]
  if {$edge eq "south"} {
    set start [expr {0.009 + round(($start - 0.009) / 0.036) * 0.036}]
  } else {
    set start [expr {0.012 + round(($start - 0.012) / 0.048) * 0.048}]
  }
  set east [$block dbuToMicrons [$die xMax]]
  foreach pin $pins {
    if {$pin eq ""} {
    } elseif {$edge eq "south"} {
      place_pin -pin_name $pin -layer M3 -location [list $start 0.072] -pin_size {0.018 0.144} -force_to_die_boundary
    } else {
      place_pin -pin_name $pin -layer M4 -location [list [expr {$east - 0.072}] $start] -pin_size {0.144 0.024} -force_to_die_boundary
    }
    set start [expr {$start + $pitch}]
  }
}
