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

set leaves {}
foreach inst [$block getInsts] {
  if {[regexp {^port_(south|east)_leaf_[0-9]+$} [$inst getName]]} {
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

# The steps above judge a leaf by the average of its registers. In trial slice-route-16b no leaf was more than 45 ps
# late, and six registers at the far ends of their leaf wires stood up to 60.2 ps late at SS (data_beat[19]_reg,
# 58.8 ps allowed). A port register more than 50 ps late at either corner moves to the net ahead of the buffer that
# clocks it, one buffer earlier. The port registers are traced from the stream ports through any number of gates
# (up to ten), as sign-off finds them: data_beat[19]_reg hung on a leaf of the top's tree, behind the hold buffers
# that the route stage put on its input path, where the clock stage's trace of four levels had not found it.
proc stream_port_registers {} {
  set block [ord::get_db_block]
  set found {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^(in_t|hit_t|req_t)} [$bterm getName]]} continue
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set nets [list [$bterm getNet]]
    set seen {}
    for {set level 0} {$level < 10 && [llength $nets]} {incr level} {
      set next {}
      foreach net $nets {
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
          if {$input != [$iterm isInputSignal]} continue
          set inst [$iterm getInst]
          if {[[$inst getMaster] isBlock]} continue
          if {[$inst findITerm CLK] ne "NULL"} {
            if {[[$iterm getMTerm] getName] in {D QN}} {
              dict set found $inst 1
            }
            continue
          }
          foreach other [$inst getITerms] {
            if {$input ? [$other isOutputSignal] : [$other isInputSignal]} {
              lappend next [$other getNet]
            }
          }
        }
      }
      set nets [lsort -unique $next]
    }
  }
  return [dict keys $found]
}

lassign [::clock_arrival::measure clk] name pins means
set moved_registers 0
foreach inst [stream_port_registers] {
  set clock [$inst findITerm CLK]
  if {[$clock getNet] eq "NULL"} continue
  set driver [[$clock getNet] getFirstDriverInst]
  if {$driver eq "NULL" || $driver eq ""} continue
  set vertex [lindex [[sta::get_port_pin_error pin [$inst getName]/CLK] vertices] 0]
  set arrival [::clock_arrival::at_vertex $vertex rise]
  if {![dict exists $arrival clk]} continue
  set offsets [dict map {corner time} [dict get $arrival clk] {
    expr {1e12 * ($time - [dict get $means $corner])}
  }]
  if {max([dict get $offsets ss], [dict get $offsets ff]) <= 50.0} continue
  if {![string match BUF* [[$driver getMaster] getName]]} continue
  puts [format "late register %-32s ss %6.1f ff %6.1f ps, ahead of %s" [$inst getName] \
    [dict get $offsets ss] [dict get $offsets ff] [$driver getName]]
  $clock disconnect
  $clock connect [[$driver findITerm A] getNet]
  incr moved_registers
}
puts "late port registers moved ahead of their buffer: $moved_registers"

# the lane link capture registers, then leaf nets that reach far registers; last, before the repair that follows
# this file, long signal wires whose routed slew the repair's estimate does not see
source flow/slice/link_clocks.tcl
source flow/lib/leaf_clocks.tcl
source flow/lib/long_wires.tcl
