module reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic sync_reset_n
);

  logic stage1;
  logic stage2;

  // asserted at once, released on the second edge
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  assign sync_reset_n = stage2;

endmodule
