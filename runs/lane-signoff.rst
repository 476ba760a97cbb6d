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

Second whole run: the frozen RTL
--------------------------------

The lane of the second routing pass (RTL 820e556, floorplan d16c2ce, ``runs/second-route.rst``) finished its detailed
route with no marker after 75 minutes, and came out of extraction at -95.5 ps of setup (TNS -4.1 ns) and +0.2 ps of
hold (run lane-route-3). Its ECO stage ran without repair (``ECO_REPAIR=0``), so it only wrote the views again. The
lane views were written from it, and ``signoff run signoff/lane.toml --record`` ran whole in both modes with the bench
of commit 254877c (run lane-signoff-2, 25 minutes)::

   SIGNOFF FAIL lane (not signed off): 21 passed; failed: routing, power, record; open: ir, slack, clocks, electrical

Routing, power and record failed only on pending rows that nothing fails under any more, and those rows were removed.
The figures went to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - check
     - lane-signoff-1 (RTL 900b37f)
     - lane-signoff-2 (RTL 820e556)
   * - setup, SS
     - -154.8 ps, 639 endpoints, TNS -20.8 ns
     - -95.5 ps, 130 endpoints, TNS -4.1 ns
   * - hold, FF
     - -4.8 ps
     - +2.8 ps
   * - routing markers
     - 8 (M4 spacing at abutting memories)
     - 0
   * - mutants
     - 23 of 30
     - 27 of 30 with the lane's own bench
   * - clock pin slew at TT (60 ps allowed)
     - 71.5 ps, 11 pins
     - 87.9 ps, 32 pins
   * - port register skew
     - 60.8 ps for one register (58.8 allowed)
     - passes
   * - signal slew at SS (320 ps allowed)
     - 518 pins over, worst 359.3 ps
     - 612 pins over, worst 384.7 ps
   * - IR drop (0.5% allowed)
     - not run
     - 0.88% on VDD, 0.82% on VSS, worst at the symbol list memory
   * - power
     - not run
     - 82.7 mW (memories by their stated figures, an estimate)

The worst setup paths run in the Huffman bit-pointer loop (``u_inflate.peek`` to the bit reader's compare and
lookup registers) and from the DFA's byte register into the byte class lookup. The slew misses are the ones the ECO
stage's ``repair_design`` is for. A scan shift of the final netlist passed through all 8 chains of 1,131 flops
(``make scan-shift``). Not done: the ECO repair on this lane, and the slice's sign-off on these views.
