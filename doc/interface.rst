Interface
=========

The slice ``scan_slice`` takes gzip data from a pulled AXI4-Stream ingress, decompresses segments of it in four lanes, scans the bytes with a 256-state DFA and sends hit records on an AXI4-Stream egress. Software loads the DFA tables and starts work over APB3. All sizes are in bytes and all offsets count from zero unless stated.

Slice ports
-----------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - clock
     - description
   * - ``clk``
     - 1
     - in
     -
     - core clock, 850 MHz
   * - ``rst_n``
     - 1
     - in
     - async
     - core reset, active low, also ARESETn of the three streams
   * - ``scan_en``
     - 1
     - in
     - ``clk``
     - scan shift enable, low in functional operation
   * - ``scan_in``
     - 36
     - in
     - ``clk``, bit 35 ``apb_pclk``
     - scan chain inputs
   * - ``scan_out``
     - 36
     - out
     - ``clk``, bit 35 ``apb_pclk``
     - scan chain outputs
   * - ``in_tdata``
     - 256
     - in
     - ``clk``
     - ingress beat: descriptor, window or compressed data
   * - ``in_tlast``
     - 1
     - in
     - ``clk``
     - last beat of a fetch request
   * - ``in_tvalid``, ``in_tready``
     - 1, 1
     - in, out
     - ``clk``
     - ingress handshake
   * - ``req_tdata``
     - 64
     - out
     - ``clk``
     - fetch request
   * - ``req_tvalid``, ``req_tready``
     - 1, 1
     - out, in
     - ``clk``
     - fetch request handshake
   * - ``hit_tdata``
     - 64
     - out
     - ``clk``
     - hit record
   * - ``hit_tlast``
     - 1
     - out
     - ``clk``
     - high with every record
   * - ``hit_tvalid``, ``hit_tready``
     - 1, 1
     - out, in
     - ``clk``
     - egress handshake
   * - ``apb_pclk``
     - 1
     - in
     -
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``apb_presetn``
     - 1
     - in
     - async
     - APB reset, active low
   * - ``apb_paddr`` and the rest of APB3
     - 16, 32
     - in, out
     - ``apb_pclk``
     - APB3 slave with ``apb_pready`` and ``apb_pslverr``

Every stream follows AXI4-Stream: a transfer happens on a rising edge of ``clk`` where ``tvalid`` and ``tready`` are both high, and a source holds ``tvalid`` and its data until the transfer.

Fetch requests
--------------

The slice pulls all its input. It sends a fetch request for every piece of data that it wants, and the source returns the beats of each request on the ingress, in request order, with ``in_tlast`` on the last beat of each request. The source must return the first beat of a request within 64 cycles of the request, and it must not send a beat that was not requested.

.. list-table:: Fetch request ``req_tdata``
   :header-rows: 1

   * - bits
     - field
     - description
   * - 63:62
     - kind
     - 0 descriptor, 1 window chunk, 2 data chunk
   * - 61:56
     - beats
     - number of 32-byte beats: 1 for a descriptor, 16 for a window chunk, 2 for a data chunk
   * - 55:48
     - tag
     - job tag of the segment that the data serves, 0 for a descriptor
   * - 47:0
     - address
     - byte address of the first beat, a multiple of 32

A beat carries 32 bytes from consecutive addresses, with the byte at the lowest address in ``in_tdata[7:0]``.

Descriptors are fetched one at a time from a ring that software fills (see ``DESC_BASE`` and ``DESC_ADD``). The slice holds up to two fetched descriptors that are not yet dispatched. For each of them it fetches the window in 64 chunks of 16 beats, into one of two staging slots. Compressed data is fetched in chunks of 2 beats for a segment that runs in a lane, and only when the lane has room for all four lines of the chunk. Data requests go ahead of waiting window chunks.

Descriptor
----------

A descriptor is one beat of 32 bytes at ``DESC_BASE + 32 * n``.

.. list-table:: Descriptor
   :header-rows: 1

   * - bits
     - field
     - description
   * - 47:0
     - ``start_bit``
     - bit address of the segment's first block header, or of its gzip member header: byte address times 8 plus the bit within the byte, counted from the least significant bit as in DEFLATE
   * - 95:48
     - ``end_address``
     - byte address one past the last compressed byte that the segment may need
   * - 143:96
     - ``window_address``
     - byte address of the window, a multiple of 32
   * - 191:144
     - ``offset``
     - uncompressed offset of the segment's first byte within its stream
   * - 223:192
     - ``length``
     - uncompressed bytes in the segment
   * - 231:224
     - ``tag``
     - job tag, copied into every hit record of the segment
   * - 232
     - ``has_window``
     - the segment continues a stream and has a window
   * - 233
     - ``member_start``
     - the segment starts at a gzip member header rather than at a block header
   * - 255:234
     -
     - zero

The window holds the 32,768 uncompressed bytes that precede ``offset``, oldest first. Where ``offset`` is below 32,768, the window starts with zeros up to the start of the stream.

A segment must end where a DEFLATE block ends, after exactly ``length`` bytes. The first segment of a stream has ``has_window`` low and ``member_start`` high. Segments of one stream are dispatched in descriptor order, and may run in different lanes at once.

Compressed data is fetched from the beat that holds ``start_bit`` up to the beat that holds ``end_address - 1``. A lane never reads bits beyond the end of its segment's last block, but it may have fetched up to the end of the chunk.

A descriptor whose ``end_address`` is at or below its start byte (``end_address <= start_bit / 8``) leaves no compressed byte to fetch and is refused. Nothing is fetched for it after its own beat, neither window nor data. No lane takes it and it sends no hit record. It is refused when its turn for dispatch comes, which needs ``run`` but no idle lane, and it ends with code 8 in descriptor order. It is counted in ``SEG_DONE`` and ``SEG_ERROR`` after every segment of earlier descriptors and before any segment of later descriptors, and when it is counted ``LAST_END`` gives its tag and code 8. ``LANE_CODES`` and the lane bits of ``STATUS`` do not change. Later descriptors proceed normally.

A descriptor with ``length`` 0 is not refused. Its segment runs in a lane under the end codes below, so it ends with code 0 at the end of a first block that produces no byte, and with code 4 at its first literal or match.

Segment processing
------------------

A lane processes one segment at a time:

1. With ``has_window`` high, the window is copied from staging into the lane's window banks (2048 lines of 16 bytes). This is the restore.
2. With ``has_window`` high, the last ``min(256, offset)`` bytes of the window are run through the DFA from state 0 with hits suppressed. This is the replay. Without a window the DFA starts in state 0 at the first byte.
3. With ``member_start`` high, the gzip member header is stepped over: ID1 = 0x1f, ID2 = 0x8b, CM = 8, FLG bits 5 to 7 (reserved) zero, and the optional FEXTRA, FNAME, FCOMMENT and FHCRC fields that FLG names. Any other ID or CM, or a reserved FLG bit set, ends the segment with code 6.
4. Blocks are decoded, stored, fixed and dynamic, and every byte is run through the DFA. After a block with BFINAL set, the input is aligned to a byte, the 8-byte member trailer is stepped over (its CRC-32 and ISIZE are not checked), and a new member header follows if the segment is not complete.
5. The segment ends at the end of the block after which exactly ``length`` bytes have been produced.

The DFA steps once per byte: ``state = next[state][class[byte]]``. When the new state is accepting and the byte is not a replay byte, a hit record is sent with the offset of that byte. The pattern compiler must refuse a pattern set whose matches can be longer than 256 bytes, since the replay only then gives the state of a scan from the start of the stream.

A distance that reaches further back than the segment's first byte and, with a window, further than ``min(32768, offset)`` bytes before it, ends the segment with code 3.

Hit records
-----------

.. list-table:: Hit record ``hit_tdata``
   :header-rows: 1

   * - bits
     - field
     - description
   * - 63:16
     - offset
     - uncompressed offset of the last byte of the match, within the stream
   * - 15:8
     - state
     - accepting DFA state reached at that byte
   * - 7:0
     - tag
     - job tag of the segment

Records leave in stream order: all records of a segment before those of the next segment in descriptor order, and the records of a segment in order of offset. ``hit_tlast`` is high on every record, so each record is a packet of its own. A segment without hits sends nothing on the egress. Segment completion, with or without hits, is counted in ``SEG_DONE`` and ``SEG_ERROR``.

When ``hit_tready`` stays low, each lane keeps up to 256 records in its reorder buffer and then stalls. The lane that holds the oldest segment always drains, so the slice does not deadlock while the egress moves.

Segment end codes
-----------------

.. list-table::
   :header-rows: 1

   * - code
     - name
     - cause
   * - 0
     - ok
     - the segment ended on a block boundary after ``length`` bytes
   * - 1
     - bad block type
     - BTYPE = 3
   * - 2
     - bad code
     - an over-subscribed code length set, a code-length repeat with nothing to repeat or past the end of the lists, a bit pattern with no code, or literal/length symbol 286 or 287, or distance symbol 30 or 31. A header with more than 286 literal/length codes is accepted, and only the use of symbol 286 or 287 gives code 2.
   * - 3
     - bad distance
     - a distance beyond the available history
   * - 4
     - not on boundary
     - more than ``length`` bytes were produced before the end of a block
   * - 5
     - bad stored length
     - LEN and NLEN of a stored block do not match
   * - 6
     - bad member header
     - ID1, ID2 or CM of a gzip member header is wrong, or one of its reserved FLG bits (5 to 7) is set
   * - 7
     - data exhausted
     - a field needs a bit at or beyond bit ``end_address`` x 8. Bytes of the last line from ``end_address`` on are never taken into a field.
   * - 8
     - bad descriptor
     - the descriptor was refused, as described under Descriptor

Where the data ends within an incomplete code or within the code lengths of a dynamic header, the segment may end with code 2 or 7.

A segment that ends with an error keeps the hit records found before the error. Its remaining compressed data is discarded, and the lane is ready for the next segment.

APB registers
-------------

Addresses are byte addresses of 32-bit registers; ``apb_paddr[1:0]`` is ignored. Every access takes at least two ``apb_pclk`` cycles after the setup phase, because it crosses to ``clk``. An access to an address not listed completes with ``apb_pslverr`` high, writes nothing and reads zero.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - description
   * - 0x000
     - ``ID``
     - RO
     - 0x5244_0001
   * - 0x004
     - ``CONTROL``
     - RW
     - bit 0 ``run``: dispatch of segments to lanes is allowed
   * - 0x008
     - ``STATUS``
     - RO
     - bits 3:0 lane idle, bits 7:4 lane error of the last segment, bit 8 ``quiet``: ``run`` is low and every lane is idle. 0x10F after reset.
   * - 0x00C
     - ``LANE_CODES``
     - RO
     - end code of each lane's last segment, lane k in bits 4k+3:4k. 0 after reset.
   * - 0x010
     - ``DESC_BASE_LO``
     - RW
     - descriptor ring address, bits 31:0, with bits 4:0 read as zero. Reads give the address of the next descriptor to fetch.
   * - 0x014
     - ``DESC_BASE_HI``
     - RW
     - descriptor ring address, bits 47:32 in bits 15:0. Reads give the address of the next descriptor to fetch.
   * - 0x018
     - ``DESC_ADD``
     - RW
     - a write adds its value to the count of descriptors to fetch; a read gives the count not yet fetched
   * - 0x01C
     - ``SEG_DONE``
     - RO
     - segments whose last record has left (or that had none), counted from reset, wrapping
   * - 0x020
     - ``SEG_ERROR``
     - RO
     - of those, segments that ended with a code other than 0
   * - 0x024
     - ``LAST_END``
     - RO
     - bits 7:0 tag and bits 11:8 code of the last segment counted in ``SEG_DONE``
   * - 0x040
     - ``TABLE_ADDR``
     - RW
     - bits 11:10 target, bits 9:0 index
   * - 0x044
     - ``TABLE_DATA_LO``
     - RW
     - bits 31:0 of the next table word
   * - 0x048
     - ``TABLE_DATA_HI``
     - WO
     - a write sends the word ``{TABLE_DATA_HI, TABLE_DATA_LO}`` to ``TABLE_ADDR`` in all four lanes and adds 1 to its index. A read gives zero.

Bits that a register does not name read as zero, and writes to them are ignored. A write to a read-only register changes nothing and completes without ``apb_pslverr``.

Descriptors are fetched from ``DESC_BASE`` onwards, one after another, while ``DESC_ADD`` has a count above zero, whether or not ``run`` is set. The ring has no end, and the address wraps from the top of the 48-bit space to 0. Software sets ``DESC_BASE`` before the first ``DESC_ADD`` of a run of descriptors, and a write to ``DESC_BASE`` while the count is above zero changes where the next descriptor is fetched from.

A table write to ``TABLE_DATA_HI`` is taken only while ``STATUS.quiet`` is set. Otherwise the access completes with ``apb_pslverr`` high and nothing is written. The access completes when the word has been sent to all four lanes. Software stops dispatch by clearing ``run`` and waits for ``quiet`` before it loads tables. The tables are not cleared by a reset and must be loaded before the first segment.

.. list-table:: Table targets
   :header-rows: 1

   * - target
     - table
     - index
     - word
   * - 0
     - transitions
     - ``{state[7:0], group[1:0]}``
     - next state for classes 8g to 8g+7, class 8g+k in bits 8k+7:8k
   * - 1
     - byte classes
     - ``byte[7:3]``
     - class of bytes 8i to 8i+7, byte 8i+k in bits 8k+4:8k; the upper 3 bits of each byte lane are ignored
   * - 2
     - accepting states
     - 0 to 3
     - bit k is set when state 64i+k is accepting
   * - 3
     - none
     -
     - the word is not written, and the index still advances

With ``NUM_CLASSES`` below 32, classes at or above ``NUM_CLASSES`` are not stored: transition words of the groups beyond them are ignored, and a byte class at or above ``NUM_CLASSES`` gives an undefined next state.

Simultaneous events
-------------------

.. list-table::
   :header-rows: 1

   * - events
     - outcome
   * - table write while ``quiet`` is clear
     - ``apb_pslverr``, nothing written, no lane affected
   * - write to ``CONTROL.run`` while a table word is being sent
     - the word reaches all four lanes before any dispatch
   * - two lanes end segments in one cycle
     - the order of their records on the egress is the order of their segments, which is fixed at dispatch
   * - a lane's hit record while its reorder buffer is full
     - the lane stalls until there is room; no record is lost
   * - segments of one stream in several lanes
     - each lane scans its own segment; records leave in stream order
   * - ``DESC_ADD`` write while descriptors are being fetched
     - the count adds up; no write is lost
   * - APB access during a core reset
     - completes with ``apb_pslverr`` high, writes nothing and reads zero. It completes at once, or within three ``apb_pclk`` cycles when it starts in the first three cycles after ``apb_presetn`` rises.
   * - core reset during an APB access
     - the access completes with ``apb_pslverr`` high within 4 ``apb_pclk`` cycles of the core reset, unless the core answered it before the reset, in which case it may complete normally, with its data, up to the third ``apb_pclk`` edge after the reset. A table word in flight reaches all four lanes or none.
   * - APB reset during an access
     - the access is abandoned; a write already taken by the core completes in the core, one not yet taken is lost

Resets
------

Both resets are asserted asynchronously and released synchronously to their own clock through a two-flop synchronizer. Each must stay low for at least 8 cycles of the slower of ``clk`` and ``apb_pclk``, with both clocks running: 80 ns with ``apb_pclk`` at 100 MHz. That covers the two-flop synchronizer in its own domain, the synchronous reset of every pipeline behind it, and the plain two-flop synchronizer that carries the reset into the other domain. Neither reset acts in the other domain until it has passed that synchronizer, so no flop of the running domain sees an asynchronous edge.

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``rst_n`` alone
     - Every ``clk`` register returns to its reset value: lanes, staging, reorder buffers, queues, fetch counts and the ``clk`` half of the APB handshake. ``in_tready``, ``req_tvalid`` and ``hit_tvalid`` are low from the assertion of ``rst_n`` until two cycles after the core is out of reset. The source and sink of the streams reset with ``rst_n`` and forget every outstanding request. The tables and the APB registers in ``clk`` (``CONTROL``, ``DESC_BASE``, counts) are cleared except the tables, which keep their contents. In ``apb_pclk`` the core reset is seen two cycles later, clears the ``apb_pclk`` half of the handshake, and makes every access complete at once with ``apb_pslverr`` until it is seen to end.
   * - ``apb_presetn`` alone
     - The APB slave returns to idle, and the ``apb_pclk`` half of the handshake clears. In ``clk`` the APB reset is seen two cycles later and clears the ``clk`` half of the handshake. Registers and traffic in ``clk`` are not affected.
   * - both
     - As each alone. The slave samples no access before the third ``apb_pclk`` edge after ``apb_presetn`` rises, and an access that it samples before the core's release is seen in ``apb_pclk`` completes with ``apb_pslverr``.

The first access after a reset ends may start in the first ``apb_pclk`` cycle after ``apb_presetn`` rises, and completes normally once the core's release has been seen in ``apb_pclk``.

Lane links
----------

The lane ``scan_lane`` has the links below, all registered on both sides of the boundary. No path passes through a lane combinationally.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``clk``, ``rst_n``
     - 1, 1
     - in
     - core clock, and the synchronized core reset from a synchronizer in the top, synchronized again at the lane pin (two cycles of release latency)
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 1, 8, 8
     - in, in, out
     - eight scan chains
   * - ``cmd_valid``, ``cmd_ready``
     - 1, 1
     - in, out
     - command link handshake
   * - ``cmd_op``, ``cmd_data``
     - 4, 64
     - in
     - command and its data
   * - ``fill_valid``, ``fill_window``
     - 1, 1
     - in
     - a 128-bit line, window or compressed data
   * - ``fill_data``
     - 128
     - in
     - the line, lowest byte in bits 7:0
   * - ``fill_credit``
     - 1
     - out
     - one pulse for each compressed data line freed
   * - ``hit_valid``, ``hit_ready``
     - 1, 1
     - out, in
     - hit link handshake
   * - ``hit_end``, ``hit_data``
     - 1, 64
     - out
     - record or end marker
   * - ``stat_idle``
     - 1
     - out
     - the lane is idle and can take a segment
   * - ``stat_error``, ``stat_code``
     - 1, 4
     - out
     - end code of the last segment; ``stat_error`` is high when the code is not 0

Command and hit links use a registered ready: the sender may send a beat in any cycle in which its own registered copy of ready is high, and the receiver holds ready high only while it has room for four more beats. A beat is sent by holding valid high for one cycle.

.. list-table:: Commands
   :header-rows: 1

   * - ``cmd_op``
     - name
     - ``cmd_data``
   * - 1
     - ``DESC_A``
     - bits 47:0 ``offset``
   * - 2
     - ``DESC_B``
     - bits 63:32 ``length``, bits 31:24 ``tag``, bit 16 ``has_window``, bit 17 ``member_start``, bits 7:0 the bit of the first beat at which the segment starts (``start_bit`` minus 8 times the address of the beat that holds it)
   * - 3
     - ``DESC_C``
     - bits 31:0 the number of 128-bit data lines that the segment may read, counted from the first line of the beat that holds ``start_bit``, and bits 35:32 ``end_address[3:0]``, the byte position of ``end_address`` within its 16-byte line (0: the whole last line may be read)
   * - 4
     - ``TABLE_ADDR``
     - bits 11:10 target, bits 9:0 index
   * - 5
     - ``TABLE_DATA``
     - the table word, written at the current address, after which the index increments

``DESC_B`` starts the segment and is sent only to an idle lane, after ``DESC_A`` and ``DESC_C``. Table commands are sent only while every lane is idle. A lane leaves idle within 4 cycles of ``DESC_B`` at its pins.

On the fill link the top sends window lines only while the lane restores, one per cycle or with gaps, 2048 in order, the first no earlier than 8 cycles after ``DESC_B``. Window line n holds window bytes 16n to 16n+15. Compressed data lines are sent only against credit: the top starts with 12 credits for each lane, the depth of the lane's ``fill_fifo``, spends one per data line, and gets one back for each ``fill_credit`` pulse. The two 128-bit lines of a beat are sent low half first. The lane returns a credit for every data line it takes, including lines that arrive after its segment ended, which it discards.

A hit link beat with ``hit_end`` low is a hit record in the slice's format. With ``hit_end`` high it is the end marker of the segment: bits 3:0 the end code and bits 63:32 the bytes produced. Every segment sends exactly one end marker, after its last record.
