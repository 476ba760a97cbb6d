Ranong-DSE slice specification
==============================

Ranong-DSE is one slice of a gzip random-access scan engine in ASAP7. The object-store search chip carries 16 slices. A slice contains four identical lanes and a shared top. Each lane decompresses one DEFLATE segment, starting at a block boundary from a checkpoint, and scans the decompressed bytes with a 256-state DFA at one byte per cycle. The top fetches descriptors, windows and compressed data, stages windows, hands segments to idle lanes and releases hits in stream order. The ports, formats, registers and reset behaviour are given in the interface specification, which is part of this document.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - sign-off name
     - placed as
   * - lane partition
     - ``scan_lane``
     - ``lane``
     - ``g_lane[0].u_lane`` to ``g_lane[3].u_lane``, all R0, in a row from west to east
   * - top
     - ``scan_slice``
     - ``slice``
     - the die

The lane is hardened once and placed four times from one netlist, one abstract and one SDC. The slice is signed off flat.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - ``func``
     - ``shift``
     - domain
   * - ``clk``
     - ``clk``
     - 1176 ps (850 MHz)
     - 10 ns
     - core, lanes
   * - ``pclk``
     - ``apb_pclk``
     - 10 ns
     - 10 ns
     - APB slave, asynchronous to ``clk``

Setup is timed at SS (0.63 V, 100 C) and hold at SS and FF, with 5% on-chip variation early and late, 35 ps setup and 10 ps hold uncertainty. The SRAM views are typical only, so timing through them carries a 10% derate and every figure that rests on them is an estimate.

Both resets are active low. Each is asserted asynchronously at its port and released through a two-flop synchronizer (``reset_sync``) in its own domain. Every other flop has a synchronous reset, because no ASAP7 scan flop has an asynchronous one. Each lane takes its reset from a ``reset_follow`` of its own in the top and passes it through a ``reset_sync`` at its pin, so the lane's reset tree starts at a flop inside the lane. A ``reset_follow`` is a two-flop synchronizer whose asynchronous reset is ``rst_n`` itself and whose first flop takes the synchronized core reset, so it is cleared on every assertion of ``rst_n`` and released two edges after the core reset. Assertion still reaches every lane flop at the next edge, and a lane leaves reset four cycles after the rest of the core. A reset reaches the other domain only through a plain two-flop synchronizer (``sync_2ff``) that samples both of its edges, so flops in a domain that keeps running never see an asynchronous reset edge. The reset of one domain alone, and the minimum reset length, are given in the interface specification.

In ``shift`` both clocks run at 100 MHz and ``scan_en`` is high. A lane has 8 scan chains and the top 4, and the slice brings out all 36 (lane k chain j at index 8k+j, top chains at 32 to 35). The ``pclk`` flops form chain 35, whose scan ports are timed against ``pclk`` in both modes, so no chain mixes domains. The synchronizer flops are left out of the chains. Clock gates are ICG cells behind the ``clock_gate`` wrapper with the test enable tied to ``scan_en``.

Memories
--------

.. list-table::
   :header-rows: 1

   * - level
     - use
     - macro
     - count
     - wrapper
   * - lane
     - window banks, 32 KB, line L in bank L[2:0] at row L[10:3]
     - ``fakeram_256x128``
     - 8
     - ``sram_256x128``
   * - lane
     - transition table, row = state, macro m holds classes 8m to 8m+7
     - ``fakeram_256x64``
     - ``NUM_CLASSES`` / 8
     - ``sram_256x64``
   * - lane
     - canonical symbol lists of the current block
     - ``fakeregfile_64x64``
     - 1
     - ``rf_64x64``
   * - top
     - two staged windows, slot s in macros 4s to 4s+3
     - ``fakeram7_256x256``
     - 8
     - ``sram_256x256``
   * - top
     - reorder buffers, 256 records per lane
     - ``fakeram_256x64``
     - 4
     - ``sram_256x64``

The kit's behavioural models of these macros OR every write into the old word, and its register file model has the wrong ports. Every simulation of the project therefore uses the plain-write models in ``macros/model``, written from the macros' LEF pins. A read returns the old word when the same word is written in that cycle, and the read data is undefined after an edge with the enable low.

``NUM_CLASSES`` is 32 or 16. It is set once, from the first synthesis, to bring the lane nearest 26,000 cells. With 16 classes the transition table needs two macros.

Lane
----

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - ``lane_ctrl``
     - command link, segment sequence, table writes, errors and status
   * - ``fill_fifo``
     - 12 x 128-bit compressed data FIFO, one credit returned for each entry freed
   * - ``bit_reader``
     - bit window over the compressed data, bit pointer, gzip member header and trailer skipping, data limit
   * - ``huff_build``
     - block header parse, code-length decode, canonical list build into ``rf_64x64``, per-length tables in flops
   * - ``huff_decode``
     - one literal/length symbol per cycle, distance decode, extra bits
   * - ``inflate``
     - the four units above, with tokens (literal, match, block end, error) to the copy engine
   * - ``copy_engine``
     - output lines, match copy one 16-byte line per cycle, alignment, bypass of lines not yet written back, distance and length checks
   * - ``window``
     - bank arbitration for restore writes, output line writes, copy reads and replay reads
   * - ``byte_fifo``
     - decoded bytes to the DFA, one per cycle
   * - ``dfa``
     - byte class table in flops, class select, transition macros, accept bits, replay suppression
   * - ``hit_out``
     - hit records and the segment end marker to the top

A segment runs through these states: idle, restore (2048 window lines at one per cycle), replay and first block header in parallel, decode, and end. In the window, window byte k is at position k and segment byte j at position 32768 + j, so the restore writes line n to line n and a distance d from segment byte j reads position 32768 + j - d with no rotation.

The DFA loop is fixed at one cycle. The transition macros' row for the current state (4 x 64 bits, about 240 ps after the clock with the derate), the 32:1 class select by the byte's class (registered one stage earlier) and the 2:1 stall select drive the macros' address directly. The macros' address register is the state register, and a flop copy of the next state serves the accept and hit logic. On a stall the held state is presented again with the macro enabled, because the macro output is undefined after an edge with the enable low. The budget is 240 ps of macro, 250 ps of select and wire, 55 ps of setup and 35 ps of uncertainty, with the derate about 650 ps of the 1176 ps period.

The Huffman loop is fixed at one cycle: bit pointer, peek from the bit window, a parallel compare against the first codes of lengths 1 to 15, code length, canonical index, and the pointer plus code length plus extra bits. The symbol comes one cycle later from ``rf_64x64``, off the loop. What the loop needs is held in flops at table build: for each code length the number of literals and whether end of block has it, and the extra-bit counts of the length and distance codes by canonical index. The limits, rank bases and extra-bit counts of the alphabet in use are copied into flops at the edge before each code, so the choice between the literal/length and the distance alphabet stays off the loop, and the pointer after every code length with its extra bits is formed before the code length is known, together with the word count after the pointer's step. The gzip header, the table build and the decode each give their advance as a one-hot code length and a one-hot count of extra bits, and the table build takes the extra bits of a repeat code from the code match itself. The canonical index of each length is looked up in two parts: the low two bits of the index plus the rank base pick one entry in each group of four, and the high three bits, with the carry of the low two, pick the group. A literal costs one cycle and a match two (length code with its extra bits, then distance code with its extra bits). Three cycles per match is the limit, because a match makes at least three bytes and the decoder must never fall below the DFA's byte per cycle.

Top
---

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - ``fetch``
     - fetch requests with per-lane credit, prefetch of the next two descriptors and their windows
   * - ``ingress``
     - routes returned beats to the descriptor queue, staging or a lane's data buffer, discards data of ended segments
   * - ``dispatch``
     - hands the oldest staged segment to an idle lane whose credits are all back, refuses a descriptor with no compressed byte, keeps the segment order queue
   * - ``staging``
     - two window slots in eight ``sram_256x256``
   * - ``restore``
     - staging read, slot select and 256 to 128-bit split at the strip centre, per-lane stations
   * - ``reorder``
     - a ``sram_256x64`` per lane, end markers kept as pointers, bypass when the oldest lane's buffer is empty
   * - ``merge``
     - drains the lane that holds the oldest segment up to its end marker, ends a refused descriptor at once, egress stations to the east edge
   * - ``apb_if``, ``csr``
     - APB3 slave in ``pclk``, request and acknowledge handshake to ``clk``, registers and table words

The restore pipeline is the same for all four lanes: the staging address is registered into the macro (edge 1), the data is registered after the slot select at the strip centre (edge 2), at the station under the lane (edge 3), at the top's side of the lane pins (edge 4) and in the lane's own fill register (edge 5), and the lane writes it into the bank (edge 6). That is all six cycles allowed, as the restore probe of the design targets measures in every lane. The hops are at most about 180 um from a slot to the centre, after the macro's 240 ps, and about 215 um from the centre to the stations of lanes 0 and 3.

Every ``clk`` output of the top comes from flops next to its pins through at most two gates. The fetch request and the hit stream each end in a port stage of two entries, and ``req_tready`` and ``hit_tready`` move only its read side. A fetch request is registered once after it is chosen and then written into the port stage, so it reaches ``req_tvalid`` two cycles after the choice. A hit record leaves the egress FIFO for the port stage, and an end marker is retired only when the port stage is empty. ``in_tready``, ``req_tvalid`` and ``hit_tvalid`` are gated by reset synchronizers of their own (``reset_follow``) at the south and east edges, which are cleared by ``rst_n`` itself and release two cycles after the core reset.

No adder in the top is wider than 17 bits in one cycle, because synthesis maps a wider one as a ripple chain that does not fit the period. A fetched descriptor counts as loaded two cycles after its beat, once the line count for ``DESC_C``, the first beat of the last data chunk and the next 32 KB page of its window have been derived from it in 16-bit steps, and its end address has been compared with its start byte in 16-bit parts. The descriptor count applies a ``DESC_ADD`` write or a fetch in two steps, the low half and then the high half with its carry. The lanes' next data beats, the ring address and the segment counters carry between their 16-bit parts by flags.

The reorder macros are single-port. A record of the oldest lane bypasses its macro when that buffer is empty. Otherwise the lane's writes and the merge's reads alternate, so a backed-up oldest lane drains at one record every two cycles. A lane stalls when its reorder buffer cannot take four more records (the beats that can be in flight on the hit link). The merge always drains the lane with the oldest segment, so that lane always makes progress.

Data flow control
-----------------

Each lane has a credit of 12 lines of 128 bits, the depth of its ``fill_fifo``. A 2-beat data request is issued only when all four of its lines have a place, so up to three requests per lane can be in flight, which covers the 64-cycle source latency at one compressed byte per cycle. The top keeps no data buffer of its own for a lane. A beat arrives at 256 bits per cycle and a fill link takes 128, so ``in_tready`` drops for one cycle where a second beat for a lane arrives while that lane's station still holds the upper half of the first. It never waits on a lane, since the credit guarantees room. Credit is the only flow control for compressed data. A lane's data credit opens when the last line of its restore has left staging. At the end of a segment, normal or not, the top issues no more requests for the lane, discards the lane's data still to arrive, and the lane frees its ``fill_fifo`` with a credit for each line. The lane receives its next segment only when all 12 credits are back, so no line of an ended segment reaches the next one.

Ordering rules
--------------

These rules follow from the protocol models and bind the top and the lane.

- The top stops requesting data for a lane when the lane's end marker reaches its reorder buffer. Lines that arrive later are dropped by the lane, each returning its credit exactly once, and an early end returns no credit for lines still in flight.
- A lane is given a segment only when its end marker has arrived, all of its credit is back, no line is requested or in flight, and its end-marker queue has room.
- A lane accepts every line sent against credit, in every state, stalled or not. It cannot tell a stale line from one of its own, so the source must return in request order.
- A record is never dropped: the lane stalls instead. An end marker is retired, and counted in ``SEG_DONE``, only after the segment's last record has left.
- In the copy engine a source line is found by distance, never by comparing line indices, because distances of 32,753 to 32,768 can point into the slot of the line being assembled. Two history lines are kept, since with one a read would overtake the write-back, and a line three behind is covered by the bank-conflict wait. A write-back has priority on its bank, so a chunk can wait up to two cycles.
- Below 16 bytes a chunk is cut at the distance, and the distance doubles after a chunk of exactly the distance.

Throughput
----------

Per lane and 16 KB segment: the restore takes 2048 cycles, the replay runs beside the first data round trip and block header (about 600 cycles), decode 16,384 cycles at the DFA's byte per cycle, a further dynamic block header about 600 cycles and the end about 50, about 19,700 cycles in all, or 0.83 bytes per cycle. Four busy lanes give about 3.3 bytes per cycle, and 3.0 needs at most 21,845 cycles a segment. Each segment needs 1024 window beats and about 200 data beats, about 26% of the ingress bandwidth. A staging slot is busy about 3,100 cycles a segment, 32% of the two slots.

The fetch keeps at most two window chunks and one descriptor open, and a lane's credit allows it three data chunks. A data request can therefore wait behind two window chunks, a descriptor, three data chunks of each other lane and two of its own lane, 55 beats, which take at most 74 cycles with the cycle in which ``in_tready`` drops after the first beat of each data chunk and between chunks of one lane. The round trip, from the lane's freeing of the line that completes a chunk's credit to the chunk's first word in the bit reader, is 76 cycles with nothing ahead (64 of source latency and 12 on the credit, request and fill registers), and at most about 150. A lane requests a chunk once four lines of its credit are free, so it then has 8 lines buffered or in flight and up to one more line in its bit reader, 128 to 144 bytes, which last as many cycles at one compressed byte per cycle (stored blocks). The credit therefore covers the round trip unless most of the other open requests are ahead of the chunk, and then a lane on stored blocks can run dry for up to about 20 cycles.

Floorplan
---------

Both outlines are derived from measured areas. The lane's cells are counted per unit below, from a synthesis of the RTL of commit f005092 with the flow's settings and the hierarchy kept (``scripts/unit_sizes.py``, written to ``build/unit_sizes``). ``huff_build`` includes its ``code_length_decoder``, and the own logic of ``inflate`` holds the wrapper of ``rf_64x64``.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - cell area (um\ :sup:`2`)
     - share of cell area
     - memories
     - memory area (um\ :sup:`2`)
   * - ``huff_build``
     - 16,487
     - 1,901.4
     - 26.3%
     -
     -
   * - ``fill_fifo``
     - 8,224
     - 1,063.8
     - 14.7%
     -
     -
   * - ``dfa``
     - 5,418
     - 831.0
     - 11.5%
     - 4 ``fakeram_256x64``
     - 2,809.0
   * - ``copy_engine``
     - 7,156
     - 804.8
     - 11.1%
     -
     -
   * - ``huff_decode``
     - 6,827
     - 777.5
     - 10.8%
     -
     -
   * - ``bit_reader``
     - 4,971
     - 548.5
     - 7.6%
     -
     -
   * - ``window``
     - 2,922
     - 291.3
     - 4.0%
     - 8 ``fakeram_256x128``
     - 11,235.8
   * - ``lane_ctrl``
     - 1,792
     - 274.5
     - 3.8%
     -
     -
   * - ``byte_fifo``
     - 1,711
     - 274.2
     - 3.8%
     -
     -
   * - ``token_queue``
     - 1,818
     - 234.7
     - 3.2%
     -
     -
   * - ``hit_out``
     - 1,101
     - 165.3
     - 2.3%
     -
     -
   * - ``scan_lane``, own logic
     - 283
     - 45.5
     - 0.6%
     -
     -
   * - ``inflate``, own logic
     - 124
     - 12.3
     - 0.2%
     - 1 ``fakeregfile_64x64``
     - 234.1
   * - ``reset_sync``
     - 5
     - 0.9
     - 0.0%
     -
     -
   * - total
     - 58,839
     - 7,225.7
     - 100%
     - 13
     - 14,278.9

With the hierarchy kept no logic is shared or removed across a boundary, so the units add up to more than the flat synthesis of the same RTL, which gives 55,512 cells and 13 memories, with 7,043.2 um\ :sup:`2` of cells (``make synth-lane``). The DEFLATE front end (``huff_build``, ``fill_fifo``, ``huff_decode``, ``bit_reader``, ``token_queue`` and ``inflate``) takes 63% of the cell area.

Lane: the memories take 14,279 um\ :sup:`2` (eight 16.72 x 84 um banks, four 16.72 x 42 um transition macros and one 8.36 x 28 um register file). The routed lane of run lane-route-3 holds 8,930 um\ :sup:`2` of cells (run lane-signoff-2), 29% more than the 6,934 um\ :sup:`2` of its scan netlist, through the clock tree, hold buffers and repair. The scan netlist's area comes from the floorplan step repeated on that run's RTL (commit 820e556), which gives the run's core of 139.860 x 279.720 um again. Memories and routed cells at 56% utilization need a core of (14,279 + 8,930) / 0.56 = 41,444 um\ :sup:`2`.

The floorplan step therefore takes the cell area of the scan netlist with a 25% allowance for that growth. The core is (1.25 x cells + memories) / 0.56 at an aspect ratio of 2, with the width rounded up to the 0.054 um site and the height to the 0.27 um row. On the RTL of commit f005092 the scan netlist holds 6,940 um\ :sup:`2` of cells, so the core needs (1.25 x 6,940 + 14,279) / 0.56 = 40,989 um\ :sup:`2` and comes out at 143.208 x 286.470 um (41,025 um\ :sup:`2`). The 1.08 um margin on each side makes the die 145.368 x 288.630 um (41,958 um\ :sup:`2`), within the goal of 42,400 um\ :sup:`2`. Neither macro arrangement limits the outline: a bank row needs 4 x 16.72 + 2 x 20 + 21 = 127.9 um of width, and the macro columns 2 x 84 + 2 x 42 + 4 x 1.08 + 6 = 262.3 um of height. If the cells grow by 29% again, the routed lane holds (1.29 x 6,940 + 14,279) / 41,025 = 56.6% of its core.

- The window banks fill the upper 169 um as two rows of four. Each row is two face-to-face pairs (MY with pins east, R0 with pins west) around a 20 um pin channel, and the spine between the pairs takes the rest of the width (at least 21 um, 36.3 um in the outline above). Each channel carries about 530 nets of two banks.
- The restore and line-copy buses run up the spine from the fill pins at the bottom centre. Bank reads are registered in the pair channels and multiplexed along the spine.
- The transition macros form a 2 x 2 face-to-face block in the lower east, with the class select and state logic in its channel. The Huffman units, ``fill_fifo`` and ``rf_64x64`` lie in the lower west, next to the fill and command pins.
- Every pin is on the bottom edge, grouped by link: command and status west, fill centre, hits east, test at the ends.

Slice: four lanes in a row along the north edge above the top strip. The core is four lane dies and three 10 um channels wide, and the lane die plus 130 um tall, rounded to the site and the row, with the same 1.08 um margin. The lane pitch is rounded down to a multiple of 0.108 um, so each channel is slightly under 10 um. The lanes' bottom edge is rounded down to a 0.048 um grid, 131.2 um above the die's south edge, which leaves the strip that height for the staging and reorder memories, the stations and the pins.

.. list-table::
   :header-rows: 1

   * - figure
     - routed slice (lane of run lane-route-3)
     - next build (lane outline above)
   * - lane die
     - 142.020 x 281.880 um
     - 145.368 x 288.630 um
   * - core width, 4 x lane + 3 x 10 um
     - 598.104 um
     - 611.496 um
   * - core height, lane + 130 um
     - 412.020 um
     - 418.770 um
   * - lane pitch, channel
     - 151.956 um, 9.936 um
     - 155.304 um, 9.936 um
   * - lanes' bottom edge above the south edge
     - 131.184 um
     - 131.184 um
   * - die
     - 600.264 x 414.180 um
     - 613.656 x 420.930 um
   * - die area
     - 248,617 um\ :sup:`2` (run slice-signoff-2)
     - 258,306 um\ :sup:`2`, within the goal of 261,100 um\ :sup:`2`

The staging macros are four face-to-face pairs in one row, two west and two east of the centre. The reorder block and merge sit in the centre, with the ingress and fetch logic below them at the south-centre pins and ``apb_if`` to the west. A band under the lanes holds each lane's stations directly below its pins. A register on a lane link, and the gates between it and the lane pin, are placed beside that pin when the placer leaves them more than 40 um away, so that every link register stands within the 215 um that the lane's budgets allow. The egress stations run from the merge to the east-edge hit pins. Every slice pin is on the south edge except the hit stream, which is on the east edge. Standard cells are placed in the strip only, and the channels between lanes carry wires.

Signals use M1 to M6 in the lanes and M1 to M7 in the top.

Clock tree
----------

The ``clk`` tree enters at the south centre and drives a trunk of equal length to the four lane clock pins. Registers in the band under each lane are balanced to the lane's own insertion delay, read from its abstract, so that both ends of every link see the same arrival. The SRAM clock pins hang on the register tree, not on a separate macro tree. Registers at lane ports must lie within 30 ps of the lane's mean arrival.

At the slice, a buffer at the ``clk`` pin feeds two branches. One is a root buffer of the tree that the tree builder makes for the top's registers and memories. The other is the lane trunk: a buffer at the centre under the lanes drives one buffer midway between each pair of lanes, and each of those drives a buffer under each of its two lanes' clock pins, so every lane pin is reached through the same lengths of wire. Delay buffers are added at the pin, ahead of whichever branch arrives earlier, until the top's mean register arrival and a lane pin's arrival plus the lane's own insertion delay (the mean register arrival in the lane's view at SS) agree within 15 ps at SS.

The port registers of the hit, ingress and fetch streams get two more branches, one for those by the south pins and one for the hit registers, which are placed with their output gates beside the east pins. Both start behind the delay buffers of the top's tree, so that a path between a port register and a top register shares that part of the tree and is not derated on it twice. A branch that would arrive late there starts further up the chain of delay buffers. Each branch has a trunk with a buffer every 60 um and leaves of at most 16 registers, and delay buffers of its own until its registers arrive 10 ps ahead of the mean. The port budgets count from the mean arrival, so this keeps every port register within the 58.8 ps that the sign-off allows. On the routed slice, the ECO stage measures each port register leaf on the extracted parasitics. A leaf more than 50 ps early gets delay buffers in front of it. A leaf more than 45 ps late is fed from the net ahead of its fan buffer, which takes half of its registers, and a leaf that is still late takes a BUFx12.

In both levels, each memory's clock pin gets a buffer of its own beside the pin, fed from the level above the nearest register leaf. Leaves hold at most 16 registers within 40 um, and the tree is held to 75 ps of slew at SS, so that clock pins stay under the 60 ps limit at TT. Once the tree is built, each scan chain visits its flops one leaf at a time, which leaves most shift hops within one leaf and out of hold repair. Some routed leaves reach registers 40 um or more from their buffer. On the routed slice, the ECO stage takes the registers of a leaf net whose extracted clock slew at SS is over 60 ps and groups them, so that a register within 30 um of another joins its group. Each group gets a buffer of the leaf's size of its own, placed among its registers and fed from the leaf buffer's input. Where every register of the leaf is over the limit, the leaf buffer itself moves to the group nearest it.

Power grid
----------

Lane: M1 and M2 follow-pins, M5 vertical straps every 2.7 um and M6 horizontal straps every 5.4 um, power pins on M6, and macro grids that join the fakerams' M4 supply pins. Slice: the same in the strip, 0.544 um M7 straps under every other M9 strap, and 1.6 um M8 horizontal and M9 vertical straps over the whole die, one of each rail every 5.4 um, fed from bumps on a 50 um pitch per rail, each given to sign-off as points along the straps under its 16 um pad. The M7 straps take about a tenth of the top's M7 tracks. They are there because a via stack from M6 straight to M9 leaves M7 pads as wide as an M9 strap, which the kit's M7 width rule (0.64 um) does not allow. The estimated power is about 60 mW a lane (33 mW of it in macros), 1.8 W/mm\ :sup:`2` over a lane, and about 300 mW a slice. Of the 3% static drop allowed per rail, 0.5% is given to a lane, whose M6 pins feed it directly, and 2.5% to the slice grid, since the two drops add.

Targets
-------

.. list-table::
   :header-rows: 1

   * - target
     - value
   * - core clock
     - 850 MHz at SS, 0.63 V, 100 C, 5% OCV; hold also at FF
   * - APB clock
     - 100 MHz, asynchronous
   * - uncertainty
     - setup 35 ps, hold 10 ps
   * - slice port budgets
     - ingress inputs 600 ps, hit outputs 530 ps, APB 4 ns both ways; in ``shift`` every core-clock port 4 ns
   * - utilization
     - 56% in each lane; channels between lanes at most 10 um
   * - SLVT
     - at most 25% of cells; synthesis maps to LVT and RVT, and timing repair swaps SLVT onto the cells of failing paths (SLVT buffers are not used)
   * - layers
     - lanes M1 to M6, top M1 to M7, M8 and M9 for power
   * - static IR drop
     - 3% per rail, 0.5% in a lane and 2.5% in the slice grid, with 3.0 mW per 256x128, 4.5 mW per 256x256, 2.0 mW per 256x64 and 1.0 mW per 64x64
   * - lane port budgets
     - at most 30 ps optimistic against the worst of the four flat contexts
   * - restore latency
     - at most 6 cycles from staging read to lane bank write, for every lane
   * - throughput
     - 3.0 bytes per cycle per slice on 16 KB segments, restores included
   * - size
     - about 26,000 cells per lane and 15,000 at the top

RTL freeze
----------

The RTL is frozen at commit 820e556, after the first routed lane and its whole sign-off run. The last changes before the freeze came from that run's timing report: the fill FIFO selects its head word by a one-hot copy of the read position and writes every line into its entries, and the copy engine holds its rotate amount in four copies, one for each quarter of the rotator. A later change to the RTL needs a reason from a report, a review or a failing test, and is listed here with it.

The routed lane's sign-off report at SS showed the byte register of ``byte_fifo`` driving all 256 entries of the class select through 16 buffers and an inverter, the lane's second-worst path at -88.5 ps. The class table is now read in eight segments of 32 entries. Each segment is selected by its own copy of the byte's low five bits, and the byte's top three bits choose among the segments. The copies load with the byte register, so no cycle changes, and they are kept apart in synthesis. An assertion checks that every copy equals the byte register's low bits while a byte is valid.

The Huffman loop was changed after the second whole lane sign-off run (lane-signoff-2). Its worst setup path at SS, -95.5 ps, ran from ``peek`` through the gzip header compares, the code length and extra-bit selects and the bit window shift into ``compare_peek_n_q``, and the loop's other endpoints failed by up to 80 ps. The header and the table build now hand their advance to the bit reader in one-hot form, the word count is selected by code length like the pointer, and the rank lookup splits its sum after bit 1. The cycles per symbol are unchanged. At placement the loop went from 61 failing endpoints (worst -57.8 ps, TNS -1.83 ns) to one (-1.5 ps), with 55,252 cells at synthesis against 55,311.

The design review (row D7) found that a descriptor whose end address lies at or below its start byte was dispatched like any other. Where the end address lay in an earlier beat than the start, the last data chunk lay below the first, and the data fetch could run on until the address wrapped. The ingress now compares the end address with the start byte in 16-bit parts during the two cycles in which the descriptor's sizes are derived, and loads such a descriptor as refused and without a window. Dispatch enters a refused descriptor in the segment order queue without a lane, and the merge ends it with code 8 when it reaches the head of that queue. The change adds 17 flops to the top: six in the compare, one for each of the two slots and one for each entry and the head of the segment order queue.

The worst setup path of the slice's sign-off run slice-signoff-5 (-13.5 ps at SS) ran from the staging macro select of slot 1 into the restore's centre register. The two-bit select of each slot drove the 256 multiplexers of its read data through a chain of 14 repair buffers, 596 ps at SS. The select is now held as one enable for each macro, one-hot, in four copies, one for each 64-bit quarter of the read data, and the read data is the OR of each macro's quarter gated by its enable. An enable reaches only the gates of its own macro's quarter. Reset selects each slot's first macro, as before, so no cycle changes. Assertions check that each slot's enables are one-hot and that the copies agree. The top grows from 4 to 32 select flops, and synthesis gives 28,067 cells against 29,498. At placement each enable drives its 66 gates through 3 buffers, and the worst path into the centre register went from -0.4 ps to +29.6 ps. The gates of the read data now gather by their enables, which lengthened the macros' read nets from 23,916 um to 94,285 um of wire at placement. In trial slice-route-15, routed with this RTL, the staging read is no longer among the worst setup paths, and the worst is -10.2 ps at SS from ``in_tvalid`` (``runs/slice-closure.rst``).
