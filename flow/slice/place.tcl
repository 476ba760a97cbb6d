source flow/slice/setup.tcl
source flow/lib/open.tcl
source flow/lib/scan.tcl

read_db $build/2_floorplan.odb
read_constraints $sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use

log_step "global placement"
global_placement -skip_io -density $place_density -timing_driven -routability_driven

# Synthesis leaves one tie cell for each constant. Its net crossed the strip from the east hit pins to the apb reset
# synchronizer at the west, with 986.3 ps of slew (slice-signoff-3), so every load gets a tie cell of its own beside it.
log_step "tie cells"
foreach tie [list $tie_high $tie_low] {
  lassign $tie cell port
  repair_tie_fanout -separation 0.5 [lindex [get_lib_pins */$cell/$port] 0]
}

# The hit registers, and the gates between them and a pin, go beside their pins inside the east edge, since the
# output budget leaves no time for the wire across the strip. The ingress registers stay where the placer puts them:
# beside the south pins they lengthened the hop to the lanes' fill registers to 300 um (-482 ps at global route).
source flow/slice/ports.tcl
log_step "port registers"
set block [ord::get_db_block]
set die_east [[$block getDieArea] xMax]
set stacked {}
set moved 0
dict for {inst bterms} [port_registers] {
  if {[llength [lsort -unique $bterms]] != 1} continue
  set bterm [lindex $bterms 0]
  set name [$bterm getName]
  if {![string match hit_* $name]} continue
  set box [[lindex [$bterm getBPins] 0] getBBox]
  dict incr stacked $name
  set depth [expr {[dict get $stacked $name] - 1}]
  set x [expr {$die_east - [$block micronsToDbu [expr {$core_margin + 2.0 + 1.5 * $depth}]]}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  $inst setLocation $x $y
  incr moved
}
puts "hit registers and gates of one pin each moved beside it: $moved"

# The lane's budgets count on every link register of the top standing at most 215 um from its lane pin. The placer
# left the registers of the end lanes' links up to 282 um from their pins in the second release build
# (lane_hit_ready[3]_reg), where flat run flat-5 found the budgets optimistic by up to 116.0 ps (stat_error of lane 3,
# with 400 ps of wire from the pin to lane_error[3]_reg). A register on a link, and the gates between it and the
# pin, go beside that pin when they lie more than 40 um from it and reach no other lane pin. The wide command and
# fill data registers already stand within 30 um of their pins on average and are placed in the same way.
log_step "lane link registers"
proc lane_link_cells {} {
  set block [ord::get_db_block]
  set found {}
  foreach lane [$block getInsts] {
    if {[[$lane getMaster] getName] ne "scan_lane"} continue
    foreach iterm [$lane getITerms] {
      if {![regexp {^(cmd_|fill_|hit_|stat_)} [[$iterm getMTerm] getName]]} continue
      set input [$iterm isInputSignal]
      set nets [list [$iterm getNet]]
      for {set level 0} {$level < 4 && [llength $nets]} {incr level} {
        set next {}
        foreach net $nets {
          if {$net eq "NULL" || [$net isSpecial]} continue
          foreach other [$net getITerms] {
            if {$input ? ![$other isOutputSignal] : ![$other isInputSignal]} continue
            set inst [$other getInst]
            if {[[$inst getMaster] isBlock]} continue
            dict lappend found $inst $iterm
            if {[$inst findITerm CLK] ne "NULL"} continue
            foreach pin [$inst getITerms] {
              if {$input ? [$pin isInputSignal] : [$pin isOutputSignal]} {
                lappend next [$pin getNet]
              }
            }
          }
        }
        set nets [lsort -unique $next]
      }
    }
  }
  return $found
}
set limit [$block micronsToDbu 40.0]
set stacked {}
set moved 0
dict for {inst iterms} [lane_link_cells] {
  set iterms [lsort -unique $iterms]
  if {[llength $iterms] != 1} continue
  set iterm [lindex $iterms 0]
  lassign [$iterm getAvgXY] found pin_x pin_y
  lassign [$inst getLocation] x y
  if {abs($x - $pin_x) + abs($y - $pin_y) <= $limit} continue
  set key [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  dict incr stacked $key
  set depth [dict get $stacked $key]
  set lane_bottom [[[$iterm getInst] getBBox] yMin]
  $inst setLocation $pin_x [expr {$lane_bottom - [$block micronsToDbu [expr {$halo + 0.27 * $depth}]]}]
  incr moved
}
puts "lane link registers and gates moved beside their lane pins: $moved"

# chains 32 to 34 take the core flops of the top, chain 35 the apb flops
log_step "scan chains"
set chains {}
foreach chain {32 33 34} {
  lappend chains [list "scan_in\[$chain\]" "scan_out\[$chain\]" clk]
}
lappend chains [list "scan_in\[35\]" "scan_out\[35\]" apb_pclk]
stitch_scan_chains $chains $build/scan_chains.rpt

source flow/lib/place.tcl
