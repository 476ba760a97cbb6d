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

The worst path is now the staging read into the restore's centre register, and the data beat path of the trials is down to -5.8 ps. The slice's GDS was written, and its sign-off run, the simulations, flat timing, the budget report and the design targets were running when this record was written, so they, the hand-off views and both release runs have no result here yet.
