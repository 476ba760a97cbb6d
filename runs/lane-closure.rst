Lane rebuild on the reworked RTL and the new budgets (lane-route-4)
===================================================================

The lane was built again from synthesis at eight threads, on the RTL with the reworked Huffman loop and class select and with the port budgets of the one rebudget (commits 8512437 to 1980a4d for the flow). Synthesis gave 55,525 cells with the memories and 7,043 um\ :sup:`2` of cells. The run changed five things in the flow, each for a miss of run lane-signoff-2.

.. list-table::
   :header-rows: 1

   * - change
     - cause in lane-signoff-2 or lane-route-3
   * - outline from a 25% allowance over the scan netlist (core 143.208 x 286.470 um, 41,024.8 um\ :sup:`2`, die 41,958 um\ :sup:`2`)
     - 59.3% routed utilization, the routed cells 29% above the scan netlist
   * - M5 straps every 2.7 um instead of 5.4 um
     - 0.88% IR drop at the symbol list memory
   * - SLVT for timing repair only
     - placed at -36.4 ps on a 25-level LVT select in the copy engine (first placement of this run)
   * - chains ordered by clock leaf after the tree
     - 4,073 hold buffers, most on scan hops between leaves
   * - a buffer for each memory clock pin, leaves of at most 16 sinks within 40 um, 75 ps clock slew at SS
     - 32 clock pins over 60 ps at TT; in this run's first clock stage, 64 pins up to 85.0 ps, all on the four leaves that carried memory pins

Stage figures
-------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - utilization
     - notes
   * - placement
     - -12.7
     - -215.7
     - -10.1
     - 54.0%
     - 1,734 SLVT cells (3.0%); the Huffman bit-pointer loop is worst
   * - clock tree
     - -1.6
     - -4.8
     - +4.8
     - 54.8%
     - 1,444 hold buffers; leaf hops 78 to 166 a chain (425 to 741 before ordering); no clock pin over 60 ps at TT (worst 45.9 ps, placement parasitics)
   * - global route
     - -9.2
     - -42.5
     - +2.9
     - 55.6%
     - 0 overflow; 4,313 hold buffers at the 16 ps margin of this stage
   * - detailed route, extracted
     - -30.7
     - -51.3
     - -5.5
     - 55.6%
     - 0 router markers; four setup endpoints (window bank select into the line registers), hold at ``fill_data_q[103]``

The clock tree no longer needs many hold buffers for scan, but global route still adds 4,313, nearly all at ``SI`` pins. Its 16 ps margin (set after extraction took 12 ps of hold in lane-route-2) exceeds what a hop within one leaf has, so most hops get a buffer there. Utilization stays inside 56% +- 2 at 55.6%.

ECO stage
---------

The ECO stage read the extracted parasitics of both corners and repaired the routed lane. Its repair went as follows (``eco.log``):

::

   [INFO RSZ-0034] Found 46 slew violations.
   [INFO RSZ-0038] Inserted 46 buffers in 46 nets.
       0* | ... |   -0.362 | ... | u_inflate.u_bit_reader.compare_pe...
    final | ... |    0.322 | ... | odd_data\[24\]_reg/D
   [INFO RSZ-0046] Found 15 endpoints with hold violations.
        0 | ... |  -5.547 | -16.420 | fill_data_q[103]_reg/D
    final | ... |   4.713 |   0.000 | u_dfa.byte_class[1200]_reg/SI
   [INFO RSZ-0032] Inserted 18 hold buffers.

So the repair takes setup from -30.7 ps to +0.3 ps and hold from -5.5 ps to +4.7 ps, as estimated with the changed nets unrouted. The reroute of the changed nets did not finish. The first try rerouted the 323 changed nets and stopped in the router's second pass, 40 minutes in:

::

   [ERROR DRT-1231] Pin u_dfa.byte_class\[894\]_reg/SI does not have access point

The stage then also took the wires off every net with a pin within 3 um of a moved or new cell (11,544 nets), and the second try stopped on the same pin after 45 minutes. The flop lies under an M5 strap pair of the denser grid, with the grid's M3 via pads over its east end. A new or moved cell beside it, which changes its pin access pattern, is the likely cause; the ECO stage's placement was not written, so that was not confirmed. The lane of this run therefore has no ECO repair (its ECO stage ran with ``ECO_REPAIR=0``), and its figures are those of the detailed route above. Spacing new cells from their neighbours, or keeping them out from under the strap pairs, is the next attempt.

IR drop
-------

``signoff run signoff/lane.toml --only ir`` on the routed lane:

::

   fail drop/VSS: 0.55 % (at most 0.5), 3.85 mV at u_inflate.u_symbol_lists.u_macro (5.26, 59.664)
   fail drop/VDD: 0.56857 % (at most 0.5), 3.98 mV at u_inflate.u_symbol_lists.u_macro (5.26, 59.664)

The halved M5 pitch took the drop from 0.88% to 0.57%. The worst point is still the symbol list register file on the west edge, which is 8.36 um wide, so only three straps of each net cross its M4 supply pins. A macro grid with its own M5 straps over that memory is the next attempt.

Sign-off run lane-signoff-3
---------------------------

``signoff run signoff/lane.toml --record`` on this lane (without the ECO repair):

::

   OPEN  electrical   11 of 13 items passed
         fail slew/func/SS: 163 pins over; worst _069692_/B 0.4545 ns (at most 0.32)
   OPEN  slack        45 of 48 items passed
         fail setup/func/SS: -0.030676 ns (at least 0), u_window.odd_bank_q[0]_reg/QN to odd_data[63]_reg/D; 5 of 19695 endpoints miss
         fail hold/func/FF: -0.005478 ns (at least 0), fill_data[103] to fill_data_q[103]_reg/D; 5 of 19695 endpoints miss
   FAIL  clocks       10 of 11 items passed
         fail pending/*: nothing fails under the pending row lane:clocks: remove the row
   OPEN  ir           0 of 2 items passed
   FAIL  rtl          4 of 6 items passed
         fail registers: 330 of 9187 registers' next states differ from the RTL: u_copy_engine.queue_distance[0][0], ...
         note: 7 registers of the RTL have no partner: u_inflate.u_huff_build.lengths_q[0], u_inflate.u_huff_build.state_q[3], ...
         note: 122 registers of the final netlist have no partner: _100478_, _100479_, ...
   SIGNOFF FAIL lane (not signed off): 23 passed; failed: rtl, clocks; open: ir, slack, electrical

.. list-table::
   :header-rows: 1

   * - item
     - lane-signoff-2
     - lane-signoff-3
   * - setup at SS
     - -95.5 ps, 130 endpoints
     - -30.7 ps, 5 endpoints
   * - hold at FF
     - +2.8 ps
     - -5.5 ps, 5 endpoints
   * - clock pins over 60 ps at TT
     - 32, worst 87.9 ps
     - none (the check passes; only its stale pending row failed)
   * - signal slew over 320 ps at SS
     - 612 pins, worst 384.7 ps
     - 163 pins, worst 454.5 ps
   * - IR drop
     - 0.88% VDD, 0.82% VSS
     - 0.57% VDD, 0.55% VSS
   * - utilization (``make targets``)
     - 59.3%
     - 55.6%
   * - SLVT share
     - 0%
     - 3.7% (2,136 of 57,886 cells)

Equivalence of the final and the synthesized netlists, DRC, LVS, routing, gate-level simulation (24 runs), bench, coverage, mutants and power pass. The new ``rtl`` miss appeared with the reworked Huffman loop: the unpaired registers are state registers of ``huff_build`` and unnamed netlist registers, which points at the state machine recoding of synthesis; that is not yet confirmed. Each of the remaining misses stands in ``signoff/pending`` with its figure.

.. image:: img/lane_units_route.png
   :width: 320

The picture shows the routed lane before the ECO stage, cells coloured by top-level unit (``make pictures``).
