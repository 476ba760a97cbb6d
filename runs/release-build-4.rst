Fourth release build
====================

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

Lane sign-off
-------------

``signoff run signoff/lane.toml --record`` on the lane after its ECO stage, in the clone with the bench of commit d7970e3 (run lane-signoff-12), gives SIGNOFF PASS: 27 checks passed and 7 not applicable (lock, frozen, antenna, rebuilt, levels, faults, record). A first run at commit 833343b failed only on the pending row for the signal slew limit, which then had nothing left to hold, and the row was removed.

::

   pass setup/func/SS 0.00912 ns (at least 0), u_inflate.lookup_peek[3]_reg/QN to u_inflate.u_bit_reader.compare_peek_n_q[6]_reg/D
   pass hold/func/FF 0.003622 ns (at least 0), scan_in[4] to u_inflate.u_huff_build.u_code_length_decoder.next_code_q[0][5]_reg/SI
   pass slew/func/SS 0 pins over; worst _057104_/C2 0.318 ns (at most 0.32)
   pass port_skew/func/SS/clk 0.020791 ns (at most 0.0588)
   pass drop/VDD 0.26929 % (at most 0.5)
   SIGNOFF PASS lane: 27 passed

.. list-table::
   :header-rows: 1

   * - figure
     - lane-finish-11 (finish stage)
     - lane-signoff-12 (after the ECO stage)
   * - setup at SS
     - +9.1 ps
     - +9.1 ps
   * - hold at FF, at SS
     - +3.6 ps, +21.8 ps
     - +3.6 ps, +21.8 ps
   * - pins over the signal slew limit at SS
     - 1 (333.7 ps)
     - 0 (318.0 ps at worst)
   * - clock pin slew at TT, port register skew at SS
     - 35.4 ps, 20.8 ps
     - 35.4 ps, 20.8 ps
   * - DRC, LVS, IR drop
     - not run
     - pass, pass, 0.27%
   * - gate-level bench on the final netlist
     - not run
     - every run passes from four start states
   * - mutants (with the lane bench), coverage
     - not run
     - 28 of 30 and 18 of 20; 99.7% of lines, 97.8% of branches

The lane's layout is that of the finish stage with one cell swapped, so the picture of that stage (``img/lane_units_build_4.png``) stands for it.

Slice
-----

The slice's synthesis gave 27,965 cells. Its stages now read the lane's views from the finish stage (``make views-lane``, commit 89d89e6), written into ``build/lane/views`` before the lane's ECO stage, so they ran beside the lane's ECO stage, GDS and sign-off. They ran with ``make eco-slice THREADS=8`` in the same clone, and ``make gds-slice`` followed. The stage figures, from each stage's own report at SS:

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - notes
   * - placement with repair
     - 00:39
     - -1.1
     - -1.5
     - -9.0
     - ideal clocks
   * - clock stage
     - 00:42
     - -9.8
     - -9.8
     - +6.4
     -
   * - route
     - 01:32
     - -195.5
     - -3,894.4
     - -38.6
     - global route overflow 0 on every layer, 1,207,449 um; setup repair from -363.1 ps at 799 endpoints to -73.8 ps
   * - finish, first detailed route
     - 02:08
     - -114.0
     - -2,867.7
     - -32.5
     - 0 markers after 7 passes in 36 minutes
   * - finish, first ECO round
     - 02:49
     - -66.5
     - -2,856.2
     - -80.0
     - 47 port leaf delay buffers, 44 lane link delay buffers, 14 leaf nets split, 95 long wire buffers, 24 drivers one size up, 48 hold buffers; 2,284 nets routed again to 0 markers in 38 minutes
   * - finish, second ECO round
     - 03:22
     - -22.5
     - -415.5
     - +11.5
     - setup repair from -66.5 ps at 114 endpoints, 163 hold buffers; 379 nets routed again to 0 markers in 31 minutes
   * - ECO stage (third round)
     - 03:50
     - -20.4
     - -357.6
     - +11.6
     - 2 leaf nets split, setup repair from -28.8 ps at 32 endpoints, 3 hold buffers; a route in a session of its own, 217 markers to 0 in four passes

After the first detailed route the worst path started at ``u_merge.egress_q[64]_reg``, whose clock leaf (``clknet_leaf_262_clk``, a BUFx8 with 76.4 fF) gave it 428 ps of clock slew and 927 ps of arrival, and the first round's leaf step split that leaf. After the last round the worst paths run from ``u_dispatch.cmd_ready_q[0]_reg``, the capture register of lane 0's ``cmd_ready`` on its lane link leaf (clock arrival 828.8 ps), through six wire buffers and the dispatch logic to the ``cmd_data`` registers (633.4 ps):

::

   828.8  u_dispatch.cmd_ready_q[0]_reg/CLK
   1248.5 _33954_/Y (OR4x2_ASAP7_75t_SL), after rebuffer8249 and wire6494 to wire6490
   1775.7 cmd_data[57]_reg/D
   -20.4  slack (VIOLATED), capture clock 633.4 ps

The lane link leaf aims the capture registers at 20 ps ahead of the lane's registers, so these registers launch about 195 ps after the ``cmd_data`` registers that the same logic feeds. The third round's own repair did not see these paths (its worst was -28.8 ps at ``u_ingress.window_beat_q[12]_reg``), because its route in a session of its own routed every net again and moved the timing that it had repaired.

.. image:: img/slice_units_build_4.png

The routed slice of this build, cells coloured by unit.

Slice sign-off
--------------

The lane's sign-off, the slice's and the project's checks ran by their make targets in the same clone (``make signoff-lane``, ``make signoff-slice`` and ``make signoff-simulations`` side by side, then ``make flat-timing``, ``make budget`` and ``make targets``), not by one ``make signoff``, so that the flat run could start early. The first slice run stopped when the kernel's out-of-memory handler ended it, with the lane's sign-off, four flat sessions, a scan shift simulation and the slice's own tools on the machine, and the flat run was stopped and started again after it. The second (run slice-signoff-6) started while the lane's run was still writing its report, so its levels check found no run that had judged the lane's GDS:

::

   FAIL  levels       0 of 1 items passed
         fail scan_lane: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL slice (not signed off): 24 passed; failed: clocks, electrical, levels; open: slack

Clocks and electrical failed only on their pending rows, which had nothing left to hold, and both rows were removed. The third (run slice-signoff-7) ran after the lane's run had passed, with the same build and those rows gone.

::

   OPEN  slack        41 of 42 items passed
         fail setup/func/SS: -0.020397 ns (at least 0), u_dispatch.cmd_ready_q[0]_reg/QN to cmd_data[57]_reg/D; 31 of 13484 endpoints miss, by 0.395 ns in all
   SIGNOFF OPEN slice (not signed off): 27 passed; open: slack

Every other check passes, the levels check with the lane's run among them. ``make targets`` on this build passes every target (lane utilization 55.7%, SLVT share 3.9% in the lane and 1.5% in the slice, restore latency 6 cycles in every lane, IR drop 2.12% over both levels), and ``make four-state`` and ``make scan-shift`` pass on both levels' final netlists (8 and 36 chains).

.. list-table::
   :header-rows: 1

   * - figure
     - slice-signoff-5 (release 1.0)
     - this build
   * - setup at SS
     - -13.5 ps, 21 endpoints
     - -20.4 ps, 31 endpoints (TNS -395 ps)
   * - hold at FF
     - +11.8 ps
     - +11.6 ps (+26.9 ps at SS)
   * - port register skew at SS
     - 72.2 ps, 54 of 552 over
     - 42.4 ps, none of 554 over
   * - clock pin slew at TT
     - 121.4 ps, 10 pins over
     - 56.1 ps, none over
   * - pins over the signal slew limit at SS
     - 15 (360.9 ps)
     - none (319.7 ps at worst)
   * - IR drop
     - 1.85% on VDD
     - 0.90% on VDD, 0.82% on VSS
   * - DRC, LVS, gate-level bench, mutants, coverage
     - pass
     - pass; mutants 28 of 30 and 16 of 20; 99.0% of lines, 97.3% of branches

Flat timing and budgets
-----------------------

``make flat-timing THREADS=4`` on the sign-off runs' netlists and parasitics (run flat-18, lane-signoff-12 with the slice of slice-signoff-6, whose layout and parasitics slice-signoff-7 writes again from the same database):

::

   func  ss: hold_tns_ps 0.0 hold_wns_ps 28.0 setup_tns_ps -418.3 setup_wns_ps -25.5
   func  ff: hold_tns_ps 0.0 hold_wns_ps 0.0 setup_tns_ps 0.0 setup_wns_ps 183.6
   shift ss: hold_tns_ps 0.0 hold_wns_ps 32.7 setup_tns_ps 0.0 setup_wns_ps 277.7
   shift ff: hold_tns_ps 0.0 hold_wns_ps 0.0 setup_tns_ps 0.0 setup_wns_ps 628.1
   flat timing: 1 of 6 checks miss

Flat setup misses by 25.5 ps at SS, 5.1 ps more than the slice's own run with the lane's Liberty view. Hold passes at both corners in both modes. The worst hold slack at FF reads exactly 0.0 ps in both modes, and its path was not read.

``make budget`` finds 122 port contexts over the 30 ps rule (28 in flat-5, 6 in trial flat-17). This is the first comparison that judges hold at SS, and 114 of the 122 are hold at SS, led by ``fill_credit`` of lane 2 (budget 222.8 ps against 117.9 ps flat, 104.9 ps optimistic) and ``stat_error`` and ``stat_code`` of lane 2 (about 91 ps). The others are the hold at FF of ``cmd_ready`` and ``fill_credit`` of lane 2 and ``hit_ready`` of lane 0 (32.6 to 45.0 ps), and the setup of ``scan_in[4]`` of lane 1 (71.5 ps in func mode, 68.7 ps in shift). ``make budget-bad`` then ran on these flat reports, and each of its spoiled budgets and its spoiled flat hold at SS failed as it must.

