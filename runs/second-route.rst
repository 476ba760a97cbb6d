Second routing pass: lane on the frozen RTL, slice on the routed lane's views, ECO trial
=======================================================================================

Three sets of runs followed the first whole lane sign-off run (``lane-signoff.rst``), all at fixed thread counts.

Lane on the frozen RTL
----------------------

The lane of commit 820e556 (fill FIFO head select, rotate amount in copies) with the floorplan of commit d16c2ce
(1.08 um under every stacked memory) was built from synthesis at eight threads. Synthesis gave 55,311 cells (56,234
before), and the outline came out at 139.860 x 279.720 um. The clock stage ran its setup repair for 59 minutes.
The route stage ran with ``SETUP_REPAIR=0``, because its setup repair had taken most of an hour on earlier RTL and
the ECO stage now repairs setup on extracted parasitics. Its hold repair to 16 ps of margin took 35 minutes and
stopped short of the margin::

   [INFO RSZ-0046] Found 4589 endpoints with hold violations.
       final |       0 |       8 |            0 |    +1.4% |   5.357 |   0.000 | odd_data[5]_reg/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS (ps)
     - setup TNS (ns)
     - hold WNS (ps)
     - notes
   * - lane-place-4
     - -57.8
     - -8.3
     - -11.1 (ideal clock)
     - 57% utilization, 21,164 LVT and 36,082 RVT cells
   * - lane-cts-3
     - -78.4
     - -2.6
     - +5.0
     - 4,073 hold buffers, 59% utilization
   * - lane-grt-3, no setup repair
     - -111.3
     - -13.1
     - +4.7
     - 0 overflow, 27.2% of routing resources, 627,111 um
   * - lane-grt-2 (before, for comparison)
     - -184.1
     - -39.7
     - +7.5
     - RTL 900b37f

The fill FIFO and copy engine paths are gone from the worst endpoints. Every one of the ten worst at global route now
starts at ``u_inflate.peek[4]_reg`` and ends in the bit reader's compare and lookup registers: the Huffman
bit-pointer loop, which the specification fixes at one cycle, misses by 111.3 ps on the router's parasitics and by
57.8 ps at placement. That loop is the next RTL item, with the report as its reason.

ECO trial on the routed lane of lane-route-2
--------------------------------------------

The new ECO stage (commit f6b889a) was tried on a copy of the routed lane of lane-route-2 at four threads. On the
extracted parasitics, ``repair_design`` mended 47 slew violations with 76 buffers, setup repair of the worst half of
the 639 failing endpoints took WNS from -154.8 ps to -33.4 ps and the failing endpoints from 639 to 10, and hold repair
added 274 buffers. The new nets had no parasitics during the repair (EST-0027), so these figures are optimistic.
The repair touched 2,709 nets. The detailed route that followed worked on the whole lane, not on those nets alone:
its first iteration had reached 30% after 10 minutes, slower than in the finish stage, so the run was stopped to keep
memory for the other runs. No final figure of the ECO exists yet, and the lane of this pass ran its ECO stage with
``ECO_REPAIR=0``.

Slice on the routed lane's views
--------------------------------

The slice of commit 9c886f6, with the clock stage of commit ac6aa4b, was placed, clocked and globally routed at four
threads on the views of the routed lane of lane-route-2 (LEF, and Liberty written one corner per session). Its first
clock run failed: the tree builder had given the lane pins a branch that arrived at 960 ps at SS, the top's
registers sat at 777 ps, and the balance step found no branch of the root to delay. In the new clock stage the lane
pins have their own trunk, and one round of seven delay buffers balanced the two::

   balance step 0: top registers 413.8 ps, lane registers 595.5 ps
   balance step 1: top registers 585.6 ps, lane registers 594.9 ps

.. image:: img/slice_cts.png
   :width: 320px

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS (ps)
     - setup TNS (ns)
     - hold WNS (ps)
     - notes
   * - slice-place-3
     - -1.3
     - -0.003
     - -9.4 (ideal clock)
     - 77% of the core (taps included)
   * - slice-cts-1
     - +0.1
     - 0
     - +4.7
     - 1,511 hold buffers
   * - slice-grt-1
     - -122.0
     - -2.9
     - -38.3
     - 0 overflow, 14.2% of routing resources, 887,824 um

At global route the worst setup path runs from ``u_merge.port_read_q_reg`` to the east-edge output ``hit_tdata[17]``
and the second from ``u_dispatch.state_q[6]_reg`` to the command stations. Hold repair stopped at -38.2 ps at the write
data pins of the staging memories (RSZ-0064, 35 buffers), which need about 50 ps of hold at every corner. The slice's
detailed route had 13,016 markers after its first iteration and was still running when this record was written;
the slice has no final database, GDS or sign-off run yet.
