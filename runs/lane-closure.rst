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

Lane rebuild with the ECO repair in the finish stage (lane-route-5)
===================================================================

The lane was built again from synthesis at eight threads on commits 638d80f to e0df5a6. Four changes came from the misses of lane-route-4 and lane-signoff-3:

.. list-table::
   :header-rows: 1

   * - change
     - cause
   * - the symbol list memory gets M5 straps of its own at 0.9 um pitch (162 vias a net on its M4 supply pins, 54 before)
     - IR drop 0.57% at that memory, against 0.25% at the next worst point
   * - synthesis keeps state machine encodings (``-nofsm``) and keeps registers out of memory read ports (``-nordff``); ``huff_build`` stores only HLIT's part above 256 (design review D8)
     - the ``rtl`` check failed on 330 registers; with ``-nofsm`` alone it still failed on 86, through five registers that synthesis had moved after the code length order table and the constant top bit of ``hlit_q`` (a ``signoff run --only rtl`` on the placed ``-nofsm`` netlist)
   * - the repairs after global route are not wrapped in an incremental route, only the legalization after each is
     - setup repair stopped at once on GRT-0228 (edge usage 65535) in this run's first route stage and in the slice trial of the same hour
   * - the ECO repair runs in the finish stage's session, after the detailed route and its views, and its changes are routed incrementally there
     - a detailed route of lane-route-4's routed database in a session of its own, with no repair at all, routed every net anew (340 markers after the first pass) and stopped on DRT-1231 at ``u_dfa.byte_class[894]_reg/SI`` in its second pass, as both ECO runs of lane-route-4 had; pin access alone found every pin

With ``-nofsm`` alone the lane placed at -395.0 ps (TNS -266.3 ns): the inflate logic spread over the pin channel between the west banks, and the loop through ``distance_mode_next`` into the 475 table registers of ``huff_decode`` crossed it four times. The netlist of the three changes above places as lane-route-4 did.

Stage figures
-------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - notes
   * - synthesis
     -
     -
     -
     - 55,351 cells with the memories, 7,014 um\ :sup:`2` of cells
   * - placement
     - -35.2
     - -1,540.1
     - -13.9
     - 54% utilization; 1,933 SLVT cells
   * - clock tree
     - -1.9
     - -5.2
     - -3.6
     - 66 hold buffers; leaf hops 78 to 172 a chain
   * - global route
     - -33.6
     - -35.3
     - +8.9
     - 0 overflow; setup repair reached +0.2 ps, then 4,125 hold buffers at the 16 ps margin put one on ``segment_length[1]_reg`` ahead of the ``marker_data`` adder
   * - detailed route, extracted
     - -12.5
     - -94.0
     - -3.2
     - 17,795 markers after the first pass, 0 after the seventh (42 minutes), 505,349 um
   * - ECO repair, extracted
     - +2.6
     - 0.0
     - +3.3
     - 40 slew nets (36 buffers), 13 setup endpoints from -12.5 ps (6 cells resized), 12 hold endpoints from -30.8 ps at ``fill_data_q[103]_reg/D`` with the scan enable free (13 buffers); 132 nets changed, 57,505 cells held in place; the incremental route went 1,202, 69, 38, 0 markers in four passes (25 minutes)

Sign-off run lane-signoff-4
---------------------------

``signoff run signoff/lane.toml --record`` on this lane:

::

   OPEN  electrical   11 of 13 items passed
         fail slew/func/SS: 2 pins over; worst _069756_/B 0.3465 ns (at most 0.32), _069755_/Y 0.3321 ns (at most 0.32)
   FAIL  slack        48 of 49 items passed
         fail pending/*: nothing fails under the pending row lane:slack: remove the row
   FAIL  ir           2 of 3 items passed
         drop/VDD: 0.26929 % (at most 0.5), 1.88 mV at u_inflate.u_symbol_lists.u_macro (5.26, 59.52)
         fail pending/*: nothing fails under the pending row lane:ir: remove the row
   FAIL  rtl          7 of 8 items passed
         fail pending/*: nothing fails under the pending row lane:rtl: remove the row
         note: not a full proof: 39 of 28706 compare points rest on 20000 random cycles (u_inflate.u_huff_build.u_code_length_decoder.lengths_q[19][0]_reg, ...)
   SIGNOFF FAIL lane (not signed off): 24 passed; failed: rtl, ir, slack; open: electrical

Setup (+2.6 ps at SS), hold (+1.0 ps at FF, at the ``scan_in[5]`` input), IR drop (0.27%), clocks (port registers within 20.3 ps of the mean, clock slew 37.2 ps at TT) and the RTL comparison pass; their checks fail only on their pending rows, which go. The one miss is two pins of one net, a 41 um wire from an ``AO21x1``, at 346.5 and 332.1 ps.

A slew margin in the ECO repair (lane-route-6)
-----------------------------------------------

The finish stage ran again on lane-route-5's global route with a 20% slew margin in the ECO repair's design repair, as an uncommitted trial of the flow. The design repair then buffered 300 nets (553 buffers) for 342 pins, the repair changed 1,095 nets, and its estimate ended at +6.0 ps and +3.2 ps. The incremental route went 9,381, 838, 482, 10, 0 markers in five passes, and on extracted parasitics the lane ended at -36.1 ps (TNS -215.2 ps) and +3.4 ps, its worst path through a ``BUFx2`` that the design repair had put on an 8-load net (162.5 ps of slew). ``signoff run signoff/lane.toml --only slack,electrical,ir`` on it: the electrical check passes (no pin over the slew limit) and setup fails at -36.1 ps (8 of 19,647 endpoints, u_byte_fifo.read_q[0]_reg to byte_value[0]_reg). The margin was left out of the flow; the build folder of this session holds this lane, and the flow as committed rebuilds lane-route-5. The two slew pins of lane-signoff-4 need a repair aimed at them alone.

Drivers taken one size up for slew (lane-route-7, lane-signoff-5)
------------------------------------------------------------------

The net of lane-signoff-4's two slew pins was already over the limit on the extracted parasitics before the ECO repair (344.9 ps at ``_069756_/B``), and the repair's ``repair_design`` left it alone. The resizer keeps no estimate of a net it has not changed and warns so (EST-0027), so it judges slew from pin loads and misses a slew that the wire alone causes. The ECO repair now reads the pins over the limit from the extracted parasitics first and takes the driver of each such net one drive strength up (same function and threshold voltage, none of the flow's excluded cells), then runs the design repair, setup repair and hold repair as before (commit 74a04dc).

The finish stage ran again on lane-route-5's global route at eight threads. The detailed route was the same as lane-route-5's to the marker (17,795 after the first pass, 0 after the seventh, 505,350 um). In the ECO repair:

::

   no larger drive for u_inflate.u_huff_decode.entry_q\[20\]_reg (SDFHx1_ASAP7_75t_L)
   drivers of nets over the slew limit: 40, taken one size up: 39
   [INFO RSZ-0034] Found 1 slew violations.
   [INFO RSZ-0038] Inserted 2 buffers in 1 nets.
   ...
   cells held in place: 57472
   nets touched by the repair: 159, named by the router's markers: 0

The one driver without a larger size is a scan flop (the flow excludes ``SDF*`` from repair), and the design repair buffered that net. The incremental route went 1,206, 60, 26, 2, 2, 0 markers.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - notes
   * - detailed route, extracted
     - -12.5
     - -94.0
     - -3.2
     - as lane-route-5
   * - ECO repair, extracted
     - +3.4
     - 0.0
     - +3.2
     - 39 drivers one size up, 1 net buffered, 6 cells resized for setup, 6 hold buffers; 159 nets changed

``signoff run signoff/lane.toml --record`` on this lane (lane-signoff-5):

::

   FAIL  electrical   13 of 14 items passed, 118 s
         fail pending/*: nothing fails under the pending row lane:electrical: remove the row
   PASS  slack        48 of 48 items passed, 122 s
   PASS  clocks       10 of 10 items passed, 283 s
   PASS  ir           2 of 2 items passed, 782 s
   PASS  drc          3 of 3 items passed, 833 s
   PASS  rtl          7 of 7 items passed, 893 s
   PASS  mutants      2 of 2 items passed, 1014 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF FAIL lane (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check passes on the design. The electrical check fails only on its pending row, which is removed. ``signoff run signoff/lane.toml --only electrical`` then passes (13 of 13). The recorded figures: setup +3.4 ps, hold +1.0 ps, 39,462 timed endpoints, 505,247 um of wire, 8,490.3 um\ :sup:`2` of cells, 80.1 mW, 41,887 um\ :sup:`2` of die. The whole run was then made again on the same lane with no pending row (lane-signoff-6, ``--record``), and every check passes:

::

   PASS  mutants      2 of 2 items passed, 1706 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its recorded figures are those of lane-signoff-5. The slice's ``levels`` check, which reads this verdict, then passed (``--only levels``, after the slice's row ``slice:levels`` was removed).

.. image:: img/lane_units_route.png
   :width: 300

The picture is the routed lane of lane-route-7 with its cells coloured by unit (``make pictures LEVEL=lane``).
