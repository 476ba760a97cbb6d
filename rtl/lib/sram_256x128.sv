module sram_256x128 (
  input  logic clk,
  input  logic enable,
  input  logic write,
  input  logic [7:0] address,
  input  logic [128-1:0] write_data,
  output logic [128-1:0] read_data
);

  // read data follows the edge after enable; undefined after an edge without enable
  fakeram_256x128 u_macro (
    .clk(clk),
    .ce_in(enable),
    .we_in(write),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(read_data)
  );

endmodule
