First slice sign-off run
========================

The slice of runs slice-place-3, slice-cts-1 and slice-grt-1 (``second-route.rst``: commit 9c886f6 with the clock
stage of commit ac6aa4b, lane views of lane-route-2, four threads) was taken through detailed route, the ECO stage
without its repair (``ECO_REPAIR=0``, final views only) and GDS, then through a whole ``signoff run`` in both modes.
This is run slice-route-1, and its sign-off run is slice-signoff-1.

Detailed route
--------------

The router started from 13,016 markers and stopped after its twelfth iteration with two, both M4 spacing between a
reorder memory's lowest read-data pin and the memory stacked below it. It took 2 h 07 min at four threads and
13.6 GB at its peak::

   [INFO DRT-0199]   Number of violations = 13016.
   ...
   [INFO DRT-0199]   Number of violations = 2.
   Total wire length = 804551 um.
   Total number of vias = 427419.

.. image:: img/slice_route.png
   :width: 360px

Sign-off
--------

slice-signoff-1 ended in SIGNOFF FAIL. The checks that failed only on their old pending rows (size, placement,
macros, grid, antenna, corners) passed on the routed slice, and those rows are now removed. The rest were faults of
the flow, all of them found in this run.

.. list-table::
   :header-rows: 1

   * - check
     - result in slice-signoff-1
     - cause
     - fix
   * - netlist checks (equiv, rtl, structure, crossings, gatesim, power, ir)
     - could not run: ``Cannot add cell `\clock_lane_centre' because a signal with the same name was already created``
     - the lane trunk's buffers and the nets that they drive had the same names, which Verilog does not allow
     - nets take their driver's name with ``_out`` (commit 9687f6b)
   * - parasitics
     - 16 of 38,054 nets have no or partial parasitics (the trunk nets)
     - the same names: the SPEF's pins ``clock_lane_pair_1:97`` named the instance, not the net (STA-1652)
     - the same
   * - drc
     - 1,814 of M7.W.2 (M7 wider than 0.64 um), 16,563 of V8.S.1-2 (V8 spacing)
     - stacks from the strip's and lanes' M6 straight to M9 left M7 pads as wide as an M9 strap, and their V8 arrays
       took the M6 stack's 80 nm cut pitch
     - M7 straps of 0.544 um under the M9 straps, with each via layer connected on its own cut pitch (commit 9687f6b)
   * - lvs and routing shorts
     - one VDD to VSS short on M8 at (13.880, 6.968) um
     - an M8 pad of a VDD stack touched a VSS M8 strap
     - no stack passes through M8 any longer (commit 9687f6b)
   * - routing
     - 2 M4 spacing markers at the reorder memories
     - the stacked reorder memories abutted
     - a 1.08 um gap under each, as in the lane (commit 9687f6b)
   * - slack
     - setup -105.8 ps at SS (output ``hit_tdata``), hold -107.3 ps at SS and -100.1 ps at FF (lane hit outputs into
       ``record_data``)
     - the trunk's missing parasitics; the balance step had added seven delay buffers ahead of the top's tree
       against the lane trunk as estimated at placement, and sign-off then saw the trunk as bare wire
     - the renamed nets; the figures have to be read again on the next run
   * - clocks
     - port skew 179.8 ps at SS (58.8 ps allowed, ``data_beat[21]_reg``), clock slew 84.6 ps at TT (60 ps allowed)
     - not yet diagnosed apart from the trunk
     - open
   * - electrical
     - 322 pins over 320 ps slew at SS, worst 589.6 ps at the scan enable pins in ``u_merge``
     - the repair after global route runs with ``scan_en`` held at 0, so its tree is left as placement built it
     - ``scan_en`` is left free for that repair too, in the shared route script, which reaches
       each level at its next build

Not run or not judged: the lane was read through its abstract, so the ``levels`` check stays open until the lane's
own run passes, and the run has no record row because it failed.

Flat timing on these results (flat-1)
-------------------------------------

``scripts/flat_timing.sh`` ran on the netlists and SPEF of lane-signoff-1 and slice-signoff-1, two sessions at a time,
about 35 minutes a session for the slice with its four lanes. The flat figures are far from either level's own:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS (ps)
     - hold WNS (ps)
   * - func, SS
     - -324.4
     - -225.9
   * - func, FF
     - -23.8
     - -161.7
   * - shift, SS
     - +254.5
     - -213.8
   * - shift, FF
     - +542.8
     - -156.7

The lane registers arrive at about 400 ps at SS in the flat design and the top's at 676 ps. The slice's SPEF lost
the trunk nets (the same name fault as above, ``pin clock_lane_centre:351 not found``), so the trunk was timed as
bare wire, while the clock stage had balanced the top's tree against the trunk as estimated at placement. The output
budgets also move in the flat design, because the mean clock arrival that ``at_mean_arrival`` gives now counts the
lanes' registers, which outnumber the top's. The budget report (``make budget``) found 339 ports over the 30 ps limit,
worst 299.1 ps at ``hit_ready``, and 4 not timed on both sides: ``cmd_op[3]``, which the top ties low. The flat
timing script now marks such a port, and the report passes it only when it is tied in all four contexts.

Because the trunk had no parasitics, flat-1 cannot serve for the one rebudget. The rebudget waits for the first
flat run with the trunk extracted.

Second slice build and sign-off (slice-route-2, slice-signoff-2)
----------------------------------------------------------------

The slice was built again from synthesis at eight threads with the fixes of commit 9687f6b (the flow scripts of
commit 0b12169), on the views of lane-route-3. The RTL of the top is that of commit 820e556. The ECO stage ran
without its repair (``ECO_REPAIR=0``). The clock stage balanced the trunk as before::

   balance step 0: top registers 413.4 ps, lane registers 591.0 ps
   balance step 1: top registers 585.3 ps, lane registers 590.4 ps

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS (ps)
     - setup TNS (ns)
     - hold WNS (ps)
     - notes
   * - slice-place-4
     - +0.4
     - 0
     - -11.1 (ideal clock)
     - 77.3% of the core, channels 9.94 um (``make check-floorplan-slice``)
   * - slice-cts-2
     - -0.3
     - -0.0005
     - +5.8
     - 3.5 minutes
   * - slice-grt-2
     - -106.3
     - -1.2
     - +6.5
     - 0 overflow, 14.6% of routing resources, 901,485 um
   * - slice-route-2
     - -52.9
     - -0.45
     - -9.0
     - 12,195 markers after the first iteration, 0 at the end, 1 h 08 min, 808,640 um

.. image:: img/slice_route.png
   :width: 360px

``signoff run signoff/slice.toml --record`` ran whole in both modes (run slice-signoff-2, 63 minutes, most of it in
the DRC deck)::

   SIGNOFF FAIL slice (not signed off): 13 passed; failed: equiv, rtl, routing, power, ir, drc, lvs, parasitics,
   record; open: gatesim, structure, crossings, slack, clocks, electrical, levels

Every failed check failed only on its old pending row, and those rows are removed. Routing has no marker and no
short, DRC has no marker outside the rules that stock blocks break, LVS (traced, since the kit has no deck) is
clean, the netlist is equivalent to the RTL, and every net has parasitics. IR drop is 1.60% on VSS and 1.44% on
VDD against the slice's 2.5%, and power is 416.6 mW at TT, of which 403.9 mW is the memories and the lanes by their
stated figures (an estimate).

.. list-table::
   :header-rows: 1

   * - check
     - slice-signoff-1
     - slice-signoff-2
   * - setup at SS, registers
     - -63.7 ps
     - -51.9 ps (staging read into the restore centre register)
   * - setup at SS, outputs
     - -105.8 ps
     - -89.3 ps (``hit_tdata``)
   * - hold
     - -107.3 ps at SS, -100.1 ps at FF
     - -34.2 ps at SS, -29.9 ps at FF (``in_tdata`` into the ingress registers)
   * - port register skew at SS (58.8 ps allowed)
     - 179.8 ps
     - 154.4 ps (``u_merge.port_q[60]``)
   * - clock pin slew at TT (60 ps allowed)
     - 84.6 ps
     - 142.2 ps, 4 pins (``desc_start_bit[44]``)
   * - signal slew at SS (320 ps allowed)
     - 322 pins, worst 589.6 ps
     - 307 pins, worst 489.4 ps
   * - DRC markers beyond a stock block's
     - 18,377
     - 0
   * - routing markers and shorts
     - 2 and 1
     - 0 and 0

The structure and crossing checks had not run before, since the netlist could not be read. They found 9 constant
outputs, 4 unread inputs and 3,120 crossings, each of them as the specification describes it (the hit stream's
``hit_tlast`` tied high, request address bits below 32 bytes, the APB handshake and the reset synchronizers). They are
now listed in the sign-off configuration with their reasons, and ``signoff run --only structure,crossings`` on the
same netlist passes them.

Gate-level simulation of the synthesized slice failed 12 runs under one of its random start states (seed1). The fill
FIFO's head-select assertion fired at the first clock edge, because the lane's reset flop can start high and the
assertion then checked state that no reset had yet cleared. The final netlist passed every run. The assertion now
waits for the first reset (``awaiting_reset_q``, which starts set in simulation). A first repeat of the gate-level
runs (``signoff run --only gatesim``, same netlists) then stopped on the new ``copies_equal`` assertion of the byte
FIFO in the same way, and with the same change there all 24 runs pass. The top's own checks wait for the first
reset through a flag without a start value, so the same hazard stands there; it is listed in the verification
document.

Flat timing with the trunk extracted (flat-2), and the rebudget
---------------------------------------------------------------

``scripts/flat_timing.sh`` ran on the results of lane-signoff-2 and slice-signoff-2 at four sessions at a time (about
70 minutes while the DRC deck ran). The flat figures now lie near those of the two levels alone:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS (ps)
     - setup TNS (ns)
     - hold WNS (ps)
   * - func, SS
     - -95.5
     - -17.3
     - -32.6
   * - func, FF
     - +176.4
     - 0
     - -16.1
   * - shift, SS
     - +170.4
     - 0
     - -33.5
   * - shift, FF
     - +551.5
     - 0
     - -16.1

The worst setup path is the lane's own Huffman loop, as in lane-signoff-2. The budget report (``make budget``) found
186 ports over the 30 ps limit and none timed on one side only (``cmd_op[3]``, tied low by the top, is not judged).
The worst optimism of each link, from ``build/flat/budget.txt``::

   func  hold  hits              79.1 (hit_data[41] at g_lane[0].u_lane)
   func  setup core and test    557.5 (scan_in[2] at g_lane[2].u_lane)
   func  setup status            88.0 (stat_idle at g_lane[3].u_lane)
   func  setup hits              48.5 (hit_data[50] at g_lane[3].u_lane)
   func  setup fill              47.6 (fill_credit at g_lane[3].u_lane)
   func  hold  command           36.6 (cmd_data[13] at g_lane[1].u_lane)
   shift setup core and test    309.7 (scan_in[2] at g_lane[2].u_lane)

This is the first flat run with every net extracted, and the one rebudget was made from it: each link's budget in
each direction moved by the worst optimism of its ports, rounded up to 10 ps, and links within the limit kept their
budgets. There will be no later rebudget.

.. list-table::
   :header-rows: 1

   * - ports
     - before (func)
     - after (func)
     - after (shift)
   * - ``rst_n``
     - 350 ps
     - 530 ps
     - 4 ns
   * - ``scan_in``, ``scan_out``
     - 350 ps, 300 ps
     - 910 ps, 830 ps
     - 4.31 ns, 4.29 ns
   * - ``cmd_ready``
     - 300 ps
     - 340 ps
     - 4 ns
   * - ``fill_credit``, hit outputs
     - 300 ps
     - 350 ps
     - 4 ns
   * - status outputs
     - 300 ps
     - 390 ps
     - 4 ns
   * - command and fill inputs, minimum
     - 0
     - -40 ps
     - -40 ps
   * - hit outputs, minimum
     - 0
     - -80 ps
     - -80 ps

The new budgets stand in the lane's constraints of both modes and in the sign-off configuration's port entries, and
``signoff run signoff/lane.toml --only sdc`` passes on the routed lane. The lane has not been built with them yet, so
the budget report has not been run on them.

Scan shift and targets on the final netlists
--------------------------------------------

``make scan-shift LEVEL=slice`` shifted through all 36 chains of the final slice netlist with its four lanes (32 lane
chains of 1,131 flops, top chains 32 to 34 of 1,658 flops and chain 35 of 86) and passed in 741 s. ``make targets`` on the final
databases::

   lane utilization         59.3% (59.8% with taps, lane/6_final.odb)  56% +- 2%                      FAIL
   channels between lanes   9.936 9.936 9.936 um (slice/6_final.odb)   <= 10 um                       PASS
   SLVT share, lane         0.0% (0 of 62062, lane/6_final.odb)        <= 25%                         PASS
   SLVT share, slice        0.0% (0 of 34606, slice/6_final.odb)       <= 25%                         PASS
   restore latency, lane 0  6 cycles (6 to 6 over 2048 lines)          <= 6 cycles                    PASS
   IR drop, every rail      2.48% (lane 0.88%, slice 1.60%)            <= 3% (lane 0.5%, slice 2.5%)  FAIL

(lanes 1 to 3 restore in 6 cycles too). The lane's utilization grew from 57% at placement to 59.3% through the
clock tree and 4,073 hold buffers. The summed drop meets 3%, but the lane's share is missed.
