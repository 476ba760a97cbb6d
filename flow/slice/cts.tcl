source flow/slice/setup.tcl
source flow/lib/open.tcl

read_db $build/3_place.odb
read_constraints $sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use

# the lanes' clock pins come off the tree while it is built, because a lane's registers see its pin's arrival plus
# the lane's own insertion delay; they get a trunk of their own afterwards
set block [ord::get_db_block]
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set lane_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "scan_lane"} {
    set iterm [$inst findITerm clk]
    $iterm disconnect
    lappend lane_pins $iterm
  }
}
set lane_pins [lsort -command {apply {{a b} {
  expr {[[[$a getInst] getBBox] xMin] - [[[$b getInst] getBBox] xMin]}
}}} $lane_pins]

source flow/lib/cts.tcl

proc place_clock_buffer {name master x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# a net takes its driver's name with a suffix, since Verilog keeps nets and instances in one name space
proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] ${name}_out]
  $net setSigType CLOCK
  return $net
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the clock port drives one buffer at the pin, which feeds a root buffer of the top's tree and the lane trunk, so
# that the port's driver sees one small load
log_step "lane trunk"
set port_box [[lindex [$clock_port getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {[$port_box yMax] + 2000}]
set tree_loads {}
foreach load [$clock_net getITerms] {
  if {[$load isInputSignal]} {
    lappend tree_loads $load
  }
}
set port_buffer [place_clock_buffer clock_port_buffer BUFx12_ASAP7_75t_L $port_x $port_y]
set tree_net [clock_net clock_port_buffer]
[$port_buffer findITerm A] connect $clock_net
[$port_buffer findITerm Y] connect $tree_net
set top_root [place_clock_buffer clock_top_root BUFx12_ASAP7_75t_L $port_x $port_y]
set top_net [clock_net clock_top_root]
foreach load $tree_loads {
  $load disconnect
  $load connect $top_net
}
[$top_root findITerm A] connect $tree_net
[$top_root findITerm Y] connect $top_net
set tree_input [$top_root findITerm A]

# The trunk's long nets get a buffer every 50 um. Unbuffered, the pair buffer took 300.7 ps at FF on the router's
# wires against the clock stage's estimate, so the lanes arrived late and their inputs missed hold (slice-route-3).
proc repeat_along {net name x0 y0 x1 y1} {
  set step [[ord::get_db_block] micronsToDbu 50.0]
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {int($length / $step)}]
  for {set index 1} {$index <= $count} {incr index} {
    set along [expr {double($index) * $length / ($count + 1)}]
    set run_x [expr {abs($x1 - $x0)}]
    if {$along <= $run_x} {
      set x [expr {$x0 + ($x1 > $x0 ? $along : -$along)}]
      set y $y0
    } else {
      set x $x1
      set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($along - $run_x)}]
    }
    set repeater [place_clock_buffer ${name}_$index BUFx12_ASAP7_75t_L $x $y]
    [$repeater findITerm A] connect $net
    set net [clock_net ${name}_$index]
    [$repeater findITerm Y] connect $net
  }
  return $net
}

# a centre buffer under the lanes drives one buffer between each pair of lanes, which drives a buffer under each of
# its two lanes' clock pins, so every lane pin is reached through the same lengths of wire
set pin_y [lindex [pin_centre [lindex $lane_pins 0]] 1]
set trunk_y [expr {$pin_y - 4000}]
set pair_buffers {}
foreach {west east} $lane_pins index {0 1} {
  set x [expr {([lindex [pin_centre $west] 0] + [lindex [pin_centre $east] 0]) / 2}]
  set pair [place_clock_buffer clock_lane_pair_$index BUFx12_ASAP7_75t_L $x $trunk_y]
  set pair_net [clock_net clock_lane_pair_$index]
  [$pair findITerm Y] connect $pair_net
  foreach pin [list $west $east] {
    set lane_name [[$pin getInst] getName]
    regsub -all {[^a-z0-9]+} $lane_name _ suffix
    set leaf [place_clock_buffer clock_lane_leaf_$suffix BUFx12_ASAP7_75t_L [lindex [pin_centre $pin] 0] $trunk_y]
    set leaf_net [clock_net clock_lane_leaf_$suffix]
    [$leaf findITerm A] connect [repeat_along $pair_net clock_lane_repeat_$suffix $x $trunk_y \
      [lindex [pin_centre $pin] 0] $trunk_y]
    [$leaf findITerm Y] connect $leaf_net
    $pin connect $leaf_net
  }
  lappend pair_buffers $pair
}
lassign [[lindex $pair_buffers 0] getLocation] west_x
lassign [[lindex $pair_buffers 1] getLocation] east_x
set centre [place_clock_buffer clock_lane_centre BUFx12_ASAP7_75t_L [expr {($west_x + $east_x) / 2}] $trunk_y]
set centre_net [clock_net clock_lane_centre]
[$centre findITerm Y] connect $centre_net
set centre_x [expr {($west_x + $east_x) / 2}]
foreach pair $pair_buffers index {0 1} {
  lassign [$pair getLocation] pair_x
  [$pair findITerm A] connect [repeat_along $centre_net clock_lane_spread_$index $centre_x $trunk_y $pair_x $trunk_y]
}
[$centre findITerm A] connect [repeat_along $tree_net clock_lane_feed $port_x $port_y $centre_x $trunk_y]
set first_feed [$block findInst clock_lane_feed_1]
set trunk_input [expr {$first_feed eq "NULL" ? [$centre findITerm A] : [$first_feed findITerm A]}]

# the rising edge, which clocks every register; the worst arrival of either edge is the falling one
proc pin_arrival {pin_name} {
  set vertex [lindex [[sta::get_port_pin_error pin $pin_name] vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  return [sta::time_sta_ui [$path arrival]]
}

# delay buffers at the port on whichever side is earlier, until the lanes' registers and the top's arrive within
# 15 ps of each other at the slow corner
proc add_delay {input_name name} {
  upvar $input_name input
  global port_x port_y
  set buffer [place_clock_buffer $name BUFx4_ASAP7_75t_L $port_x $port_y]
  set net [clock_net $name]
  set source [$input getNet]
  $input disconnect
  $input connect $net
  [$buffer findITerm Y] connect $net
  [$buffer findITerm A] connect $source
  set input [$buffer findITerm A]
}

set file [open build/lane/views/scan_lane_clock_ss.txt]
set lane_insertion [string trim [read $file]]
close $file

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement
set step 0
set buffer_delay 24.0
set last_gap {}
while 1 {
  set top_mean [mean_clock_arrival clk ss]
  set lane_mean 0.0
  foreach iterm $lane_pins {
    set lane_mean [expr {$lane_mean + [pin_arrival [[$iterm getInst] getName]/clk]}]
  }
  set lane_mean [expr {$lane_mean / [llength $lane_pins] + $lane_insertion}]
  puts [format "balance step %d: top registers %.1f ps, lane registers %.1f ps" $step $top_mean $lane_mean]
  if {abs($lane_mean - $top_mean) <= 15.0} {
    break
  }
  incr step
  if {$step > 10} {
    error "the lanes' registers and the top's are still apart after 10 rounds of delay buffers"
  }

  # as many buffers as the last round's delay per buffer says are needed, short of the gap
  set gap [expr {abs($lane_mean - $top_mean)}]
  if {$last_gap ne {} && $last_count > 0 && $last_gap > $gap} {
    set buffer_delay [expr {($last_gap - $gap) / $last_count}]
  }
  set count [expr {max(1, int(($gap - 5.0) / $buffer_delay))}]
  for {set index 0} {$index < $count} {incr index} {
    if {$lane_mean < $top_mean} {
      add_delay trunk_input clock_lane_delay_${step}_$index
    } else {
      add_delay tree_input clock_tree_delay_${step}_$index
    }
  }
  set last_gap $gap
  set last_count $count
  detailed_placement
  estimate_parasitics -placement
}

# Port budgets count from the mean arrival, and port registers must arrive within 58.8 ps of it. The port
# registers beside the south pins and those inside the east edge get a branch of their own each, through delay
# buffers, a trunk and leaves of at most 16 registers; each branch gets delay buffers until it arrives 10 ps ahead
# of the mean.
# The branches start behind the top's delay buffers, not at the clock pin, so that paths between port registers
# and the top's registers share that part of the tree and its derate. Started at the pin, the two shared only the
# pin buffer, and u_ingress.window_write_slot_reg to desc_offset[34]_reg missed setup by 65.0 ps at SS with 5.2 ps
# of reconvergence credit (trial slice-route-8b).
set branch_source [[$top_root findITerm A] getNet]
source flow/lib/scan.tcl
source flow/slice/ports.tcl
log_step "port register clocks"
set sides {south {} east {}}
dict for {inst bterms} [port_registers] {
  if {[$inst findITerm CLK] eq "NULL"} continue
  if {[clock_source [$inst findITerm CLK]] ne "clk"} continue
  dict lappend sides [expr {[string match hit_* [[lindex $bterms 0] getName]] ? "east" : "south"}] $inst
}

proc group_arrival {insts} {
  set sum 0.0
  foreach inst $insts {
    set sum [expr {$sum + [pin_arrival [$inst getName]/CLK]}]
  }
  return [expr {$sum / [llength $insts]}]
}

proc centre_of {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [$inst getLocation] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# The leaves of a branch hang from a balanced tree: the leaves in order along the side are halved again and again,
# each half gets a buffer at its centre, and every wire gets a repeater each 50 um. With every leaf on the trunk's
# last net, that net spanned the south edge at 159 fF on the router's wires, and its farthest leaf took 481.8 ps at
# FF (trial slice-route-4 at global route: hold -315.3 ps at data_beat[88]_reg/SI before repair, setup -547.1 ps).
proc spread_to_leaves {net leaves x y name axis} {
  if {[llength $leaves] == 1} {
    set leaf [lindex $leaves 0]
    lassign [$leaf getLocation] leaf_x leaf_y
    [$leaf findITerm A] connect [repeat_along $net ${name} $x $y $leaf_x $leaf_y]
    return
  }
  set leaves [lsort -command [list apply {{axis a b} {
    expr {[lindex [$a getLocation] $axis] - [lindex [$b getLocation] $axis]}
  }} $axis] $leaves]
  set half [expr {[llength $leaves] / 2}]
  foreach part [list [lrange $leaves 0 [expr {$half - 1}]] [lrange $leaves $half end]] suffix {a b} {
    lassign [centre_of $part] part_x part_y
    set buffer [place_clock_buffer ${name}_$suffix BUFx12_ASAP7_75t_L $part_x $part_y]
    [$buffer findITerm A] connect [repeat_along $net ${name}_${suffix}_wire $x $y $part_x $part_y]
    set part_net [clock_net ${name}_$suffix]
    [$buffer findITerm Y] connect $part_net
    spread_to_leaves $part_net $part $part_x $part_y ${name}_$suffix $axis
  }
}

set mean_before [mean_clock_arrival clk ss]
set branch_inputs {}
foreach side {south east} {
  set insts [dict get $sides $side]
  if {![llength $insts]} continue
  # leaves take registers in bands of 20 um across the side's axis, in order along it
  set axis [expr {$side eq "east" ? 1 : 0}]
  set band [$block micronsToDbu 20.0]
  set keyed {}
  foreach inst $insts {
    set location [$inst getLocation]
    lappend keyed [list $inst [expr {[lindex $location [expr {1 - $axis}]] / $band}] [lindex $location $axis]]
  }
  set keyed [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]
  set insts [lmap entry $keyed {lindex $entry 0}]
  # A leaf takes at most 16 registers of one band within 20 um along the side. Sixteen in a row of the sorted list
  # had spread over a band change and across the edge: one leaf's wire took 174.6 ps at FF (data_beat[88]_reg in
  # trial slice-route-3b), which held that leaf late and the branch's mean with it.
  set groups {}
  set group {}
  foreach entry $keyed {
    lassign $entry inst band_index along
    if {[llength $group] == 16 || ([llength $group] && ($band_index != $group_band || $along - $group_start > $band))} {
      lappend groups $group
      set group {}
    }
    if {![llength $group]} {
      set group_band $band_index
      set group_start $along
    }
    lappend group $inst
  }
  lappend groups $group
  puts [format "%s port registers %d, %.1f ps from the mean" $side [llength $insts] \
    [expr {[group_arrival $insts] - $mean_before}]]

  # trunk from the clock pin to the registers' centre, a buffer every 60 um along the south edge and then up
  set head [place_clock_buffer port_${side}_head BUFx12_ASAP7_75t_L $port_x $port_y]
  [$head findITerm A] connect $branch_source
  dict set branch_inputs $side [$head findITerm A]
  set net [clock_net port_${side}_head]
  [$head findITerm Y] connect $net
  lassign [centre_of $insts] centre_x centre_y
  set step [$block micronsToDbu 60.0]
  set points {}
  set distance [expr {abs($centre_x - $port_x)}]
  for {set along $step} {$along < $distance} {incr along $step} {
    lappend points [list [expr {$port_x + ($centre_x > $port_x ? $along : -$along)}] $port_y]
  }
  for {set along $step} {$along < abs($centre_y - $port_y)} {incr along $step} {
    lappend points [list $centre_x [expr {$port_y + $along}]]
  }
  set index 0
  foreach point $points {
    set repeater [place_clock_buffer port_${side}_trunk_$index BUFx12_ASAP7_75t_L {*}$point]
    [$repeater findITerm A] connect $net
    set net [clock_net port_${side}_trunk_$index]
    [$repeater findITerm Y] connect $net
    incr index
  }

  puts [format "%s port register leaves: %d" $side [llength $groups]]
  set index 0
  set leaves {}
  foreach group $groups {
    set leaf [place_clock_buffer port_${side}_leaf_$index BUFx4_ASAP7_75t_L {*}[centre_of $group]]
    lappend leaves $leaf
    set leaf_net [clock_net port_${side}_leaf_$index]
    [$leaf findITerm Y] connect $leaf_net
    foreach inst $group {
      set clock_pin [$inst findITerm CLK]
      set old [$clock_pin getNet]
      $clock_pin disconnect
      $clock_pin connect $leaf_net
      # tree buffers left without a load go
      while {[llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0 && [$old getFirstOutput] ne "NULL"} {
        set buffer [[$old getFirstOutput] getInst]
        set above [[$buffer findITerm A] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $old
        set old $above
      }
    }
    incr index
  }
  # the tree starts where the trunk ends
  lassign [expr {[llength $points] ? [lindex $points end] : [list $port_x $port_y]}] start_x start_y
  spread_to_leaves $net $leaves $start_x $start_y port_${side}_fan $axis
}
detailed_placement
estimate_parasitics -placement

# a branch that arrives late behind all of the top's delay buffers starts as many of them further up as it is late
set mean [mean_clock_arrival clk ss]
dict for {side input} $branch_inputs {
  set late [expr {[group_arrival [dict get $sides $side]] - $mean + 10.0}]
  set source [$input getNet]
  for {set index 0} {$index < ceil($late / $buffer_delay)} {incr index} {
    set driver [$source getFirstOutput]
    if {$driver eq "NULL" || ![string match clock_tree_delay_* [[$driver getInst] getName]]} break
    set source [[[$driver getInst] findITerm A] getNet]
  }
  puts [format "%s branch %.1f ps late behind the top's delay buffers, starts %d of them further up" $side $late $index]
  if {$index} {
    $input disconnect
    $input connect $source
  }
}
detailed_placement
estimate_parasitics -placement

for {set round 0} {$round < 10} {incr round} {
  set mean [mean_clock_arrival clk ss]
  set changed 0
  dict for {side input} $branch_inputs {
    set gap [expr {$mean - 10.0 - [group_arrival [dict get $sides $side]]}]
    puts [format "port register clocks round %d: %s branch %.1f ps ahead of the mean" $round $side [expr {$gap + 10.0}]]
    if {$gap <= 8.0} continue
    set count [expr {max(1, int(($gap - 4.0) / $buffer_delay))}]
    for {set index 0} {$index < $count} {incr index} {
      add_delay input port_${side}_delay_${round}_$index
    }
    dict set branch_inputs $side $input
    incr changed
  }
  if {!$changed} break
  detailed_placement
  estimate_parasitics -placement
}
set mean [mean_clock_arrival clk ss]
dict for {side insts} $sides {
  if {[llength $insts]} {
    puts [format "%s port registers now %.1f ps from the mean" $side [expr {[group_arrival $insts] - $mean}]]
  }
}

# Each chain visits its flops one clock leaf at a time, as in the lane. Stitched by place alone, the chains hopped
# between the port register branches and the top's tree, and hold repair at this stage met 1,593 endpoints (worst
# -137.7 ps at data_beat[79]_reg/SI) with 2,277 buffers, some on functional paths that then missed setup by 62.2 ps
# (trial slice-route-4).
source flow/lib/scan_order.tcl
set chains {}
foreach chain {32 33 34} {
  lappend chains [list "scan_in\[$chain\]" "scan_out\[$chain\]" clk]
}
lappend chains [list "scan_in\[35\]" "scan_out\[35\]" apb_pclk]
log_step "scan order"
puts "buffers removed from the old scan hops: [order_chains_by_leaf $chains $build/scan_order.rpt]"

set setup_margin 0
set hold_margin 8
source flow/lib/cts_repair.tcl
