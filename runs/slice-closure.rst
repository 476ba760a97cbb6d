Slice port registers and the trunk at global route (slice-cts-exp, slice-route-3)
================================================================================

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

Open
----

- The trunk repeaters and the separate timing repair session are in the flow; the lane balance must be checked again on the router's parasitics in a whole run.
- Hold at FF at a scan hop into the south port branch, -157.7 ps in the trial.
- The staging read mux needs buffering or placement of its gates between the staging pairs.
- The IR check of the slice is now fed from bumps (``signoff/slice.bumps.toml``, 816 points under 16 um pads at a 50 um pitch per rail); slice-signoff-2's 1.60% was fed over every M9 strap, and no slice run has measured the drop with bumps yet.

.. image:: img/slice_units_cts.png
   :width: 480

The picture shows the slice of slice-route-3 after its clock stage, cells coloured by top-level unit and the lanes outlined (``make pictures``).
