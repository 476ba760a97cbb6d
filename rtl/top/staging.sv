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
  logic [3:0][7:0] read_enable_q;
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

  // The macro select of each slot is held as one enable for each of its macros, one-hot, and in four copies, one
  // for each 64-bit quarter of the read data. A single two-bit select drove the 256 multiplexers of its slot through
  // a chain of 14 repair buffers, 596 ps at SS, on the worst setup path of run slice-signoff-5, and four copies of it
  // still drove their quarters through chains of 8 (452 ps at placement). An enable reaches only the gates of its
  // own macro's quarter, whose read pins lie within about 10 um of each other on the macro's edge. The copies are
  // kept apart from synthesis. After reset each slot reads its first macro, as the two-bit select did.
  for (genvar quarter = 0; quarter < 4; quarter++) begin : g_select_copy
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_enable_q[quarter] <= 8'h11;
      end else begin
        for (int s = 0; s < 2; s++) begin
          if (read_valid && read_slot == 1'(s)) begin
            read_enable_q[quarter][4 * s +: 4] <= 4'b0001 << read_beat[9:8];
          end
        end
      end
    end
  end

  // one AND-OR per quarter of each slot, written out by generate so that every simulator reads it
  for (genvar s = 0; s < 2; s++) begin : g_read_slot
    for (genvar quarter = 0; quarter < 4; quarter++) begin : g_read_quarter
      assign read_data[s][64 * quarter +: 64] =
        (macro_data[4 * s + 0][64 * quarter +: 64] & {64{read_enable_q[quarter][4 * s + 0]}})
        | (macro_data[4 * s + 1][64 * quarter +: 64] & {64{read_enable_q[quarter][4 * s + 1]}})
        | (macro_data[4 * s + 2][64 * quarter +: 64] & {64{read_enable_q[quarter][4 * s + 2]}})
        | (macro_data[4 * s + 3][64 * quarter +: 64] & {64{read_enable_q[quarter][4 * s + 3]}});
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

  // each slot reads exactly one of its macros, and the copies agree
  for (genvar quarter = 0; quarter < 4; quarter++) begin : g_select_check
    for (genvar s = 0; s < 2; s++) begin : g_slot
      read_enable_one_hot: assert property (@(posedge clk) disable iff (!rst_n || awaiting_reset_q)
                                            $onehot(read_enable_q[quarter][4 * s +: 4]));
    end
    read_enable_copies_agree: assert property (@(posedge clk) disable iff (!rst_n || awaiting_reset_q)
                                               read_enable_q[quarter] == read_enable_q[0]);
  end

endmodule
