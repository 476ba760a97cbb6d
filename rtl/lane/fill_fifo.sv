module fill_fifo (
  input  logic clk,
  input  logic rst_n,
  input  logic start,
  input  logic drop,
  input  logic line_valid,
  input  logic [127:0] line_data,
  output logic fill_credit,
  output logic word_valid,
  output logic [31:0] word_data,
  output logic word_last,
  input  logic word_take
);

  localparam int DEPTH = dse_pkg::FILL_FIFO_DEPTH;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 2);
  localparam logic [POINTER_BITS-1:0] LAST_ENTRY = POINTER_BITS'(DEPTH - 1);

  logic [127:0] entries_q [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer_q;
  logic [POINTER_BITS-1:0] read_pointer_q;
  logic [COUNT_BITS-1:0] count_q;
  logic [1:0] word_index_q;
  logic [4*DEPTH-1:0] word_select_q;
  logic discarding_q;
  logic [COUNT_BITS-1:0] freed_q;
  logic [COUNT_BITS:0] owed_q;
  logic credit_q;

  logic discard_now;
  logic accept;
  logic pop;

  assign discard_now = drop || (discarding_q && !start);
  assign accept = line_valid && !discard_now;
  assign pop = word_take && word_last && !drop;

  // head word
  // The head is selected by a one-hot copy of the read position, so that no select bit fans out to the whole
  // 48:1 word mux. Entries are written on every line, accepted or not, to keep the discard out of the enables;
  // a line that is not accepted lands in an entry that the count leaves empty.
  assign word_valid = (count_q != '0);
  assign word_last = (word_index_q == 2'd3);

  always_comb begin
    word_data = '0;
    for (int position = 0; position < 4 * DEPTH; position++) begin
      word_data = word_data | ({32{word_select_q[position]}} & entries_q[position / 4][(position % 4) * 32 +: 32]);
    end
  end

  always_ff @(posedge clk) begin
    if (line_valid) begin
      entries_q[write_pointer_q] <= line_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      count_q <= '0;
      word_index_q <= '0;
      word_select_q <= (4 * DEPTH)'(1);
      discarding_q <= 1'b0;
      freed_q <= '0;
    end else if (drop) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      count_q <= '0;
      word_index_q <= '0;
      word_select_q <= (4 * DEPTH)'(1);
      discarding_q <= !start;
      freed_q <= count_q + COUNT_BITS'(line_valid);
    end else begin
      if (accept) begin
        write_pointer_q <= (write_pointer_q == LAST_ENTRY) ? '0 : write_pointer_q + 1'b1;
      end
      if (pop) begin
        read_pointer_q <= (read_pointer_q == LAST_ENTRY) ? '0 : read_pointer_q + 1'b1;
      end
      if (word_take) begin
        word_index_q <= word_index_q + 2'd1;
        word_select_q <= {word_select_q[4*DEPTH-2:0], word_select_q[4*DEPTH-1]};
      end
      count_q <= count_q + COUNT_BITS'(accept) - COUNT_BITS'(pop);
      if (start) begin
        discarding_q <= 1'b0;
      end
      freed_q <= COUNT_BITS'(pop) + COUNT_BITS'(line_valid && discard_now);
    end
  end

  // credit return, one pulse per freed line
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed_q <= '0;
      credit_q <= 1'b0;
    end else begin
      owed_q <= owed_q - (COUNT_BITS + 1)'(owed_q != '0) + (COUNT_BITS + 1)'(freed_q);
      credit_q <= (owed_q != '0);
    end
  end

  assign fill_credit = credit_q;

  // checks start at the first reset; the flag starts set in simulation, because the lane's reset flop may come up
  // high and leave the head select unknown
  logic awaiting_reset_q = 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      awaiting_reset_q <= 1'b0;
    end
  end

  // a line beyond the credit would overwrite the oldest entry
  always_ff @(posedge clk) begin
    if (rst_n && !awaiting_reset_q) begin
      assert (!(line_valid && !drop && (count_q == COUNT_BITS'(DEPTH)) && !pop));
      assert (word_select_q == ((4 * DEPTH)'(1) << {read_pointer_q, word_index_q}));
    end
  end

endmodule
