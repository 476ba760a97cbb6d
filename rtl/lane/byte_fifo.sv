module byte_fifo #(
  parameter int DEPTH = 4,
  parameter int COPIES = 1,
  parameter int COPY_WIDTH = 8,
  parameter int COUNT_WIDTH = $clog2(DEPTH + 1)
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic clear,
  input  logic [3:0] start_index,

  input  logic push,
  input  logic [127:0] push_data,
  input  logic [3:0] push_last,
  input  logic push_replay,
  output logic [COUNT_WIDTH-1:0] count,

  output logic out_valid,
  output logic [7:0] out_byte,
  output logic [COPIES-1:0][COPY_WIDTH-1:0] out_copy,
  output logic out_replay,
  input  logic out_ready,
  output logic empty
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);

  // entries hold a line at its window alignment and the index of their last byte
  logic [127:0] entry_data [DEPTH];
  logic [3:0] entry_last [DEPTH];
  logic entry_replay [DEPTH];

  logic [POINTER_WIDTH-1:0] read_q;
  logic [POINTER_WIDTH-1:0] write_q;
  logic [COUNT_WIDTH-1:0] count_q;
  logic [3:0] index_q;
  logic out_valid_q;
  logic [7:0] out_byte_q;
  logic [COPIES-1:0][COPY_WIDTH-1:0] out_copy_q;
  logic out_replay_q;

  logic load;
  logic pop;
  logic [7:0] next_byte;

  assign load = (count_q != '0) && (out_ready || !out_valid_q);
  assign pop = load && (index_q == entry_last[read_q]);

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_clock;

    clock_gate u_gate (
      .clk(clk),
      .enable(push && (write_q == POINTER_WIDTH'(entry))),
      .test_enable(scan_en),
      .gated_clk(entry_clock)
    );

    logic [127:0] data_q;
    logic [3:0] last_q;
    logic replay_q;

    always_ff @(posedge entry_clock) begin
      data_q <= push_data;
      last_q <= push_last;
      replay_q <= push_replay;
    end

    assign entry_data[entry] = data_q;
    assign entry_last[entry] = last_q;
    assign entry_replay[entry] = replay_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q <= '0;
      write_q <= '0;
      count_q <= '0;
      index_q <= '0;
      out_valid_q <= 1'b0;
    end else if (clear) begin
      read_q <= '0;
      write_q <= '0;
      count_q <= '0;
      index_q <= start_index;
      out_valid_q <= 1'b0;
    end else begin
      if (pop) begin
        read_q <= (read_q == POINTER_WIDTH'(DEPTH - 1)) ? '0 : read_q + 1'b1;
      end
      if (push) begin
        write_q <= (write_q == POINTER_WIDTH'(DEPTH - 1)) ? '0 : write_q + 1'b1;
      end
      count_q <= count_q + COUNT_WIDTH'(push) - COUNT_WIDTH'(pop);
      if (load) begin
        index_q <= index_q + 4'd1;
      end
      if (load) begin
        out_valid_q <= 1'b1;
      end else if (out_ready) begin
        out_valid_q <= 1'b0;
      end
    end
  end

  assign next_byte = entry_data[read_q][8*index_q +: 8];

  // The low bits of the byte are held again in one copy for each segment of the class table after the first,
  // because a single register drove all 256 entries of the class select through a long buffer tree. The byte
  // register and the copies are kept apart from synthesis, which otherwise merges the register into a copy.
  (* keep *)
  always_ff @(posedge clk) begin
    if (load) begin
      out_byte_q <= next_byte;
      out_replay_q <= entry_replay[read_q];
    end
  end

  for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
    (* keep *)
    always_ff @(posedge clk) begin
      if (load) begin
        out_copy_q[copy] <= next_byte[COPY_WIDTH-1:0];
      end
    end
  end

  // checks start at the first reset; the flag starts set in simulation, since the copies are unknown before it
  logic awaiting_reset_q = 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      awaiting_reset_q <= 1'b0;
    end
  end

  copies_equal: assert property (@(posedge clk) disable iff (!rst_n || awaiting_reset_q)
                                 !out_valid_q || out_copy_q == {COPIES{out_byte_q[COPY_WIDTH-1:0]}});

  assign count = count_q;
  assign out_valid = out_valid_q;
  assign out_byte = out_byte_q;
  assign out_copy = out_copy_q;
  assign out_replay = out_replay_q;
  assign empty = (count_q == '0) && !out_valid_q;

endmodule
