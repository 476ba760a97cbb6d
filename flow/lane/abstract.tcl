source flow/lane/setup.tcl
set corner $::env(CORNER)

# one corner a session, or every view gets the slow corner's clock-to-output
set corners [list $corner]
source flow/lib/open.tcl

# views from the routed lane with its extracted parasitics, or from placement while the top is worked on early;
# the finish stage's views are kept under names of their own once the ECO round has run
set views $::env(VIEWS)
set out $::env(VIEWS_DIR)
if {$views eq "place"} {
  read_db $build/3_place.odb
} else {
  set routed 6_final
  if {$views eq "finish" && [llength [glob -nocomplain $build/stamps/eco.*]]} {
    set routed 5_4_finish
  }
  read_db $build/$routed.odb
  set ::clock_tree_built 1
}

# write_timing_model counts a port's driving cell into every arc, so the model is written without them;
# scan_en is left free so that the model keeps the scan arcs for shift mode at the slice
set file [open $sdc]
set constraints [read $file]
close $file
regsub -all -line {^set_(driving_cell|case_analysis) .*$} $constraints "" constraints
file mkdir $out
set file [open $out/abstract.sdc w]
puts $file $constraints
close $file
read_constraints $out/abstract.sdc

source $platform_dir/setRC.tcl
if {$views eq "place"} {
  estimate_parasitics -placement
} else {
  read_spef $build/$routed.spef
}
write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib

# the lane's own insertion delay, which the top's tree is balanced against
if {$views ne "place"} {
  set file [open $out/${design}_clock_$corner.txt w]
  puts $file [format %.1f [mean_clock_arrival clk]]
  close $file
}

if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
}

# write_timing_model leaves set_timing_derate out: the lane's view came out the same with and without the derates of
# its constraints. The top derates the view's delay arcs as it derates its own cells, but not its setup and hold
# checks, while in flat timing the lane's data paths behind an input run late and its capture clock early. So make
# handoff found the view optimistic at setup at 428 port contexts of the second release build, most of them 40 to
# 75 ps at fill_data and cmd_data. Each input's setup constraints are raised here by what the derates take from its
# worst setup slack in this session (34 to 45 ps at SS), and the view's file is rewritten with them. On the second
# release build's views this left 104 contexts over 30 ps. The hold checks are left as they are: the view's checks
# are scalar, taken at a sharp input slew, and the ports where the top's slew is slow already read pessimistic at
# hold (scan_in, by up to 42.4 ps) and optimistic at setup. This step comes last, since it leaves the session
# without derates.
proc input_setup_slacks {} {
  set slacks {}
  foreach port [all_inputs] {
    set name [get_name $port]
    set paths [find_timing_paths -from $port -path_delay max -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths]} {
      dict set slacks $name [expr {1e12 * [[lindex $paths 0] slack]}]
    }
  }
  return $slacks
}

proc derate_setup_checks {lib_file} {
  set derated [input_setup_slacks]
  unset_timing_derate
  set plain [input_setup_slacks]
  set raised {}
  dict for {name slack} $derated {
    if {[dict exists $plain $name] && [dict get $plain $name] - $slack > 0.0} {
      dict set raised $name [expr {[dict get $plain $name] - $slack}]
    }
  }

  set file [open $lib_file]
  set lines [split [read $file] "\n"]
  close $file
  set pin ""
  set type ""
  set table ""
  set changed 0
  set out {}
  foreach line $lines {
    if {[regexp {^\s*pin\("(.*)"\)\s*\{} $line -> pin]} {
      set type ""
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> type]} {
    } elseif {[regexp {^\s*(\w+)\((\w*)\)\s*\{} $line -> table]} {
    } elseif {$type eq "setup_rising" && $table in {rise_constraint fall_constraint} && [dict exists $raised $pin] &&
              [regexp {^(\s*values\(")([^"]*)("\);\s*)$} $line -> head numbers tail]} {
      set delta [dict get $raised $pin]
      set values [lmap value [split $numbers ","] {format %.5f [expr {[string trim $value] + $delta}]}]
      set line "$head[join $values ,]$tail"
      incr changed
    }
    lappend out $line
  }
  set file [open $lib_file w]
  puts -nonewline $file [join $out "\n"]
  close $file
  puts [format "setup checks raised for the derates: %d pins, %d tables, most %.1f ps" [dict size $raised] $changed \
    [tcl::mathfunc::max 0 {*}[dict values $raised]]]
}
derate_setup_checks $out/${design}_$corner.lib

