module staging (
  input  logic clk,
  input  logic rst_n,

  input  logic write_valid,
  input  logic write_slot,
  input  logic [9:0] write_beat,
  input  logic [255:0] write_data,

  input  logic read_valid,
  input  logic read_slot,
  input  logic [9:0] read_beat,
  output logic [1:0][255:0] read_data
);

  logic [7:0] macro_write;
  logic [7:0] macro_read;
  logic [7:0][255:0] macro_data;
  logic [1:0][1:0] read_macro_q;
  logic awaiting_reset_q = 1'b1;

  // slot s in macros 4s to 4s+3, beat b in macro b[9:8], row b[7:0]
  for (genvar m = 0; m < 8; m++) begin : g_macro
    assign macro_write[m] = write_valid && write_slot == 1'(m / 4) && write_beat[9:8] == 2'(m % 4);
    assign macro_read[m] = read_valid && read_slot == 1'(m / 4) && read_beat[9:8] == 2'(m % 4);

    sram_256x256 u_sram (
      .clk(clk),
      .enable(macro_write[m] || macro_read[m]),
      .write(macro_write[m]),
      .address(macro_write[m] ? write_beat[7:0] : read_beat[7:0]),
      .write_data(write_data),
      .read_data(macro_data[m])
    );
  end

  // macro select within each slot, next to its pairs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_macro_q <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (read_valid && read_slot == 1'(s)) begin
          read_macro_q[s] <= read_beat[9:8];
        end
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      read_data[s] = macro_data[4 * s + 32'(read_macro_q[s])];
    end
  end

  // checks start after the first reset. the flag starts set in simulation, so that a random start state
  // cannot enable them early
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      awaiting_reset_q <= 1'b0;
    end
  end

  read_and_write_apart: assert property (@(posedge clk) disable iff (!rst_n || awaiting_reset_q)
                                         !(write_valid && read_valid && write_slot == read_slot));

endmodule
