Fourth release build, in progress
=================================

The fourth release build runs ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone with an empty build folder. It started at 20:52 at commit 3745bce, the first commit with the lane decode mends and the bit reader's data limit checked in every cycle. Commits up to 96a91df, which change only the testbench, the cases, the model and the documents, were pulled into the clone while the lane was in its route stage. No flow stage reads those files (``flow/flow.mk`` names the inputs of each stage), so the stamps held. A build of the same RTL at commit 020fcc5 was stopped in the lane's finish stage when the bench found that its bit reader missed code 7 with ``end_address`` at byte 1 of a line.

Lane
----

Synthesis gave 55,287 cells. The stage figures, from each stage's own report at SS:

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - notes
   * - placement with repair
     - 21:02
     - -17.6
     - -222.3
     - -10.1
     - ideal clocks
   * - clock stage
     - 21:07
     - -0.6
     - -1.1
     - -32.4
     - before the route stage's hold repair
   * - route
     - 21:50
     - -2.4
     - -7.9
     - +3.2
     - global route overflow 0 on every layer, 614,622 um
   * - finish
     - 23:10
     - +9.1
     - 0.0
     - +4.7
     - first detailed route 0 markers in 50 minutes; ECO: 1 leaf split, 41 long wire buffers, 16 drivers one size up, 149 hold buffers, 430 nets routed again to 0 markers in 26 minutes

The finish stage's first detailed route took 50 minutes to 0 markers (504,913 um, 648,839 vias). Its ECO split one clock leaf, buffered 41 long wires, took 16 drivers one size up and inserted 149 hold buffers, and its route of the 430 changed nets went from 2,856 markers to 0 in 26 minutes.

The second ECO round (``make eco-lane``) then failed in its route. On the finish stage's extraction it found one long wire (``net196``, from the input buffer of ``fill_data[99]``), no driver over the slew limit and no setup violation, and inserted 7 hold buffers for 6 endpoints (worst -34.0 ps at ``fill_data_q[99]_reg/D`` in the round's own timing). The incremental route started from 299 markers and stopped in its third pass:

::

   [ERROR DRT-1231] Pin u_inflate.u_bit_reader.lines_left_q\[31\]_reg/SE does not have access point
   Error: eco.tcl, 28 the route of the ECO repair failed, and the views before the repair are restored: DRT-1231

The round moved 8 cells by at most 1.1 um. The stage was run again on a copy of the finish stage's views, up to the detailed route, to read the database that the router was given. The register named in the error stands between the same cells as in the finish stage (a DECAPx1 and a FILLERxp5 on its left, a DECAPx6 on its right), and its scan enable net (``net4860``, 34 pins) kept its wires: it is not among the 15 nets that the round routed again (the eight new nets of its buffers, ``net196``, ``fill_data[99]``, ``fill_data[123]``, ``scan_in[6]`` and three others). The router thus lost the access of a pin that neither the round nor the fill had changed, when a later pass ripped up wires near it. Why it did so was not found, and no change to the stage has been made. The stage failed, so ``make signoff`` stopped with exit status 2 at 23:41, before the lane's GDS, its abstract and the slice's floorplan.

Sign-off on the finish stage's lane
-----------------------------------

``signoff run signoff/lane.toml --only slack,clocks,electrical`` ran on the restored views of the finish stage (run lane-finish-11):

::

   OPEN  electrical   11 of 13 items passed, 114 s
         fail slew/func/SS: 1 pins over; worst fill_data_q[99]_reg/D 0.3337 ns (at most 0.32)
   FAIL  slack        48 of 49 items passed, 114 s
         fail pending/*: nothing fails under the pending row lane:slack: remove the row
   PASS  clocks       10 of 10 items passed, 257 s

.. list-table::
   :header-rows: 1

   * - figure
     - lane-signoff-10 (third release build)
     - lane-finish-11 (this build, finish stage)
   * - setup at SS
     - +1.9 ps
     - +9.1 ps
   * - hold at FF
     - -11.9 ps (30 endpoints)
     - +3.6 ps
   * - hold at SS
     - not recorded
     - +21.8 ps
   * - port register skew
     - 16.7 ps
     - 20.8 ps
   * - pins over the signal slew limit at SS
     - 2 (330.8 ps)
     - 1 (333.7 ps at ``fill_data_q[99]_reg/D``)

Slack passes, and the lane's pending row for it is removed. The one pin over the slew limit is the port register behind the wire that the second round would have buffered. GDS, DRC, LVS, IR drop and the bench checks on the netlist were not run on this lane.

.. image:: img/lane_units_build_4.png

The routed lane of this build at the finish stage, cells coloured by unit.

A second ECO round without a route
----------------------------------

A detailed route of the finish stage's database, unchanged, in a session of its own (four threads, no repair and no fill) assigned tracks to every net's guides again (293,804 vertical wires, as the round's route had) and reached 116 markers at 30% of its first pass, the same count as the round's route at that point. It was stopped there. A route in a new session thus routes every net again from its guides, and the 299 markers that the round started from were not its changes. The stop on DRT-1231 came from that whole route, as in lane-route-4.

The round that the lane needs changes one driver, so the ECO stage (``flow/lane/eco.tcl``, commit 833343b) now changes no placement and no wire. The driver of each net over the slew limit takes the next lower threshold flavour of the same cell (RVT to LVT, LVT to SLVT, SLVT buffers barred), whose footprint and pins are the same, and the views are written again from the same wires. The routed round is kept in ``flow/retired/lane_eco_route.tcl``. The stage ran at eight threads on the finish stage's views in this build's clone:

::

   swapped input196 BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L
   drivers swapped: 1, pins still over the slew limit: 0
   worst hold slack before 4.7 ps, after 4.7 ps

The stage's own report gives setup +9.1 ps and hold +4.7 ps, as before the round. The lane's GDS and its hand-off views followed.

Slice
-----

The slice's synthesis gave 27,965 cells. Its floorplan needs the lane's abstract and did not start. No flat run, budget comparison, four-state run on a netlist or scan shift ran on this build.
