add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# rails, M5 and M6 straps over the whole lane, the M6 straps are the lane's supply pins
# M5 at half the M6 pitch: with 5.4 um the lane dropped 0.88% (run lane-signoff-2), mostly along the M2 rails
# between straps and at the memories' M4 pins, which join the grid only where M5 crosses them
define_pdn_grid -name core -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# the fakerams' supply pins run along M4, under the M5 straps
define_pdn_grid -name memories -macro -cells {fakeram_256x128 fakeram_256x64} -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid memories -layers {M4 M5}

# The symbol list memory draws 5.7 mW, more than a window bank, through 18 M4 pins of 8.2 um, and the core grid
# crossed them with three straps a net (54 vias against a bank's 654): it had the lane's worst drop, 0.57% against
# the next worst 0.25% (run lane-route-4). Straps of its own at a third of the core pitch triple the vias.
define_pdn_grid -name symbol_lists -macro -cells {fakeregfile_64x64} -halo [list $halo $halo $halo $halo]
add_pdn_stripe -grid symbol_lists -layer M5 -width 0.12 -spacing 0.072 -pitch 0.9 -offset 0.3
add_pdn_connect -grid symbol_lists -layers {M4 M5}
add_pdn_connect -grid symbol_lists -layers {M5 M6}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}
