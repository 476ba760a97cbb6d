# registers and gates on the paths of the data ports, through at most three gates: instance to the ports it
# reaches
proc port_registers {} {
  set block [ord::get_db_block]
  set found {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^(in_t|hit_t|req_t)} [$bterm getName]]} continue
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set nets [list [$bterm getNet]]
    for {set level 0} {$level < 4 && [llength $nets]} {incr level} {
      set next {}
      foreach net $nets {
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
          if {$input != [$iterm isInputSignal]} continue
          set inst [$iterm getInst]
          set master [$inst getMaster]
          if {[$master isBlock]} continue
          if {[$inst findITerm CLK] ne "NULL"} {
            if {[[$iterm getMTerm] getName] in {D QN}} {
              dict lappend found $inst $bterm
            }
            continue
          }
          dict lappend found $inst $bterm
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
  return $found
}
