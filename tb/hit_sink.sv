module hit_sink (
  input  logic clk,
  input  logic rst_n,
  input  logic [63:0] hit_tdata,
  input  logic hit_tlast,
  input  logic hit_tvalid,
  output logic hit_tready
);

  localparam int MAX_RECORDS = 1 << 20;

  logic [63:0] expected [0:MAX_RECORDS-1];
  longint arrival [0:MAX_RECORDS-1];

  // settings from the bench
  logic armed = 1'b0;
  int expected_count = 0;
  int stall_percent = 0;
  logic hold = 1'b0;

  // observations for the bench
  int errors = 0;
  int received = 0;
  longint cycle = 0;

  logic offered = 1'b0;
  logic [63:0] offered_data = '0;
  logic offered_last = 1'b0;
  logic ready_q = 1'b0;

  assign hit_tready = ready_q;

  task automatic load(input string path, input int count);
    for (int i = 0; i < MAX_RECORDS; i++) begin
      expected[i] = '0;
      arrival[i] = 0;
    end
    if (count > 0)
      $readmemh(path, expected);
    expected_count = count;
  endtask

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("BENCH FAIL sink: %s at cycle %0d", message, cycle);
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      received = 0;
      offered = 1'b0;
      ready_q <= 1'b0;
    end else if (armed) begin
      // a record offered and not taken must stay as it was
      if (offered && (!hit_tvalid || hit_tdata != offered_data || hit_tlast != offered_last))
        fail($sformatf("record %h withdrawn or changed before it was taken", offered_data));
      offered = hit_tvalid && !hit_tready;
      offered_data = hit_tdata;
      offered_last = hit_tlast;

      if (hit_tvalid && hit_tready) begin
        if (!hit_tlast)
          fail($sformatf("record %0d (%h) without hit_tlast", received, hit_tdata));
        if (received >= expected_count)
          fail($sformatf("extra record %h after all %0d expected", hit_tdata, expected_count));
        else if (hit_tdata != expected[received])
          fail($sformatf("record %0d is %h, expected %h (offset %h state %h tag %h)", received, hit_tdata,
                         expected[received], expected[received][63:16], expected[received][15:8], expected[received][7:0]));
        if (received < MAX_RECORDS)
          arrival[received] = cycle;
        received++;
      end

      ready_q <= !hold && ($urandom_range(99, 0) >= stall_percent);
    end
  end

endmodule
