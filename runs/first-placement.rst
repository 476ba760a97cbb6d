First placement of both levels
==============================

Both levels were synthesized and placed at full size from the RTL of commit 45b0df1 (``make place-lane``, ``make place-slice``), at 850 MHz with scan flops, clock gates, 5% derate and 35 ps of setup uncertainty, on placement-estimated parasitics with ideal clocks. The lane is 55,700 cells at synthesis with ``NUM_CLASSES`` 32, about twice the plan's 26,000: the DEFLATE front end alone is about 28,000 (a 12 x 128-bit FIFO, the per-length decode tables and the code-length build in flops). The top is 27,496 cells against the plan's 15,000. On the RTL of commit 31eb057 the lane is 55,686 cells with ``NUM_CLASSES`` at 32 and 54,732 with 16 (a scratch copy of the RTL, the same synthesis script), 954 fewer, and needs two transition macros instead of four. Sixteen is therefore the value nearest 26,000. The RTL still carries 32 in these runs, because the lane outline and the transition macro block must be redrawn with it.

The lane core is 139.3 x 278.6 um (the plan's 128 x 259 was for 26,000 cells), and the slice core 597.9 x 413.1 um. Synthesis took about 60 s for the lane and 25 s for the top, the lane floorplan 83 s and its placement with repair 701 s, the slice floorplan 202 s and its placement 440 s, all at six threads. The floorplan check passes every item at both levels, and its spoiled copy (a macro turned, a pin on the top edge, a chain cut) fails five checks.

.. image:: img/lane_place.png
   :width: 320

The lane misses the -59 ps allowed at placement by about 150 ps. The worst paths are the DFA's 48-bit position counter and the Huffman loop:

::

   Startpoint: u_dfa.position_q[3]_reg
   Endpoint: u_dfa.position_q[47]_reg
                               -208.1   slack (VIOLATED)
   Startpoint: u_inflate.peek[2]_reg
   Endpoint: u_inflate.u_token_queue.read_invalid_q_reg
                               -183.8   slack (VIOLATED)
   Startpoint: u_inflate.u_huff_decode.distance_mode_reg
   Endpoint: u_inflate.u_bit_reader.consumed_q[4]_reg
                               -176.4   slack (VIOLATED)

The position counter needs a carry split over two cycles (its upper bits change once in 16 bytes at most). The Huffman loop is about 20 logic levels from the peek register back to the bit pointer, and the front end's own estimate put it 280 ps over. It needs the extra-bit select moved ahead of the compare, or the three-cycle match that the plan allows as its limit.

.. image:: img/slice_place.png
   :width: 320

The top strip misses by about 550 ps. Its worst path ends at the 32-bit descriptor count in ``csr``, which adds directly on the APB request registers as they cross from ``pclk``, so it also misses the 1176 ps bound on that crossing by 333 ps. It wants the request registered in ``clk`` before the add. Next are ``req_tdata``, the fetch logic and ``hit_tdata`` out to the east pins, which want stations from the merge to the pins, and the lanes' ``rst_n`` pins, up to 97 ps short because the lane's timing model shows about 940 ps of setup from ``rst_n``: the lane must register its reset at the pins.

.. list-table::
   :header-rows: 1

   * - level
     - cells at synthesis
     - WNS (ps)
     - TNS (ns)
     - hold WNS (ps)
     - utilization
   * - lane
     - 55,700
     - -208.1
     - -66.8
     - -11.9
     - 57%
   * - top strip
     - 27,496
     - -610.9
     - -112.2
     - +1.0
     - 77%

Not checked in these runs: clock trees, routing, overflow, and timing at FF beyond the placed hold estimate. The slice's 77% utilization is over the strip alone with the lanes as blocks, and its floorplan has not been checked by the floorplan script yet.
