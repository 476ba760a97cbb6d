add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# rails and M5, M6 straps in the strip; M6 runs the same way as M8, so it meets M9 in stacks through M7 and M8,
# in a grid of its own, since pdngen repairs a grid whose neighbouring layers never cross
define_pdn_grid -name strip -pins {M9}
add_pdn_stripe -grid strip -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid strip -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid strip -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid strip -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid strip -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0
add_pdn_connect -grid strip -layers {M1 M2}
add_pdn_connect -grid strip -layers {M2 M5}
add_pdn_connect -grid strip -layers {M5 M6}
add_pdn_connect -grid strip -layers {M6 M9} -cut_pitch {0.34 0.08}

# each lane's M6 straps are its supply pins, reached from M9 by the same stacks
define_pdn_grid -name lanes -macro -cells scan_lane -halo [list $lane_gap $halo $lane_gap $lane_gap]
add_pdn_connect -grid lanes -layers {M6 M9} -cut_pitch {0.34 0.08}

# M8 and M9 straps over the whole die, inserted after the strip's grid
define_pdn_grid -name mesh -pins {M9}
add_pdn_stripe -grid mesh -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid mesh -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0
# pdngen's default cut arrays break the spacing rules of the kit's deck
add_pdn_connect -grid mesh -layers {M8 M9} -cut_pitch {0.114 0.114}

# the fakerams' supply pins run along M4, under the M5 straps
define_pdn_grid -name memories -macro -cells {fakeram7_256x256 fakeram_256x64} \
  -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}
