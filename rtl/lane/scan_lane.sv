module scan_lane
  import dse_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out,

  input  logic cmd_valid,
  output logic cmd_ready,
  input  logic [3:0] cmd_op,
  input  logic [63:0] cmd_data,

  input  logic fill_valid,
  input  logic fill_window,
  input  logic [127:0] fill_data,
  output logic fill_credit,

  output logic hit_valid,
  input  logic hit_ready,
  output logic hit_end,
  output logic [63:0] hit_data,

  output logic stat_idle,
  output logic stat_error,
  output logic [3:0] stat_code
);

  // chains are stitched in the flow
  assign scan_out = '0;

endmodule
