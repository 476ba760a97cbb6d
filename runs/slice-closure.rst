Slice port registers and the trunk at global route (slice-cts-exp, slice-route-3)
=================================================================================

Run slice-signoff-2 failed its port register skew (154.4 ps from the mean, 58.8 ps allowed) and its hit outputs (-89.3 ps), and held the ingress inputs at -34.2 ps of hold. Port budgets count from the mean clock arrival, so a port register that arrives late loses that time on an output and gains a hold miss on an input. The slice was built in a scratch folder on the views of the lane's clock stage (lane-cts-5) to find the cause, then on the routed lane of lane-route-4.

Port registers
--------------

On those views every port register arrived after the mean, from +20 to +158 ps. The ingress registers (``data_beat``) lay up to 200 um from their pins on leaves that the tree builder had balanced late. Three attempts followed.

.. list-table::
   :header-rows: 1

   * - attempt
     - result at the clock stage
   * - each late leaf fed again from two levels up the tree
     - leaves from +38.1..+91.5 ps to -88.5..+24.8 ps, setup -97.1 ps; the new loads on the upper tree moved the mean by 43 ps
   * - every port register and its gates beside its pin, and a branch of its own for each side
     - port registers -14.4 and -6.8 ps from the mean, setup +0.3 ps; at global route the hop from the ingress registers to the lanes' fill registers was 300 um long (-482.9 ps)
   * - only the hit registers and their gates beside the east pins, the two branches kept
     - port registers +3.4 and -13.5 ps from the mean, setup -3.1 ps, hold +5.0 ps

The last is in the flow (commits 1eae689, 1980a4d and bb0e2b6). The port registers of each side hang on a branch of their own from the buffer at the clock pin, with a trunk buffer every 60 um, leaves of at most 16 registers and delay buffers at the pin until the branch arrives 10 ps ahead of the mean.

Global route
------------

On the routed lane's views (slice-route-3, eight threads) the clock stage ended at -2.3 ps and +5.8 ps of hold. Global route then read far worse than the clock stage had estimated:

::

   0* | ... | -426.716 | ... | u_restore.center_q\[119...
   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (591, 163) usage=65535 limit=3300

Setup repair stopped twice on such an edge count of 65535 (GRT-0229 in the scratch build, GRT-0228 here), in the incremental route. These are the first slice runs with the scan enable left free for the design repair after global route (commit f1f130f), which makes that change the first suspect; it was not confirmed. Without setup repair (``SETUP_REPAIR=0``), hold repair found 1,832 failing endpoints, worst at a lane's fill pin:

::

   2   34.0   41.3  300.7  382.2 ^ clock_lane_pair_0/Y (BUFx12_ASAP7_75t_L)
   ...
                               -156.3   slack (VIOLATED)

The lane trunk's pair buffer drives about 150 um of wire. With the router's wires it took 300.7 ps at FF, where the clock stage's estimate on M5 gave the lanes and the top the same arrival, so every lane arrives late and each lane input misses hold. On the setup side the staging read into the restore centre register (-426.7 ps) runs through mux gates whose long nets reached 271 ps of slew on the router's wires. The run was stopped in hold repair.

Trial of the fixes
------------------

A third try of the slice's clock and route stages (six threads, a scratch build on the same views) put a buffer every 50 um on the trunk's long nets and ended the incremental route after the design repair, so that timing repair starts a session of its own (commit 88518f8). Setup repair then ran without the router failure:

::

   [INFO RSZ-0094] Found 575 endpoints with setup violations.
          0* | ... | -478.115 | ... | u_restore.center_q\[89\]_reg/
       final | ... |  -66.109 | ... | u_merge.port_q\[59\]_reg/D
   [INFO RSZ-0046] Found 941 endpoints with hold violations.
           0 | ... | -157.702 | -14334.391 | data_beat[88]_reg/SI

Hold at the lane pins no longer leads. The worst hold miss is now a scan hop into the south port branch. The branch's delay buffers at the pin are tuned at SS; that they do not track the tree at FF is the likely cause, not yet confirmed. A branch delay that tracks the tree, or chains that keep the port registers to themselves, would answer it. The trial was stopped in hold repair at the end of the session.

Trials slice-route-4 and slice-route-4b
---------------------------------------

Two more trials of the clock and route stages ran at four threads in a scratch build on lane-route-4's views, to find what the hold miss at the south port branch was (the lane had been rebuilt meanwhile, so no whole slice run was made on these views).

The clock stage of slice-route-4 at first grouped the south port registers into leaves of 16 along the edge, and its hold repair met 1,593 endpoints (worst -137.7 ps at ``data_beat[79]_reg/SI``) with 2,277 buffers, some on functional paths, which then missed setup by 62.2 ps. The chains of the top were not ordered by clock leaf, as the lane's are. With leaves of one 20 um band and the chains ordered by leaf (commit 528e94c), hold repair at the clock stage met 814 endpoints with 1,298 buffers, and the stage ended at -19.9 ps and +6.9 ps. Its first route stage then stopped on GRT-0228 in setup repair, as the lane's did; with the repairs outside an incremental route (commit e0df5a6) the stage ran:

::

   global route, after setup repair:   -44.5 ps, 11 endpoints
   hold repair:                         -315.3 ps at data_beat[88]_reg/SI before repair, 1,042 endpoints
   end of stage:                        setup -547.1 ps, hold -251.5 ps

On the router's wires the south branch's last trunk net carried all 25 leaves along the south edge, 159.3 fF, and its farthest leaf took 481.8 ps at FF and 601.0 ps at SS: that, not the delay buffers at the pin, made the port registers late, so that the hops into them missed hold and the paths out of them missed setup. In slice-route-4b the leaves hang from a balanced tree of buffers, halved along the edge with a repeater every 50 um (commit 0dd538f):

::

   clock stage:                         setup -16.0 ps, hold +7.0 ps
   global route, after setup repair:    -80.4 ps, 1 endpoint
   hold repair:                         -161.8 ps at u_ingress.end_middle_below_q_reg/D before repair; 166 buffers, +8.0 ps
   end of stage:                        setup -385.8 ps (TNS -10.1 ns), hold +4.0 ps

The branch paths now stay within 23 to 45 ps a stage at SS. The worst setup path at the end of the stage runs from ``u_merge.egress_read_q[0]_reg`` to ``u_merge.port_q[123]_reg``, a hit register beside its east pin: its last net, 65.1 fF behind one ``BUFx16f``, took 385.6 ps with a slew of 1,158.9 ps. That net runs 245 um from ``wire758`` at (360.2, 66.7) to the register at (604.6, 75.6), and the router's guides put 238 um of it on M2, the most resistive routing layer. After setup repair the worst endpoint stood at -80.4 ps, so the path grew in the hold repair and the legalization and incremental route after it; the stage ends with no design repair after them. A limit on the wire length that the design repair leaves unbuffered, or a layer assignment that keeps long nets off M2, are the next attempts.

A third trial (slice-route-4c, from the clock stage of 4b) ran a design repair again after the hold repair, with its own legalization and incremental route. It repaired 55 nets, and the stage ended at setup -353.0 ps (TNS -8.9 ns) and hold -32.9 ps, so that change was not taken into the flow. Its worst path runs from ``data_beat[112]_reg`` through an OR reduction that carries more than 30 hold buffers of the clock and route stages: hold repair delays a path that a setup-critical endpoint shares. The first of them, on the output of ``data_beat[112]_reg`` before the OR reduction branches off, holds the staging memory's write data ``u_staging.g_macro[3].u_sram.u_macro/wd_in[112]`` (hold slack +12.4 ps with it, with the scan enable free, on the router's parasitics of 4c); the ones further on hold ``u_ingress.page_low_q`` registers by 34.0 and 62.4 ps. Hold repair puts the delay where the nets are shared rather than on the branch to the memory, so the memory's clock arrival against the south port branch, and hold repair on the memory's own input nets, are the next things to look at.

Route stage on the rebuilt lane (slice-route-5, 5b, 5c, 5d, slice-route-6)
--------------------------------------------------------------------------

Trial slice-route-5 built the slice at four threads from floorplan to global route with the committed flow, on the views of the lane of trial lane-route-6 (the same netlist, outline and pins as lane-route-7, and its clock insertion within 0.2 ps). The balance step delayed the top's tree from 415.9 to 661.9 ps to meet the lanes' 672.7 ps.

::

   placement:                           setup -4.5 ps, hold -6.5 ps
   clock stage:                         setup -54.7 ps (TNS -2.5 ns), hold +0.4 ps, 1,736 hold buffers
   global route, after setup repair:    +0.1 ps
   hold repair:                         -53.9 ps at table_word[20]_reg/SI before repair, 420 endpoints, 320 buffers
   end of stage:                        setup -104.4 ps (TNS -1.2 ns), hold -1.9 ps

Two kinds of path fail at the end of the stage. From ``u_merge.egress_read_q[0]_reg`` to the hit register ``u_merge.port_q[59]_reg`` beside its east pin the data runs 300 um from the merge at the strip's centre, on M5 to M7, and the east port register branch, 5.8 ps behind the mean at the clock stage, is 17.9 ps ahead of it on the router's wires. The launch clock is 735.9 ps late and the capture clock 612.3 ps early, and only 5.6 ps of that is credited back as common path, since the top's delay buffers and the branch part at the clock pin. From ``u_ingress.window_write_slot_reg`` to ``u_restore.station_q[350]_reg`` (-53.5 ps) a select of about 256 loads along the strip runs through a chain of ten buffers that the placement's design repair built, 550 ps.

Three changes were tried on it and none was kept:

.. list-table::
   :header-rows: 1

   * - trial
     - change at the clock stage
     - clock stage
     - end of the route stage
   * - slice-route-5b
     - scan and memory inputs that miss hold, on a net shared with other loads, get a net of their own first (914 buffers)
     - -63.8 ps, hold -1.1 ps
     - not run: hold repair still put four buffers on ``window_write_slot_reg``'s net ahead of its functional loads
   * - slice-route-5c
     - each port register branch taps the top's delay buffers as far down as its aim allows, and the east branch aims 30 ps behind the mean
     - -29.9 ps, hold +4.5 ps
     - -119.4 ps, hold -13.4 ps: the mean rose to 743.0 ps on the router's wires and the east branch came out 21.6 ps ahead of it, where the clock stage had it 33.7 ps behind
   * - slice-route-5d
     - as 5c, and the resizer's timing-driven rebuffering of every net (``rsz::fully_rebuffer``) ahead of the repairs
     - +3.4 ps, hold +6.7 ps
     - -392.3 ps, hold -56.6 ps: hold repair at global route stopped after 3 buffers (RSZ-0064)

Run slice-route-6 is ``make gds-slice THREADS=8`` with the committed flow on lane-route-7's views. It placed at -0.4 ps and -5.5 ps and ended the clock stage at -20.6 ps (TNS -0.27 ns) and +6.3 ps. At global route the setup repair ended at -20.9 ps, and the hold repair found 922 endpoints from -85.1 ps (``u_staging.g_macro[1].u_sram.u_macro/wd_in[25]``) and stopped at -18.8 ps with 16 buffers (RSZ-0064). The incremental route after it then failed:

::

   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

so the route stage left no database. Its placement differs from the four-thread trials', since runs repeat only at one thread count.

In each of these runs the clocks that the clock stage balanced on estimated wires moved apart on the router's wires, and the east branch, the top's tree and the lanes each by a different amount. Trial slice-route-6b, at eight threads from slice-route-6's clock stage, balanced them again on a first global route, in a session of its own ahead of the route stage (a second global route in one session stopped the estimator with EST-0104). On the first route the top's registers stood at 724.0 ps and the lanes' at 708.9 ps, and the east branch 82.6 ps ahead of its aim (30 ps behind the mean):

::

   balance round 0: top registers 724.0 ps, lane registers 708.9 ps
   balance round 1: top registers 716.8 ps, lane registers 747.6 ps
   balance round 2: top registers 739.3 ps, lane registers 747.7 ps
   port branch round 0: south 1.6 ps from its aim
   port branch round 0: east -82.6 ps from its aim
   port branch round 1: east -8.5 ps from its aim

One delay buffer on the lane trunk moved the lanes by 38.7 ps, not the 24 ps that the clock stage had measured at the pin. On the second global route the setup repair ended at -168.8 ps (``data_beat[33]_reg/SI``, RSZ-0062), and the hold repair started from -158.0 ps (TNS -44.4 ns, ``u_staging.g_macro[3].u_sram.u_macro/wd_in[214]``), against -53.9 ps and -3.2 ns in slice-route-5. The balance was therefore not taken into the flow; the scripts of the trial are not committed. The staging memories' clocks hang from the top's tree beside their pins, while their write data come from the south port registers, so every move of the south branch or of the tree against each other shifts hold at about 8 x 256 memory inputs. That pair, and not only the branches against the mean, has to be balanced on the router's wires.


Route stage that ends with overflow (slice-route-7)
---------------------------------------------------

Run slice-route-7 took slice-route-6's clock stage (the same database, eight threads) through the route stage again, by hand, with one change: the incremental route after hold repair may end with overflow (``global_route -end_incremental -allow_congestion``), so that the stage leaves a database to look at rather than stopping. The option is in the route script that both levels share. The lane's incremental routes in lane-route-5, whose route stage lane-route-7 took over, ended without congestion, so the option does not act there, but the lane has not been run again with it. Every step before that repeated slice-route-6 exactly: 974 setup endpoints from -319.5 ps repaired to -20.9 ps (203 buffers inserted, 181 removed, 863 cells resized), then 922 hold endpoints from -85.1 ps at ``u_staging.g_macro[1].u_sram.u_macro/wd_in[25]`` repaired to -18.8 ps with 16 buffers. The incremental route then ended with a warning in place of the error:

::

   [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
   worst slack max -221.9
   tns max -5891.6
   worst slack min -17.8

The setup repair's -20.9 ps became -221.9 ps with the 16 hold buffers and the legalization after them. The worst path runs from the south port register ``data_beat[23]_reg`` to the station register ``fill_data[407]_reg`` and to the write data of staging memory 7. It starts with eleven hold buffers in series on the register's output, from the clock stage and from this stage, ahead of the inverter that drives both loads. The hold repair of this stage added one more ``BUFx2`` after that inverter, and it drives the whole 34.4 fF net with a slew of 276.6 ps (141.5 ps of delay), under the 320 ps slew limit, so no design repair looks at it.

The hold that these buffers serve is between clock branches, not along the path. A timing session on the stage's database gave these clock arrivals:

.. list-table::
   :header-rows: 1

   * - clock pin
     - SS (ps)
     - FF (ps)
     - SS over FF
   * - ``data_beat[23]_reg``, south port branch
     - 722.8
     - 388.3
     - 1.86
   * - ``u_ingress.end_middle_below_q_reg``
     - 789.0
     - 586.1
     - 1.35
   * - ``fill_data[407]_reg``, station
     - 642.9
     - 439.3
     - 1.46
   * - staging memory 7
     - 647.5
     - 441.4
     - 1.47

At FF the hop from the south port register ``data_beat[29]_reg`` (400.5 ps) into the ingress register needs 185.6 ps of delay, and hold repair puts it on the register's output, which the setup paths to the stations and the staging memories share. At SS the same south branch is 80 ps later than the stations and the staging memories, so those paths lose 80 ps before any buffer. The south branch's delay grows by a factor of 1.86 from FF to SS, and the rest of the top's tree by 1.35 to 1.47, so no single balance holds at both corners.

The ingress register's lateness is not a branch delay but one wire of the top's tree. With clock paths expanded, its clock runs through the ten delay buffers of the balance step and the tree's five levels to ``clkbuf_5_6_0_clk`` (416.1 ps at FF), whose net has 25 loads and 80.5 fF, and then takes 166.0 ps at FF and 177.7 ps at SS to the output of its leaf buffer ``clkbuf_leaf_36_clk``, which drives six registers with 18.2 fF. A delay that barely changes with the corner is wire delay, so the leaf hangs at the end of a long wire of the tree's last level, which the clock stage measured on estimated M5 wires. ``data_beat[79]_reg``, for its part, is not on the south port branch but on the top's tree (``clkbuf_leaf_239_clk``, 770.4 ps at SS), so the data beat registers are split between the two. Repeaters on the long wires of the tree itself (as on the port branches, one each 50 um) and the whole data beat register on one branch are the next attempts.

Its finish stage ran at eight threads by hand (``flow/slice/finish.tcl``) and is the first slice routed on the signed-off lane's views. Detailed routing went from 13,735 markers after the first pass to none after the eighth, in 48 minutes (925,713 um, 452,208 vias), whatever congestion the incremental route had left. On the extracted parasitics the routed slice stood at -194.6 ps (TNS -7.5 ns) and hold -22.3 ps before the ECO repair. The repair then ran in the same session:

::

   drivers of nets over the slew limit: 95, taken one size up: 53
   [INFO RSZ-0038] Inserted 43 buffers in 53 nets.
   setup:  218 endpoints, -194.599 -> 0.086 ps, 238 cells resized (55 up, 182 threshold voltage), 3 cloned
   hold:   226 endpoints, -22.299 -> 8.029 ps, 379 buffers
   cells held in place: 35229
   nets touched by the repair: 1372, named by the router's markers: 0

The incremental route of the 1,372 changed nets went 7,187, 342, 182, 2 and 0 markers in 34 minutes (922,556 um, 456,702 vias), and the final views were written 86 minutes after the stage began. On the extracted parasitics of the final route the slice ends at:

::

   worst slack max -53.9
   tns max -1929.4
   worst slack min -14.6

The repair's estimate did not hold once the changed nets were routed. The worst setup paths run from ``u_merge.egress_read_q[1]_reg`` to the hit registers ``u_merge.port_q[*]_reg`` at the east pins (-53.9 ps at ``port_q[5]``), through a four-buffer chain that carries the data to the east edge. Their capture clock arrives at 541.6 ps against 712.3 ps at the launch, so the east port branch is 170.7 ps ahead of the merge on the routed wires, where the clock stage had the branch 5.4 ps behind the mean. The worst hold paths run from ``data_beat[219]_reg`` to the restore stations (-14.6 ps at ``u_restore.station_q[91]_reg``) and to the staging memories' write data.

Sign-off of the routed slice (slice-signoff-3) and flat run flat-3
------------------------------------------------------------------

``signoff run signoff/slice.toml --record`` ran whole on slice-route-7, with the lane's views of lane-route-7 (run slice-signoff-3). The checks that fail are those of the pending rows, and the IR drop on VSS:

.. list-table::
   :header-rows: 1

   * - check
     - slice-signoff-3
   * - slack
     - setup -53.9 ps at SS, 88 of 13,395 endpoints (TNS -1.93 ns), ``u_merge.egress_read_q[1]`` to ``u_merge.port_q[5]``; hold -14.6 ps at FF, 6 endpoints (``data_beat[219]`` to ``u_restore.station_q[91]``), and -0.5 ps at SS (``in_tdata[17]`` to ``data_beat[17]``)
   * - clocks
     - port registers up to 114.6 ps from the mean at SS (58.8 ps allowed, ``u_merge.port_q[93]``, 146 of 552 over); clock pin slew 78.8 ps at TT (60 ps allowed, 44 pins)
   * - electrical
     - 37 pins over 320 ps at SS, worst 986.3 ps at ``u_apb_reset_sync.stage1_reg/D``
   * - ir
     - VDD 2.41%, VSS 2.56% (17.9 mV, under lane 2) against the slice's 2.5%, fed from the bumps
   * - placement, structure, equiv, design, parasitics, corners, grid, bench, crossings, constrained, exceptions, sdc, power, macros, rtl, gatesim (24 of 24), coverage, lvs, routing, mutants (27 of 30, 15 of 20)
     - pass

The slew of 986.3 ps is on one net. Synthesis maps every constant to one tie cell (``hilomap -singleton``), and the constant-one net drives the hit output ``hit_tlast`` at the east edge and the set and data pins of the APB reset synchronizer at the west, across the strip. The ECO's upsizing found no larger tie cell. One tie cell for each load, placed beside it, is the fix, and it needs a new placement.

``make flat-timing`` (flat-3) then timed the flat netlist of slice-signoff-3 with the four lanes of lane-signoff-5, every net extracted, four sessions at a time:

::

   func  ss: hold_tns_ps -93.9 hold_wns_ps -16.2 setup_tns_ps -1957.7 setup_wns_ps -53.9
   func  ff: hold_tns_ps -63.9 hold_wns_ps -14.6 setup_tns_ps 0.0 setup_wns_ps 171.3
   shift ss: hold_tns_ps -98.5 hold_wns_ps -16.4 setup_tns_ps 0.0 setup_wns_ps 119.2
   shift ff: hold_tns_ps -68.1 hold_wns_ps -14.6 setup_tns_ps 0.0 setup_wns_ps 634.0

The flat figures are those of the slice's own paths, so the hierarchy adds nothing that the slice does not already show. The lane alone, timed on its budgets in the same run, holds setup at +3.4 ps and hold at +0.9 ps in func mode at FF, but shift mode at FF misses hold by 0.8 ps. ``make budget`` finds 32 port contexts over the 30 ps rule, against 186 in flat-2 before the rebudget:

::

   func  setup hits             152.6 (hit_ready at g_lane[0].u_lane)
   func  hold  command           96.6 (cmd_ready at g_lane[2].u_lane)
   func  setup fill              89.5 (fill_window at g_lane[3].u_lane)
   func  hold  status            86.9 (stat_code[0] at g_lane[2].u_lane)
   shift hold  command           98.3 (cmd_ready at g_lane[2].u_lane)
   ports over the limit: 32, not timed on both sides: 0

The one rebudget is spent, so these are for the top to meet, at the lanes' hit, command, fill, status and scan ports.

Trial slice-route-7b tried the first of these on slice-route-7's placement, at four threads: after the tree was built, every load of the top's tree more than 60 um from its driver was fed through repeaters every 50 um (35 loads). It did not help, and it was stopped in hold repair at global route:

.. list-table::
   :header-rows: 1

   * - stage
     - slice-route-7 (eight threads)
     - slice-route-7b (four threads)
   * - clock stage, setup
     - -20.6 ps (TNS -0.27 ns)
     - -150.9 ps (TNS -1.77 ns), ``data_beat[45]_reg`` to ``fill_data[429]_reg`` through 16 hold buffers
   * - global route, after setup repair
     - -20.9 ps
     - -94.8 ps at ``u_merge.port_q[33]_reg``
   * - global route, hold before repair
     - -85.1 ps (TNS -11.1 ns)
     - -168.5 ps (TNS -45.6 ns) at ``u_staging.g_macro[4].u_sram.u_macro/wd_in[214]``

The two runs differ in thread count as well, so the comparison is not exact, but the hold buffers on the data beat registers' outputs came back at the clock stage, which is where the setup paths to the stations and the staging memories lose their time. The change is not in the flow.

Tie cells, M8 and M9 density and port register leaves on the routed wires (slice-route-8)
-----------------------------------------------------------------------------------------

Run slice-route-8 built the slice from floorplan to final views at eight threads, by hand in a scratch build on lane-route-7's views, with three changes from slice-signoff-3's misses (commit 0cbfaff):

- every load of a constant gets a tie cell of its own beside it (``repair_tie_fanout`` after global placement, 10 ``TIEHIx1`` and 16 ``TIELOx1``), in place of synthesis's one cell for each constant;
- M8 and M9 carry each rail every 5.4 um instead of 10.8 um, and the bump feed points follow the new straps (720 for VDD and 792 for VSS, against 408 each);
- the ECO stage first measures every port register leaf on the extracted parasitics of the detailed route, midway between early and late arrival as sign-off does, and puts ``BUFx4`` delay buffers in front of each leaf more than 50 ps ahead of the mean at SS or FF.

::

   placement:                           setup -0.4 ps, hold -5.5 ps
   clock stage:                         setup -20.6 ps (TNS -0.27 ns), hold +6.3 ps
   global route, after setup repair:    -16.2 ps (850 endpoints from -342.4 ps)
   hold repair:                         500 endpoints from -80.5 ps, 307 buffers, +8.0 ps
   end of the route stage:              setup -146.6 ps (TNS -6.72 ns), hold +2.1 ps, no congestion left
   detailed route:                      13,364 markers to 0 in eight passes, 918,946 um
   before the ECO repair:               setup -182.9 ps (TNS -8.93 ns), hold -20.1 ps

The clock step found every east leaf 118.2 to 118.9 ps ahead of the mean at SS and 80.9 to 81.5 ps at FF, and four south leaves 53.5 to 99.3 ps ahead at SS. It put five buffers on each east leaf and two to four on the south ones, 51 in all, and measured 23.2 ps a buffer at SS and 13.5 ps at FF. After it every east leaf stood within 14 ps of the mean at both corners. The ECO repair then took 100 drivers over the slew limit (56 one size up, 58 buffers), repaired setup from -191.7 ps over 176 endpoints to an estimated -9.4 ps (264 cells resized), and hold from -11.6 ps to +8.0 ps with 132 buffers.

The clock step reused the name of the ECO stage's record of each net's pins, so the stage took every net (38,053) for changed and routed the whole slice again from the incremental global route: 13,466 markers to 0 in seven passes, 916,770 um. The result is a complete detailed route, but it took 50 minutes in place of about 30; the step has its own names since commit bb5c96f, and on this run's routed database it then changes 63 nets. On the extracted parasitics of the final route:

::

   worst slack max -31.3
   tns max -455.9
   worst slack min -9.3

.. list-table::
   :header-rows: 1

   * - figure
     - slice-route-7
     - slice-route-8
   * - setup at SS
     - -53.9 ps (TNS -1.93 ns), ``u_merge.egress_read_q[1]`` to the east hit register ``port_q[5]``
     - -31.3 ps (TNS -0.46 ns), ``u_ingress.window_write_slot_reg`` to ``desc_length[6]_reg``
   * - hold at FF
     - -14.6 ps, ``data_beat[219]`` to ``u_restore.station_q[91]``
     - -9.3 ps, ``data_beat[202]`` to ``u_restore.station_q[74]``
   * - detailed route
     - 0 markers, 922,556 um
     - 0 markers, 916,770 um

The hops from the merge into the east hit registers no longer lead. The worst setup paths now start at ``u_ingress.window_write_slot_reg``, whose clock arrives at 782.7 ps against 628.3 ps at the descriptor registers that it selects: a skew of the top's own tree, where the ingress registers hang on a late leaf. The worst hold paths are the hops from the south port registers into the restore stations at FF, as before.

.. image:: img/slice_units_route.png
   :width: 480

The picture shows the routed slice of slice-route-8, with the top's cells coloured by unit (``make pictures``).

Sign-off of slice-route-8 (slice-signoff-4) and flat run flat-4
----------------------------------------------------------------

``signoff run signoff/slice.toml --record`` ran whole on slice-route-8 with the lane's views and sign-off run of lane-route-7 (lane-signoff-6), in 34 minutes (run slice-signoff-4). The verdict is FAIL only because the ``ir`` check now passes under its pending row, which has gone since. Against slice-signoff-3:

.. list-table::
   :header-rows: 1

   * - check
     - slice-signoff-3
     - slice-signoff-4
   * - slack
     - setup -53.9 ps (88 endpoints), hold -14.6 ps at FF
     - setup -31.3 ps (38 endpoints, TNS -0.45 ns), hold -9.7 ps at FF (15 endpoints) and -4.6 ps at SS, at ``in_tdata`` into the ingress registers
   * - clocks, port registers
     - 114.6 ps from the mean at SS, 146 of 552 over
     - 90.7 ps at SS (``data_beat[78]``, late), 20 of 552 over; 79.0 ps at TT, 71.7 ps at FF
   * - clocks, clock pin slew at TT
     - 78.8 ps, 44 pins
     - 177.2 ps, 15 pins (``u_ingress.final_low_late_q[7]``)
   * - electrical
     - 37 pins over 320 ps, worst 986.3 ps on the tie cell's net
     - 71 pins over, worst 392.8 ps
   * - ir
     - VSS 2.56%, VDD 2.41%
     - VSS 1.83% (12.8 mV at lane 0), VDD 1.85% (13.0 mV at lane 3), pass
   * - DRC, LVS, routing, gatesim (24 of 24), bench, coverage, mutants (27 of 30, 15 of 20), goals, levels and the rest
     - pass
     - pass

The tie cells and the denser M8 and M9 did what they were for: no tie net is over the slew limit, and both rails are well inside the slice's 2.5%. The clock step took the east hit registers to the mean and the merge's hops into them off the list. What remains on the port registers are south leaves that arrive late, which a delay cannot fix. The signal slew grew from 37 to 71 pins, none near the tie net's 986.3 ps. The clock pin slew at TT (177.2 ps) sits on one leaf of the top's tree and was not examined.

``make scan-shift LEVEL=slice`` passes all 36 chains on the final netlist (466 s), and ``make targets`` meets all 9 targets, with IR drop per rail 2.12% (lane 0.27%, slice 1.85%).

``scripts/flat_timing.sh`` and ``scripts/budget.py`` (what ``make flat-timing`` and ``make budget`` run) timed the flat netlist of slice-signoff-4 with the four lanes of lane-signoff-6 (run flat-4):

::

   func  ss: hold_tns_ps -122.9 hold_wns_ps -17.3 setup_tns_ps -453.8 setup_wns_ps -31.3
   func  ff: hold_tns_ps -64.8 hold_wns_ps -11.2 setup_tns_ps 0.0 setup_wns_ps 188.0
   shift ss: hold_tns_ps -135.0 hold_wns_ps -18.1 setup_tns_ps 0.0 setup_wns_ps 201.7
   shift ff: hold_tns_ps -89.8 hold_wns_ps -12.4 setup_tns_ps 0.0 setup_wns_ps 640.4
   func  setup fill             119.2 (fill_data[36] at g_lane[1].u_lane)
   ports over the limit: 34, not timed on both sides: 0

Flat setup is the slice's own. The flat hold at SS (-17.3 ps at ``in_tdata[137]`` into ``data_beat[137]_reg``) is worse than the slice's own -4.6 ps on the same path. The capture clock is the same in both (750.6 ps). The input budget counts from the mean register arrival, which is 658.2 ps at SS in the slice's own run, over the top's registers, and 645.5 ps in the flat run, over every register with the lanes' (read from both hold reports after the run). The lane alone holds func setup at +3.4 ps and hold at +0.9 ps at FF, and misses hold in shift mode at FF by 0.8 ps, as in flat-3. The budget report has 34 port contexts over the 30 ps rule against 32 in flat-3, with the worst now 119.2 ps at the fill link instead of 152.6 ps at ``hit_ready``.

Trial slice-route-8b: the ECO stage with only the changed nets routed again
---------------------------------------------------------------------------

Trial slice-route-8b ran slice-route-8's finish stage again from its route stage's database, with the clock step of commit bb5c96f, at eight threads. Every step repeated slice-route-8 exactly up to the reroute, from the first detailed route (13,364 markers to 0) to the ECO repair's 51 delay buffers, 58 slew buffers, 264 resized cells and 132 hold buffers. The stage then routed 982 changed nets again instead of all of them: 7,368 markers to 0 in four passes, 916,792 um. ``signoff run signoff/slice.toml --only slack,clocks,electrical`` on it:

.. list-table::
   :header-rows: 1

   * - check
     - slice-signoff-4 (slice-route-8, every net routed again)
     - slice-route-8b (982 nets routed again)
   * - setup at SS
     - -31.3 ps, 38 endpoints
     - -65.0 ps, 46 endpoints, the same path from ``u_ingress.window_write_slot_reg``
   * - hold
     - -9.7 ps at FF, -4.6 ps at SS
     - -10.3 ps at FF (``data_beat[202]`` to ``u_restore.station_q[74]``), -5.1 ps at SS
   * - port registers
     - 90.7 ps at SS, 20 over
     - 80.3 ps at SS, 19 over (``data_beat[78]``, late)
   * - clock pin slew at TT
     - 177.2 ps, 15 pins
     - 157.9 ps, 15 pins, the same leaf
   * - signal slew at SS
     - 71 pins, worst 392.8 ps
     - 54 pins, worst 418.4 ps (``fill_data[11]_reg/D``)

The second full route was therefore not what made the signal slew. Both routes leave about 50 to 70 pins over the limit that the ECO repair did not see on the estimated wires of its changes. The slower setup of 8b is the same register, whose hop the repair had estimated at -9.4 ps. Trial 8b was not run through the whole sign-off, and its database is not the one recorded as slice-route-8.

Trials slice-route-9a and 9b: port register branches behind the top's delay buffers
------------------------------------------------------------------------------------

In slice-route-8b the worst setup path ran from ``u_ingress.window_write_slot_reg``, a register on the south port branch, to ``desc_offset[34]_reg`` on the top's tree. The two clock paths shared only the buffer at the clock pin, so the 5% derates applied to about 0.75 ns of separate tree on each side, and the path got 5.2 ps of reconvergence credit. The clock stage now starts both port register branches behind the top's chain of delay buffers (ten BUFx4 in slice-route-8), and a branch that would arrive late there starts as many buffers further up as it is late. Both trials ran the clock stage and the route stage from slice-route-8's placement on lane-route-7's views.

Trial 9a also led the south branch by 40 ps instead of 10, to keep its late leaves inside the 58.8 ps window after routing. It failed on hold: the earlier port registers made the hold repair at the route stage start at -144.4 ps over 1,359 endpoints (``u_staging.g_macro[1].u_sram.u_macro/wd_in[239]``), and the hold buffers that the clock stage had put on the ``data_beat`` outputs for the staging macros sat on the path to the lane fill registers as well. The route stage ended at -409.7 ps (``data_beat[27]_reg`` to ``fill_data[411]_reg`` through 13 hold buffers in a row). The 40 ps lead is not in the flow.

Trial 9b (six threads) kept the 10 ps lead:

.. list-table::
   :header-rows: 1

   * - step
     - slice-route-8 (eight threads)
     - trial 9b (six threads)
   * - south and east branches at the clock stage
     - 2.0 ps ahead and 5.4 ps behind the mean
     - 1.2 ps ahead and 7.9 ps behind, two delay buffers above the top's root
   * - hold repair at the clock stage
     - 1,383 endpoints, 2,039 buffers
     - 998 endpoints, 1,705 buffers
   * - setup repair at global route
     - -342.4 ps to -16.2 ps, 850 endpoints
     - -434.9 ps to -59.9 ps, 872 endpoints
   * - hold repair at global route
     - -80.5 ps, 500 endpoints, 307 buffers
     - -172.6 ps at ``data_beat[18]_reg/D``, 383 endpoints, 5 buffers (RSZ-0064)
   * - end of the route stage
     - -146.6 ps, TNS -6.72 ns, hold +2.1 ps
     - -106.9 ps, TNS -3.10 ns, hold -22.0 ps

The worst path of 9b at the end of the route stage has 29.2 ps of reconvergence credit, against 5.2 ps before. It also shows why the south registers come out late on the router's wires. A timing session on 9b's database (``report_checks -format full_clock_expanded``) puts the clock of ``data_beat[12]_reg`` at 669.9 ps with placement parasitics and at 784.4 ps after a global route. Of the 114.5 ps between the two, 95.9 ps is at one net of the branch's fan tree: ``port_south_fan_a_b`` drives 18.5 fF when placed and 53.3 fF when routed, and the buffer after it takes 125.3 ps instead of 38.0 ps. The same net carried 49.3 fF in slice-route-8b. The balance of the south branch is therefore lost at the clock stage's wire estimate of that net, not at the leaves.

The branches behind the delay buffers go into the flow, and the ECO stage's hold margin rises from 8 to 20 ps, since its hold estimate was 18 ps better than the routed result in slice-route-8b. Both then ran through trial 9b's finish stage and the release build's, where the route of the ECO's changes stopped (below, and ``release-build.rst``).

Trial 9b's finish stage (six threads, ECO hold margin 20 ps) ran from its route stage's database. The detailed route gave -67.2 ps, TNS -3.19 ns and hold -30.1 ps. The ECO's clock step added 61 delay buffers, its repair took 53 of 97 drivers one size up, inserted 48 slew buffers, repaired setup at 105 endpoints to +0.1 ps (estimated) and met hold at 3,857 endpoints with 151 buffers and 2 resized cells, to +13.4 ps (RSZ-0064: not all within the margin). The route of the 8,625 changed nets stopped on DRT-0218 at net ``_05856_``, as the release build did (``release-build.rst``), and the views before the ECO were restored.

Trial slice-route-10: the south fan tree above the macro row
------------------------------------------------------------

Trial 10 (six threads, from slice-route-8's placement, with the clock stage of trial 9b) ran the south branch's trunk up the channel to 2 um above the top edge of the top's macros and held every fan buffer of the branch at that height, so that no fan wire crosses a staging or reorder macro. The leaves stayed at the centres of their registers. The repair steps of the route stage came out better than 9b's: setup -295.1 ps before repair and -42.7 ps after it (9b: -434.9 and -59.9 ps), and hold -76.4 ps before repair and -11.9 ps after it (9b: -172.6 and -22.8 ps). The end of the stage, after the incremental route of the repairs, was worse: -192.7 ps, TNS -13.07 ns and hold -69.1 ps (9b: -106.9 ps, -3.10 ns, -22.0 ps). The worst path runs from ``u_ingress.route_kind_q[0]_reg`` on the south branch (761.6 ps) to ``fill_data[50]_reg`` on the top's tree (623.2 ps), through three repeaters of a long wire at 76 to 195 ps each.

Across slice-route-8, 9b and 10 the figure at the end of the route stage moved by 50 to 150 ps from the figure after setup repair, more than any of these changes moved it, so the route stage alone does not decide between them. The fan tree change is not in the flow. The release build runs the clock stage of trial 9b.

Open
----

- Setup on the top's own tree (-31.3 ps in slice-signoff-4): ``u_ingress.window_write_slot_reg`` hangs on a leaf 154 ps later than the descriptor registers that it feeds.
- Hold across clock branches at FF, and at the ingress inputs (-9.7 ps): the south port registers, the ingress registers and the stations are balanced at SS, and the south branch's cell delays scale more from FF to SS than the tree's wires do.
- Late south port register leaves (up to 90.7 ps from the mean at SS), which the clock step cannot move earlier. The routed fan tree net ``port_south_fan_a_b`` carries about three times the capacitance that the clock stage estimates for it (trial 9b).
- Signal slew on 54 to 71 pins (slice-signoff-4, slice-route-8b). The ECO session has no wire estimate for the nets that it changes (EST-0027 in the finish log), so the 58 buffers that ``repair_design`` inserts there are sized for no wire: ``wire10845``, a BUFx2, drives ``fill_data[11]_reg/D`` at 418.4 ps. Of the 100 drivers over the limit on the extraction, 44 have no larger size in the allowed cells (SDFHx1 flops, OA211x2, BUFx24). A session on slice-route-8b's final database with placement estimates sees 7 of the 68 violators that the extraction shows, and ``repair_design`` there leaves 67 of them, so placement estimates cannot stand in for the extraction. A session that set the resizer to the detailed route's parasitics stopped on RSZ-0074 (a global route that reached 1 of a net's 4 pins).
- Clock pin slew at TT on one leaf of the top's tree: ``clkbuf_leaf_295_clk``, a BUFx8, drives 16 registers spread over 53 um by 12 um (slice-route-8b).
- The lane's Liberty is optimistic at setup against flat timing (``handoff.rst``).

Trial slice-route-12: a second ECO round and buffers for far registers on a clock leaf
--------------------------------------------------------------------------------------

In trial slice-route-11 (``release-build.rst``) the worst setup path ran from ``data_beat[28]_reg`` through a BUFx2 that the ECO's ``repair_design`` had inserted (``wire10528``). It drove 39 fF of routed wire at 263 ps of slew, and the next stage took 173 ps. The ECO session has no wire estimate for a net that it changes (EST-0027), so it sizes its own buffers for no wire, and its setup repair cannot see what they cost. The TT clock pin slew of 128.8 ps was on six leaf nets, each of which reached a few registers 40 um or more from its buffer (``clknet_leaf_295_clk``: a BUFx8 at x = 253 um, and four of its 16 registers at x = 210 to 213 um, with 19.7 fF of wire).

Two changes went into the finish stage:

- a second ECO round, the same script again, which repairs the first round on the extraction of its own route, without moving the port register clocks again;
- in the first round, after the port register clocks, every leaf net with registers over 60 ps of clock slew at SS on the extracted wires gives those registers a buffer of the leaf's size, placed at their centroid and fed from the leaf buffer's input (``flow/slice/leaf_clocks.tcl``). Slew at SS is never below slew at TT, so this takes in every register over the TT limit.

Trial 12 ran the finish stage from the route stage of the first release build (commit 19d1db0) at six threads, with the 12 ps ECO hold margin, the M2 guides of commit ad0e0e9 and both changes. From the log:

::

   leaf clknet_leaf_295_clk: 4 of 16 registers to clkbuf_leaf_295_clk_far
   leaf nets split: 6
   drivers of nets over the slew limit: 92, taken one size up: 45
   [INFO RSZ-0038] Inserted 56 buffers in 56 nets.
   [INFO RSZ-0032] Inserted 308 hold buffers.
   nets touched by the repair: 992, named by the router's markers: 0
   ...
   == 6755.0 s  ECO second round
   drivers of nets over the slew limit: 13, taken one size up: 2
   [INFO RSZ-0038] Inserted 4 buffers in 12 nets.
          0* |  ... |  -131.928 |   -15713.6 |     -439.5 |     22 | u_ingress.end_middle_below_q_reg/D
       final |  ... |     0.725 |   -15422.6 |        0.0 |      0 | fill_data\[430\]_reg/D
   [INFO RSZ-0032] Inserted 64 hold buffers.
   nets touched by the repair: 175, named by the router's markers: 0

Both routes of the changes finished with no marker (992 nets from 6,498 markers, 175 nets from 1,717). The first round's setup repair started at -92.0 ps on the extraction of the first detailed route. After the route of its changes, the first round stood at -131.9 ps (TNS -0.60 ns) and -2.6 ps of hold in the stage's own report, the second at -44.5 ps (TNS -0.11 ns) and +6.4 ps. ``signoff run signoff/slice.toml --only slack,clocks,electrical`` on it:

.. list-table::
   :header-rows: 1

   * - check
     - trial slice-route-11 (one round)
     - trial slice-route-12 (two rounds, leaf buffers)
   * - setup at SS
     - -97.5 ps, 34 endpoints, TNS -0.58 ns
     - -44.5 ps, 3 endpoints, TNS -0.11 ns
   * - hold, every mode and corner
     - pass
     - pass (+6.4 ps)
   * - port registers
     - pass at every corner
     - pass at every corner
   * - clock pin slew at TT
     - 128.8 ps, 23 pins
     - 64.7 ps, 4 pins (``data_beat[79]_reg``)
   * - signal slew at SS
     - 62 pins, worst 408.8 ps
     - 13 pins, worst 402.9 ps (``_44702_/A1``)

The four clock pins left over the limit are on ``clknet_leaf_239_clk``, whose leaf buffer stands at x = 458.2 um. Its far registers lie on both sides of it, five restore station registers at x = 406.6 to 409.1 um and six fill and data beat registers at 480.1 to 508.5 um, so the one buffer at their centroid was placed beside the leaf buffer (x = 457.7 um) and helped neither group. A buffer for each group of far registers, not one for all, is the next step.

The three endpoints left are the same path, ``data_beat[28]_reg`` to ``fill_data[412]_reg`` and to staging macros 6 and 7. The second round upsized ``wire10528`` to BUFx3 and inserted a BUFx2 of its own behind it (``wire10891``), which drives 26 fF of routed wire at 174 ps of slew and takes 105 ps. The second round therefore now takes its buffers from BUFx4 up (commit 4c984a1). A repeat of the second round's repair on the first round's database of trial 12, with that bar, took BUFx4f for its four slew buffers (``wire10891`` to ``wire10894``) and BUFx4 for its hold buffers, and estimated +0.7 ps. It was not routed, so the change has not been run through a route as a trial. The same path carries eleven hold buffers from the clock stage, which it needs: its registers on the south port branch arrive about 150 ps ahead of the ingress registers that it also feeds (``u_ingress.end_middle_below_q``, 32.0 ps of hold slack at FF in trial 11), and the buffers sit before the branch to the fill and staging registers.

Each round's route of its changes took about 50 minutes at six threads, with the whole design loaded. The trial's database is not the one of any release.
