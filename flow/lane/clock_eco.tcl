# Steps on the extracted parasitics before the lane's ECO repair. The third release build synthesized the lane again
# (55,179 cells, against 55,338 before) and its routed lane left 16 clock pins over the 60 ps slew limit at TT
# (86.9 ps at segment_length[16]_reg/CLK) and 2 signal pins over 320 ps at SS (341 ps at _68920_/B). The slice's
# steps for both serve here: registers far from their leaf buffer get a buffer of their own, and long wires whose
# routed slew the repair's estimate does not see get a buffer halfway to their far loads.
set block [ord::get_db_block]
source flow/lib/leaf_clocks.tcl
source flow/lib/long_wires.tcl
