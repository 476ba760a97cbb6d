// A reset synchronizer that follows another: asserted at once by the raw reset, and released on the second edge
// after the reset that it follows has been released. Its asynchronous reset is the raw reset itself and not the
// output of the synchronizer that it follows, so it is cleared on every assertion of the raw reset, whatever state
// the other synchronizer holds.
module reset_follow (
  input  logic clk,
  input  logic reset_n,
  input  logic follow_n,
  output logic sync_reset_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= follow_n;
      stage2 <= stage1;
    end
  end

  assign sync_reset_n = stage2;

endmodule
