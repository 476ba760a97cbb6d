module apb_if (
  input  logic clk,
  input  logic rst_n,
  input  logic core_reset_n,

  input  logic [15:0] paddr,
  input  logic psel,
  input  logic penable,
  input  logic pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic pready,
  output logic pslverr,

  output logic request,
  output logic [15:2] request_address,
  output logic request_write,
  output logic [31:0] request_data,
  input  logic acknowledge,
  input  logic [31:0] response_data,
  input  logic response_error
);

  logic acknowledge_seen;
  logic request_q;
  logic ready_q;
  logic error_q;
  logic [31:0] read_data_q;
  logic [15:2] address_q;
  logic write_q;
  logic [31:0] write_data_q;

  sync_2ff u_acknowledge_sync (
    .clk(clk),
    .d(acknowledge),
    .q(acknowledge_seen)
  );

  // four-phase handshake, pclk half
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_q <= 1'b0;
      ready_q <= 1'b0;
      error_q <= 1'b0;
      read_data_q <= '0;
    end else if (!core_reset_n) begin
      // the core is in reset, so every access completes at once with an error
      request_q <= 1'b0;
      ready_q <= psel && !ready_q;
      error_q <= 1'b1;
      read_data_q <= '0;
    end else if (ready_q) begin
      ready_q <= 1'b0;
      error_q <= 1'b0;
    end else if (request_q) begin
      if (acknowledge_seen) begin
        request_q <= 1'b0;
        ready_q <= 1'b1;
        error_q <= response_error;
        read_data_q <= response_data;
      end
    end else if (psel && !acknowledge_seen) begin
      request_q <= 1'b1;
    end
  end

  // request fields, held while the request is raised
  always_ff @(posedge clk) begin
    if (!request_q && psel) begin
      address_q <= paddr[15:2];
      write_q <= pwrite;
      write_data_q <= pwdata;
    end
  end

  assign request = request_q;
  assign request_address = address_q;
  assign request_write = write_q;
  assign request_data = write_data_q;

  assign prdata = read_data_q;
  assign pready = ready_q;
  assign pslverr = error_q;

endmodule
