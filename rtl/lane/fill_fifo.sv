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
  assign word_valid = (count_q != '0);
  assign word_last = (word_index_q == 2'd3);
  assign word_data = entries_q[read_pointer_q][word_index_q * 32 +: 32];

  always_ff @(posedge clk) begin
    if (accept) begin
      entries_q[write_pointer_q] <= line_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      count_q <= '0;
      word_index_q <= '0;
      discarding_q <= 1'b0;
      freed_q <= '0;
    end else if (drop) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      count_q <= '0;
      word_index_q <= '0;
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

  // a line beyond the credit would overwrite the oldest entry
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(accept && (count_q == COUNT_BITS'(DEPTH)) && !pop));
    end
  end

endmodule
