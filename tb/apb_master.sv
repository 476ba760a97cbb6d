module apb_master (
  input  logic apb_pclk,
  input  logic apb_presetn,
  output logic [15:0] apb_paddr,
  output logic apb_psel,
  output logic apb_penable,
  output logic apb_pwrite,
  output logic [31:0] apb_pwdata,
  input  logic [31:0] apb_prdata,
  input  logic apb_pready,
  input  logic apb_pslverr
);

  localparam int HANG_CYCLES = 2000;

  int errors = 0;
  longint edges = 0;
  realtime last_done_time = -1.0;

  // outcome of the last access
  logic [31:0] read_data = '0;
  logic slave_error = 1'b0;
  logic abandoned = 1'b0;
  longint setup_edge = 0;
  longint done_edge = 0;
  realtime done_time = 0.0;

  initial begin
    apb_paddr = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_pwdata = '0;
  end

  always @(posedge apb_pclk)
    edges <= edges + 1;

  // the master resets with apb_presetn and drops a pending access
  always @(negedge apb_presetn) begin
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  end

  // Outputs change just after a rising edge and inputs are sampled at the
  // falling edge before the next one, where they are settled, so no sample
  // depends on the order of processes within an edge.
  localparam real DRIVE_DELAY_NS = 0.1;

  // one access, in the first cycle that starts after the call; a call just
  // after the edge that completed the previous access follows it at once
  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] data);
    int waits;
    logic ready;
    read_data = '0;
    slave_error = 1'b0;
    abandoned = 1'b0;
    if ($realtime - last_done_time > DRIVE_DELAY_NS) begin
      if (apb_pclk)
        @(negedge apb_pclk);
      setup_edge = edges + 1;
      @(posedge apb_pclk);
      #(DRIVE_DELAY_NS);
    end else begin
      setup_edge = done_edge;
    end
    if (!apb_presetn) begin
      abandoned = 1'b1;
      return;
    end

    // setup
    apb_paddr = address;
    apb_pwrite = write;
    apb_pwdata = write ? data : '0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    @(posedge apb_pclk or negedge apb_presetn);
    if (!apb_presetn) begin
      abandoned = 1'b1;
      return;
    end

    // access
    #(DRIVE_DELAY_NS);
    if (apb_presetn)
      apb_penable = 1'b1;
    waits = 0;
    forever begin
      @(negedge apb_pclk or negedge apb_presetn);
      if (!apb_presetn) begin
        abandoned = 1'b1;
        return;
      end
      ready = apb_pready;
      read_data = apb_pwrite ? '0 : apb_prdata;
      slave_error = apb_pslverr;
      done_edge = edges + 1;
      @(posedge apb_pclk or negedge apb_presetn);
      if (!apb_presetn) begin
        abandoned = 1'b1;
        return;
      end
      if (ready) begin
        done_time = $realtime;
        #(DRIVE_DELAY_NS);
        last_done_time = $realtime;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        return;
      end
      waits++;
      if (waits == HANG_CYCLES) begin
        $display("BENCH FAIL apb access to %h hangs for %0d cycles at %0.3f ns", address, waits, $realtime);
        errors++;
        #(DRIVE_DELAY_NS);
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        abandoned = 1'b1;
        return;
      end
    end
  endtask

endmodule
