First whole sign-off run of the lane
====================================

The routed lane of run lane-route-2 (RTL 900b37f, flow of commit 9c886f6) went through the ECO stage, the GDS and
the lane views, and then through ``signoff run signoff/lane.toml`` whole, in both modes (run lane-signoff-1). The ECO
stage rerouted nothing, because it found none of the nets that the router's markers name (a Tcl list dropped the
escapes in the names; fixed in commit d16c2ce). The run took 31 minutes and ended::

   SIGNOFF FAIL lane (not signed off): 6 passed; failed: bench, mutants, gatesim, equiv, rtl, structure, crossings,
   placement, macros, grid, antenna, drc, lvs, corners, parasitics; open: routing, power, ir, slack, clocks,
   electrical, record

.. image:: img/lane_route.png
   :width: 240px

Most failures were pending rows for checks that now pass: equivalence, gate-level simulation, RTL checks,
structure, crossings, placement, macros, grid, antennas, DRC (29,292 markers in the 13 rules that stock blocks also
break, none judged), LVS against the cells' pins, corners and parasitics. Those rows were removed. The checks that
failed on the design:

.. list-table::
   :header-rows: 1

   * - check
     - item
     - figure
     - cause and follow-up
   * - bench
     - dut
     - the lane's bench instance ``dut.u_lane0`` does not exist
     - the slice holds its lanes as ``g_lane[k].u_lane``; the configuration now names ``dut.g_lane[0].u_lane``
   * - power, ir
     - run
     - not run, for the same instance name
     - as above
   * - mutants
     - all
     - 23 of 30 caught (76.7%, 85% needed), 6 survivors in the control draw
     - the lane's draw differs from the slice's; the bench gets sharper cases
   * - routing
     - M4 spacing
     - 8 markers
     - stacked memories abut; the floorplan now leaves a gap of 1.08 um (commit d16c2ce)
   * - slack
     - setup, func, SS
     - -154.8 ps, 639 of 19,521 endpoints, TNS -20.8 ns
     - fill FIFO head select and write enable, copy engine rotate amount (RTL of commit 820e556)
   * - slack
     - hold, func and shift, FF
     - -4.8 ps, 6 endpoints (fill data into window bank write data)
     - the route stage now repairs hold to 16 ps
   * - clocks
     - port skew, func, SS
     - 60.8 ps for ``fill_data_q[19]_reg`` (58.8 ps allowed), 1 of 292 port registers
     - open
   * - clocks
     - clock pin slew, TT
     - 71.5 ps (60 allowed), 11 of 8,997 pins
     - open
   * - electrical
     - slew, SS
     - 518 pins over 320 ps, worst 359.3 ps at ``fill_data_q[3]_reg/D``
     - open
   * - record
     - run
     - no row in runs/signoff.csv
     - the next whole run is made with ``--record``

Figures of the run: bench 3.458 bytes per cycle, 56,221 cells at synthesis, core 39,258 um2, cell area 8,698.8 um2,
500,010 um of wire. Not judged in this run: the lock (the run was made in a separate checkout without the locked
copies), the IR drop and power (not run, see above).
