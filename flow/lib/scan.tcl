# every DFFHQN from synthesis becomes the SDFH of its drive and flavour, with SE on the scan enable
# flops with an asynchronous reset keep their master and stay out of the chains
proc swap_scan_flops {scan_enable} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [[$block findBTerm $scan_enable] getNet]
  set count 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQN(x[0-9])_(ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] -> drive flavour]} continue
    set scan_master [$db findMaster SDFH${drive}_$flavour]
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $enable_net
    incr count
  }
  return $count
}

# port whose clock reaches the pin, through buffers, inverters and clock gates
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set input_iterm [$inst findITerm $input]
    if {$input_iterm eq "NULL"} break
    set net [$input_iterm getNet]
  }
  return ""
}

# a flop whose data comes straight from a flop of another clock
proc synchronizer_first_stage {inst} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} { return 0 }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return 0 }
  set source [$driver getInst]
  if {[$source findITerm CLK] eq "NULL"} { return 0 }
  return [expr {[clock_source [$source findITerm CLK]] ne [clock_source [$inst findITerm CLK]]}]
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# up one half of the column and down the other, in bands, so that both ends lie at the bottom pins
proc chain_order {flops band} {
  set xs [lsort -integer [lmap flop $flops {lindex [location $flop] 0}]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set keyed {west {} east {}}
  foreach flop $flops {
    lassign [location $flop] x y
    set side [expr {$x < $middle ? "west" : "east"}]
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    dict lappend keyed $side [list $row $along $flop]
  }
  set order {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [dict get $keyed west]]] {
    lappend order [lindex $entry 2]
  }
  foreach entry [lsort -integer -decreasing -index 0 [lsort -integer -decreasing -index 1 [dict get $keyed east]]] {
    lappend order [lindex $entry 2]
  }

  # never end a chain on the first stage of a synchronizer
  set last [expr {[llength $order] - 1}]
  set i $last
  while {$i > 0 && [synchronizer_first_stage [lindex $order $i]]} {
    incr i -1
  }
  set chosen [lindex $order $i]
  set order [lreplace $order $i $i [lindex $order $last]]
  set order [lreplace $order $last $last $chosen]
  return $order
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  if {[$iterm getNet] eq "NULL"} {
    set block [ord::get_db_block]
    $iterm connect [odb::dbNet_create $block [$block makeNewNetName]]
  }
  return [$iterm getNet]
}

# chains is a list of {scan_in scan_out clock_port}; each clock's scan flops are split among its chains
# into columns by x, in the order of their scan_in pins from west to east
proc stitch_scan_chains {chains report} {
  set block [ord::get_db_block]
  set band [$block micronsToDbu 5.0]

  set by_clock {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    dict lappend by_clock [clock_source [$inst findITerm CLK]] $inst
  }

  set file [open $report w]
  puts $file [format "%-14s %-14s %-10s %7s %9s" scan_in scan_out clock flops inverting]
  foreach clock [lsort -unique [lmap chain $chains {lindex $chain 2}]] {
    set own {}
    foreach chain $chains {
      if {[lindex $chain 2] ne $clock} continue
      set pin [[$block findBTerm [lindex $chain 0]] getBBox]
      lappend own [list [$pin xMin] $chain]
    }
    set own [lmap entry [lsort -integer -index 0 $own] {lindex $entry 1}]
    if {![dict exists $by_clock $clock]} {
      error "no scan flops on clock $clock"
    }
    set flops [lsort -integer -index 1 [lmap flop [dict get $by_clock $clock] {list $flop [lindex [location $flop] 0]}]]
    set flops [lmap entry $flops {lindex $entry 0}]
    set count [llength $flops]
    set first 0
    set index 0
    foreach chain $own {
      lassign $chain scan_in scan_out
      incr index
      set next [expr {$index * $count / [llength $own]}]
      set members [chain_order [lrange $flops $first [expr {$next - 1}]] $band]
      set first $next

      set net [[$block findBTerm $scan_in] getNet]
      foreach flop $members {
        [$flop findITerm SI] connect $net
        set net [output_net $flop]
      }
      set out [$block findBTerm $scan_out]
      set tie_net [$out getNet]
      $out disconnect
      $out connect $net
      if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
      }
      puts $file [format "%-14s %-14s %-10s %7d %9s" $scan_in $scan_out $clock [llength $members] \
        [expr {[llength $members] % 2 ? "yes" : "no"}]]
    }
  }
  close $file
}
