# The clock builder clusters sinks on their placed wires. After the route some leaf nets reach a few registers
# 40 um or more from their buffer, and on the routed wire those registers see up to 128.8 ps of clock slew at TT
# (trial slice-route-11, clknet_leaf_295_clk, 60 ps allowed). Each such group gets a buffer of its own, of the leaf
# buffer's size, fed from the leaf buffer's input and placed among the registers. Slew at SS is never below slew at
# TT, so the SS figure of the extracted wires selects the registers.
log_step "leaf clocks"
set slew_limit 60.0

# registers over the limit, by the net that clocks them
set far_sinks [dict create]
foreach pin [get_pins -quiet -hierarchical */CLK] {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= $slew_limit} continue
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  dict lappend far_sinks [$net getName] [sta::sta_to_db_pin $pin]
}

set split 0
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
  if {[llength $sinks] == $loads} {
    puts "leaf $name: every register over the limit, left as it is"
    continue
  }

  set sum_x 0
  set sum_y 0
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $sinks]
  set buffer [odb::dbInst_create $block [$driver getMaster] [$driver getName]_far]
  $buffer setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[$driver findITerm A] getNet]
  set output [odb::dbNet_create $block [$driver getName]_far_out]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $output
  }
  puts [format "leaf %s: %d of %d registers to %s" $name $count $loads [$buffer getName]]
  incr split
}
puts "leaf nets split: $split"
