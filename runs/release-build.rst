Release build from a clean checkout
===================================

The release build runs ``make signoff`` in a fresh clone of the repository with an empty build folder, at eight threads. It began at commit 2fcc7f0. The slice's clock stage of commit a5e0384 was taken in before any slice stage had run, and the build was started again at commit 19d1db0 (below). The lane's stages and the slice's synthesis read the same file contents at all three commits, so their results stand. Every stage ran once from an empty folder.

The first start passed ``--release --record`` to both sign-off runs. The command refused the lane's run:

::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

``make signoff`` now records (``SIGNOFF_FLAGS=--record``), and ``make release`` runs both levels' release bars afterwards, each in a folder of its own. The build was stopped in the slice's route stage and started again with ``SIGNOFF_FLAGS=--record``, which took every finished stage from its stamp.

Lane
----

The lane was built from synthesis (55,338 cells) to GDS. It is not the same layout as lane-route-7: the routed netlists differ, and the finish stage's own report gives +4.2 ps of setup against +3.4 ps. Its ECO repair took 38 of 43 drivers over the slew limit one size up, inserted 10 slew buffers and 3 hold buffers, and routed 199 changed nets again.

.. image:: img/lane_units_release_build.png
   :width: 285

The routed lane of the release build, with its standard cells coloured by unit (``make pictures LEVEL=lane``).

Its whole sign-off run lane-signoff-7 (``--record``):

::

   SIGNOFF PASS lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - lane-signoff-6 (lane-route-7)
     - lane-signoff-7 (release build)
   * - setup at SS
     - +3.4 ps
     - +4.2 ps
   * - hold at FF
     - +1.0 ps
     - +0.3 ps
   * - IR drop
     - 0.27%
     - 0.27% (1.89 mV at the symbol list memory)
   * - utilization
     - 55.6%
     - 56.0% (die 41,887 um\ :sup:`2`)

Slice
-----

The slice's stages ran at commit 19d1db0 (the clock stage of a5e0384, with an ECO hold margin of 20 ps) on this build's lane views. The build stopped in the slice's finish stage, and ``make signoff`` ended with exit status 2 at 05:43, after 1 h 21 min of the second start.

.. list-table::
   :header-rows: 1

   * - step
     - figure
   * - clock stage
     - south branch 1.2 ps ahead of the mean and east 7.9 ps behind; setup +0.035 ps after repair; hold repair at 998 endpoints with 1,705 buffers
   * - route stage
     - setup -15.1 ps after repair; hold -69.4 ps at 476 endpoints, +7.4 ps after 3 buffers; end of stage -170.7 ps, TNS -0.83 ns, hold -2.6 ps
   * - detailed route
     - -182.2 ps, TNS -1.93 ns, hold -11.3 ps
   * - ECO clock step
     - 37 delay buffers (each east leaf about 100 ps early at SS took 4, one south leaf 3)
   * - ECO repair
     - 45 of 92 drivers over the slew limit one size up, 56 slew buffers; setup at 62 endpoints to +0.3 ps (estimated); hold at 3,808 endpoints within the 20 ps margin, 3,897 hold buffers, +20.0 ps (estimated)
   * - ECO route
     - 8,044 nets routed again; stopped

The detailed route of the ECO's changes stopped when it read the guides:

::

   [ERROR DRT-0218] Guide is not connected to design for net _05856_
   Error: finish.tcl, 22 the route of the ECO repair failed, and the views before the repair are restored: DRT-0218

Net ``_05856_`` runs from ``u_ingress.page_high_q[16]_reg/QN`` to an XOR2 and to the scan input of the next flop. Trial slice-route-9b's finish stage, at six threads with the same clock stage (``slice-closure.rst``), stopped on the same net. slice-route-8b, with the earlier clock stage and an 8 ps margin, routed its 982 changed nets. The ECO's legalization moved 4,087 and 4,450 cells in the two failed runs (514 in 8b) and left 8,044 and 8,625 nets to route again (982 in 8b). Why so many cells moved was not examined.

A session on the build's database before the ECO (``5_4_finish.odb`` with its parasitics, eight threads) repeated the ECO's repair exactly, to the same 8,044 changed nets, and stopped before the detailed route to read the guides. The hold repair had put buffer ``hold11472`` beside the driver of ``_05856_``, so the net now joins three pins within about 1 um: ``u_ingress.page_high_q[16]_reg/QN`` and ``hold11472/A`` in one routing cell and ``_28627_/A`` in the next. The incremental global route gave it an M1 guide over the first cell (x 258.21 to 258.78 um) and M2 and M3 guides from x 258.78 um on, so the M1 guide and the M2 guide only touch at an edge and share no area for a via. That is the break that DRT-0218 names. Every one of the 8,044 nets had guides.

The same repeat of the repair at other hold margins shows where the 8,044 nets came from. The clock stage and the route stage repair hold to 8 ps, so thousands of endpoints sit between 8 and 20 ps after the detailed route:

.. list-table::
   :header-rows: 1

   * - ECO hold margin
     - endpoints repaired
     - hold buffers
     - nets routed again
     - nets with an M1 guide that no M2 guide overlaps
   * - 8 ps
     - 146
     - 139
     - 671
     - 1 (``net3170``)
   * - 12 ps
     - 263
     - 274
     - 927
     - 1 (``net3170``)
   * - 20 ps
     - 3,808
     - 3,897
     - 8,044
     - 2 (``_05856_``, ``net3170``)

The slice's ECO hold margin is now 12 ps. ``net3170`` has the same guide pattern at every margin, and whether the router stops on it was not tried, so the route of the ECO's changes needs a fix of its own for that pattern (below).

Trial slice-route-11 ran the release build's finish stage again on a copy of its route stage's database, at eight threads with the 20 ps margin, and with one change to the ECO: after the incremental global route, every M1 guide of a net to be routed again gets an M2 guide over it (19,916 guides). Up to the route, every figure repeated the release build. The route of the 8,044 nets then ran, from 18,231 markers to 0 in eight passes, with 908,534 um of wire. ``signoff run signoff/slice.toml --only slack,clocks,electrical`` on it:

.. list-table::
   :header-rows: 1

   * - check
     - slice-signoff-4 (slice-route-8)
     - trial slice-route-11
   * - setup at SS
     - -31.3 ps, 38 endpoints, TNS -0.45 ns
     - -97.5 ps, 34 endpoints, TNS -0.58 ns (``data_beat[28]_reg`` to ``fill_data[412]_reg``)
   * - hold, every mode and corner
     - -9.7 ps at FF, -4.6 ps at SS
     - pass
   * - port registers
     - 90.7 ps at SS, 20 of 552 over
     - pass at every corner
   * - clock pin slew at TT
     - 177.2 ps, 15 pins
     - 128.8 ps, 23 pins (``u_ingress.final_low_late_q[7]_reg``)
   * - signal slew at SS
     - 71 pins, worst 392.8 ps
     - 62 pins, worst 408.8 ps (``wire3424/A``)

The guide change goes into the ECO stage. The trial ran with the 20 ps margin, and the flow now has 12 ps. This was not run again before this record.

The slice's sign-off run, the simulations, flat timing, the budget report, the design targets, the hand-off views and both release runs did not run. The lane's stages and its run lane-signoff-7 stand.

Second release build
--------------------

The second release build began at commit 7015683 in a fresh clone with an empty build folder, with ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``. Commit 660106a (the second ECO round and the buffers for far clock leaf registers) was taken in before the slice's stages began. Commit 4c984a1 (the second round's buffers from BUFx4 up) came while the slice's finish stage was in its first detailed route: that stage was stopped and ``make signoff`` started again, which took every finished stage from its stamp, ran the lane's sign-off again and started the finish stage anew. Neither commit changes a file that a lane stage or the slice's earlier stages read.

The lane was built from synthesis to GDS once. Its finish stage ended the first detailed route at -9.1 ps of setup (TNS -62.2 ps) and -3.4 ps of hold. The ECO took 38 of 41 drivers over the slew limit one size up, inserted 6 slew buffers and 7 hold buffers, added 625 M2 guides and routed 152 changed nets again to no marker, and the stage's own report then gave +0.6 ps and +2.9 ps.

.. image:: img/lane_units_release_build_2.png
   :width: 285

The routed lane of the second release build (``make pictures LEVEL=lane``).

Its sign-off run lane-signoff-8 (``--record``) ran twice, once in each start of ``make signoff``, with the same figures:

::

   figures: ... die_area_um2=41887 ... power_mw=80.081 period_ns=1.176 setup_slack_ns=0.000551 hold_slack_ns=0.000603
   SIGNOFF PASS lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - lane-signoff-7 (first release build)
     - lane-signoff-8 (second release build)
   * - setup at SS
     - +4.2 ps
     - +0.6 ps (``u_byte_fifo.read_q[0]_reg`` to ``byte_copy[21]_reg``)
   * - hold
     - +0.3 ps
     - +0.6 ps
   * - IR drop
     - 0.27%
     - 0.27% (1.89 mV at the symbol list memory)
   * - die
     - 41,887 um\ :sup:`2`
     - 41,887 um\ :sup:`2`

The ``lock`` check is not applicable in the release clone, since it is compared only where the locked limits are found beside the checkout. The limits files of the clone are those of the repository.

The slice's stages ran on that lane's views. Its finish stage, from the figures of its log and its own timing reports so far:

.. list-table::
   :header-rows: 1

   * - step
     - figure
   * - first detailed route
     - 0 markers, 55 minutes
   * - ECO, first round
     - 46 delay buffers at port register leaves; 5 leaf nets given buffers for their far registers, and 2 (``clknet_leaf_0_clk``, ``clknet_leaf_6_clk``) left as they were, since every register on them is over the limit; 49 of 93 drivers over the slew limit one size up, 46 slew buffers; setup repair from -100.7 ps at 155 endpoints; hold repair at 286 endpoints with 13 buffers; 1,364 nets routed again to 0 markers in 38 minutes
   * - after the first round
     - setup -55.3 ps (TNS -0.49 ns), hold +0.7 ps
   * - ECO, second round
     - 5 of 13 drivers one size up, 2 slew buffers; setup repair from -55.3 ps at 44 endpoints to an estimated -0.6 ps with 61 resized cells; 23 hold buffers; 186 nets routed again to 0 markers, 917,349 um of wire
   * - after the second round
     - setup -13.5 ps (TNS -60.2 ps, 10 paths listed over), hold +11.8 ps

From the stage's own timing report:

::

   worst slack max -13.5
   tns max -60.2
   worst slack min 11.8
   u_staging.read_macro_q[3]_reg  -> u_restore.center_q[81]_reg   -13.5
   data_beat[106]_reg             -> fill_data[490]_reg            -5.8
   u_ingress.route_kind_q[0]_reg  -> fill_data[449]_reg            -4.2

The worst path is now the staging read into the restore's centre register, and the data beat path of the trials is down to -5.8 ps. The slice's GDS was written.

The session that ran the build ended while the slice's sign-off run and the checks after it were running, which stopped them. ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` was then started again in the same clone at the same commit. It took every stage from its stamp, ran lane-signoff-8 a third time (the same figures) and then ran the slice's sign-off and the project's checks.

.. image:: img/slice_units_release_build_2.png
   :width: 600

The routed slice of the second release build, with the top's standard cells coloured by unit and the lanes outlined (``make pictures LEVEL=slice``).

The slice's whole sign-off run slice-signoff-5 (``--record``):

::

   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 15 pins over; worst _34318_/A2 0.3609 ns (at most 0.32), _31237_/A 0.3493 ns (at most 0.32)
         fail slew/func/TT: 3 pins over; worst wire3665/A 0.3386 ns (at most 0.32), rebuffer9571/A 0.3349 ns (at most 0.32)
   OPEN  slack        47 of 48 items passed
         fail setup/func/SS: -0.013523 ns (at least 0), u_staging.read_macro_q[3]_reg/QN to u_restore.center_q[81]_reg/D;
              21 of 13395 endpoints miss, by 0.06772 ns in all
   OPEN  clocks       12 of 16 items passed
         fail port_skew/func/SS/clk: 0.072194 ns (at most 0.0588), data_beat[132]_reg/CLK at 0.7546, mean 0.6824; 54 of 552 port registers over
         fail slew/func/TT: 121.43 ps (at most 60), u_fetch.final_beat_q[54]_reg/CLK; 10 of 5074 pins over
         fail port_skew/func/TT/clk: 0.064127 ns (at most 0.0588), data_beat[238]_reg/CLK at 0.5814, mean 0.5172; 32 of 552 port registers over
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        2 of 2 items passed
   figures: ... power_mw=405.29 period_ns=1.176 setup_slack_ns=-0.013523 hold_slack_ns=0.011821 ...
   SIGNOFF OPEN slice (not signed off): 25 passed; open: slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - slice-signoff-4 (slice-route-8)
     - trial slice-route-12 (three checks only)
     - slice-signoff-5 (second release build)
   * - setup at SS
     - -31.3 ps, 38 endpoints
     - -44.5 ps, 3 endpoints
     - -13.5 ps, 21 endpoints, TNS -67.7 ps
   * - hold
     - -9.7 ps at FF
     - pass
     - pass (+11.8 ps)
   * - port register skew at SS (58.8 ps allowed)
     - 90.7 ps, 20 registers over
     - pass
     - 72.2 ps, 54 registers over (32 at TT)
   * - clock pin slew at TT (60 ps allowed)
     - 177.2 ps, 15 pins
     - 64.7 ps, 4 pins
     - 121.4 ps, 10 pins
   * - signal slew at SS (320 ps allowed)
     - 71 pins, worst 392.8 ps
     - 13 pins, worst 402.9 ps
     - 15 pins, worst 360.9 ps
   * - IR drop, VDD and VSS
     - 1.85% and 1.83%
     - not run
     - 1.85% and 1.83%
   * - mutants, all and control
     - 27 of 30, 15 of 20
     - not run
     - 27 of 30, 15 of 20

Every check other than slack, clocks and electrical passes, DRC and LVS included.

The 54 port registers over the skew limit are the ``data_beat`` registers of four leaves of the south port tree (``port_south_leaf_14``, ``15``, ``16`` and ``24``), which a probe of the routed database at SS found 56 to 67 ps after the mean. They hang on the east branch of the south fan, which runs from the trunk through three wire buffers and five levels, and each of the first three drives 16 registers from a BUFx4 (42.6 ps from input to output, against 26 ps for a leaf of three registers). The finish stage's port clock step measured them late by the same amount and left them, since it only delays early leaves. Six of the ten clock pins over the slew limit (121.4 ps) are registers of ``clknet_leaf_6_clk``, 43 um from their buffer. This is one of the two leaves on which every register was over the limit at SS, which the far register step left as it was. The other four (61.2 to 63.4 ps, ``data_beat[35]``, ``[47]``, ``[79]`` and ``[81]``) hang on the buffer that the step gave the far registers of ``clknet_leaf_239_clk``. It stands at their centroid (x = 457.7 um), while the four lie at 500 to 509 um, with the rest of the group on the other side, as in trial slice-route-12.

Flat timing, budget and targets
-------------------------------

``make flat-timing`` timed the flat netlist of slice-signoff-5 with the four lanes of lane-signoff-8 (run flat-5):

::

   flat timing (ps)
     func  ss: hold_tns_ps 0.0 hold_wns_ps 28.5 setup_tns_ps -124.7 setup_wns_ps -17.6
     func  ff: hold_tns_ps 0.0 hold_wns_ps 8.1 setup_tns_ps 0.0 setup_wns_ps 172.8
     shift ss: hold_tns_ps 0.0 hold_wns_ps 28.0 setup_tns_ps 0.0 setup_wns_ps 180.7
     shift ff: hold_tns_ps 0.0 hold_wns_ps 10.1 setup_tns_ps 0.0 setup_wns_ps 635.2
   flat setup misses in func at ss: -17.6 ps
   flat timing: 1 of 4 checks miss

Flat hold now passes in both modes at both corners (flat-4: -11.2 ps at FF and -17.3 ps at SS). The setup miss is the slice's own.

``make budget`` finds 28 port contexts over the 30 ps rule, against 34 in flat-4:

::

   func  setup fill_data[34]    budget    501.6 worst    445.7 at g_lane[1].u_lane   optimistic by    55.9 FAIL
   func  setup hit_ready        budget    505.3 worst    451.8 at g_lane[3].u_lane   optimistic by    53.5 FAIL
   func  setup scan_out[0]      budget    126.3 worst     33.6 at g_lane[2].u_lane   optimistic by    92.7 FAIL
   func  setup stat_error       budget    436.5 worst    320.5 at g_lane[3].u_lane   optimistic by   116.0 FAIL
   func  hold  stat_code[1]     budget    141.8 worst     98.6 at g_lane[1].u_lane   optimistic by    43.2 FAIL
   shift setup scan_out[0]      budget   5485.6 worst   5383.2 at g_lane[2].u_lane   optimistic by   102.4 FAIL
   ports over the limit: 28, not timed on both sides: 0

The worst fill port is now 55.9 ps over (flat-4: 119.2 ps at ``fill_data[36]``). The status outputs of lanes 1 and 3, lane 2's scan outputs and lane 3's hit handshake make up the rest.

``make targets`` meets all nine targets that ``signoff`` does not judge:

::

   lane utilization         55.6% (56.0% with taps, lane/6_final.odb)  56% +- 2%                      PASS
   channels between lanes   9.936 9.936 9.936 um (slice/6_final.odb)   <= 10 um                       PASS
   SLVT share, lane         4.6% (2626 of 57530, lane/6_final.odb)     <= 25%                         PASS
   SLVT share, slice        2.5% (872 of 35271, slice/6_final.odb)     <= 25%                         PASS
   restore latency, lane 0  6 cycles (6 to 6 over 2048 lines)          <= 6 cycles                    PASS
   IR drop, every rail      2.12% (lane 0.27%, slice 1.85%)            <= 3% (lane 0.5%, slice 2.5%)  PASS
   all 9 targets met

``make four-state`` and ``make scan-shift`` at both levels pass on this build. The summary that ``make signoff`` prints lists ``signoff-slice`` as ``pass``, since it counts the command's exit status, while the run's verdict is SIGNOFF OPEN. Commit 85690c3, after the release, passes a sign-off run in that summary only on its SIGNOFF PASS line.

Hand-off views
--------------

``make handoff`` wrote 20 files into ``build/handoff`` from the same build folder, with stage stamps that match the tree. Its checks:

::

   PASS  lane LEF: 293 signal pins on the bottom edge of the 288.36 um tall macro
   PASS  lane LEF: power and ground pins on M6, signal pins at most M6
   PASS  lane Liberty: each file holds the library of its corner
   PASS  lane Liberty: clock-to-output rises from ff to tt to ss (ff 359.6, tt 449.2, ss 601.1 ps)
   PASS  flat GDS: four scan_lane instances in the top cell (4)
   PASS  flat GDS: scan_lane merged with the outline of the lane's own GDS ((0,0;145.26,288.36) against (0,0;145.26,288.36))
   PASS  top GDS: scan_lane is a reference only, its layout left to the lane's GDS
   FAIL  lane Liberty against flat timing: 428 ports over 30 ps, 10 not timed on both sides (liberty_vs_flat.txt)

The lane's Liberty is optimistic at setup against flat timing at 414 contexts, by up to 115.7 ps (``scan_in[2]`` of lane 2) and 115.4 ps (``hit_ready`` of lane 3), and pessimistic at hold at 14, by up to 42.4 ps (``scan_in[5]`` of lane 1). The trial on lane-route-7 and slice-route-7 gave 414 contexts and 122.3 ps. Five scan ports in shift mode are timed by the Liberty and not by the flat run. The miss stays in the pending row ``handoff``.

The SPEF files at SS and FF of each level have the same checksum, since the kit's extraction rules hold one RC corner. The manifest's commit line names the one changed file of the clone as ``uns/signoff.csv`` (``runs/signoff.csv``): ``scripts/handoff.py`` strips the first line of ``git status --porcelain`` before it cuts the status columns. The file list and checksums are not affected, and commit 85690c3 keeps the name whole.

Release runs
------------

``make release`` ran both levels' ``signoff run --release`` on the same build folder, each into a folder of its own. The ``record`` check compares every recorded figure with ``runs/signoff.csv``, which the runs above wrote, and passes at both levels. At a release the lane's mutants are judged by the slice bench alone.

::

   PASS  mutants      2 of 2 items passed
         all: 86.667 % (at least 85), 26 of 30 caught (3 others proved equivalent)
         control: 80 % (at least 70), 16 of 20 caught (0 others proved equivalent)
   PASS  record       15 of 15 items passed
   SIGNOFF PASS lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

::

   FAIL  electrical   7 of 13 items passed
   FAIL  slack        47 of 48 items passed
   FAIL  clocks       12 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed (the lane's release run says PASS)
   PASS  record       16 of 16 items passed
   SIGNOFF FAIL slice (not signed off): 26 passed; failed: slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, faults

The slice's failed items are those of slice-signoff-5, with the same figures. A release run counts no pending row, so the open checks of the recorded run fail here. Release 1.0 is therefore not signed off. The lane is, and the views of both levels come from this one build.
