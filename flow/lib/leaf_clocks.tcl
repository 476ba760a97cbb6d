# The clock builder clusters sinks on their placed wires. After the route some leaf nets reach a few registers
# 40 um or more from their buffer, and on the routed wire those registers see up to 128.8 ps of clock slew at TT
# (trial slice-route-11, clknet_leaf_295_clk, 60 ps allowed). Such registers are grouped by distance, and each group
# gets a buffer of its own, of the leaf buffer's size, fed from the leaf buffer's input and placed among the
# registers. Slew at SS is never below slew at TT, so the SS figure of the extracted wires selects the registers.
log_step "leaf clocks"
set slew_limit 60.0
set group_distance [expr {30 * [$block getDbUnitsPerMicron]}]

# registers over the limit, by the net that clocks them
set far_sinks [dict create]
foreach pin [get_pins -quiet -hierarchical */CLK] {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= $slew_limit} continue
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  dict lappend far_sinks [$net getName] [sta::sta_to_db_pin $pin]
}

set split 0
set moved 0
dict for {name sinks} $far_sinks {
  set net [$block findNet $name]
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    puts "leaf $name: not driven by a buffer, left as it is"
    continue
  }

  # In trial slice-route-12 the far registers of clknet_leaf_239_clk lay 50 um apart on both sides of the buffer,
  # where one buffer at their centroid served neither side. Registers within 30 um of another join its group.
  set groups {}
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    set joined {}
    set rest {}
    foreach group $groups {
      set near 0
      foreach member $group {
        lassign $member other_x other_y
        if {abs($x - $other_x) + abs($y - $other_y) <= $group_distance} {
          set near 1
        }
      }
      if {$near} {
        lappend joined {*}$group
      } else {
        lappend rest $group
      }
    }
    lappend joined [list $x $y $iterm]
    set groups [linsert $rest end $joined]
  }

  # With every register of the leaf over the limit, the buffer itself stands too far from them (clknet_leaf_6_clk
  # in the second release build, 43 um from its far registers). It moves to the group nearest it, and the other
  # groups get buffers of their own.
  set keep -1
  if {[llength $sinks] == $loads} {
    lassign [$driver getLocation] driver_x driver_y
    set nearest ""
    set index 0
    foreach group $groups {
      foreach member $group {
        lassign $member x y
        set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
          set keep $index
        }
      }
      incr index
    }
  }

  set index 0
  foreach group $groups {
    set sum_x 0
    set sum_y 0
    foreach member $group {
      lassign $member x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $group]
    set center_x [expr {$sum_x / $count}]
    set center_y [expr {$sum_y / $count}]

    if {$index == $keep} {
      $driver setLocation $center_x $center_y
      $driver setPlacementStatus PLACED
      puts [format "leaf %s: %d of %d registers, %s moved among them" $name $count $loads [$driver getName]]
      incr moved
      incr index
      continue
    }

    set buffer [odb::dbInst_create $block [$driver getMaster] [$driver getName]_far_$index]
    $buffer setLocation $center_x $center_y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [[$driver findITerm A] getNet]
    set output [odb::dbNet_create $block [$driver getName]_far_${index}_out]
    $output setSigType CLOCK
    [$buffer findITerm Y] connect $output
    foreach member $group {
      set iterm [lindex $member 2]
      $iterm disconnect
      $iterm connect $output
    }
    puts [format "leaf %s: %d of %d registers to %s" $name $count $loads [$buffer getName]]
    incr index
  }

  incr split
}
puts "leaf nets split: $split, leaf buffers moved: $moved"
