Verification
============

The slice is verified against the interface specification by self-checking testbenches of ``scan_slice`` and of ``scan_lane`` alone, written from the specification apart from the RTL, and by a Python reference model that generates every test input and its expected result. Unit benches of the lane front end and back end were used while the RTL was written. Sign-off of the testbench, its coverage and its mutants is the ``signoff`` command's.

Reference model
---------------

``model/`` holds a DEFLATE and gzip encoder with control of block types and boundaries, an inflate that records every block boundary as a checkpoint, the DFA compiler (Aho-Corasick over byte strings, at most 256 states and 16 byte classes, patterns of at most 256 bytes), and the slice model that gives the expected records and end codes of each segment. ``model/make_cases.py`` writes the cases in ``tests/cases``, and ``make cases-check`` regenerates them and compares, and runs the model's unit tests. Every well-formed stream is also decoded by Python's zlib, and the records of segments with a window are compared with a continuous scan of the stream from its start.

The model settles these points, which the RTL follows:

- A field is taken only if all of its bits lie below bit ``end_address`` x 8, otherwise the segment ends with code 7. The rest of the last line, which the lane holds, is not read. A match is two fields (length code with its extra bits, distance code with its extra bits).
- A distance beyond the available history ends the segment with code 3 and produces no byte. Code 3 is checked before code 4.
- A literal decoded after ``length`` bytes gives code 4. A match that runs past ``length`` is cut there, and its bytes up to ``length`` are scanned.
- When exactly ``length`` bytes are out at the end of a block the segment ends with code 0, and a member trailer after it is not read.
- Incomplete Huffman codes are accepted. A bit pattern with no code gives code 2.

The model also refuses a descriptor whose ``end_address`` is at or below ``start_bit / 8``. Such a segment ends with code 8 (bad descriptor) and produces nothing, as the interface specification requires. The RTL refuses them in the ingress (commit be9bbf8), and bench run ``bad_descriptor`` checks it.

Case files
----------

Each case in ``tests/cases/NAME`` has ``mem.hex`` (the source's memory in 256-bit beats from the case's memory base on: descriptor ring, windows and compressed streams), ``params.hex`` (ring base, counts, throughput window, memory base), ``tables.hex`` (table words with their ``TABLE_ADDR``), ``hits.hex`` (expected records in egress order) and ``ends.hex`` (tag, end code and length of each segment).

.. list-table::
   :header-rows: 1

   * - case
     - content
   * - ``workload``
     - one stream of twelve 16 KB segments, two dynamic 8 KB blocks each, the first without a window
   * - ``short_match``
     - back-to-back 3-byte matches, and literals alternating with 3-byte matches, in fixed and dynamic blocks, a dynamic block in which 23 length symbols and 24 distance symbols have 10-bit codes, and two blocks with complete codes of up to 15 bits in both alphabets that use every length symbol and every repeat code of the code lengths at its shortest and longest
   * - ``stored``
     - stored blocks, alone and mixed with fixed, and a pattern of the single byte 0xFF, which gives the last class word a class that no other word holds
   * - ``straddle``
     - matches across segment boundaries, checkpoints at offsets 1, 255 and 256 over a stream that starts with 150 zero bytes
   * - ``copies``
     - overlapping copies, copies at distance 32,768, a multi-member stream with optional header fields
   * - ``malformed``
     - one segment for each end code 1 to 7, each followed by a good segment, and further segments for a CM other than 8, a bit pattern with no code in an incomplete literal/length code and in the code length code, a run of zero lengths past the end of the lists, and an ``end_address`` one bit short of the end of a distance field
   * - ``dense``
     - a hit on nearly every byte for several kilobytes
   * - ``small``
     - a short stream of five segments and one more that ends inside a block with code 4, for the reset runs
   * - ``members``
     - eight segments that each start at a gzip member header without a window, so the first four go to lanes 0 to 3 in order, with FEXTRA, FNAME, FCOMMENT and FHCRC in several combinations, a segment ending with code 7 and one with literal/length symbol 286, a closing block of one literal after a dynamic header in every member, and a DFA of 31 byte classes
   * - ``bad_descriptor``
     - five good segments and four refused descriptors between them: the first in the ring ends at its start byte, one ends at its start byte with the start bit inside that byte, and two in a row end below their start, two of the four with a window. The refused descriptors point into a stream and windows that no good segment uses. One more descriptor ends one byte past its start byte, is taken by a lane and ends with code 7.
   * - ``flush``
     - a fixed stream of 387 bytes at a byte address 9 modulo 32 (``FLUSH_STREAM`` in the generator). Its first segment is a member header with FLG 0x1d and a non-final fixed block of 322 bytes, which ends just as the lane has the header bits of the next block. The second segment starts at that next block, a fixed one, with a window that ends in the first segment's bytes. The second segment is repeated after a segment that ends with code 4 inside its first block and after one without a window that ends with code 3.
   * - ``late_error``
     - three segments with a window whose final block ends in 16 matches of 258 bytes. After the trailer comes a member header whose first block header has BTYPE 3, and ``end_address`` lies on a line boundary 7, 8 or 9 bytes into that member header. The length needs one byte more than the member holds, so each ends with code 7. Each is followed by a good segment.
   * - ``end_address``
     - final fixed blocks of 40 literals, read from the block header without a window, whose last literal completes a match. ``end_address`` is one byte before the block's last byte, at byte 3, 5, 7, 9 or 11 of its line, and at byte 1 in the last segment, so the last literal is not produced. Another segment has a member trailer that ends at ``end_address`` in mid-line, before bytes that are no member header, and a length that needs another member. The first block runs once more with all of its bytes.
   * - ``high_address``
     - five segments, one for each block of a stream, and one more over its second and third blocks, in a memory image at byte addresses just below and above 2^38. The ring, the windows and the first segment lie below 2^38, so that bits 37 to 18 of their addresses are set (bit 31 of the first segment's ``end_address`` among them). The second segment's ``end_address`` is 2^38, so its last data chunk needs a borrow from bit 16 up to bit 38. The third segment and the one over two blocks start in the beat below 2^38 and end above it, so their data fetch carries from bit 21 into bit 38.
   * - ``reserved_flags``
     - a member header with FLG bit 5, 6 or 7 set before a good final fixed block, each followed by the same member without that bit
   * - ``reorder_room``
     - one segment per lane without a window, each a fixed block of 600 literals, of which 251, 252, 249 and 250 are 0xFF, and a DFA that accepts on 0xFF alone
   * - ``rounds``
     - six rounds of four segments, each from a member header without a window and long enough that the round is dispatched before its first segment ends, so each round takes lanes 0 to 3 in order. In the first four rounds every lane ends once with each error of the header and table build units, each after a block of 1500 bytes: block type 3 (code 1), an over-subscribed literal/length code (code 2), a stored length whose NLEN does not match (code 5), and a second member header with a wrong ID2 (code 6). In the fifth, a dynamic block in which end of block, every length symbol and distance symbols 0 to 17 have 13-bit codes, and every length symbol is used at both ends of its extra bits. In the sixth, a bit pattern with no code in an incomplete literal/length code.

Testbench runs
--------------

The bench has a fetch source model (in-order returns, 64 cycles of latency or random from 1 to 64, optional request stalls), a hit sink that compares every record and checks ``hit_tlast`` and AXI stability, and an APB master. A watchdog ends a test that gives no verdict within 500 us (``+timeout_us``). When descriptors are added one at a time, a segment that is not counted in ``SEG_DONE`` within 50,000 cycles of its ``DESC_ADD``, plus two cycles per byte of its length, fails the test, so a lane that hangs fails there. The source also checks every drop of ``in_tready``: it must follow a data beat, and if that beat was the last of its request, the next request must be a data chunk with the same tag. In every run, the source fails a request outside its memory image, a window request that is no 512-byte chunk of the window of a fetched descriptor with its tag, and a data request whose first beat lies outside the beats from the one that holds ``start_bit`` to the one that holds ``end_address - 1`` of a fetched descriptor with its tag. It also fails a window or data request that carries the tag of a refused descriptor, or that reaches into its window or into the beats from the one that holds ``end_address - 1`` to the one that holds ``start_bit``.

.. list-table::
   :header-rows: 1

   * - run
     - checks
   * - ``workload``
     - every record and end code; ``FIGURE slice_bytes_per_cycle`` from the end of the fourth segment to the end of the twelfth, at least 3.0
   * - ``short_match`` (R1)
     - records, and one byte per cycle within each segment
   * - ``stored`` (R2, D6)
     - records, and one byte per cycle at 64 cycles of source latency
   * - ``straddle`` (D3)
     - matches across checkpoints reported once, no record from window padding
   * - ``copies``
     - overlapping and 32 KB copies, member headers and trailers
   * - ``high_address`` (after ``straddle``)
     - every record and end code, and every window and data request within its segment, at addresses with bits 37 to 18 set and across 2^38
   * - ``members``
     - member headers in every lane, records and end codes
   * - ``malformed`` (D2)
     - each end code through ``SEG_ERROR``, ``LAST_END`` and ``LANE_CODES``, and the next segment in the same lane
   * - ``dense`` (R5, R13)
     - egress held off until a reorder buffer is full, then every record in order
   * - ``core_reset`` (R6)
     - core reset in mid-window and in mid-data, no stream transfer during it, the case run again after it, an access in the first cycle after it, ``LANE_CODES`` and the lane error bits of ``STATUS`` cleared by it
   * - ``apb_reset`` (R7)
     - APB reset during a table load, core reset during a write and a read, an access in the first cycle after each
   * - ``reset_sweep`` (D1)
     - both resets together at the minimum length, the core reset asserted in every ``clk`` cycle of an APB access, from a random start state
   * - ``table_busy`` (D4)
     - a table write while not quiet completes with ``apb_pslverr`` and changes nothing, register read-back
   * - ``flush`` (after ``members``)
     - One descriptor at a time, so the second segment runs in the lane that has just ended the first. It must end with code 0 and every record, as must the same segment after codes 4 and 3.
   * - ``reserved_flags`` (after ``malformed``)
     - code 6 and no record for each reserved FLG bit, then the same member in the same lane with code 0
   * - ``reorder_room`` (after ``dense``)
     - ``hit_tready`` low from the start. Every lane must take a segment and be idle again within 20,000 cycles, with ``LANE_CODES`` zero. Then the egress is released and every record must leave in order.
   * - ``rounds`` (after ``core_reset``)
     - Four descriptors at a time, the next four once all four are counted in ``SEG_DONE``. After each round ``SEG_ERROR``, ``LAST_END`` and the records, and ``LANE_CODES`` must give the code of each segment of the round in lanes 0 to 3 in order.
   * - ``late_error`` (after ``bad_descriptor``)
     - code 7 with every record of the segment, no assertion of the token queue, and the next segment in the same lane
   * - ``end_address`` (after ``bad_descriptor``)
     - code 7 and only the records of bytes decoded from bits below ``end_address`` x 8, for each byte of the line, and code 7 at a member header that would start at ``end_address``
   * - ``bad_descriptor``
     - The case runs with all descriptors at once, then one at a time after a core reset. Each refused descriptor is counted in ``SEG_DONE`` and ``SEG_ERROR`` in descriptor order, with ``LAST_END`` giving its tag and code 8, and it has no record and no window or data request. One at a time, no lane leaves idle and ``LANE_CODES`` does not change while it is pending. The later segments run as usual.

The ``signoff`` command takes at most twelve bench runs. Further tests therefore follow the first test of a run, listed in ``+then`` and separated by commas, each as ``TEST`` on the run's case or ``TEST:CASE`` on a case of its own. Each starts from its own reset of both domains and shares the run's seed, latency and stall settings. ``table_busy`` follows ``apb_reset`` (``+then=table_busy``), with 10% of request stalls. The test ``serial`` runs its case with one descriptor at a time, as ``stream`` does with ``+serial=1``. The top hands a segment to the lowest idle lane, so one descriptor at a time runs every segment in lane 0. ``rounds`` puts unit errors, a decode error and 13-bit codes in lanes 1 to 3 as well, and follows ``core_reset``. ``flush`` follows ``members``, ``reserved_flags`` follows ``malformed``, ``reorder_room`` follows ``dense`` (with 50% of hit stalls once the egress is released), ``late_error`` and ``end_address`` follow ``bad_descriptor``, and ``high_address`` follows ``straddle`` (``+then=stream:high_address``), with no source latency and 20% of request stalls.

Lane testbench
--------------

``tb/scan_lane_tb.sv`` tests ``scan_lane`` alone through its links, with the case files of ``tests/cases``, the plain-write macro models and the clock gate model of ``tb/cells``. The bench takes the part of the top for one lane. It loads the tables with ``TABLE_ADDR`` and ``TABLE_DATA`` commands, sends ``DESC_A``, ``DESC_C`` (with ``end_address[3:0]``) and ``DESC_B`` for each segment of the case in descriptor order, then the 2048 window lines of a segment with a window, and the compressed data lines in chunks of two beats against the 12 credits, up to the end of the chunk that holds ``end_address - 1``. Command and hit beats follow the registered ready of the link. Each record is compared with ``hits.hex``, and each end marker with ``ends.hex``: the end code, and the bytes produced, which must equal ``length`` for code 0 and must not exceed it otherwise. Once the lane is idle after an end marker, ``stat_code`` and ``stat_error`` must give the segment's code.

The bench also drives the link in ways that the top never uses but the interface allows:

- ``DESC_A`` and ``DESC_C`` of the next segment are sent 0 to 63 cycles after the lane leaves idle, so they wait in the lane's command queue while the segment runs, and ``DESC_B`` follows once the lane is idle again. A run of three or more segments fails if fewer than four of these words met a busy lane.
- In a cycle without a fill line, ``fill_window`` is random and ``fill_data`` holds random data, also during a restore. No window line may be taken in such a cycle.
- ``cmd_op`` and ``cmd_data`` are random while ``cmd_valid`` is low, and ``hit_ready`` is dropped at random and held low for 100 to 600 cycles at random times.

The first window or data line of a segment is sent at least 10 cycles after ``DESC_B``. The interface does not say when data lines may start, and a line that reaches the lane before it leaves idle would count as a line after the end of the previous segment, which the lane discards.

The bench further checks that the lane leaves idle within 4 cycles of ``DESC_B``, that at most 4 hit beats arrive after ``hit_ready`` falls, that no credit is returned for a data line that was not sent, and that ``stat_idle`` is high with code 0 and neither ``hit_valid`` nor ``fill_credit`` high after a reset. A watchdog ends a run that stops.

.. list-table::
   :header-rows: 1

   * - plusarg
     - default
     - meaning
   * - ``+case``
     - ``small``
     - case folder in ``tests/cases``
   * - ``+first``, ``+segments``
     - 0, all
     - first segment and number of segments to run
   * - ``+fill_gap``
     - 20
     - percentage of cycles without a fill line while lines are waiting
   * - ``+cmd_gap``
     - 10
     - percentage of cycles without a command while commands are waiting and ready allows
   * - ``+hit_stall``
     - 30
     - percentage of cycles with ``hit_ready`` low, apart from the long holds
   * - ``+reset_segment``
     - none
     - a core reset at a random point of that segment, after which every segment runs again without a new table load
   * - ``+seed``
     - 1
     - random seed
   * - ``+timeout_us``
     - 400
     - watchdog

.. list-table::
   :header-rows: 1

   * - run
     - checks
   * - ``small``
     - records and end codes of six segments, one ending with code 4, with queued descriptor words and restore gaps
   * - ``straddle``, 60% hit stall, 40% fill gaps
     - replay at offsets 1, 255 and 256 with frequent gaps in the restore
   * - ``malformed``
     - end codes 1 to 7 in the marker and in ``stat_code``, and the next segment in the same lane
   * - ``malformed``, six segments, reset in the fourth
     - a reset in mid-restore or mid-data clears ``stat_code`` (2 before it), and the tables still hold afterwards
   * - ``copies``, 50% command gaps
     - 32 KB copies from the window and multi-member segments
   * - ``dense``, 70% hit stall
     - a record on nearly every byte while the hit link stalls
   * - ``members``, no gaps or stalls
     - every link at full rate
   * - ``flush``
     - a segment that starts with a fixed block, in the lane that has just ended a segment whose fixed block ended as the next block's header was read
   * - ``late_error``
     - code 7 inside the member header after a trailer while the token queue is full, with no second error token
   * - ``reserved_flags``
     - code 6 for each reserved FLG bit
   * - ``end_address``
     - code 7 at ``end_address`` within the last line, which only ``DESC_C`` bits 35:32 tell the lane

The bench runs as an ``[[extra_bench]]`` of ``signoff/lane.toml``, beside the slice bench that holds the lane at ``g_lane[0].u_lane``, so its runs count in the lane's bench and mutant checks. The ``signoff`` command does not count an extra bench at a release, so there the lane's mutant check rests on the slice bench alone. ``make lane-sim`` builds the bench and runs the plusargs of ``signoff/lane.toml``.

Lane mutants beyond the slice's reach
-------------------------------------

At a release the lane's mutants are judged in lane 0 of the slice bench alone. On the draw of the RTL of commit f005092, the slice bench catches 26 of the 30 mutants over all modules and 16 of the 20 in control logic (85% and 70% needed). The survivors change nothing that the slice's ports can show. Three of them are caught by the lane bench, which drives the lane links in ways that the top never uses.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - caught by the lane bench
     - reason the slice cannot reach it
   * - 3
     - bit 1 of the command queue's write pointer stuck at 0
     - in every run (in ``small``, segment 2 runs with a stale offset)
     - The top sends descriptor words only to an idle lane and table words only while every lane is idle, and an idle lane takes each word in the cycle after it arrives, so the queue is never written.
   * - 13
     - ``fill_valid_q`` stuck at 1 in the window line enable
     - in every run but ``members`` (in ``small``, the random data of restore gaps is written as window lines)
     - The top registers ``fill_window`` and ``fill_valid`` from the same window station, so ``fill_window`` is never high without ``fill_valid``.
   * - 22
     - reset value of the bit reader's word count with bit 0 set
     - no
     - The count is loaded with zero at every segment start, and nothing reads it while the reader is not running.
   * - 27
     - bit 3 of the extra-bit count of the 10-bit length codes stuck at 0 in the compare against 14
     - no
     - A block writes counts of at most 13, so only an entry that no block has written since power-up can hold 14 or 15, and no input sets its content.
   * - 98
     - doubling of short copies never enabled
     - no
     - It only lowers the copy rate of copies below 16 bytes, which stays above the DFA's byte per cycle.
   * - 101
     - the inflate phase ignores a late error
     - no
     - The error that ends the segment clears the units anyway.
   * - 102
     - ``stat_idle`` without its reset
     - in every run (the lane stays idle after ``DESC_B``)
     - The top reads ``stat_idle`` only together with its own busy flag of the lane.
   * - 105
     - bit 0 of the error code set after a good stored length
     - no
     - The code is registered but used only with a build error.

Slice mutant survivors
----------------------

Run slice-mutants-3 (RTL of bda5c5e) left four survivors of the 30 mutants over all modules and four of the 20 in control logic. Each sits in one instance, and the serial runs reach lane 0 alone. Two are now caught by ``rounds``. Each was applied by hand to a scratch copy of the RTL, in its own lane alone, and ``+test=core_reset +case=small +latency=0 +seed=11 +then=rounds:rounds`` fails there and passes on the RTL. The mutants check of run slice-mutants-4 catches both in the same run, 28 of 30 and 16 of 20 in all. The other six change nothing that the slice's ports can show, and they survive ``rounds`` as well.

.. list-table::
   :header-rows: 1
   :widths: 8 30 44 18

   * - mutant
     - change
     - outcome
     - shown by
   * - 6
     - In lane 3, bit 3 of the extra-bit count at rank 26 of the 13-bit codes is forced high, so a length or distance code of that rank reads a wrong number of extra bits.
     - Caught by ``rounds``. The segment of 13-bit codes in lane 3 (tag 0x23) ends with code 3: ``BENCH FAIL SEG_ERROR 17 after segment 20, expected 16``.
     - simulation
   * - 7
     - In lane 3, the copy engine's history reach saturates at 32,832 instead of 32,768 after a whole token.
     - None. A match distance is a distance base of at most 24,577 plus at most 13 extra bits, so it never exceeds 32,768, and both limits give the same compare.
     - reasoning
   * - 10
     - The clock gate of hit buffer entry 3 in lane 1 takes the inverted clock, so the entry is written at the falling edge within the cycle of its push.
     - None. The record and marker data do not change within the cycle, so the entry takes the same value. It is read on the egress no earlier than the cycle after its push, because the DFA cannot push into a full buffer (a record needs a step taken while at most two entries were held) and the end marker waits until the DFA is drained. The early value reaches ``hit_data`` only in a cycle without ``hit_valid``, and the top uses its station's data only with valid.
     - reasoning
   * - 16
     - In lane 3, bit 0 of the code of a header or table build error is inverted (1 to 0, 2 to 3, 5 to 4, 6 to 7).
     - Caught by ``rounds``. Each unit error in lane 3 ends with the wrong code, first ``BENCH FAIL LAST_END 00000713 after segment 4, expected tag 13 code 6``.
     - simulation
   * - 90
     - In lane 2, the decoder raises no decode error for a bit pattern with no code, and keeps decoding. The error token is still queued.
     - None. The error token is the first in order, and everything decoded behind it is cleared by the flush that ends the segment. A late error in the cycle after it converts the same token, as on the RTL. The no-code segment of ``rounds`` in lane 2 ends with code 2 and every record.
     - reasoning, and ``rounds`` with the mutant in run slice-mutants-4
   * - 92
     - In lane 2, the copy engine counts down the bytes left of its item also in cycles without an item (replay chunks).
     - None. The count is read only while an item is valid, every item loads it, and a load takes priority over the count down. The register therefore holds the same value as on the RTL whenever it is read.
     - reasoning
   * - 98
     - Dispatch leaves its state for ``DESC_C`` without waiting for the registered ``cmd_ready`` of the lane.
     - None. Once out of reset, a lane in the slice never drops ``cmd_ready``, because the top sends command words only to idle lanes, an idle lane takes each word in the cycle after it arrives and its queue is never written. Dispatch has sent ``DESC_A`` on the same ready, so it is still high for ``DESC_C``.
     - reasoning
   * - 102
     - In lane 0, inflate counts as running in the cycle of a segment start.
     - None. The top sends ``DESC_B`` only to an idle lane, and a lane is idle only after a reset or after the flush that ended its last segment, which clears the units. Running is high in every idle cycle, so the start cycle sees the same unit outputs as the idle cycles before it, all low, and the registers that the start would clear are low already. A start in mid-segment would show it, which the interface does not allow.
     - reasoning

Faults beyond the draw
----------------------

A one-line fault in the RTL that every bench run passed, outside the mutants check's draw, gets a bench test that shows it at the ports of ``scan_slice``, or the reason why no output can show it. The fault was applied to a scratch copy of the RTL, and the listed run fails there and passes on the RTL.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - fault
     - effect
     - outcome
   * - ``ingress``: ``end_upper_q <= beat_q[78:64]`` in place of ``beat_q[79:64]``
     - The address of the first beat of the last data chunk, which the fetch compares with the lane's next beat, takes bit 31 as 0. For a segment whose ``end_address`` has bit 31 set, the data fetch runs past its last chunk until the lane stops running. The lane's line count does not depend on this bit, so the lane reads no byte past ``end_address`` and the records and end codes do not change. Every case before ``high_address`` lay below 2 MB, with bit 31 clear in every address.
     - Caught by ``high_address`` after ``straddle`` (``+test=stream +case=straddle +latency=0 +req_stall=20 +seed=3 +then=stream:high_address``): the fetch of the first segment (tag 0x70, whose last chunk starts at byte address 0x3ffffffc60) goes on, and the source reports ``BENCH FAIL source: data request 8270003ffffffca0 outside the compressed data of a fetched descriptor`` and four more, with 0 errors of the bench and the sink. The run ends with ``BENCH FAIL 5 errors``. The ``straddle`` test alone passes on the same copy.

No case has an address with a bit from 39 to 47 set, so a fault confined to those bits of a descriptor's addresses would still pass the bench.

Project checks
--------------

- ``make cases-check``: the cases equal a fresh run of the generator, and the model's unit tests pass. A 257-byte pattern is refused by the compiler in one of the tests.
- ``make model``: the Murphi models (see the protocol models document).
- ``make check-floorplan``: the placed lane (and the slice, once placed) against the floorplan and scan targets, including the width of each channel between neighbouring lanes (at most 10 um). ``make check-floorplan-bad`` runs the same check on a spoiled lane and must fail. ``make check-floorplan-bad-slice`` spoils the slice the same way, and also moves the turned lane 6 um west so that one channel is 16 um wide.
- Assertions in the RTL are checked in every bench run (Verilator ``--assert``). The DFA's ``high_increment_current`` holds that the upper part of the stream position steps from a current increment. With that increment left one step behind, the workload run (its case as of commit c8d4f18) stopped at the first carry out of the low 12 bits, at 73.6 us. The checks of the lane's ``fill_fifo`` and ``byte_fifo`` and of every module of the top start at the first reset through a flag that starts set in simulation. From a random start state they would otherwise check state that no reset had cleared, as the lane's did in a gate-level run. In ``byte_fifo``, ``copies_equal`` holds that every copy of the byte's low bits for the class select equals the byte register while a byte is valid. With one bit of one copy inverted, the lane bench stopped on the assertion in its first run (``+case=small +seed=1``).
- ``make four-state``: a four-state simulation of ``scan_slice`` in Icarus Verilog, described below.
- ``make scan-shift LEVEL=lane|slice NETLIST=...``: a shift through every scan chain of a netlist, described below. ``make scan-shift-bad`` runs it on a copy with the scan input of one flop tied low, and must fail.
- ``make targets``: the design targets that the ``signoff`` command does not judge, described below. ``make targets-bad`` reads the lane with its core 10% taller, and its utilization line must fail.
- ``make flat-timing`` and ``make budget``: flat timing across the hierarchy and the lane port budgets against it, described below. ``make budget-bad`` makes one budget of each check (setup at SS, hold at SS, hold at FF) 100 ps more optimistic, and each report must fail. It also lowers the flat worst hold slack at SS by 100 ps, and the flat verdict must fail.
- ``make handoff``: the hand-off views of a whole build and their checks, described below. ``make handoff-bad`` runs every check on a spoiled copy of the views, and each must fail.

CI runs ``signoff run signoff/slice.toml --only lock,design,bench,coverage,mutants``, so the coverage bars of 90% of lines and of branches are held on every change. The four-state and scan shift checks are run by hand.

Four-state reset
----------------

The RTL of the slice is simulated in Icarus Verilog with the plain-write macro models and the clock gate model of ``tb/cells``, from a start in which every register and memory is unknown. All inputs are held idle, the core clock runs at 1.176 ns and ``apb_pclk`` at 10 ns. The resets are applied at their minimum length of 80 ns in four rounds: both together before the first clock edge, ``rst_n`` alone, ``apb_presetn`` alone, and both again.

.. list-table::
   :header-rows: 1

   * - signals
     - required
   * - ``in_tready``, ``req_tvalid``, ``hit_tvalid``
     - 0 at both edges of ``clk`` while ``rst_n`` is low
   * - ``in_tready``, ``req_tvalid``, ``hit_tvalid``, ``hit_tlast``, ``apb_pready``, ``apb_pslverr``
     - 0 or 1 at both edges of their clock from the release of the reset of their domain
   * - each lane link's ``cmd_valid``, ``cmd_ready``, ``fill_valid``, ``fill_window``, ``fill_credit``, ``hit_valid``, ``hit_ready``, ``stat_idle``, ``stat_error``, ``stat_code``
     - 0 or 1 at both edges of ``clk`` from the release of ``rst_n``
   * - ``ID``, ``STATUS``, ``LANE_CODES``, ``DESC_ADD``, ``SEG_DONE``, ``SEG_ERROR``, ``LAST_END``
     - read without ``apb_pslverr`` and with no unknown bit once the core is out of reset, ``STATUS`` as quiet with every lane idle

Data outputs are not checked, since they may be unknown while their valid is low. The slice has no interrupt output. The run prints ``FOUR-STATE PASS`` or ``FOUR-STATE FAIL`` with the first failing samples, and the make target fails with it. ``make four-state FOUR_STATE_DEFINES=-DFORCE_X=dut.hit_tvalid`` forces one output to X after the first reset and must fail.

Icarus 13 cannot elaborate five modules: ``huff_build`` and ``huff_decode`` select a part of an element of a packed array by a variable index in a continuous assignment, ``huff_build``, ``huff_decode`` and ``inflate`` assign an enumeration from a conditional operator without a cast, and ``bit_reader`` and ``fetch`` index arrays by loop variables inside ``always_comb``. These five modules are taken from Yosys's reading of the RTL (``read_slang``, ``proc``), written as Verilog into the build folder. Yosys writes their conditions as multiplexers and case functions, which resolve an unknown condition differently from the RTL's if and case statements, so for these five modules the result holds for their Yosys reading. Concurrent assertions are left out (``-gsupported-assertions``), since Icarus does not support them.

A weakness of the reset chain in simulation, found in a change to the RTL, fixed in commit db004e8: each reset synchronizer behind ``core_rst_n`` (the lanes' and the two port synchronizers that gate the stream handshakes) took its asynchronous reset from the output of the core synchronizer. In simulation an asynchronous reset acts on its falling edge, so where ``core_rst_n`` started low from a random start, ``rst_n`` falling gave it no edge, and the port synchronizer kept its random state until the first clock edge. A change to the staging select (commit f929e38, reverted in the next commit) moved the random start values, and the mutants check's run of the slice bench on Yosys's reading of the RTL, with no mutant, then failed ``reset_sweep`` (seed 17): ``in_tready`` and ``req_tvalid`` were high 1 ps after ``rst_n`` fell. A simulation of the two synchronizers alone in Icarus, started with the core synchronizer low and the port synchronizer high, showed ``port_rst_n`` high 1 ps after ``rst_n`` falls and low after the first clock edge. In silicon the reset pin is level-sensitive and held the port synchronizer while ``core_rst_n`` was low. On the RTL of commit e42ab7b, the Verilator bench ran ``+test=reset_sweep +case=small`` with seeds 1 to 60 (``+seed=N +verilator+rand+reset+2 +verilator+seed+N``): 34 passed, 25 failed the stream check just after ``rst_n`` fell (seeds 7, 10, 12, 14, 18, 19, 24, 25, 29, 32 to 35, 39, 42, 43, 46 to 48, 53, 55 to 58 and 60), and seed 21 stopped at 1 ns on the assertion at line 338 of the lane's ``token_queue``: the lane's own reset flop came up high, so the check ran on the queue's unknown start state at the first edge. The lane and port synchronizers are now ``reset_follow`` cells, cleared by ``rst_n`` itself and released two edges after the core synchronizer (the specification's reset section), and the checks of ``token_queue``, ``bit_reader`` and ``dfa`` wait for the first reset, as those of ``fill_fifo`` and ``byte_fifo`` did. With the staging enables restored, the same sweep over seeds 1 to 60 passes at every seed on the RTL of commit db004e8 and again on that of commit eb9ec97. The bench's own run of this test (seed 17) passes. The four-state run starts from unknown values, where the edge from X to 0 resets the chain, and did not see it.

Scan shift
----------

A gate-level netlist is simulated in Icarus Verilog with the ASAP7 cell models of the platform, read in place, and the fakeram models. LVT and SLVT cells are read as their RVT models. The clock gate model of ``tb/cells`` cannot be read beside the kit's file of sequential cells, which holds a module of the same name, so the kit's own clock gate model is used. The output of every scan flop is delayed by 10 ps in a wrapper, because in a zero-delay simulation a flop behind a deeper branch of the clock tree would otherwise take the bit that its neighbour has just shifted in.

With ``scan_en``, ``rst_n`` and ``apb_presetn`` high and the other inputs low, both clocks run together at 10 ns. Each ``scan_in`` bit takes a random stream that holds each value for 1 to 32 cycles, which keeps the logic behind the flops quiet enough for a simulation of the whole slice. Shifting stops once every ``scan_out`` bit has been known for 128 cycles, or after twice the mean chain length of the netlist and 256 cycles. Since every flop starts unknown, a chain's output becomes known only when the stream has passed through it.

The length and polarity of each chain are the smallest delay, and the inversion, at which every known output bit equals the input stream. ASAP7's SDFH flops have only QN, so each stage inverts and a chain of an odd length inverts. A chain fails when no delay fits (a chain that is cut, stuck or still unknown at the end), or when the length or polarity differs from the ``scan_chains.rpt`` of its level. At the slice, ``scan_in`` 0 to 31 are the lanes' chains (lane k holds bits 8k to 8k+7), 32 to 34 the top's chains on ``clk`` and 35 its chain on ``apb_pclk``, and the lanes come from ``LANE_NETLIST`` (``build/lane/6_final.v`` by default).

Flat timing and port budgets
----------------------------

``scripts/flat_timing.sh`` reads the netlists and parasitics that the sign-off runs of both levels extracted (``build/signoff/lane`` and ``build/signoff/slice``: ``layout/final.v`` and ``parasitics/SS.spef`` or ``FF.spef``). For each mode and corner, one OpenSTA session links the slice netlist with the lane netlist, reads the slice's parasitics and the lane's once for each of the four instances (``read_spef -path``), and applies the slice's constraints of that mode, with the 10% derate of the typical-only memories extended to the lane's own memories. A second session times the lane alone with its own constraints. Both sessions write the worst slack and total negative slack of setup and hold, and the worst setup and hold slack through every lane port (through the pin of each instance in the flat session). ``make flat-timing`` fails when setup at SS, or hold at SS or FF, misses in either mode.

``scripts/budget.py`` compares, for every lane port in both modes, the budgeted slack (the lane alone, setup at SS and hold at SS and FF) with the worst of its four flat contexts at the same corner. A port passes when the budget is at most 30 ps optimistic, that is when the budgeted slack exceeds the worst flat slack by no more than 30 ps. A port that is timed on one side only fails. A lane input that the top ties to a constant in all four contexts (``cmd_op[3]``) is listed as not judged, and one tied in some contexts only fails. Ports that are untimed in the lane and in every context (``scan_en`` in each mode, where it is held by case analysis) are listed as such. The table, with the most optimistic port of each link, is written to ``build/flat/budget.txt``.

Design targets
--------------

``scripts/targets.py`` measures the targets of the specification that sign-off leaves to the project, and prints one line for each with the figure, the limit and PASS or FAIL. It reads the build folder given as its argument (``TARGETS_BUILD``, ``build`` by default) and writes the table to ``build/targets.txt``. Each level is read from ``6_final.odb``, or from ``3_place.odb`` while no final database exists, and the line names the database that was read. A target that cannot be measured, because a database, a report or a figure is missing, fails, and the command exits with an error if any line fails.

.. list-table::
   :header-rows: 1

   * - target
     - measured as
     - limit
   * - lane utilization
     - area of the standard cells and macros over the lane's core, without taps and fill (the figure with taps is printed beside it)
     - 56%, within the floorplan's tolerance of 2%
   * - channels between lanes
     - gap between the outlines of neighbouring ``scan_lane`` instances of the slice, which must lie in one row
     - 0 to 10 um
   * - SLVT share
     - cells named ``*_ASAP7_75t_SL`` among the standard cells of each level, without taps, fill and decap
     - at most 25% at the lane and at the slice
   * - restore latency
     - clock edges from the staging read of a window line to its write into the lane's bank, both counted, for every line of one restore in each lane
     - at most 6
   * - static IR drop
     - ``ir_drop_pct`` of each supply net in ``signoff/lane/report.json`` and ``signoff/slice/report.json`` of the build folder, added per net
     - 0.5% for the lane, 2.5% for the slice, 3% for the sum

The restore latency comes from ``tb/restore_latency_tb.sv``, which wraps the bench and runs the ``workload`` case until every lane has written its first window. The probe reads the RTL through hierarchical references: the restore's line counter, lane and slot (``u_restore.line_q``, ``lane_q`` and ``slot_q``), the enable, write and address of each staging macro, and the ports of each lane's window banks together with ``restore_write``. A line's count starts at the edge that takes the staging address and ends at the edge that writes the bank, so the pipeline of the specification gives 5. The data written is compared with the half of the staging word that was read, and the run fails if a lane does not write all 2048 lines or a staging read does not match the restore's line counter. The RTL gives 6 in every lane, because the lane registers the fill link at its pins before the bank write, a stage that the specification's count of five edges leaves out.

The IR figures are taken from every ``ir_drop_pct`` in a report that is not a limit. A figure is assigned to a net by a suffix of its name (``ir_drop_pct_VDD``) or by an enclosing entry named after the net, and a figure with no net counts for every rail of its level. Until sign-off has run on both levels the line fails as not measured.

Record
------

Each verification rule of the requirements is listed with the bench runs and checks that cover it and the latest recorded result. The bench results are those of the ``bench`` check of the ``signoff`` command, which runs every bench run of ``tb/runs.json`` and, for the lane, the runs of its extra bench. That check passed in runs lane-signoff-2 (RTL 820e556, bench of commit 254877c) and slice-signoff-2, the benches were run again and passed with the Huffman loop change (commit f005092), and the lane's check passed again in run lane-signoff-5 (RTL of commit d601763, 15 of 15 runs, 24 of 24 gate-level runs).

.. list-table::
   :header-rows: 1
   :widths: 18 47 35

   * - rule
     - covered by
     - latest result
   * - each reset alone in mid-traffic
     - ``core_reset``: ``rst_n`` in mid-window and in mid-data, then the case again. ``apb_reset``: ``apb_presetn`` during a table load, and while a case runs, which must complete. Lane bench, ``malformed`` with a reset in the fourth segment (mid-restore or mid-data).
     - pass, runs lane-signoff-8 and slice-signoff-5 of release 1.0 (RTL of commit d601763)
   * - an access in the first cycle after each reset ends
     - The first access after every reset starts in the first ``apb_pclk`` cycle after the release: ``SEG_DONE`` after ``rst_n`` alone (``core_reset``), ``CONTROL`` after ``rst_n`` during an access, ``TABLE_ADDR`` and ``SEG_DONE`` after ``apb_presetn`` alone (``apb_reset``), ``ID`` after both (``reset_sweep``).
     - pass, as above
   * - resets at their minimum length, alone and together
     - Every reset of the bench lasts 80 ns, alone in ``core_reset`` and ``apb_reset`` and together in ``reset_sweep``. ``make four-state`` applies both together, each alone and both again at 80 ns.
     - bench pass, as above; four-state pass on the release build (5,840 samples)
   * - from a random start state
     - ``reset_sweep`` starts from random register and memory values (``+verilator+rand+reset+2``) and asserts both resets before the first clock edge. The ``gatesim`` check runs every bench run on the synthesized and final netlists from three random starts and from all ones.
     - ``reset_sweep`` pass, as above. Gate level: 12 runs failed under one random start in run slice-signoff-2, and all 24 pass on the same netlists once the lane's checks wait for the first reset (commit c142591). The top's checks wait for the first reset as well since commit 472f268, and the slice's ``gatesim`` check passes all 24 runs in runs slice-signoff-3, slice-signoff-4 and slice-signoff-5 (the last on the netlists of release 1.0).
   * - a reset in each cycle of a transfer between clocks
     - ``reset_sweep`` asserts ``rst_n`` in every ``clk`` cycle of an APB write and of an APB read, from the setup phase to two cycles after completion. ``apb_reset`` asserts ``apb_presetn`` in one random cycle, 0 to 12 ``clk`` cycles into a write and into a read.
     - ``rst_n`` sweep pass, as above. No run asserts ``apb_presetn``, or both resets together, in each cycle of a transfer.
   * - sustained workload and its throughput
     - ``workload``: twelve 16 KB segments of one stream over the four lanes, restores included, at least 3.0 bytes per cycle from the end of the fourth segment to the end of the twelfth.
     - 3.458 bytes per cycle, runs lane-signoff-8 and slice-signoff-5 of release 1.0 (RTL of commit d601763)
   * - four-state run
     - ``make four-state``, outside CI, with ``FORCE_X`` as its failing input
     - pass on the RTL of commit d601763 (5,840 samples), again in the release build; the runs table has no row for it
   * - scan shift through every chain
     - ``make scan-shift LEVEL=lane`` and ``LEVEL=slice``, outside CI, with ``make scan-shift-bad`` as the failing input
     - lane: 8 chains of 1,132 and 1,133 flops pass in 54 s on the final netlist of release 1.0. Slice: 36 chains pass in 448 s on the final netlist of release 1.0 with its lanes. Both passed before on lane-route-7 and slice-route-8.
   * - mutants
     - ``mutants`` check of the ``signoff`` command at both levels, the lane's with the lane bench as an extra bench
     - slice: 28 of 30 and 16 of 20 in control logic, pass, with ``high_address`` on the RTL of bda5c5e, with the same six survivors as slice-mutants-4 (run slice-mutants-5, the ``signoff`` step of a CI dry run: ``.ci/run`` in a fresh clone of commit 313df1e with an empty home folder). Its bench check passed 16 of 16 items and noted that the runs took 77 s in all, over the 40 s that mutant runs are meant for, at a load of about 6. Slice: 28 of 30 and 16 of 20 in control logic, pass, with ``rounds`` on the same RTL as slice-mutants-3 (run slice-mutants-4, ``signoff run signoff/slice.toml --only lock,design,bench,coverage,mutants --out build/signoff/mut -j 4``, on four cores). ``rounds`` catches mutants 6 and 16, and the six survivors are listed under slice mutant survivors. Slice: 26 of 30 and 16 of 20 in control logic, pass, on the RTL of bda5c5e (run slice-mutants-3, ``signoff run signoff/slice.toml --only lock,design,bench,coverage,mutants``). Slice: 27 of 30 and 15 of 20 in control logic, pass, on the RTL of d601763 (run slice-mutants-2, ``signoff run signoff/slice.toml --only bench,coverage,mutants``, and again in runs slice-signoff-3, slice-signoff-4 and slice-signoff-5). Lane at release 1.0, with the slice bench alone: 26 of 30 and 16 of 20, pass (the lane's release run). Lane: 28 of 30 and 17 of 20 with the lane bench, pass (run lane-signoff-5). The slice bench alone, which is what a release counts, catches 26 of 30 and 16 of 20 of the lane's draw on the RTL of f005092 with the distance field segment of commit e39f6bb (``runs/mutant-check.rst``), which meets both bars. On the RTL of d601763 the mutants check of run lane-signoff-5 gives the slice bench alone 86.7% (26 of 30) and 80.0% in control logic (16 of 20).
   * - coverage
     - ``coverage`` check of the ``signoff`` command on the slice, in CI on every change
     - 99.2% of lines and 97.5% of branches on the RTL of bda5c5e with ``high_address`` (run slice-mutants-5); 99.0% of lines and 97.3% of branches on the same RTL (runs slice-mutants-3 and slice-mutants-4); 99.1% of lines and 97.4% of branches on the RTL of d601763 (run slice-mutants-2, and again in slice-signoff-5); the lane's own check gives 99.8% and 97.9% (run lane-signoff-5)

Hand-off views
--------------

``scripts/handoff.py`` copies the hand-off views of a build folder into its ``handoff`` folder (the files are listed in the integration notes), writes the top's GDS from the flat GDS, checks the views and writes ``MANIFEST``. Each check prints one line with PASS or FAIL into ``check.txt``, and the target fails when any line fails. A check that cannot run fails.

.. list-table::
   :header-rows: 1

   * - check
     - passes when
   * - lane LEF
     - every signal pin lies on the bottom edge on M6 or below, every power and ground pin is on M6, and there are obstructions on each of M1 to M6 and on no layer above
   * - lane Liberty
     - each file holds the library of its own corner, and the largest clock-to-output delay at the smallest load rises from FF to TT to SS
   * - flat GDS
     - the file has one top cell, ``scan_slice``, with four ``scan_lane`` instances; no cell is empty but the kit's ``fakeram`` and ``fakeregfile`` macros, which have no layout in the kit and are listed; and the ``scan_lane`` cell has the outline of the lane's own GDS
   * - top GDS
     - the same top cell and instances, and ``scan_lane`` is referenced but not defined
   * - lane Liberty against flat timing
     - at every lane pin, in both modes, the slack of setup at SS and of hold at FF with the lane as its Liberty differs from the flat run's by at most 30 ps either way

For the last check, ``scripts/flat_timing.tcl`` times the slice netlist of the sign-off run with the lane's Liberty of that corner in place of its netlist (the ``model`` level), with the slice's parasitics and constraints as in the flat run, and writes the worst slack through every pin of each lane instance into ``build/flat/model``. The pin of each lane instance is compared with the same pin in the flat run, and each port is listed with the instance where the two differ most, in ``liberty_vs_flat.txt``. A pin is left out in the contexts where the top ties it to a constant, and a pin tied in all four contexts or untimed on both sides is listed and not judged. A pin timed on one side only fails. The slice's port delays count from the mean clock arrival of the registers in the session, which in the flat run takes in the lanes' registers and with the Liberty only the top's registers and the lanes' clock pins, so a lane pin on a path from or to a slice port also carries that difference.

``make handoff-bad`` writes the views again into ``build/handoff_bad`` and spoils them: one signal pin of the LEF is moved to the top edge, one supply shape put on M5 and an obstruction added on M7, the SS Liberty is copied over the FF one, and the flat GDS loses one lane instance and the layout of one standard cell and gains a shape in the lane and a stray top cell. The top's GDS is then a plain copy of the spoiled flat GDS. Every line of its ``check.txt`` must fail.
