Design review
=============

The plan was reviewed against the requirements by working concrete cases through it: area and pin counts against the floorplan, timing budgets across boundaries and corners, the clock and power plans, and the design's own hazards. Each row gives the failing case, its severity, the fix now in the specification, and the test or run that covers it. Rows D1 to D5 come from a second reading of the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A match cost four cycles (length code, a discarded speculative cycle, distance decode, distance lookup). A block of 3-byte matches decoded at 0.75 bytes per cycle, and a 16 KB segment took about 24,500 cycles, 2.67 bytes per cycle per slice.
     - serious
     - The loop's tables (literals per code length, end-of-block length, extra-bit counts by canonical index) are held in flops, so a match costs two cycles with nothing discarded.
     - bench run ``short_match``
   * - R2
     - A single 1024-beat window request blocked every lane's data behind it, since returns come in request order. Each decoding lane ran dry for about 700 cycles per window, about 3.0 bytes per cycle with no source latency.
     - serious
     - Windows are fetched in 16-beat chunks and data in 2-beat chunks ahead of waiting window chunks. A lane requests a chunk while it still holds 128 to 144 bytes, which last as many cycles at one compressed byte per cycle, against a round trip of 76 cycles with no other request ahead.
     - bench runs ``workload`` and ``stored`` at 64 cycles of source latency
   * - R3
     - A fetch request could not say which segment it served, so two lanes on two segments of one job sent identical requests.
     - serious
     - A request carries the byte address, and the descriptor carries the compressed end address, so fetch stops at the segment's last beat.
     - bench run ``workload`` (one stream split over all four lanes)
   * - R4
     - With the data credit open during a restore, a lane's data beats reached the head of the in-order ingress about 200 cycles into a 2048-cycle restore and either stalled ``in_tready`` for about 1,850 cycles or broke the fixed restore pipeline.
     - serious
     - A lane's data credit opens when the last line of its restore has left staging.
     - assertion ``no_data_in_restore`` in ``restore``, bench run ``workload``
   * - R5
     - ``fill_ready`` and the fetch credit disagreed. A younger lane stalled on a full reorder buffer held ``fill_ready`` low, its beat blocked the in-order ingress, and the oldest lane's data waited behind it: deadlock.
     - serious
     - Credit is the only flow control for fill data (``fill_credit`` replaces ``fill_ready``).
     - bench run ``dense``, Murphi model of dispatch, reorder and merge
   * - R6
     - Between the fall of ``rst_n`` and the next edge, ``in_tready`` was still high. A beat was counted by the source and dropped, and every later return shifted by one.
     - serious
     - ``rst_n`` is ARESETn of the three streams, and ``in_tready``, ``req_tvalid`` and ``hit_tvalid`` are gated low by the asynchronously asserted reset.
     - bench runs ``core_reset`` (``rst_n`` in mid-window and in mid-data) and ``reset_sweep`` (both resets in mid-data)
   * - R7
     - The APB side did not know the core was in reset. An acknowledge raised just before the reset was missed, ``apb_pready`` stayed low for the whole reset, and the access was performed again after it.
     - serious
     - The core reset is synchronized into ``pclk``, every access during it completes at once with ``apb_pslverr``, either reset clears both halves of the handshake, and the minimum reset lengths are given.
     - bench runs ``apb_reset`` (``rst_n`` during a write and during a read) and ``reset_sweep`` (``rst_n`` in every ``clk`` cycle of a write and of a read)
   * - R8
     - In ``shift`` the ``pclk`` scan chain was timed against ``clk``, so its scan ports became crossings with no bound or no hold check.
     - serious
     - The ``pclk`` flops form chain 35, whose scan ports are timed against ``pclk`` in both modes.
     - ``signoff run --early`` in both modes, scan shift simulation
   * - R9
     - The kit's macro models OR each write into the old word, so every simulation read old OR new after a rewrite.
     - serious
     - Plain-write models of all four macros, written from their LEF pins, serve every simulation.
     - bench run ``workload`` (rewrites every bank, reorder entry and both staging slots)
   * - R10
     - An IR split of 1% in the lane and 2% in the slice did not fit: at about 1.8 W/mm\ :sup:`2`, a grid fed at one point per bump drops about 3% over the lanes.
     - serious
     - Each bump is given as points along the straps under its 16 um pad (about 1.5% expected), and the split is 0.5% in a lane and 2.5% in the slice.
     - ``signoff run`` ir at both levels
   * - R11
     - The bank row is about 128 um wide, the lane's whole width, and 16 byte classes remove two macros, so a fixed outline would not fit both choices.
     - minor
     - The outline is set after ``NUM_CLASSES`` is chosen, and the channel widths follow from it.
     - floorplan check script
   * - R12
     - The restore hop was given as 210 um, but slot 0 could serve lane 3 from about 450 um.
     - minor
     - The slot select and the edge-2 register are at the strip centre, so the hops are about 180 and 215 um.
     - placed timing of the restore path for lanes 0 and 3
   * - R13
     - The reorder macros are single-port, so a backed-up oldest lane drains at one record every two cycles, which the plan did not state.
     - minor
     - Records bypass the macro when the buffer is empty, and the rate is stated.
     - bench run ``dense``
   * - D1
     - A reset asserted asynchronously in one domain reached synchronous-reset flops of the other, running domain inside their setup window, so one lane could take a table word that another missed.
     - serious
     - A reset reaches the other domain only through a plain two-flop synchronizer that samples both of its edges, and the minimum reset length covers it.
     - bench runs ``reset_sweep`` (``rst_n`` in every ``clk`` cycle of a ``CONTROL`` write and an ``ID`` read, both resets together) and ``apb_reset`` (``apb_presetn`` in one random cycle of a ``TABLE_DATA_HI`` write). No run sweeps a reset over a ``TABLE_DATA_HI`` write.
   * - D2
     - Compressed data of an ended or failed segment, still in flight, entered the lane's next segment, which had no restore to separate the two.
     - serious
     - At every segment end the top stops the lane's requests and discards its late beats, the lane frees ``fill_fifo`` with credits, and dispatch waits until all 12 credits are back.
     - bench run ``malformed`` (each error segment followed by a good one), Murphi model of dispatch, reorder and merge
   * - D3
     - A replay of a fixed 256 bytes near the start of a stream scanned window padding and reported false hits for a long pattern of zeros.
     - serious
     - The replay covers the last ``min(256, offset)`` window bytes.
     - bench run ``straddle`` (checkpoints at offsets 1, 255 and 256)
   * - D4
     - A table write during a scan had no defined outcome, and could hang APB behind a lane stalled on a full reorder buffer.
     - serious
     - Table writes are taken only while ``run`` is clear and every lane is idle, otherwise they complete with ``apb_pslverr`` and write nothing.
     - ``table_busy``, which follows ``apb_reset`` in that bench run
   * - D5
     - ``hit_tlast`` had no defined meaning, and a segment without hits had no beat to mark its end.
     - minor
     - ``hit_tlast`` is high on every record. Segment completion, with or without hits, is counted in ``SEG_DONE`` and ``SEG_ERROR``.
     - every bench run (sink checks ``hit_tlast``)
   * - D6
     - The plan's 2-beat data buffer per lane in the top overflowed when two chunks for one lane arrived back to back, because beats arrive at 256 bits per cycle and a fill link takes 128. The buffers also cost about 5,000 cells. With one chunk per lane in flight instead, a lane received about 0.91 compressed bytes per cycle at 64 cycles of source latency, below one byte per cycle on stored blocks.
     - serious
     - The lane's ``fill_fifo`` holds the whole 12-line credit and the top keeps no data buffer, so three chunks per lane can be in flight. ``in_tready`` drops for one cycle where a second beat for a lane meets a station that still holds a half line.
     - bench run ``stored`` at 64 cycles of source latency
   * - D7
     - A descriptor whose ``end_address`` lay at or below its start byte, with no compressed byte to fetch, was dispatched like any other. Where the end address lay in an earlier beat than the start, its last data chunk lay below its first, and the data fetch could run on until the address wrapped.
     - serious
     - Such a descriptor is refused. Nothing is fetched for it, no lane takes it, and it ends with code 8 (bad descriptor) in descriptor order, counted in ``SEG_DONE`` and ``SEG_ERROR`` between the segments of the descriptors before and after it.
     - bench run ``bad_descriptor``
   * - D8
     - ``huff_build`` held HLIT (257 to 288) in nine bits, whose top bit is 1 after every load. Synthesis replaced that register with a constant, so the netlist had no partner for it, and sign-off's comparison of the netlist with the RTL failed on the registers that it feeds.
     - minor
     - Only HLIT's part above 256 is stored, and the comparison with 256 plus that part is written out in the RTL. The function is unchanged.
     - sign-off's ``rtl`` check of the lane, lane extra bench and slice bench
   * - D9
     - The lane and stream port reset synchronizers took their asynchronous reset from the core synchronizer's output. Where that output started low from a random start state, ``rst_n`` falling gave them no edge in simulation, and ``in_tready`` and ``req_tvalid`` stayed high until the first clock edge: the random-start reset test failed 25 of 60 seeds on the stream check, and one more on a lane check that ran on unknown state before the lane's first reset. Silicon clears on the level, so this was a fault of the model only.
     - minor
     - The lane and port synchronizers (``reset_follow``) are cleared by ``rst_n`` itself, and their first flop takes the core synchronizer's output, so they release two edges after the core, as before. The lane's checks in ``token_queue``, ``bit_reader`` and ``dfa`` wait for the first reset, as those of ``fill_fifo`` and ``byte_fifo`` do.
     - bench run ``reset_sweep`` (seed 17 in the bench's list; seeds 1 to 60 run by hand on the RTL of commits db004e8 and eb9ec97, as the verification record says under Four-state reset); sign-off's ``crossings`` check
