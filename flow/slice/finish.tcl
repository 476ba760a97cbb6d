source flow/slice/setup.tcl
source flow/lib/open.tcl

read_db $build/5_1_grt.odb
set ::clock_tree_built 1
read_constraints $sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use

set min_clock_layer M4
source flow/lib/finish.tcl

# the ECO repair on the extracted parasitics, in the same session
# The repair's hold figures were 18 ps optimistic on the routed wires: +8.0 ps estimated, -10.3 ps at FF after the
# route of the changes (trial slice-route-8b), at port registers behind the clock step's new delay buffers. The
# earlier stages leave thousands of endpoints between 8 and 20 ps, so a 20 ps margin took 3,897 hold buffers and
# 8,044 nets to route again in the release build, where 12 ps takes 274 buffers and 927 nets.
set setup_margin 0
set hold_margin 12
set setup_repair_tns 50
set routing_adjustments {M2 0.5 M3 0.4 M4 0.25 M5 0.25 M6 0.25 M7 0.25}
set clock_eco flow/slice/port_clocks.tcl
source flow/lib/eco.tcl

# The first round sizes its own buffers with no wire on their nets (EST-0027, wire load models), so in trial
# slice-route-11 a BUFx2 that it inserted drove 39 fF of routed wire at 263 ps and cost the next stage 173 ps on the
# worst path (data_beat[28] to fill_data[412], -97.5 ps). A second round repairs the first on its own extracted
# wires: in trial slice-route-12 it started at -131.9 ps over 22 endpoints on the first round's extraction. The port
# register clocks were moved in the first round and stay as they are.
log_step "ECO second round"
unset clock_eco

# The second round's own buffers have no wire estimate either. In trial slice-route-12 it inserted a BUFx2 (wire10891)
# that drove 26 fF of routed wire at 174 ps of slew on the worst path (-44.5 ps, data_beat[28] to fill_data[412]).
# Its buffers are therefore taken from BUFx4 up.
lappend dont_use BUFx2_ASAP7_75t_* BUFx3_ASAP7_75t_*
set_dont_use $dont_use

# In trial slice-route-13c the second round's setup repair stopped on RSZ-0074 (no tree from the global routes of
# the net of u_ingress.route_kind_q[0]_reg/QN), where its buffering move walks the global routes, and the first round
# had warned 40 times that it could not buffer that and other nets (RSZ-0075). The second round therefore sizes
# and swaps, and inserts no buffers for setup. In trial slice-route-17 its buffer removal then ended the session
# with a segmentation fault (Resizer::stitchTrees under UnbufferMove, at its first iteration), again when the round
# was repeated on the first round's views; without buffer removal the same repeat repaired setup from -128.6 to
# -1.3 ps, as estimated. The round removes no buffers either.
set setup_repair_flags {-skip_buffering -skip_buffer_removal}

# Should the second round stop all the same, before its route or in it, the views of the first round stand: the
# round copies them aside before it starts and restores them if its route fails, and writes nothing before that.
if {[catch {source flow/lib/eco.tcl} message]} {
  puts "ECO second round stopped: $message"
  puts "the views of the first ECO round stand"
}
