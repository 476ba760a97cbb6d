Mutant check on the Yosys reading of the RTL
============================================

The first mutant run (``signoff run signoff/slice.toml --only bench,mutants``, RTL of commit 45b0df1) passed the bench on the RTL but stopped before any mutant, because the bench hung on every run of the RTL as Yosys reads it:

::

   error run: with no mutant on, run test=workload,case=workload of scan_slice_tb does not pass on
   the RTL as Yosys reads it: BENCH FAIL watchdog: no verdict after 500 us

On the Yosys reading, the slice loaded its tables, made 222 fetch requests and took 3,127 beats, and then stopped with no hit record. Putting modules back as RTL one at a time narrowed it to ``huff_build``, and a side-by-side run of both readings showed the first difference at the register file's write data. The line ``modify_word[modify_slot_q * 8 +: 8] = modify_value_q`` becomes, in Yosys's Verilog, a select at a negative offset of an 8-bit value, which Verilator evaluates as if the offset were zero, so every byte written to slots 1 to 7 of a symbol list was lost and every dynamic block decoded wrongly. The synthesized netlist is not affected, since there the shift is built from cells.

The byte is now placed by a compare against each slot (commit 31eb057), which is the same function in a form that both readings simulate alike. The second run then judged the mutants:

.. list-table::
   :header-rows: 1

   * - run
     - mutants caught
     - in control logic
   * - RTL of 45b0df1
     - none judged (bench hung on the Yosys reading)
     - none judged
   * - RTL of 31eb057
     - 25 of 30 (85% needed)
     - 12 of 20 (70% needed)

The survivors lie in the code-length decoder, the DFA's writes to transition macros 2 and 3, the bit reader's header skip, the Huffman decoder's enable, the copy engine's item count, the byte FIFO's empty flag, the front end's start and flush edges, and the dispatch wait on ``cmd_ready``. Each needs a sharper bench run. They stand in ``signoff/pending`` until then. The bench's eleven runs take 41 s together, just over the 40 s that the mutant and gate runs are meant for.

Sharper bench runs
------------------

Every survivor of that run sat in a lane that no run sent the matching input to. Serial runs use lane 0 alone, and the multi-member segments of ``copies`` never reached lane 3, where a header skip of three or more bytes was stuck. The new ``members`` case gives eight member-start segments without windows, so the first four are dispatched to lanes 0 to 3 in order. It adds FEXTRA, FNAME, FCOMMENT and FHCRC in several combinations, code 7 and symbol 286 in lane 2, a one-literal closing block after a dynamic header in every member, and a DFA of 31 byte classes. The table files now hold only the transition rows of the states in use, which removes about 900 APB writes from every run, and ``workload`` has twelve 16 KB segments instead of sixteen.

.. list-table::
   :header-rows: 1

   * - run
     - mutants caught
     - in control logic
     - bench runs
   * - before
     - 25 of 30 (85% needed)
     - 12 of 20 (70% needed)
     - 11, 41 s
   * - with ``members``
     - 28 of 30
     - 14 of 20
     - 12, 34 s

The ``members`` run catches the transition macro 2 write and macro 3 enable of lane 1, the header skip of lane 3, the byte FIFO empty flag of lane 0 and the late error of lane 2. The eight that survive change nothing at the ports in any reachable state, although the proof gives up on each:

- the code-length decoder's step counter with bit 4 inverted still steps through lengths 1 to 7, since only its low three bits are used in that phase,
- the inverted clock of a ``hit_out`` entry writes it half a cycle early, which shows only if the entry were read in the same cycle, and that needs a full buffer that never takes a push,
- a missing ``decode_error`` leaves the decoder running behind the error token that already ends the segment,
- ``item_left_q`` decremented during the replay is loaded again with the first item,
- the dispatch never meets a low ``cmd_ready``, because it sends only to idle lanes and a lane queues nothing while idle,
- ``running`` held high in the start cycle of the inflate unit finds nothing pending, since the flush at the end of the previous segment cleared every unit (two mutants),
- the Huffman decoder's literal and distance modes differ only in a flag that a separate register also holds.

The ``members`` case needs ``NUM_CLASSES`` at 32. With 16 classes the bench refuses it at load, and its patterns must then be cut to 16 classes.

Retimed front end
-----------------

The retiming of the lane front end and the top changed the text of many expressions, so the tool drew a new set of mutants (RTL of commit 900b37f). The check failed with 25 of 30 caught and 14 of 20 in control logic. Two of the new survivors sat in the ingress queue of the top and one in the carry-free rank select of the Huffman decoder.

The ingress mutants change only when ``in_tready`` drops. With ``next_same_lane`` stuck at 1, the ingress drops ``in_tready`` after every data beat. With the wrap bit of the read pointer inverted, the queue count is off by 16 after an odd number of completed requests, so a stale entry of the queue can make ``in_tready`` drop after the last beat of a data chunk when nothing is queued behind it. Neither loses data, since the queue never holds the 16 requests at which the wrong count would hide a needed drop. The fetch source now checks every drop of ``in_tready`` against its own list of requests: a drop must follow a data beat, and after the last beat of a chunk the next request must be a data chunk with the same tag. A segment runs in one lane and a lane takes its next segment only when all its credit is back, so the same tag means the same lane.

The rank select mutant makes rank 4 of the 10-bit codes lost when the low bits of the code are not a multiple of 4, and ORs rank 4 into rank 0 when they are. No case had a 10-bit code at rank 0 or 4, because the short codes always took the first ranks. ``short_match`` now has two dynamic blocks in one segment whose literals fill the code space with codes of 1 to 9 bits, so that end of block and every length symbol in use get the last 10-bit codes. In both blocks the fifth of these codes (rank 4) is symbol 265, which has one extra bit. In the first block the code of end of block is a multiple of 4, and in the second the code of symbol 265 is not. With the mutant, lane 0 ended that segment with code 5:

::

   BENCH FAIL LAST_END 00000538 after segment 9, expected tag 38 code 0

.. list-table::
   :header-rows: 1

   * - run
     - mutants caught
     - in control logic
     - bench runs (loaded machine)
   * - RTL of 900b37f
     - 25 of 30
     - 14 of 20
     - not measured
   * - ``in_tready`` check
     - 26 of 30
     - 15 of 20
     - 85 s
   * - and the 10-bit code blocks
     - 27 of 30
     - 15 of 20
     - 93 s

The bench times were taken by the sign-off runs with four threads on a machine with a load of about 12, so they are about three times the unloaded figure. The two new blocks add 8,400 cycles to ``short_match`` (99,165 to 107,584) and 2.1 s to its run on the same machine.

Of the other survivors, the reach clamp in ``copy_engine`` with 32,832 in place of 32,768 is equivalent, since the reach is only compared with a distance and no distance exceeds 32,768. The code-length step counter, the ``hit_out`` entry clock, ``decode_error``, ``item_left_q``, the dispatch wait on ``cmd_ready`` and the two start edges of the inflate unit survive for the reasons given above.

Lane draw
---------

The first check of the lane alone (``signoff run signoff/lane.toml --only bench,mutants``) places its mutants in ``g_lane[0].u_lane`` of the slice bench. On the RTL of commit 9c886f6 it failed with 23 of 30 caught, and the RTL of commit b2b8563 gives the same draw and the same verdicts over all modules:

::

   FAIL  mutants      1 of 2 items passed, 999 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (3 others proved equivalent)

Three survivors needed codes that no case sent to lane 0: a 14-bit distance code whose rank base has bit 1 set, length symbols among the 15-bit codes, and a 12-bit literal. ``short_match`` now ends with two dynamic blocks whose codes are set by hand rather than fitted to the data, both complete and up to 15 bits long in both alphabets. The first block puts end of block and all 29 length symbols among its 32 codes of 15 bits. The second spreads the length symbols from 10 to 15 bits and has nine 13-bit and four 14-bit distance codes, and between them the two blocks have a literal at every length from 1 to 15. Each block uses every distance code, every length symbol at both ends of its extra bits and between, and copies below 16 bytes. Its literals are words made of its own letters, so that the patterns keep hitting between the copies and a wrong symbol changes the records. The code length sequences of the two blocks hold each repeat code at its shortest and its longest run.

With the write enable of class word 21 stuck at 1, that word takes the data of every class write and ends with that of word 31, which in every case held the same classes as word 21. ``stored`` now has the one-byte pattern 0xFF, so that under such a mutant a byte of the damaged word (0xAF for word 21) hits as 0xFF. Its binary data holds 0xAF 47 times.

Apart from the draw, ``small`` has a sixth segment that ends inside a block with code 4, and the bench reads ``LANE_CODES`` and the lane error bits of ``STATUS`` as zero after every core reset. Before, no lane held an error code when a reset came, so a lost reset of a lane's status would not have shown.

.. list-table::
   :header-rows: 1

   * - bench
     - mutants caught
     - in control logic
     - bench runs (cycles, time with four threads at a load of about 9)
   * - before
     - 23 of 30 (85% needed)
     - 14 of 20 (70% needed)
     - 951,881 cycles, 76 s
   * - deep codes, 0xFF pattern, error segment in ``small``
     - 25 of 30
     - 16 of 20
     - 1,010,146 cycles, 96 s

The new blocks catch the distance rank base (mutant 0), the rank select of the 15-bit codes (19) and the literal base of the 12-bit codes (90), all in ``short_match``, and ``stored`` catches the class word enable (103). The lane check still fails, because the other five survivors of the draw change nothing that the slice bench can reach:

- the command queue of the lane is never used from the top, since ``DESC_B`` goes only to an idle lane and an idle lane takes every command at once (3),
- ``fill_window`` is never high without ``fill_valid``, since the top registers both from the same window station (13),
- the repeat count of code 17 with symbol bit 3 stuck at 0 differs only for symbol 25, the OR of two matching codes, and an over-subscribed code length code ends the segment before any symbol is decoded (24),
- the reset value of the bit reader's word count is replaced at every segment start before it is used (26),
- no entry of the extra-bit table holds a count of 14 or 15, so the compare against 14 cannot tell (28).

The slice's own draw (``signoff run signoff/slice.toml --only bench,coverage,mutants``) is unchanged at 27 of 30 and 15 of 20, with the same survivors, and line and branch coverage stay at 99.1% and 97.3%.

Mutants 3 and 13 would need a bench of the lane itself, which can queue ``DESC_A`` and ``DESC_C`` while the lane is busy and drive ``fill_window`` freely while ``fill_valid`` is low. The four control survivors are the doubling of short copies (98), which only raises the copy rate above the DFA's byte per cycle (in a trial case, 180 copies at distances 1 to 3 took the same cycles with the mutant), the halt of the inflate phase (101), whose units are cleared by the error that ends the segment, the reset of ``stat_idle`` (102), which reads idle from the second cycle of a reset without it, because the lane state is idle by then, and the error code of a good stored length (105), which is registered but used only with a build error.

Lane bench
----------

Mutants 3 and 13 are now caught by the bench of the lane alone, ``tb/scan_lane_tb.sv``, an extra bench of ``signoff/lane.toml`` (``signoff run signoff/lane.toml --only bench,mutants -j 3``, RTL of commit 1170282, same draw). The bench sends ``DESC_A`` and ``DESC_C`` of the next segment while a segment runs, so they wait in the lane's command queue, and in about one restore cycle in ten it leaves ``fill_valid`` low with ``fill_window`` high and random data on ``fill_data``. Its ``small`` run catches both mutants.

With bit 1 of the queue's write pointer stuck at 0 (3), the third and fourth queued words overwrite the first two entries while the read pointer moves on to entries 2 and 3. Segment 2 of ``small`` then runs with a stale offset, 1,200 in place of 3,200:

::

   BENCH FAIL segment 2: record 0 is 0000000005e305c2, expected 000000000db305c2 (offset 000000000db3 state 05 tag c2)

With ``fill_valid_q`` stuck at 1 in the window line (13), each of those gaps writes its random data as a window line, and the restore ends before the last lines of the window arrive:

::

   BENCH FAIL segment 1: record 0 is 0000000008a505c1, expected 0000000005050ec1 (offset 000000000505 state 0e tag c1)

The same run also catches the reset condition of ``stat_idle`` (102). With the condition stuck, ``stat_idle`` stays high through every segment, which the bench reports because a lane must leave idle within 4 cycles of ``DESC_B``. The top reads ``stat_idle`` only together with its own busy flag of the lane, so the slice bench cannot see it.

.. list-table::
   :header-rows: 1

   * - bench
     - mutants caught
     - in control logic
     - lane bench runs
   * - slice bench alone
     - 25 of 30 (85% needed)
     - 16 of 20 (70% needed)
     -
   * - with the lane bench
     - 27 of 30
     - 17 of 20
     - 7 runs, 5.8 s

The other six survivors (24, 26, 28, 98, 101 and 105) remain, for the reasons given above. An extra bench does not count at a release, and the slice bench alone still catches only 25 of 30 (83.3%), so the lane's mutant check at a release stays open.

Slice bench alone
-----------------

A release does not count the extra bench, and ``signoff run`` refuses ``--release`` together with ``--only`` (``SIGNOFF ERROR: a release runs every check: drop --only``). The lane's mutants were therefore judged on a copy of ``signoff/lane.toml`` without its ``[[extra_bench]]`` table, kept in the build folder (``signoff run build/lane-slice-only.toml --only mutants -j 4``). The Huffman loop change of commit f005092 moved part of the draw, so the survivors differ from those above. On the RTL of f005092 and the bench of commit e97dd2a the check failed:

::

   FAIL  mutants      1 of 2 items passed, 538 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)

The survivors over all modules were 3 and 13 (the command queue and the window line enable, as above), 22 (the reset value of the bit reader's word count, the former 26), 27 (the compare of an extra-bit count against 14, the former 28) and a new one, 31. The control survivors were 98, 101, 102 and 105, as before. Each was run by hand in every run of the lane bench, from the mutated build of a check with the extra bench. Mutant 3 fails every run, 13 every run but ``members``, and 102 every run. No run of the lane bench catches 22, 27, 31, 98, 101 or 105.

Mutant 31 clears bit 0 of the bits consumed by a 2-bit code with 1, 3 or 5 extra bits, so such a field is counted one bit short. The count is used only for code 7, by the check that no field reaches past the last line the segment may read, and the mutant takes a field that ends exactly one bit past that line. ``malformed`` now has such a segment in lane 0. Its only match (length 4, distance 20) has distance symbol 8 with a 2-bit code and 3 extra bits, at the end of a run of "with", and the line limit ends one bit before the end of the distance field. The model ends the segment with code 7 before the copy. With the mutant the lane makes the copy, whatever the bit past the line holds (distance 20 or 24, both a multiple of the run's period), and its "with" hits:

::

   BENCH FAIL sink: record 341 is 00000000002609a0, expected 000000005e1805a1 (offset 000000005e18 state 05 tag a1) at cycle 166367

.. list-table::
   :header-rows: 1

   * - bench (slice bench alone)
     - mutants caught
     - in control logic
     - bench runs (cycles)
   * - bench of e97dd2a
     - 25 of 30 (85% needed)
     - 16 of 20 (70% needed)
     - 1,010,146
   * - with the distance field segment (commit e39f6bb)
     - 26 of 30
     - 16 of 20
     - 1,017,901

The figures come from ``build/signoff/lane-mutants`` and ``build/signoff/lane-mutants-2``, both on the RTL of f005092. The new segment and its good neighbour add 7,755 cycles to ``malformed`` (166,563 to 174,318). The twelve runs took 26.5 s and 31.1 s of processor time on the Yosys reading in the two checks, which ran at different machine loads, so most of that difference is load rather than the 0.8% more cycles. ``make sim`` on the RTL took 39 s for all twelve runs at a load of about 8, against the 40 s that mutant runs are meant for.

The remaining survivors are out of the slice's reach, for the reasons listed in the verification document (section "Lane mutants beyond the slice's reach").

On commit e39f6bb the lane's own configuration with its extra bench (``signoff run signoff/lane.toml --only mutants -j 4``, into ``build/signoff/lane-mutants-own``) catches 28 of 30 and 17 of 20, and notes that the slice bench alone gives 86.7% and 80.0%. The slice's own draw (``signoff run signoff/slice.toml --only bench,coverage,mutants -j 4``, into ``build/signoff/slice-mutants``) is unchanged at 27 of 30 and 15 of 20, with line and branch coverage at 99.1% and 97.4%. Its bench check noted that the twelve runs took 50 s at a load of about 6, over the 40 s that mutant runs are meant for.

The ``signoff`` command takes at most twelve bench runs (``fail bench/runs: 13 runs (at most 12)`` in a trial of the design check), so ``table_busy`` now follows ``apb_reset`` in one run to leave room for the refused-descriptor run. On commit d27f835 the slice bench alone still catches 26 of 30 and 16 of 20 of the lane's draw (``build/signoff/lane-mutants-3``), and the slice's draw stays at 27 of 30 and 15 of 20 with the same survivors and coverage (``build/signoff/slice-mutants-2``). The joined run takes 85,738 cycles against 85,686 for the two runs apart, and all runs 1,017,953 cycles. The bench check gave 54 s for the twelve runs at a load of about 12.
