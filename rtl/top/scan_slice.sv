module scan_slice
  import dse_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [35:0] scan_in,
  output logic [35:0] scan_out,

  input  logic [255:0] in_tdata,
  input  logic in_tlast,
  input  logic in_tvalid,
  output logic in_tready,

  output logic [63:0] req_tdata,
  output logic req_tvalid,
  input  logic req_tready,

  output logic [63:0] hit_tdata,
  output logic hit_tlast,
  output logic hit_tvalid,
  input  logic hit_tready,

  input  logic apb_pclk,
  input  logic apb_presetn,
  input  logic [15:0] apb_paddr,
  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr
);

  // chains are stitched in the flow
  assign scan_out = '0;

endmodule
