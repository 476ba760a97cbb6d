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
