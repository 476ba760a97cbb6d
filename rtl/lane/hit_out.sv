module hit_out #(
  parameter int DEPTH = 4,
  parameter int COUNT_WIDTH = $clog2(DEPTH + 1)
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  output logic hit_valid,
  input  logic hit_ready,
  output logic hit_end,
  output logic [63:0] hit_data,

  input  logic record_push,
  input  logic [63:0] record_data,
  input  logic marker_push,
  input  logic [63:0] marker_data,

  output logic stall,
  output logic room,
  output logic empty
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);

  logic ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= hit_ready;
    end
  end

  // record buffer
  logic entry_end [DEPTH];
  logic [63:0] entry_data [DEPTH];
  logic [POINTER_WIDTH-1:0] read_q;
  logic [POINTER_WIDTH-1:0] write_q;
  logic [COUNT_WIDTH-1:0] count_q;
  logic push;
  logic pop;

  assign push = record_push || marker_push;
  assign pop = ready_q && (count_q != '0);

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_clock;

    clock_gate u_gate (
      .clk(clk),
      .enable(push && (write_q == POINTER_WIDTH'(entry))),
      .test_enable(scan_en),
      .gated_clk(entry_clock)
    );

    logic end_q;
    logic [63:0] data_q;

    always_ff @(posedge entry_clock) begin
      end_q <= marker_push;
      data_q <= marker_push ? marker_data : record_data;
    end

    assign entry_end[entry] = end_q;
    assign entry_data[entry] = data_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q <= '0;
      write_q <= '0;
      count_q <= '0;
    end else begin
      if (pop) begin
        read_q <= (read_q == POINTER_WIDTH'(DEPTH - 1)) ? '0 : read_q + 1'b1;
      end
      if (push) begin
        write_q <= (write_q == POINTER_WIDTH'(DEPTH - 1)) ? '0 : write_q + 1'b1;
      end
      count_q <= count_q + COUNT_WIDTH'(push) - COUNT_WIDTH'(pop);
    end
  end

  // the dfa may still push from its hit stage and from the step in progress
  assign stall = (count_q >= COUNT_WIDTH'(DEPTH - 1));
  assign room = (count_q != COUNT_WIDTH'(DEPTH));
  assign empty = (count_q == '0);

  // output port register
  logic hit_valid_q;
  logic hit_end_q;
  logic [63:0] hit_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_valid_q <= 1'b0;
      hit_end_q <= 1'b0;
    end else begin
      hit_valid_q <= pop;
      if (pop) begin
        hit_end_q <= entry_end[read_q];
      end
    end
  end

  always_ff @(posedge clk) begin
    hit_data_q <= entry_data[read_q];
  end

  assign hit_valid = hit_valid_q;
  assign hit_end = hit_end_q;
  assign hit_data = hit_data_q;

endmodule
