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
