# The clock stage balances the port register branches on estimated wires. On the routed wires of slice-route-7 the
# top's tree slowed and the branches did not, so the east registers stood 114.5 ps ahead of the mean at SS (58.8 ps
# allowed) and the hops from the merge into them missed setup by 53.9 ps. Here, on the extracted parasitics, each
# port register leaf more than 50 ps early gets delay buffers in front of it, as many as bring it nearest the mean at
# both corners. Leaves nearer the mean are left as they are, since a later port register costs the paths that leave
# it, and late leaves get a stronger buffer. Arrivals are midway between early and late, as sign-off measures them.
log_step "port register clocks"
set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]

proc corner_offsets {leaf means} {
  set sums {}
  set count 0
  foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set vertex [lindex [[sta::get_port_pin_error pin [[$iterm getInst] getName]/CLK] vertices] 0]
    dict for {corner time} [dict get [::clock_arrival::at_vertex $vertex rise] clk] {
      set sum [expr {[dict exists $sums $corner] ? [dict get $sums $corner] : 0.0}]
      dict set sums $corner [expr {$sum + $time}]
    }
    incr count
  }
  return [dict map {corner sum} $sums {
    expr {1e12 * ($sum / $count - [dict get $means $corner])}
  }]
}

proc worst_offset {offsets} {
  set worst 0.0
  dict for {corner offset} $offsets {
    set worst [expr {max($worst, abs($offset))}]
  }
  return $worst
}

# a leaf that clocks no register is left out: the third ECO round of trial slice-route-17 stopped on one
# ('key "ss" not known in dictionary'), left empty when an earlier round moved its registers away
set leaves {}
foreach inst [$block getInsts] {
  if {![regexp {^port_(south|east)_leaf_[0-9]+$} [$inst getName]]} continue
  set loads 0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads} {
    lappend leaves $inst
  }
}

# The south fan's east branch runs through three wire buffers and five levels, and in the second release build its
# leaves of 16 data_beat registers on BUFx4 stood 56 to 67 ps late at SS (58.8 ps allowed, 54 registers over). Each
# leaf is fed by a fan buffer of its own beside it (23 ps at SS). A leaf late by more than 45 ps at either corner is
# fed from the net ahead of that fan buffer, which takes half of the leaf's registers, so both drive half the load
# one stage earlier. One still late takes a BUFx12 in place of its BUFx4.
proc late_leaves {leaves} {
  lassign [::clock_arrival::measure clk] name pins means
  set late {}
  foreach leaf $leaves {
    set offsets [corner_offsets $leaf $means]
    if {max([dict get $offsets ss], [dict get $offsets ff]) > 45.0} {
      lappend late $leaf $offsets
    }
  }
  return $late
}

set split 0
foreach {leaf offsets} [late_leaves $leaves] {
  set input [$leaf findITerm A]
  set feed [$input getNet]
  set feeder ""
  set loads 0
  foreach iterm [$feed getITerms] {
    if {[$iterm isOutputSignal]} {
      set feeder [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$feeder eq "" || $loads != 1 || ![string match BUF* [[$feeder getMaster] getName]]} continue
  puts [format "late %-20s ss %6.1f ff %6.1f ps, half of its registers to %s" [$leaf getName] \
    [dict get $offsets ss] [dict get $offsets ff] [$feeder getName]]
  $input disconnect
  $input connect [[$feeder findITerm A] getNet]

  set sinks {}
  foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $x $iterm]
    }
  }
  set sinks [lsort -integer -index 0 $sinks]
  foreach sink [lrange $sinks 0 [expr {[llength $sinks] / 2 - 1}]] {
    set iterm [lindex $sink 1]
    $iterm disconnect
    $iterm connect $feed
  }
  incr split
}

set fast_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set upsized 0
foreach {leaf offsets} [late_leaves $leaves] {
  if {[[$leaf getMaster] getName] eq [$fast_master getName]} continue
  puts [format "late %-20s ss %6.1f ff %6.1f ps, to %s" [$leaf getName] [dict get $offsets ss] \
    [dict get $offsets ff] [$fast_master getName]]
  $leaf swapMaster $fast_master
  incr upsized
}
puts "late port register leaves: $split split with their fan buffer, $upsized upsized"

# each buffer's delay at each corner, from the first buffer placed; BUFx4 took about 24 ps at SS at the clock stage
set buffer_delay {ss 24.0 ff 14.0}
set added 0
for {set round 0} {$round < 3} {incr round} {
  lassign [::clock_arrival::measure clk] name pins means
  set changed 0
  foreach leaf $leaves {
    set offsets [corner_offsets $leaf $means]
    set count 0
    set best [worst_offset $offsets]
    set early [expr {min([dict get $offsets ss], [dict get $offsets ff]) < -50.0}]
    for {set trial 1} {$early && $trial <= 8} {incr trial} {
      set moved [dict map {corner offset} $offsets {
        expr {$offset + $trial * [dict get $buffer_delay $corner]}
      }]
      if {[worst_offset $moved] < $best - 5.0} {
        set best [worst_offset $moved]
        set count $trial
      }
    }
    puts [format "round %d %-20s ss %6.1f ff %6.1f ps, %d buffers" $round [$leaf getName] \
      [dict get $offsets ss] [dict get $offsets ff] $count]
    if {!$count} continue

    lassign [$leaf getLocation] x y
    set input [$leaf findITerm A]
    set feed [$input getNet]
    $input disconnect
    for {set index 0} {$index < $count} {incr index} {
      set name [$leaf getName]_delay_${round}_$index
      set buffer [odb::dbInst_create $block $delay_master $name]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $feed
      set feed [odb::dbNet_create $block ${name}_out]
      $feed setSigType CLOCK
      [$buffer findITerm Y] connect $feed
    }
    $input connect $feed
    if {$round == 0 && !$added} {
      set first [list $leaf $offsets $count]
    }
    incr added $count
    incr changed
  }
  if {!$changed} break

  # the delay per buffer from the first leaf changed, for the next round
  if {$round == 0} {
    lassign [::clock_arrival::measure clk] name pins means
    # names of its own, since this file runs inside the ECO stage, which keeps the nets' pins in before
    lassign $first leaf first_offsets count
    set first_moved [corner_offsets $leaf $means]
    set buffer_delay [dict map {corner offset} $first_moved {
      expr {($offset - [dict get $first_offsets $corner]) / $count}
    }]
    puts [format "delay per buffer: ss %.1f ff %.1f ps" [dict get $buffer_delay ss] [dict get $buffer_delay ff]]
  }
}
puts "port register leaves: [llength $leaves], delay buffers added: $added"

# the lane link capture registers, then leaf nets that reach far registers; last, before the repair that follows
# this file, long signal wires whose routed slew the repair's estimate does not see
source flow/slice/link_clocks.tcl
source flow/lib/leaf_clocks.tcl
source flow/lib/long_wires.tcl
