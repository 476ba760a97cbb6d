module window (
  input  logic clk,

  input  logic restore_write,
  input  logic [10:0] restore_line,
  input  logic [127:0] restore_data,

  input  logic line_write,
  input  logic [10:0] line_write_line,
  input  logic [127:0] line_write_data,

  input  logic read_even,
  input  logic [10:0] read_even_line,
  input  logic read_odd,
  input  logic [10:0] read_odd_line,
  output logic read_conflict,
  output logic [127:0] even_data,
  output logic [127:0] odd_data
);

  // write port, restore first
  logic write_valid;
  logic [10:0] write_line;
  logic [127:0] write_data;

  assign write_valid = restore_write || line_write;
  assign write_line = restore_write ? restore_line : line_write_line;
  assign write_data = restore_write ? restore_data : line_write_data;

  // a write takes its bank, and a read of that bank waits a cycle
  assign read_conflict = write_valid && ((read_even && (read_even_line[2:0] == write_line[2:0])) || (read_odd && (read_odd_line[2:0] == write_line[2:0])));

  // banks, line L in bank L[2:0] at row L[10:3]
  logic [127:0] bank_data [8];

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    logic write_here;
    logic read_here;
    logic [7:0] read_row;
    logic [7:0] address;

    assign write_here = write_valid && (write_line[2:0] == 3'(bank));

    if (bank % 2 == 0) begin : g_even
      assign read_here = read_even && (read_even_line[2:0] == 3'(bank));
      assign read_row = read_even_line[10:3];
    end else begin : g_odd
      assign read_here = read_odd && (read_odd_line[2:0] == 3'(bank));
      assign read_row = read_odd_line[10:3];
    end

    assign address = write_here ? write_line[10:3] : read_row;

    sram_256x128 u_bank (
      .clk(clk),
      .enable(write_here || read_here),
      .write(write_here),
      .address(address),
      .write_data(write_data),
      .read_data(bank_data[bank])
    );
  end

  // read registers, one for even lines and one for odd lines
  logic [1:0] even_bank_q;
  logic [1:0] odd_bank_q;
  logic [127:0] even_data_q;
  logic [127:0] odd_data_q;

  always_ff @(posedge clk) begin
    even_bank_q <= read_even_line[2:1];
    odd_bank_q <= read_odd_line[2:1];
    even_data_q <= bank_data[{even_bank_q, 1'b0}];
    odd_data_q <= bank_data[{odd_bank_q, 1'b1}];
  end

  assign even_data = even_data_q;
  assign odd_data = odd_data_q;

endmodule
