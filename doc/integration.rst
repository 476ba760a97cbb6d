Integration notes
=================

The slice is a hard macro of the object-store search chip, which places 16 of them. These notes give what the chip must provide around each slice and what it receives with the hand-off views. Every figure names the run it comes from. Timing, power and IR drop through the memories rest on their typical-only views and are estimates.

Outline and pins
----------------

The four lanes stand in a row along the north edge of the slice, above the top strip. The routed slice of run slice-route-2 is 600.264 x 414.180 um (248,617 um\ :sup:`2` in run slice-signoff-2), with lanes of 142.020 x 281.880 um from run lane-route-3, channels of 9.936 um between them and their bottom edge 131.184 um above the south edge. The core is inset 1.08 um on every side. The next build takes the lane outline that the flow now derives (145.368 x 288.630 um) and comes out at 613.656 x 420.930 um (258,306 um\ :sup:`2`), within the goal of 261,100 um\ :sup:`2`. Both outlines are derived in the floorplan section of the specification. That build has not been run.

Every pin is on the south edge on M3 except the hit stream, which is on the east edge on M4. Pins are on a 0.324 um pitch. The positions below are those of the routed slice. In the next build the rows follow the wider lane pitch and the new die centre.

.. list-table::
   :header-rows: 1

   * - group
     - pins
     - edge
     - placed at
   * - APB and chain 35
     - ``apb_pclk``, ``apb_presetn``, ``apb_paddr``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_pwdata``, ``apb_prdata``, ``apb_pready``, ``apb_pslverr``, ``scan_in[35]``, ``scan_out[35]``
     - south
     - 6.8 to 35.3 um from the west edge
   * - lane chains 0 to 15
     - ``scan_in[15:0]``, ``scan_out[15:0]``
     - south
     - centred under lane 1, at 153.0 um
   * - ingress, fetch, clock and core reset
     - ``in_tdata``, ``in_tvalid``, ``in_tlast``, ``in_tready``, ``clk``, ``rst_n``, ``req_tvalid``, ``req_tready``, ``req_tdata``
     - south
     - 247.3 to 352.9 um, centred on the die, ``clk`` at 289.8 um
   * - lane chains 16 to 31
     - ``scan_in[31:16]``, ``scan_out[31:16]``
     - south
     - centred under lane 3, at 456.9 um
   * - top chains and scan enable
     - ``scan_en``, ``scan_in[34:32]``, ``scan_out[34:32]``
     - south
     - centred 21.1 um from the east edge
   * - hit stream
     - ``hit_tvalid``, ``hit_tready``, ``hit_tlast``, ``hit_tdata``
     - east
     - 55.4 to 76.8 um above the south edge

Signals use M1 to M7 and the supply grid M7 to M9, so the chip may route over the slice on M8 and M9 only between the power straps.

Clocks and resets
-----------------

``clk`` runs at up to 850 MHz and ``apb_pclk`` at up to 100 MHz, with no phase relation. In ``shift`` mode both run at 100 MHz.

.. list-table::
   :header-rows: 1

   * - clock
     - ``func``
     - ``shift``
     - insertion delay at SS
   * - ``clk``
     - 1176 ps
     - 10 ns
     - 585.3 ps to the top's registers, 590.4 ps to the lanes' (clock stage of run slice-cts-2)
   * - ``apb_pclk``
     - 10 ns
     - 10 ns
     - not recorded

The ``clk`` tree starts at the pin in the south centre and drives the lanes through a trunk of equal lengths, balanced against the top's tree by delay buffers at the pin. Insertion delays at FF have not been recorded.

Both resets are active low, asserted asynchronously at the port and released through a two-flop synchronizer in their own domain. Each must stay low for at least 8 cycles of the slower clock with both clocks running, which is 80 ns with ``apb_pclk`` at 100 MHz. Either reset may be asserted at any time. Inside the slice each reset port is bounded at 1176 ps to its synchronizers and has no hold check, so the chip needs no timing of its own on the reset nets beyond a clean edge.

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - after release
   * - ``rst_n``
     - ``clk``: the top, the lanes and ARESETn of the three streams
     - ``in_tready``, ``req_tvalid`` and ``hit_tvalid`` stay low until two cycles after the core is out of reset, and the lanes leave reset four cycles after the rest of the core
   * - ``apb_presetn``
     - ``apb_pclk``: the APB slave and its half of the handshake
     - the first access may start in the first ``apb_pclk`` cycle after the release

The reset of each domain alone is described in the interface specification.

Interface budgets
-----------------

The slice is timed with these external delays, counted from the mean clock arrival at its own registers, so the chip times its side of each port from the same edge. Inputs are driven by a ``BUFx2_ASAP7_75t_R`` and outputs see 10 fF. What is left to the slice is the period less the delay and the 35 ps setup uncertainty.

.. list-table::
   :header-rows: 1

   * - interface
     - inputs, delay
     - outputs, delay
     - clock
     - left to the slice
   * - ingress
     - ``in_tdata``, ``in_tlast``, ``in_tvalid``, 600 ps
     - ``in_tready``, 530 ps
     - ``clk``
     - 541 ps from an input, 611 ps to an output
   * - fetch requests
     - ``req_tready``, 600 ps
     - ``req_tdata``, ``req_tvalid``, 530 ps
     - ``clk``
     - as above
   * - hit stream
     - ``hit_tready``, 600 ps
     - ``hit_tdata``, ``hit_tlast``, ``hit_tvalid``, 530 ps
     - ``clk``
     - as above
   * - test on ``clk``
     - ``scan_en``, ``scan_in[34:0]``, 600 ps
     - ``scan_out[34:0]``, 530 ps
     - ``clk``
     - as above
   * - APB and chain 35
     - ``apb_paddr``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_pwdata``, ``scan_in[35]``, 4 ns
     - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``, ``scan_out[35]``, 4 ns
     - ``apb_pclk``
     - 5,965 ps
   * - resets
     - ``rst_n``, ``apb_presetn``, 0 ps from their own clock
     -
     - ``clk``, ``apb_pclk``
     - bounded at 1176 ps, no hold check

Every minimum delay is 0. In ``shift`` mode every ``clk`` port takes 4 ns against the 10 ns clock. The slice does not yet meet these budgets: in run slice-signoff-2 setup at SS misses by 89.3 ps at the ``hit_tdata`` outputs, and hold misses by 34.2 ps at SS and 29.9 ps at FF from ``in_tdata`` into the ingress registers.

Fetch source
------------

The slice pulls all of its input through the fetch request stream and the ingress stream. The source behind them is a plain DMA channel with this contract:

- It returns the beats of each request in request order, with ``in_tlast`` on the last beat of each request, and sends no beat that was not requested.
- It returns the first beat of a request within 64 cycles of the request. The slice's credit of 12 lines per lane covers a round trip of about 100 cycles at one compressed byte per cycle, so a longer latency costs throughput on stored blocks but not correctness.
- It resets with ``rst_n``, which is ARESETn of all three streams, and forgets every outstanding request. The slice drives ``in_tready``, ``req_tvalid`` and ``hit_tvalid`` low from the assertion of ``rst_n``.
- Addresses are byte addresses of 32-byte beats. Reads beyond the end of a stream's data may return any bytes.

Software
--------

Software prepares, for each segment, a descriptor and, unless the segment starts a stream, a 32 KB window in memory aligned to 32 bytes. Checkpoints come from an index of the gzip stream built in advance: a compressed bit address at a block boundary, the uncompressed offset there and the 32 KB before it. A segment must end at a block boundary after exactly its length. The pattern compiler refuses a pattern set that can match more than 256 bytes, because the lane's replay covers only the last 256 window bytes.

The usual sequence is: clear ``CONTROL.run`` and wait for ``STATUS.quiet``; load the tables through ``TABLE_ADDR``, ``TABLE_DATA_LO`` and ``TABLE_DATA_HI``; write ``DESC_BASE``; set ``CONTROL.run``; write the number of descriptors to ``DESC_ADD``; and read ``SEG_DONE`` and ``SEG_ERROR`` until all segments are counted. Hit records arrive in stream order on the egress meanwhile. The tables keep their contents through a reset.

Supply
------

The slice's supply pins are its M9 straps. M8 horizontal and M9 vertical straps, 1.6 um wide with a VDD and VSS pair every 10.8 um, cover the whole die and leave 6.0 um between pairs. M7 straps of 0.544 um lie under the M9 straps, and the lanes are fed at their M6 straps. The chip feeds the straps from bumps on a 50 um pitch per rail.

Of the 3% static drop allowed per rail from the bumps to the cells, a lane takes 0.5% and the slice grid 2.5%.

.. list-table::
   :header-rows: 1

   * - part
     - share
     - measured
     - run
   * - lane, from its M6 pins
     - 0.5%
     - 0.88% on VDD, 0.82% on VSS
     - lane-signoff-2
   * - slice grid, from M9 to the lane pins
     - 2.5%
     - 1.60% on VSS, 1.44% on VDD
     - slice-signoff-2
   * - both, per rail
     - 3%
     - 2.48%
     - ``make targets`` on those runs

The slice's sign-off configuration names no bump positions, so run slice-signoff-2 fed the grid over every M9 strap, and its 1.60% leaves out the spreading from bumps 50 um apart. The drop with bumps at that pitch has not been measured. The drop was taken at 416.6 mW for the slice at TT (run slice-signoff-2), of which 403.9 mW are the memories and the lanes at their stated figures, and 82.7 mW for a lane (run lane-signoff-2).

Sixteen slices
--------------

No logic, memory or table is shared between slices. Each has its own streams, APB slave, tables, scan ports and supply pins, and its own reset synchronizers. The chip gives all sixteen the same ``clk`` and ``apb_pclk``, the two resets, ``scan_en`` and the shift clocks in test, and the bump array. The repository holds no chip floorplan, so the slices' arrangement and the chip's clock and reset trees are not recorded.

.. list-table::
   :header-rows: 1

   * - figure
     - one slice
     - sixteen slices
     - source
   * - die area, routed
     - 248,617 um\ :sup:`2`
     - 3.98 mm\ :sup:`2`
     - run slice-signoff-2
   * - die area, next build
     - 258,306 um\ :sup:`2`
     - 4.13 mm\ :sup:`2`
     - specification, floorplan
   * - power at TT, an estimate
     - 416.6 mW
     - 6.67 W
     - run slice-signoff-2
   * - uncompressed bytes scanned at 850 MHz
     - 3.458 a cycle, 2.94 GB/s
     - 47.0 GB/s
     - bench run ``workload``
   * - signal pins
     - 554
     - 8,864
     - slice floorplan
   * - DMA channels (ingress with fetch requests), hit streams, APB slaves
     - 1 each
     - 16 each
     -
   * - scan chains
     - 36
     - 576
     -

Test
----

The slice has 36 scan chains behind ``scan_en``. Chains 0 to 31 are the lanes' (lane k, chain j at index 8k+j), chains 32 to 34 the top's core-clock flops and chain 35 the ``apb_pclk`` flops. Chains are shifted at 100 MHz, with both clocks running in ``shift`` mode and both resets high. The chains are built from ASAP7 scan flops, which have only an inverted output, so a chain of odd length inverts.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops each
     - inverts
   * - 0 to 31, lanes
     - ``clk``
     - 1,131
     - yes
   * - 32 to 34, top
     - ``clk``
     - 1,658
     - no
   * - 35, top
     - ``apb_pclk``
     - 86
     - no

These lengths are those of the final netlists of runs slice-route-2 and lane-route-3, through which ``make scan-shift`` shifted every chain. The longest chain takes 16.6 us to load at 100 MHz. The flow writes each level's lengths and polarities to ``scan_chains.rpt``, and they change with every build. The lane of the RTL of commit f005092 has 9,082 scan flops at its floorplan step against 9,048 in run lane-route-3, so its chains will hold 1,135 or 1,136 flops.

Hand-off views
--------------

The hand-off views are the lane abstract (LEF) and its timing models (Liberty at each corner), the port budgets, the top and flat GDS, the netlists, the parasitics and the SDC of each mode. ``make abstract-lane`` writes the lane's LEF and its Liberty views at SS, FF and TT into ``build/lane/handoff``, each in a session with one corner loaded and from an SDC without ``set_driving_cell``, so that the fast view carries the fast clock-to-output. ``make handoff-lane`` writes them from the routed lane after its ECO stage, together with its netlist, parasitics, constraints and GDS.

``make handoff`` gathers the views of both levels into ``build/handoff`` once ``make signoff`` has run in the same build folder. It rebuilds no stage, and it stops before writing anything when an input is missing, naming the file.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - taken from
   * - lane abstract
     - ``scan_lane.lef``
     - ``build/lane/handoff``
   * - lane timing models
     - ``scan_lane_ss.lib``, ``scan_lane_ff.lib``, ``scan_lane_tt.lib``
     - ``build/lane/handoff``
   * - budgets
     - ``scan_lane_func.sdc``, ``scan_lane_shift.sdc``, ``budget.txt``
     - ``constraints/lane``, the flat run's budget report
   * - netlists
     - ``scan_lane.v``, ``scan_slice.v``, ``scan_slice_flat.v``
     - the final netlist of each level, and the sign-off runs' netlists of both levels in one file, as the flat run links them
   * - parasitics
     - ``scan_lane_ss.spef``, ``scan_lane_ff.spef``, ``scan_slice_ss.spef``, ``scan_slice_ff.spef``
     - the sign-off runs' extraction at SS and FF, which the flat run reads
   * - SDC
     - ``scan_slice_func.sdc``, ``scan_slice_shift.sdc``
     - ``constraints/slice``
   * - GDS
     - ``scan_slice_flat.gds``, ``scan_slice.gds``
     - the slice's GDS with the lane's layout merged in, and a copy in which each lane is a reference to a ``scan_lane`` cell that the file does not define

The SDC files of both levels source the sign-off command's ``sdc.tcl`` for the mean clock arrival that their port delays count from, so a tool that reads them needs that file too.

``MANIFEST`` lists every file of ``build/handoff`` with its size, its SHA-256 and the run that made it (the stage stamp in the build folder, the sign-off run or the flat run), and gives the build folder and the commit, with a note when the tree differs from the commit or when a stamp is no longer the one that the current tree gives. The checks of the views are described in the verification document, and their results are written to ``check.txt`` and ``liberty_vs_flat.txt`` beside the views.

.. list-table::
   :header-rows: 1

   * - view
     - level
     - rests on
   * - LEF abstract, Liberty at SS, FF and TT
     - lane
     - the routed lane of run lane-route-3 (RTL 820e556) after an ECO stage without repair, and its extracted parasitics
   * - netlist, SPEF, SDC of ``func`` and ``shift``, GDS
     - lane
     - run lane-route-3
   * - netlist, SPEF of the top, GDS with the lanes
     - slice
     - run slice-route-2, on the lane views of run lane-route-3
   * - SDC of ``func`` and ``shift``
     - slice
     - the constraints of the slice, with the budgets above
   * - LEF abstract and Liberty of the slice
     - slice
     - not written by the flow

The memories have Liberty views at the typical corner only, which serve every corner with a 10% derate, and their GDS cells are empty, since the kit holds no layout for them. LVS is traced through their pins. Every timing, power and IR figure that passes through a memory is therefore an estimate. The lane is signed off in run lane-signoff-5 (routed lane lane-route-7, RTL of commit d601763). No slice has yet been routed on its views; the slice figures below come from runs on earlier lane views and from route-stage trials.

Open items
----------

The lane passes every check of its sign-off run. The slice is not signed off. These are the pending rows of the sign-off configuration as they stand, with the runs that gave their figures.

.. list-table::
   :header-rows: 1

   * - row
     - as it stands
   * - ``slice:slack``
     - run slice-signoff-2: setup -89.3 ps and hold -34.2 ps. In trial slice-route-4b on the earlier lane's views the route stage ends at setup -385.8 ps, on a long net to a hit register at the east pins, and hold +4.0 ps; trial slice-route-4c found hold buffers in setup-critical paths.
   * - ``slice:clocks``
     - run slice-signoff-2: port registers 154.4 ps from the mean at SS (58.8 ps allowed) and clock pin slew 142.2 ps at TT. The port register branches now have a balanced tree; they stood -11.8 and -13.6 ps from the mean at the clock stage of trial slice-route-4b, and no routed run has checked them.
   * - ``slice:electrical``
     - run slice-signoff-2: 307 pins over the 320 ps slew limit at SS, worst 489.4 ps; no routed slice since.
   * - ``slice:levels``
     - no slice has been routed on the views of the rebuilt lane.
   * - ``ir-split``
     - the lane's 0.27% (run lane-signoff-5) is inside its 0.5% share; the slice's 1.60% (slice-signoff-2) was fed over every M9 strap and has not been measured from bumps.
   * - ``flat-timing``
     - run flat-2: setup -95.5 ps at SS, hold -16.1 ps at FF and -32.6 ps at SS; not run on the rebuilt lane.
   * - ``budget``
     - run flat-2: 186 lane ports over the 30 ps limit before the one rebudget; the new budgets have not been measured in a flat run.

Two further points are open outside that list: the IR drop with bumps at a 50 um pitch, and the slice's own LEF and Liberty views, which the chip needs to place and time the slice as a block.
