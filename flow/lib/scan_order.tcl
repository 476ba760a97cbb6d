# the scan flop whose SI a net reaches, directly or through buffers
proc scan_successor {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      return $inst
    }
    if {[string match BUF* $master]} {
      set found [scan_successor [[$inst findITerm Y] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

# buffers on the old hops that drive nothing once their scan loads have moved, and the buffers feeding them
proc remove_idle_buffers {nets} {
  set block [ord::get_db_block]
  set removed 0
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[llength [$net getBTerms]] || [llength [$net getITerms]] != 1} continue
    set driver [lindex [$net getITerms] 0]
    set inst [$driver getInst]
    if {![$driver isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    if {$input ne "NULL"} {
      lappend nets $input
    }
  }
  return $removed
}

# Once the tree is built, each chain visits its flops one clock leaf at a time, leaves in the order in which the
# chain first met them, so that most hops stay on one leaf and need no hold buffer. The members of each chain and
# its last flop stay as they were, so the chain report still holds.
proc order_chains_by_leaf {chains report} {
  set block [ord::get_db_block]
  set old_nets {}
  set file [open $report w]
  puts $file [format "%-14s %7s %13s %12s" scan_in flops "leaf hops was" "leaf hops now"]
  foreach chain $chains {
    set scan_in [lindex $chain 0]
    set head [[$block findBTerm $scan_in] getNet]
    set members {}
    set net $head
    while {[set flop [scan_successor $net]] ne ""} {
      lappend members $flop
      set net [[$flop findITerm QN] getNet]
    }
    set head [[[lindex $members 0] findITerm SI] getNet]

    set groups [dict create]
    set leaves {}
    foreach flop [lrange $members 0 end-1] {
      set leaf [[$flop findITerm CLK] getNet]
      dict lappend groups $leaf $flop
      if {$leaf ni $leaves} {
        lappend leaves $leaf
      }
    }
    set order {}
    foreach leaf $leaves {
      lappend order {*}[dict get $groups $leaf]
    }
    lappend order [lindex $members end]

    set before 0
    set after 0
    foreach list [list $members $order] counter {before after} {
      set previous ""
      foreach flop $list {
        set leaf [[$flop findITerm CLK] getNet]
        if {$previous ne "" && $leaf ne $previous} {
          incr $counter
        }
        set previous $leaf
      }
    }

    set net $head
    foreach flop $order {
      set si [$flop findITerm SI]
      lappend old_nets [$si getNet]
      $si disconnect
      $si connect $net
      set net [[$flop findITerm QN] getNet]
    }
    puts $file [format "%-14s %7d %13d %12d" $scan_in [llength $members] $before $after]
  }
  close $file
  return [remove_idle_buffers [lsort -unique $old_nets]]
}
