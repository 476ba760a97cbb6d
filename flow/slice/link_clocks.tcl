# The lane's budgets time its outputs against a capture at the lane registers' own mean arrival, with no hold
# requirement. The top's registers that capture the status outputs, cmd_ready and fill_credit stood beside the lane
# pins on leaves of the top's tree, 25 ps ahead to 24 ps behind the lane's registers at FF (trial slice-route-16 on
# its sign-off extraction). Their clock shared only the clock pin's buffer with the lane's, so the 5% derates fell on
# about 430 ps of each tree at FF and took about 45 ps from flat hold. In flat run flat-16 their hold was 57.7 to
# 78.5 ps optimistic against the budget, 30 ps allowed. Here the capture registers of each lane get a leaf of their
# own, fed from the lane's clock pin net through a chain of delay buffers: the trunk up to that net is then shared
# and its derate cancels, leaving the lane's insertion and the chain. The chain is aimed at 20 ps ahead of that
# lane's registers at FF, as measured with no wire on the new nets, which the routed wire takes a little of; the
# plan keeps registers at lane ports within 30 ps of the lane's mean arrival. The hit outputs stay on the tree:
# their budget asks the top for 80 ps of hold already.
log_step "lane link register clocks"
set link_target -20.0
set link_window 15.0
set link_buffer_delay {ss 24.0 ff 14.0}
set link_leaf_delay {ss 25.0 ff 15.0}

set lane_insertion {}
foreach corner {ss ff} {
  set file [open build/lane/views/scan_lane_clock_$corner.txt]
  dict set lane_insertion $corner [expr {1e-12 * [string trim [read $file]]}]
  close $file
}

proc link_arrival {pin_name} {
  set vertex [lindex [[sta::get_port_pin_error pin $pin_name] vertices] 0]
  return [dict get [::clock_arrival::at_vertex $vertex rise] clk]
}

# offsets in ps of a register's clock from its lane's registers, at each corner
proc link_offsets {reg lane_regs} {
  set arrival [link_arrival [$reg getName]/CLK]
  return [dict map {corner time} $lane_regs {
    expr {1e12 * ([dict get $arrival $corner] - $time)}
  }]
}

# a register whose clock passes a clock gate or an inverter stays on its tree
proc ungated {iterm} {
  set net [$iterm getNet]
  for {set level 0} {$level < 40} {incr level} {
    if {$net eq "NULL"} {
      return 0
    }
    set driver [$net getFirstDriverInst]
    if {$driver eq "NULL" || $driver eq ""} {
      return [expr {[llength [$net getBTerms]] > 0}]
    }
    set master [[$driver getMaster] getName]
    if {![string match BUF* $master]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# The registers that take a lane output, directly or through up to two gates. Buffers do not count as gates: in
# trial slice-route-17 the capture register of lane 1's fill_credit stood behind four hold buffers from the route
# stage, the step did not find it, and its flat hold stayed 102.9 ps optimistic against the budget.
proc link_capture_registers {lane} {
  set found {}
  foreach iterm [$lane getITerms] {
    if {![regexp {^(stat_|cmd_ready$|fill_credit$)} [[$iterm getMTerm] getName]]} continue
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set nets [list [$iterm getNet]]
    set gates 0
    set steps 0
    while {[llength $nets] && $gates < 3 && $steps < 20} {
      incr steps
      set next {}
      set through_gate 0
      foreach net $nets {
        foreach load [$net getITerms] {
          if {![$load isInputSignal]} continue
          set inst [$load getInst]
          if {[[$inst getMaster] isBlock]} continue
          set clock [$inst findITerm CLK]
          if {$clock ne "NULL"} {
            if {[[$load getMTerm] getName] eq "D" && [ungated $clock] && [lsearch -exact $found $inst] < 0} {
              lappend found $inst
            }
            continue
          }
          if {![string match BUF* [[$inst getMaster] getName]]} {
            set through_gate 1
          }
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
      incr gates $through_gate
      set nets [lsort -unique $next]
    }
  }
  return $found
}

proc link_report {label regs lane_regs} {
  # arrivals are read from the timer's paths, so the timing is brought up to date first
  sta::worst_slack_cmd max
  set worst_ff -1e9
  set best_ff 1e9
  set worst_ss -1e9
  foreach reg $regs {
    set offsets [link_offsets $reg $lane_regs]
    set worst_ff [expr {max($worst_ff, [dict get $offsets ff])}]
    set best_ff [expr {min($best_ff, [dict get $offsets ff])}]
    set worst_ss [expr {max($worst_ss, [dict get $offsets ss])}]
  }
  puts [format "%s: %d capture registers, ff %+.1f to %+.1f ps, ss up to %+.1f ps from the lane's registers" \
    $label [llength $regs] $best_ff $worst_ff $worst_ss]
  return $worst_ff
}

# a chain of delay buffers beside the lane's pin buffer, then the leaf among the registers
proc build_link_chain {index lane regs count} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set lane_net [[$lane findITerm clk] getNet]
  set pin_buffer [$lane_net getFirstDriverInst]
  lassign [$pin_buffer getLocation] x y
  set feed $lane_net
  for {set step 0} {$step < $count} {incr step} {
    set name lane_link_${index}_delay_$step
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $feed
    set feed [odb::dbNet_create $block ${name}_out]
    $feed setSigType CLOCK
    [$buffer findITerm Y] connect $feed
  }
  set sum_x 0
  set sum_y 0
  foreach reg $regs {
    lassign [$reg getLocation] reg_x reg_y
    incr sum_x $reg_x
    incr sum_y $reg_y
  }
  set leaf [odb::dbInst_create $block $master lane_link_${index}_leaf]
  $leaf setLocation [expr {$sum_x / [llength $regs]}] [expr {$sum_y / [llength $regs]}]
  $leaf setPlacementStatus PLACED
  [$leaf findITerm A] connect $feed
  set leaf_net [odb::dbNet_create $block lane_link_${index}_leaf_out]
  $leaf_net setSigType CLOCK
  [$leaf findITerm Y] connect $leaf_net
  foreach reg $regs {
    set clock [$reg findITerm CLK]
    $clock disconnect
    $clock connect $leaf_net
  }
}

# the chain is taken down to the lane's clock net again, to build it with another length
proc remove_link_chain {index regs lane} {
  set block [ord::get_db_block]
  set lane_net [[$lane findITerm clk] getNet]
  foreach reg $regs {
    set clock [$reg findITerm CLK]
    $clock disconnect
    $clock connect $lane_net
  }
  foreach inst [$block getInsts] {
    if {[string match lane_link_${index}_* [$inst getName]]} {
      set nets {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend nets [$iterm getNet]
        }
      }
      odb::dbInst_destroy $inst
      foreach net $nets {
        if {![llength [$net getITerms]]} {
          odb::dbNet_destroy $net
        }
      }
    }
  }
}

set index 0
foreach lane [$block getInsts] {
  if {[[$lane getMaster] getName] ne "scan_lane"} continue
  sta::worst_slack_cmd max
  set pin_arrival [link_arrival [$lane getName]/clk]
  set lane_regs [dict map {corner time} $pin_arrival {
    expr {$time + [dict get $lane_insertion $corner]}
  }]
  set regs [link_capture_registers $lane]
  set label "lane [$lane getName]"
  if {![llength $regs]} {
    puts "$label: no capture register found"
    incr index
    continue
  }
  # the step runs again in the third ECO round, where a lane that has its leaf is only reported
  if {[$block findInst lane_link_${index}_leaf] ne "NULL"} {
    link_report "$label, leaf in place" $regs $lane_regs
    incr index
    continue
  }
  link_report "$label, before" $regs $lane_regs
  set count [expr {max(0, round(([dict get $lane_insertion ff] * 1e12 + $link_target - [dict get $link_leaf_delay ff]) \
    / [dict get $link_buffer_delay ff]))}]
  build_link_chain $index $lane $regs $count
  set worst [link_report "$label, $count delay buffers" $regs $lane_regs]
  # one correction from the measured offset, at the assumed delay per buffer
  if {abs($worst - $link_target) > $link_window} {
    set corrected [expr {max(0, $count + round(($link_target - $worst) / [dict get $link_buffer_delay ff]))}]
    if {$corrected != $count} {
      remove_link_chain $index $regs $lane
      build_link_chain $index $lane $regs $corrected
      link_report "$label, $corrected delay buffers" $regs $lane_regs
    }
  }
  incr index
}
