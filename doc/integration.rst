Integration notes
=================

The slice is a hard macro of the object-store search chip, which places 16 of them. These notes give what the chip must provide around each slice and what it receives.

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

Clocks and resets
-----------------

``clk`` runs at up to 850 MHz and ``apb_pclk`` at up to 100 MHz, with no phase relation. Each reset must stay low for at least 8 cycles of the slower clock with both clocks running. Either reset may be asserted at any time. The reset of each domain alone is described in the interface specification.

Test
----

The slice has 36 scan chains behind ``scan_en``. Chains 0 to 31 are the lanes' (lane k, chain j at index 8k+j), chains 32 to 34 the top's core-clock flops and chain 35 the ``apb_pclk`` flops. Chains are shifted at 100 MHz, with both clocks running in ``shift`` mode. The chains are built from ASAP7 scan flops, which have only an inverted output, so each chain inverts or not according to its length.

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

Physical
--------

The slice is about 542 x 390 um. Every pin is on the south edge except the hit stream, which is on the east edge. Power arrives from bumps on a 50 um pitch per rail on M9 and M8, and signals use M1 to M7, so the chip may route over the slice on M8 and M9 only between the power straps.
