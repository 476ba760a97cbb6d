Protocol models
===============

Two Murphi models check the ordering and replay rules of the slice. The first is a message model of dispatch, fill credit, reorder and merge in the top. The second is a cycle model of the lane's copy engine (``copy_engine``) and window banks (``window``) as the RTL builds them, in which a match reads lines that may not yet be written back. Both are run by Rumur 2025.02.02 outside CI. Each seeded fault in a model is a switch (the constant ``FAULT``) that must make one named check fail.

.. list-table::
   :header-rows: 1

   * - command
     - action
   * - ``make model``
     - builds and checks both models, one result line each, and exits non-zero on a failure or a run past the limit
   * - ``model/murphi/run.sh --bad``
     - builds every seeded fault and requires each to be reported by its check

``run.sh`` translates a model with ``rumur --deadlock-detection stuck``, compiles it with ``cc -O2 -mcx16`` and runs it under a limit of 300 s. ``MURPHI_WORK`` sets the build folder (``build/murphi`` by default), ``THREADS`` the verifier threads (2) and ``MURPHI_LIMIT`` the limit.

.. list-table:: Results with two threads
   :header-rows: 1

   * - model
     - states
     - run time
     - result
   * - ``dispatch.m``
     - 2,516,948
     - 86 s
     - pass, every cover reached
   * - ``copy.m``
     - 8,937,199
     - 186 s
     - pass, every cover reached
   * - seeded faults (11)
     -
     - 90 s in all
     - each reported by its check

Dispatch, fill credit, reorder and merge
----------------------------------------

The model holds two lanes and three segments of one stream. The top dispatches the segments in order, each to a free lane, and records the lane of each segment in the order queue. For a running segment it requests data chunks of two lines against a credit of four lines per lane, up to four lines a segment. The source returns the requests in order through the one shared ingress, a line at a time, and each line enters its lane's fill path. A lane decodes its lines in order, makes zero or one hit record per line, and writes the record into its reorder buffer, or stalls while the buffer is full. It ends the segment normally after three lines, or early with an error after zero, one or two lines, which can leave data requests outstanding. The end marker then enters the reorder buffer and tells the top that the segment has ended. Lines that reach the lane after the end are dropped, each with its credit. The merge drains only the lane that holds the oldest segment, sends records to a one-entry egress register that the sink may hold off for any time, and retires an end marker once the segment's last record has left.

.. list-table:: Sizes
   :header-rows: 1

   * - quantity
     - model
     - design
   * - lanes
     - 2 (a symmetric scalarset)
     - 4
   * - segments
     - 3
     - unbounded
   * - reorder buffer
     - 2 records and 2 end markers a lane
     - 256 records and 2 end markers a lane
   * - credit
     - 4 lines a lane
     - 12 lines a lane
   * - data request
     - 2 lines
     - 4 lines (2 beats)
   * - lines a segment may read
     - 4
     - ``DESC_C``

A message that a state does not expect stops the model: a segment sent to a busy lane, a fill line with no room in its lane, an end marker for a segment that the top does not hold, or an end marker with no room.

.. list-table:: Checks
   :header-rows: 1

   * - check
     - kind
     - statement
   * - ownership
     - invariant
     - a running segment is in exactly one lane, the one that the order queue names
   * - ownership
     - assertion at dispatch
     - the lane has all its credit back and no line requested, in flight or queued
   * - data
     - assertion at decode
     - the line is the next line of the lane's own segment
   * - data
     - assertion at the end marker
     - every record of the segment has left the egress exactly once
   * - order
     - assertion at the egress
     - records leave in segment order and in order within a segment
   * - order
     - assertion at the merge
     - end markers are retired in segment order
   * - credit
     - invariants
     - credit stays within 0 to 4, and credit plus lines queued plus lines requested equals 4
   * - deadlock
     - no stuck state, liveness
     - every reachable state other than the final one has a move, and from every state all segments can complete

Every move of the model advances a counter, so its state graph has no cycle other than the final state. The absence of a stuck state therefore means that every run completes, whatever the egress does, and the oldest segment makes progress in every run.

Covers, which fail the run when they are never reached, show that the cases of interest occur: a younger lane stalled on a full reorder buffer while the oldest lane's line waits behind the younger lane's line in the ingress (R5), an early end with data requests outstanding, a stale line dropped at an idle lane, records of two segments in one reorder buffer, and two end markers in one buffer.

The model leaves out the restore and its closed credit (R4), window and descriptor fetches, the registered command and hit links with their skid entries, the latency of credit pulses, the single port of the reorder macro and its bypass (R13), the split of a lane's credit between the top's stations and ``fill_fifo``, and resets.

The rules below had to be fixed to write the model. They must be stated in the specification.

1. The top stops requesting data for a lane when the lane's end marker reaches the reorder buffer. Lines requested before then are dropped on arrival, in the top or in the lane, and each returns its credit exactly once.
2. A lane is given a segment only when its end marker has arrived, all its credit is back, no data line for it is requested or in flight, and its reorder buffer has room for one more end marker. An end marker then never waits.
3. An early end returns no credit for lines still in flight. Their credit comes back when they are dropped.
4. A lane takes every data line sent against its credit in every state, including a stall on a full reorder buffer.
5. The lane cannot tell a stale line from its own, so it relies on the source returning requests in order and on rule 2.
6. A record is never dropped at a full reorder buffer. The lane holds it and stalls.
7. The merge retires an end marker only after the segment's last record has left the egress, and counts the segment in ``SEG_DONE`` there.

.. list-table:: Seeded faults
   :header-rows: 1

   * - fault
     - reported by
     - counterexample
     - bench test
   * - 1, a lane takes lines only while it is not stalled (``fill_ready``)
     - deadlock
     - Segment 0 ends at once, segment 2 goes to the same lane and fills its reorder buffer with hits. Its next line heads the ingress and waits, and the line that segment 1 needs in the other lane is behind it.
     - ``dense`` (R5)
   * - 2, dispatch without all credit back
     - ownership
     - A segment ends with an error after one line, and the next segment is sent to the lane while the second line of the chunk is in flight.
     - ``malformed`` at 64 cycles of source latency
   * - 3, a record written to a full buffer is lost
     - data
     - A segment with three hits loses the third, and the end marker reports three.
     - ``dense`` with the egress held off until a reorder buffer is full
   * - 4, the merge drains any lane
     - order
     - Segment 1 in the other lane is drained first, so its end marker or a hit leaves before segment 0 has ended.
     - ``copies`` with the egress held off (``+hit_stall``)
   * - 5, an early end returns the credit of lines in flight
     - credit
     - After an error end, the top takes back the credit of two lines still in flight, which their drop returns again.
     - ``malformed`` at 64 cycles of source latency, with the assertion that a lane's credit never exceeds 12
   * - 6, the source returns a younger request first
     - data
     - The lane decodes line 2 of its segment as line 0.
     - none, the order of returns is a rule for the source

No counterexample was found in the model of the design.

Copy engine and window
----------------------

The model follows ``copy_engine`` and ``window`` cycle by cycle, with every register on the path from the current literal or match (the item register) to the banks, scaled down. Each clock cycle is one rule that computes the chunk stage from the current registers and then loads the read stage, the merge stage, the history lines, the write-back register, the window banks and the window's read registers. The chunk stage cuts a chunk at the end of the destination line, at the match length, and at the distance when the distance is below a line. After a chunk of exactly the distance it doubles the distance and keeps the source. Sources up to two lines behind the destination come from the history registers and older ones from the banks, chosen by the distance and the offset within the line. A chunk that reads its first line from a bank reads the next line too when that line is three or more lines behind, whether or not the chunk reaches into it. A completed line is written back in the next cycle with priority on its bank, and a chunk whose read meets that write waits. Bank data returns two cycles after the read, through the macro's output and the window's read register. The segment starts with a restored window and a replay of its last bytes through the banks, or without a window.

.. list-table:: Sizes
   :header-rows: 1

   * - quantity
     - model
     - design
   * - line
     - 4 bytes
     - 16 bytes
   * - window
     - 8 lines, 32 bytes
     - 2048 lines, 32,768 bytes
   * - banks
     - 4, line L in bank L mod 4
     - 8, line L in bank L[2:0]
   * - history
     - destination and 2 lines
     - destination and 2 lines
   * - first source line from the bank
     - distance of at least 9 plus the offset in the line
     - distance of at least 33 plus ``position[3:0]``
   * - second source line from the bank
     - distance of at least 13 plus the offset
     - distance of at least 49 plus ``position[3:0]``
   * - distance held in the item
     - up to 16
     - up to 64
   * - replay
     - up to 16 bytes
     - up to 256 bytes
   * - match length
     - 3 to 6
     - 3 to 258
   * - distance
     - 1 to 32
     - 1 to 32,768
   * - segment offset
     - 0 to 16, which covers every replay alignment
     - any

Every byte carries a tag, the position at which it was produced, counted modulo twice the window. The check compares the tag of each byte that the merge stage reads with the position it copies. For a distance of at least a line the source must be the byte exactly one distance back. Below a line it may be any earlier repeat of the period inside the match, because such a byte has the same value. A replayed byte must carry its own position. A read of a byte that was never written (an undefined register or bank output) fails at once. A further check bounds the cycles that a chunk waits for its bank at two.

Two reductions keep the run within the limit. Positions are kept below one row of banks (16 bytes) by shifting every tag and line index by whole rows, which leaves the behaviour unchanged. Once 16 bytes of history exist (window and output together), every distance is allowed, which can only add runs.

Covers show a source in the destination line, two lines behind, in a bank, split between a bank and the history, a doubled distance, a distance of the whole window, a wait of two cycles and lines written back in consecutive cycles.

The model leaves out the token queue and the token stage with the segment length, the reach check and the end codes (the next literal or match is loaded into the item register between clock edges, and a match is never cut at the segment end), the contents of ``byte_fifo`` (its room is a free input each cycle), restore writes, and the start of a segment while the last one drains. Reads that lose the bank to a write-back are dropped rather than performed, and a bank's output after a write is undefined rather than the old word, since the RTL discards both. With matches of up to 8 bytes the run did not finish within five minutes (12 million states), so the length is limited to 6. A match that reads its own output more than one line back is therefore only covered by a sequence of shorter matches.

The rules below came from the model. They must be stated in the specification.

1. A source line's place is chosen by the distance, never by comparing line indices. A distance from 32,753 to 32,768 can point into the slot of the destination line, whose old contents are still in the bank.
2. The history must hold at least the two lines behind the destination line. A line three behind is already written, or is being written back in that cycle, and then the conflict wait holds the read for that cycle. With one history line a read overtakes the write-back (fault 1).
3. Below a line, a chunk is cut at the distance, and the distance doubles after a chunk of exactly the distance.
4. A write-back has priority on its bank. A chunk waits at most two cycles for its banks, when lines completed in consecutive cycles are written to the banks of both lines it reads, one of which it may not use.
5. Room in ``byte_fifo`` is checked only at the chunk stage. The read and merge stages never stall, because the bank output is not held.

.. list-table:: Counterexamples
   :header-rows: 1

   * - fault
     - reported by
     - counterexample
     - bench test
   * - 1, one history line (lines two behind read from the bank)
     - data
     - Matches of distance 4 and 5 complete lines 0 and 1. The last byte of the second reads line 0, two lines behind, from its bank one cycle before the line is written back.
     - ``copies`` extended with distances 17 to 47 right after full-line copies
   * - 2, bank chosen by line index
     - data
     - After a full replay, a match of distance 29 at position 0 reads the destination line from the history instead of its old contents from the bank.
     - ``copies`` extended with distances 32,753 to 32,767 at several offsets in the line (it has 32,768 only)
   * - 3, no cut at the distance
     - data
     - A match of distance 1 reads bytes that the same chunk has not yet produced.
     - ``copies`` (overlapping copies of distance 1 to 15)
   * - 4, no wait on a bank conflict
     - data
     - After matches of distance 4, 4 and 9, the last byte of the third reads line 0, three lines behind, from bank 0 in the cycle in which line 0 is written back.
     - ``copies`` extended with distances 33 to 63 right after full-line copies
   * - 5, a wait limit of one cycle
     - wait limit
     - A match of distance 4 completes line 0 and one of distance 21 completes line 1. The last byte of the second reads lines 4 and 5 in banks 0 and 1, and waits for the write of line 0 and then of line 1, although it uses line 4 only.
     - ``copies`` extended with two full-line copies followed by a match of distance 145 to 175, whose two lines share banks with the lines just completed

No data counterexample was found in the model of the design. The two-cycle wait of fault 5 is reached by the design and is allowed by rule 4.
