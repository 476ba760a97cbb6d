Third release build
===================

The third release build runs ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` stage by stage in a fresh clone with an empty build folder. Its first start was at commit eb9ec97, the first commit with the reset fix and the staging enables. Each stage reruns when the content of its inputs changes (``flow/flow.mk``), so the clone was moved to later commits between stages that those commits did not touch. At the time of writing the lane has run to its whole sign-off twice, a further ECO round was tried on a copy of it, and the slice has run to global route. The build ended before the slice was routed, and no figure below is a release figure. The fourth release build (``release-build-4.rst``) started again from an empty build folder.

Lane, first start (commit eb9ec97)
----------------------------------

The lane's checks in ``token_queue``, ``bit_reader`` and ``dfa`` changed, which synthesis ignores, yet ``make synth-lane`` gave 55,179 cells against 55,338 at commit f4402a0. The lane was therefore built from synthesis. Synthesis to global route took 40 minutes, the finish stage 69 minutes at eight threads. The whole sign-off run lane-signoff-9 (``--record``):

::

   SIGNOFF FAIL lane (not signed off): 25 passed; failed: clocks, electrical
   fail slew/func/TT: 86.933 ps (at most 60), segment_length[16]_reg/CLK; 16 of 9061 pins over
   fail slew/func/SS: 2 pins over; worst _68920_/B 0.341 ns (at most 0.32), _68919_/Y 0.3317 ns (at most 0.32)

Setup was +2.4 ps and hold +8.2 ps. On the run's extraction 17 clock pins stood over 60 ps at SS, 16 of them on one buffer-driven leaf of a gated clock (``clknet_2_2__leaf_u_lane_ctrl.start_clock``). The lane's ECO then gained the slice's far-register and long-wire steps (commit 81af9fd).

Lane, second start (commit 81af9fd)
-----------------------------------

The finish stage ran again from the route stage's stamp. Its ECO split 2 leaf nets and moved one leaf buffer, buffered 29 long wires, took 8 drivers one size up and inserted 175 hold buffers (36 in the first start), and its route ended with no marker. The finish stage's own report gave setup +1.9 ps and hold -11.9 ps. The whole sign-off run lane-signoff-10 (``--record``):

::

   SIGNOFF FAIL lane (not signed off): 25 passed; failed: slack, electrical
   fail hold/func/TT: -0.001885 ns (at least 0), segment_length[22]_reg/QN to u_dfa.accept[160]_reg/SI; 1 of 19649 endpoints miss
   fail hold/func/FF: -0.011901 ns (at least 0), hit_record[5]_reg/QN to u_hit_out.entry_data[5]_reg/D; 30 of 19649 endpoints miss
   fail slew/func/SS: 2 pins over; worst _67961_/B 0.3308 ns (at most 0.32), _67960_/Y 0.322 ns (at most 0.32)

The clock checks pass (clock pin slew 50.5 ps at TT, port register skew 16.7 ps). Setup is +1.9 ps, IR drop 0.27%, utilization 56.2%, DRC and LVS pass. The ECO's repair estimates no wire on the clock nets that its own steps make, so its hold repair did not see the misses that the routed buffers brought. A second ECO round on the routed lane, in a session of its own as the slice's third round, was then tried on a copy of this lane.

Lane, second ECO round (trial on a copy)
----------------------------------------

``flow/lane/eco.tcl`` ran at six threads on a copy of the second start's routed lane. It split no leaf, buffered one long wire (``_27699_``, driven by the AO21x1 ``_67960_``), found no setup violation, and inserted 39 hold buffers for 48 endpoints (+5.3 ps estimated against the 8 ps margin). Its route went 392, 328, 328, 5, 1 and 0 markers and ended in 35 minutes. ``signoff run signoff/lane.toml --only slack,clocks,electrical`` on it:

::

   PASS  electrical   13 of 13 items passed
   PASS  slack        48 of 48 items passed
   PASS  clocks       10 of 10 items passed

Setup is +2.0 ps and hold +8.2 ps at FF, +27.3 ps at SS. Clock pin slew is 50.5 ps at TT, port register skew 16.5 ps, and the worst signal slew 318.5 ps. The round is now a stage of the flow, ``make eco-lane`` (commit 961925f), between the finish stage and GDS. The build's own lane has not run it yet, and the copy's GDS, DRC, LVS and IR drop were not run.

Slice
-----

The slice's synthesis, floorplan (with the scan ports under their lanes, commit 48aa482), placement, clock stage and global route ran on the views of the first lane start and were stopped in the global route when the lane changed. They ran again on the second start's views and ended at 06:18. With the lane's new stage those views change again, so the slice runs again from its floorplan when the build goes on.
