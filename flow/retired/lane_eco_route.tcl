# A second ECO round on the routed lane, in a session of its own: it reads the routed database and its extraction,
# gives far clock registers and long wires buffers of their own again, repairs slew, setup without new or removed
# buffers and hold, and routes the changed nets. In the third release build the finish stage's round left hold at
# -11.9 ps at FF (30 endpoints, hit_record[5]_reg to u_hit_out.entry_data[5]_reg) and 2 pins over the signal slew
# limit at SS (330.8 ps at _67961_/B), since that round's repair sees no wire on the clock nets that its own steps
# make. The slice's third round serves the same purpose (flow/slice/eco.tcl).
source flow/lane/setup.tcl
source flow/lib/open.tcl

read_db $build/6_final.odb
set ::clock_tree_built 1
read_constraints $sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
lappend dont_use BUFx2_ASAP7_75t_* BUFx3_ASAP7_75t_*
set_dont_use $dont_use
foreach corner $corners {
  read_spef -corner $corner $build/6_final.spef
}

set min_clock_layer M4
set setup_margin 0
set hold_margin 8
set setup_repair_tns 50
set setup_repair_flags {-skip_buffering -skip_buffer_removal}
set routing_adjustments {M2 0.5 M3 0.4 M4 0.25 M5 0.25 M6 0.25}
set clock_eco flow/lane/clock_eco.tcl
source flow/lib/eco.tcl
