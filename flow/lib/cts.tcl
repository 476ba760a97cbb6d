# the platform's clock wire estimate is M2-like; the tree is routed on M5 and above
set_wire_rc -clock -layer M5

# memory clock pins come off the tree while it is built, or the builder gives them a tree of their own that arrives
# well before the registers; they are hung on the nearest register leaf afterwards
set block [ord::get_db_block]
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![string match fake* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![string match *clk [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    lappend macro_clocks $iterm [$iterm getNet]
    $iterm disconnect
  }
}

# Clock pins may see 60 ps of slew at TT. The tree is built on the SS views, where slews are longer, so its leaves
# are kept smaller than the builder's default and its nets are held to 75 ps there.
log_step "clock tree"
set_max_transition 75 -clock_path [all_clocks]
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 40 -repair_clock_nets

log_step "macro clocks"

# the nets that the built tree grows from a clock net through buffers, which drive register clock pins
proc register_leaves {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set registers 0
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set inst [$load getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
          }
        }
      } elseif {[[$load getMTerm] getName] eq "CLK" && ![string match ICG* [[$inst getMaster] getName]]} {
        incr registers
      }
    }
    if {$registers} {
      lappend leaves $net
    }
  }
  return $leaves
}

foreach {iterm root_net} $macro_clocks {
  set pin [$iterm getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach net [register_leaves $root_net] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [[$driver getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no register leaf of the clock tree for [[$iterm getInst] getName]"
  }

  # every memory gets a buffer of its own beside its pin, fed from the level above the nearest leaf, so that the
  # pin arrives with the leaves; hung on a leaf, a memory's clock pin took that leaf past the 60 ps slew limit at TT
  # (four leaves, up to 85 ps, at the clock stage of the lane)
  if {1} {
    set parent [[[[$best getFirstOutput] getInst] findITerm A] getNet]
    set name macro_clock_[llength [$block getInsts]]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_L] $name]
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    set best [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $best
  }
  $iterm connect $best
  puts [format "macro clock %s on %s, nearest leaf %.1f um away" [[$iterm getInst] getName] [$best getName] \
    [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
}

detailed_placement
