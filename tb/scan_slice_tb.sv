module scan_slice_tb;

  import dse_pkg::*;

  // delays follow +period_ns and random phases
  /* verilator lint_off ZERODLY */

  // register map
  localparam logic [15:0] ID = 16'h000;
  localparam logic [15:0] CONTROL = 16'h004;
  localparam logic [15:0] STATUS = 16'h008;
  localparam logic [15:0] LANE_CODES = 16'h00C;
  localparam logic [15:0] DESC_BASE_LO = 16'h010;
  localparam logic [15:0] DESC_BASE_HI = 16'h014;
  localparam logic [15:0] DESC_ADD = 16'h018;
  localparam logic [15:0] SEG_DONE = 16'h01C;
  localparam logic [15:0] SEG_ERROR = 16'h020;
  localparam logic [15:0] LAST_END = 16'h024;
  localparam logic [15:0] TABLE_ADDR = 16'h040;
  localparam logic [15:0] TABLE_DATA_LO = 16'h044;
  localparam logic [15:0] TABLE_DATA_HI = 16'h048;
  localparam logic [31:0] ID_VALUE = 32'h5244_0001;

  // end code of a descriptor that the top refuses
  localparam logic [3:0] CODE_BAD_DESCRIPTOR = 4'd8;

  localparam int MAX_SEGMENTS = 4096;
  localparam int MAX_TABLE_WORDS = 4096;

  // 8 cycles of apb_pclk, the slower clock
  localparam real MIN_RESET_NS = 80.0;
  localparam real PCLK_HALF_NS = 5.0;

  // Pace allowance, in core cycles from a segment's first data request to the
  // poll that sees it in SEG_DONE: the first data chunk at the source's latency
  // (64), a replay of 256 window bytes, a member header (64), two block headers
  // (640 each: up to 316 code lengths at one per cycle and as many cycles again
  // for the symbol lists), and the end marker, merge, the SEG_DONE crossing into
  // apb_pclk and one poll (128).
  localparam longint PACE_ALLOWANCE = 64 + 256 + 64 + 2 * 640 + 128;

  // Within one block the records of the only running lane leave at the DFA's
  // rate, so from the first record to the last the cycles may exceed the bytes
  // only by the reorder queueing at one record per two cycles and the egress
  // stations (64).
  localparam longint RECORD_PACE_ALLOWANCE = 64;

  localparam real MIN_SLICE_BYTES_PER_CYCLE = 3.0;

  // One descriptor at a time, a segment must be counted in SEG_DONE within
  // this many cycles of its DESC_ADD, plus two per byte of its length.
  localparam longint SEGMENT_WAIT_CYCLES = 50000;

  // cycles for every lane to end its segment with the egress held, in
  // reorder_room
  localparam longint ROOM_WAIT_CYCLES = 20000;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic apb_pclk = 1'b0;
  logic apb_presetn = 1'b1;
  logic scan_en = 1'b0;
  logic [35:0] scan_in = '0;
  logic [35:0] scan_out;

  logic [255:0] in_tdata;
  logic in_tlast;
  logic in_tvalid;
  logic in_tready;
  logic [63:0] req_tdata;
  logic req_tvalid;
  logic req_tready;
  logic [63:0] hit_tdata;
  logic hit_tlast;
  logic hit_tvalid;
  logic hit_tready;

  logic [15:0] apb_paddr;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  scan_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .in_tdata(in_tdata),
    .in_tlast(in_tlast),
    .in_tvalid(in_tvalid),
    .in_tready(in_tready),
    .req_tdata(req_tdata),
    .req_tvalid(req_tvalid),
    .req_tready(req_tready),
    .hit_tdata(hit_tdata),
    .hit_tlast(hit_tlast),
    .hit_tvalid(hit_tvalid),
    .hit_tready(hit_tready),
    .apb_pclk(apb_pclk),
    .apb_presetn(apb_presetn),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr)
  );

  fetch_source u_source (
    .clk(clk),
    .rst_n(rst_n),
    .req_tdata(req_tdata),
    .req_tvalid(req_tvalid),
    .req_tready(req_tready),
    .in_tdata(in_tdata),
    .in_tlast(in_tlast),
    .in_tvalid(in_tvalid),
    .in_tready(in_tready)
  );

  hit_sink u_sink (
    .clk(clk),
    .rst_n(rst_n),
    .hit_tdata(hit_tdata),
    .hit_tlast(hit_tlast),
    .hit_tvalid(hit_tvalid),
    .hit_tready(hit_tready)
  );

  apb_master u_apb (
    .apb_pclk(apb_pclk),
    .apb_presetn(apb_presetn),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr)
  );

  // run settings
  string test_name = "stream";
  string next_tests = "";
  string case_name = "small";
  real clk_period_ns = 1.176;
  int seed = 1;
  int serial_setting = 0;
  int serial = 0;
  logic rounds = 1'b0;
  int pace = 0;
  int latency = 64;
  int request_stall = 0;
  int hit_stall = 0;

  // the case
  logic [63:0] params [0:8];
  logic [63:0] ends [0:MAX_SEGMENTS-1];
  logic [79:0] tables [0:MAX_TABLE_WORDS-1];
  logic [47:0] ring_base = '0;
  int segment_count = 0;
  int table_count = 0;
  int record_count = 0;
  int error_segments = 0;
  int figure_start = 0;
  int record_end [0:MAX_SEGMENTS-1];
  int errors_through [0:MAX_SEGMENTS];
  logic records_assigned = 1'b0;

  int errors = 0;
  real test_start_ns = 0.0;
  logic monitor_armed = 1'b0;
  int release_edges = 2;

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(3.3);
    forever #(PCLK_HALF_NS) apb_pclk = ~apb_pclk;
  end

  // no stream transfer from the assertion of rst_n until the core leaves reset
  task automatic check_streams_closed(input string when);
    if (in_tready || req_tvalid || hit_tvalid)
      fail($sformatf("in_tready %b req_tvalid %b hit_tvalid %b %s", in_tready, req_tvalid, hit_tvalid, when));
  endtask

  always @(negedge rst_n) begin
    #(0.001);
    if (monitor_armed && !rst_n)
      check_streams_closed("just after rst_n fell");
  end

  always @(posedge clk) begin
    if (monitor_armed && (!rst_n || release_edges < 2))
      check_streams_closed(rst_n ? "within two edges of the release of rst_n" : "while rst_n is low");
    if (!rst_n)
      release_edges <= 0;
    else if (release_edges < 2)
      release_edges <= release_edges + 1;
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 30)
      $display("BENCH FAIL %s (at %0.3f ns, cycle %0d)", message, $realtime, u_source.cycle);
    if (errors == 200) begin
      $display("BENCH FAIL too many errors");
      $finish;
    end
  endtask

  task automatic finish_run();
    int total;
    total = errors + u_source.errors + u_sink.errors + u_apb.errors;
    $display("%s %s: %0d errors (bench %0d, source %0d, sink %0d, apb %0d), %0d records, %0d cycles",
             test_name, case_name, total, errors, u_source.errors, u_sink.errors, u_apb.errors, u_sink.received, u_source.cycle);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", total);
    $finish;
  endtask

  // register access
  task automatic apb_write(input logic [15:0] address, input logic [31:0] data);
    u_apb.access(1'b1, address, data);
    if (u_apb.abandoned)
      fail($sformatf("write %h to %h abandoned", data, address));
    else if (u_apb.slave_error)
      fail($sformatf("write %h to %h completes with pslverr", data, address));
  endtask

  task automatic apb_read(input logic [15:0] address, output logic [31:0] data);
    u_apb.access(1'b0, address, '0);
    data = u_apb.read_data;
    if (u_apb.abandoned)
      fail($sformatf("read of %h abandoned", address));
    else if (u_apb.slave_error)
      fail($sformatf("read of %h completes with pslverr", address));
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) != (value & mask))
      fail($sformatf("%s reads %h, expected %h (mask %h)", what, data, value, mask));
  endtask

  task automatic expect_slave_error(input logic write, input logic [15:0] address, input logic [31:0] data, input string what);
    u_apb.access(write, address, data);
    if (u_apb.abandoned || !u_apb.slave_error)
      fail($sformatf("%s completes without pslverr", what));
    else if (!write && u_apb.read_data != '0)
      fail($sformatf("%s reads %h with pslverr, expected zero", what, u_apb.read_data));
  endtask

  task automatic add_descriptors(input int count);
    u_source.descriptor_allowance += count;
    apb_write(DESC_ADD, count);
  endtask

  // the core is out of reset once ID reads without pslverr
  task automatic wait_core_ready();
    for (int attempt = 0; attempt < 64; attempt++) begin
      u_apb.access(1'b0, ID, '0);
      if (!u_apb.abandoned && !u_apb.slave_error) begin
        if (u_apb.read_data != ID_VALUE)
          fail($sformatf("ID reads %h", u_apb.read_data));
        return;
      end
    end
    fail("the core is not out of reset after 64 accesses");
  endtask

  task automatic wait_quiet();
    logic [31:0] status;
    for (int attempt = 0; attempt < 1000; attempt++) begin
      apb_read(STATUS, status);
      if (status[8]) begin
        if (status[3:0] != 4'hF)
          fail($sformatf("STATUS %h is quiet with a lane busy", status));
        return;
      end
    end
    fail("STATUS.quiet never set after run was cleared");
  endtask

  // lane error bits of STATUS follow LANE_CODES
  task automatic check_lane_status();
    logic [31:0] status;
    logic [31:0] codes;
    apb_read(LANE_CODES, codes);
    apb_read(STATUS, status);
    for (int lane = 0; lane < 4; lane++) begin
      if (status[4 + lane] != (codes[4 * lane +: 4] != 4'd0))
        fail($sformatf("STATUS %h lane %0d error bit against LANE_CODES %h", status, lane, codes));
    end
  endtask

  // case files
  task automatic load_case();
    string folder;
    logic [255:0] descriptor;
    int pointer;
    logic [7:0] tag;
    longint offset;
    longint length;
    logic [63:0] record;

    for (int i = 0; i < 9; i++)
      params[i] = '0;
    for (int i = 0; i < MAX_SEGMENTS; i++) begin
      ends[i] = '0;
      record_end[i] = 0;
      errors_through[i] = 0;
    end
    errors_through[MAX_SEGMENTS] = 0;
    for (int i = 0; i < MAX_TABLE_WORDS; i++)
      tables[i] = '0;

    folder = {"tests/cases/", case_name, "/"};
    $readmemh({folder, "params.hex"}, params);
    $readmemh({folder, "ends.hex"}, ends);
    $readmemh({folder, "tables.hex"}, tables);
    u_source.load({folder, "mem.hex"}, params[8][47:0]);
    ring_base = params[0][47:0];
    segment_count = int'(params[1]);
    table_count = int'(params[2]);
    record_count = int'(params[3]);
    error_segments = int'(params[4]);
    figure_start = int'(params[6]);
    u_sink.load({folder, "hits.hex"}, record_count);
    if (segment_count < 1 || segment_count > MAX_SEGMENTS || table_count > MAX_TABLE_WORDS)
      fail($sformatf("case %s has %0d segments and %0d table words", case_name, segment_count, table_count));
    if (longint'(params[7]) > longint'(NUM_CLASSES))
      fail($sformatf("case %s needs %0d byte classes, the design has %0d", case_name, params[7], NUM_CLASSES));

    // records of each segment, found by tag and offset range
    pointer = 0;
    for (int k = 0; k < segment_count; k++) begin
      descriptor = u_source.mem[int'((ring_base - params[8][47:0]) / 32) + k];
      tag = descriptor[231:224];
      offset = longint'(descriptor[191:144]);
      length = longint'(descriptor[223:192]);
      if (tag != ends[k][7:0] || length != longint'(ends[k][63:32]))
        fail($sformatf("case %s segment %0d: descriptor tag %h length %0d, ends.hex %h", case_name, k, tag, length, ends[k]));
      while (pointer < record_count) begin
        record = u_sink.expected[pointer];
        if (record[7:0] != tag || longint'(record[63:16]) < offset || longint'(record[63:16]) >= offset + length)
          break;
        pointer++;
      end
      record_end[k] = pointer;
      errors_through[k + 1] = errors_through[k] + ((ends[k][11:8] != 4'd0) ? 1 : 0);
    end
    records_assigned = (pointer == record_count);
    if (!records_assigned)
      $display("note: records of case %s do not follow its segments from record %0d on, per-segment record counts unchecked", case_name, pointer);
    if (errors_through[segment_count] != error_segments)
      fail($sformatf("case %s: ends.hex has %0d error segments, params.hex %0d", case_name, errors_through[segment_count], error_segments));
    $display("case %s: %0d segments, %0d bytes, %0d records, %0d table words", case_name, segment_count, params[5], record_count, table_count);
  endtask

  task automatic arm();
    monitor_armed = 1'b1;
    u_source.armed = 1'b1;
    u_sink.armed = 1'b1;
  endtask

  // asserted before the first clock edge, so no edge meets the random start state
  task automatic power_up_reset();
    #(0.01 + 0.001 * $urandom_range(400, 0));
    arm();
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    #(MIN_RESET_NS + 20.0);
    rst_n = 1'b1;
    apb_presetn = 1'b1;
    wait_core_ready();
  endtask

  task automatic load_tables_range(input int first, input int last);
    logic [11:0] next_address;
    logic [31:0] low;
    logic low_known;
    next_address = '0;
    low = '0;
    low_known = 1'b0;
    for (int i = first; i < last; i++) begin
      if (i == first || tables[i][75:64] != next_address)
        apb_write(TABLE_ADDR, {20'd0, tables[i][75:64]});
      if (!low_known || tables[i][31:0] != low)
        apb_write(TABLE_DATA_LO, tables[i][31:0]);
      apb_write(TABLE_DATA_HI, tables[i][63:32]);
      low = tables[i][31:0];
      low_known = 1'b1;
      next_address = {tables[i][75:74], tables[i][73:64] + 10'd1};
    end
  endtask

  task automatic load_tables();
    load_tables_range(0, table_count);
  endtask

  task automatic start_case();
    apb_write(DESC_BASE_LO, ring_base[31:0]);
    apb_write(DESC_BASE_HI, {16'd0, ring_base[47:32]});
    u_source.set_ring(ring_base);
    apb_write(CONTROL, 32'd1);
    if (serial == 0 && !rounds)
      add_descriptors(segment_count);
  endtask

  // all descriptors at once: poll SEG_DONE, check each new count
  task automatic wait_parallel();
    int done;
    logic [31:0] count;
    logic [31:0] again;
    logic [31:0] error_count;
    logic [31:0] last_end;
    longint stamp;
    longint start_cycle;
    longint end_cycle;
    longint bytes;
    real figure;

    done = 0;
    start_cycle = -1;
    end_cycle = -1;
    while (done < segment_count) begin
      apb_read(SEG_DONE, count);
      stamp = u_source.cycle;
      if (int'(count) != done) begin
        if (int'(count) < done || int'(count) > segment_count) begin
          fail($sformatf("SEG_DONE reads %0d after %0d of %0d segments", count, done, segment_count));
          return;
        end
        apb_read(SEG_ERROR, error_count);
        apb_read(LAST_END, last_end);
        apb_read(SEG_DONE, again);
        if (again == count) begin
          if (int'(error_count) != errors_through[count])
            fail($sformatf("SEG_ERROR %0d at SEG_DONE %0d, expected %0d", error_count, count, errors_through[count]));
          if (last_end[11:0] != ends[count - 1][11:0])
            fail($sformatf("LAST_END %h at SEG_DONE %0d, expected tag %h code %0d", last_end, count,
                           ends[count - 1][7:0], ends[count - 1][11:8]));
        end
        if (records_assigned && u_sink.received < record_end[count - 1])
          fail($sformatf("SEG_DONE %0d with %0d records out, expected at least %0d", count, u_sink.received, record_end[count - 1]));
        if (figure_start > 0 && done < figure_start && int'(count) >= figure_start)
          start_cycle = stamp;
        if (int'(count) == segment_count)
          end_cycle = stamp;
        done = int'(count);
      end
    end

    // steady state from the end of segment figure_start to the end of the last
    if (figure_start > 0 && figure_start < segment_count) begin
      bytes = 0;
      for (int k = figure_start; k < segment_count; k++)
        bytes += longint'(ends[k][63:32]);
      figure = real'(bytes) / real'(end_cycle - start_cycle);
      $display("steady state: %0d bytes of segments %0d to %0d in %0d cycles", bytes, figure_start + 1, segment_count, end_cycle - start_cycle);
      if (test_name == "workload") begin
        $display("FIGURE slice_bytes_per_cycle %0.3f", figure);
        if (figure < MIN_SLICE_BYTES_PER_CYCLE)
          fail($sformatf("slice_bytes_per_cycle %0.3f below %0.1f", figure, MIN_SLICE_BYTES_PER_CYCLE));
      end else begin
        $display("slice bytes per cycle %0.3f", figure);
      end
    end else if (test_name == "workload") begin
      fail($sformatf("case %s gives no steady-state window for the throughput figure", case_name));
    end
  endtask

  // one descriptor at a time: each end code and record count, and the pace
  task automatic wait_serial();
    logic [31:0] count;
    logic [31:0] error_count;
    logic [31:0] last_end;
    logic [31:0] codes;
    logic [31:0] codes_before;
    logic [3:0] code;
    longint stamp;
    longint length;
    longint cycles;
    int changed;
    logic found;
    int first;
    int last;
    longint span;
    logic refused;
    int window_requests;
    int data_requests;
    logic [31:0] status;
    longint added;

    apb_read(LANE_CODES, codes_before);
    for (int k = 0; k < segment_count; k++) begin
      refused = ends[k][11:8] == CODE_BAD_DESCRIPTOR;
      window_requests = u_source.window_requests;
      data_requests = u_source.data_requests;
      u_source.mark_data = 1'b1;
      length = longint'(ends[k][63:32]);
      add_descriptors(1);
      added = u_source.cycle;
      do begin
        apb_read(SEG_DONE, count);
        stamp = u_source.cycle;
        if (stamp - added > SEGMENT_WAIT_CYCLES + 2 * length) begin
          fail($sformatf("segment %0d (tag %h, %0d bytes) not counted %0d cycles after its DESC_ADD, SEG_DONE %0d",
                         k + 1, ends[k][7:0], length, stamp - added, count));
          return;
        end

        // no lane leaves idle for a refused descriptor
        if (refused) begin
          apb_read(STATUS, status);
          if (status[3:0] != 4'hF)
            fail($sformatf("STATUS %h while refused descriptor %0d is pending", status, k + 1));
        end
      end while (int'(count) == k);
      if (int'(count) != k + 1) begin
        fail($sformatf("SEG_DONE reads %0d, expected %0d", count, k + 1));
        return;
      end

      code = ends[k][11:8];
      apb_read(SEG_ERROR, error_count);
      if (int'(error_count) != errors_through[k + 1])
        fail($sformatf("SEG_ERROR %0d after segment %0d, expected %0d", error_count, k + 1, errors_through[k + 1]));
      apb_read(LAST_END, last_end);
      if (last_end[11:0] != ends[k][11:0])
        fail($sformatf("LAST_END %h after segment %0d, expected tag %h code %0d", last_end, k + 1, ends[k][7:0], code));

      if (refused && (u_source.window_requests != window_requests || u_source.data_requests != data_requests))
        fail($sformatf("%0d window and %0d data requests for refused descriptor %0d",
                       u_source.window_requests - window_requests, u_source.data_requests - data_requests, k + 1));

      // exactly one lane took the segment and holds its code, and none took a refused one
      apb_read(LANE_CODES, codes);
      changed = 0;
      found = 1'b0;
      for (int lane = 0; lane < 4; lane++) begin
        if (codes[4 * lane +: 4] != codes_before[4 * lane +: 4])
          changed++;
        if (codes[4 * lane +: 4] == code)
          found = 1'b1;
      end
      if (refused ? changed != 0 : !found || changed > 1)
        fail($sformatf("LANE_CODES %h after %h, segment %0d ended with code %0d", codes, codes_before, k + 1, code));
      codes_before = codes;
      check_lane_status();

      if (records_assigned && u_sink.received != record_end[k])
        fail($sformatf("%0d records out after segment %0d, expected %0d", u_sink.received, k + 1, record_end[k]));

      if (pace != 0) begin
        cycles = stamp - u_source.first_data_cycle;
        $display("segment %0d: %0d bytes in %0d cycles from its first data request, %0d over one byte per cycle",
                 k + 1, length, cycles, cycles - length);
        if (u_source.mark_data)
          fail($sformatf("segment %0d made no data request", k + 1));
        else if (cycles > length + PACE_ALLOWANCE)
          fail($sformatf("segment %0d takes %0d cycles for %0d bytes, allowance %0d", k + 1, cycles, length, PACE_ALLOWANCE));
      end

      // segments of one block each: first to last record at one byte per cycle
      if (pace >= 2 && records_assigned) begin
        first = (k == 0) ? 0 : record_end[k - 1];
        last = record_end[k] - 1;
        if (last > first) begin
          span = longint'(u_sink.expected[last][63:16]) - longint'(u_sink.expected[first][63:16]);
          cycles = u_sink.arrival[last] - u_sink.arrival[first];
          $display("segment %0d: records %0d to %0d span %0d bytes in %0d cycles", k + 1, first, last, span, cycles);
          if (cycles > span + RECORD_PACE_ALLOWANCE)
            fail($sformatf("segment %0d: records span %0d bytes in %0d cycles, allowance %0d", k + 1, span, cycles, RECORD_PACE_ALLOWANCE));
        end
      end
    end
  endtask

  // four descriptors at a time, each round on lanes 0 to 3 in order
  task automatic wait_rounds();
    logic [31:0] count;
    logic [31:0] error_count;
    logic [31:0] last_end;
    logic [31:0] codes;
    logic [15:0] expected;
    longint added;
    longint length;
    int last;

    if (segment_count % 4 != 0)
      fail($sformatf("case %s has %0d segments, not whole rounds of four", case_name, segment_count));
    for (int first = 0; first + 4 <= segment_count; first += 4) begin
      last = first + 3;
      length = 0;
      for (int k = first; k <= last; k++)
        length += longint'(ends[k][63:32]);
      add_descriptors(4);
      added = u_source.cycle;
      do begin
        apb_read(SEG_DONE, count);
        if (u_source.cycle - added > SEGMENT_WAIT_CYCLES + 2 * length) begin
          fail($sformatf("round of segments %0d to %0d not counted %0d cycles after its DESC_ADD, SEG_DONE %0d",
                         first + 1, last + 1, u_source.cycle - added, count));
          return;
        end
      end while (int'(count) <= last);
      if (int'(count) != last + 1) begin
        fail($sformatf("SEG_DONE reads %0d, expected %0d", count, last + 1));
        return;
      end

      apb_read(SEG_ERROR, error_count);
      if (int'(error_count) != errors_through[last + 1])
        fail($sformatf("SEG_ERROR %0d after segment %0d, expected %0d", error_count, last + 1, errors_through[last + 1]));
      apb_read(LAST_END, last_end);
      if (last_end[11:0] != ends[last][11:0])
        fail($sformatf("LAST_END %h after segment %0d, expected tag %h code %0d", last_end, last + 1, ends[last][7:0],
                       ends[last][11:8]));
      if (records_assigned && u_sink.received != record_end[last])
        fail($sformatf("%0d records out after segment %0d, expected %0d", u_sink.received, last + 1, record_end[last]));

      // each lane holds the code of its segment of the round
      expected = {ends[first + 3][11:8], ends[first + 2][11:8], ends[first + 1][11:8], ends[first][11:8]};
      apb_read(LANE_CODES, codes);
      if (codes[15:0] != expected)
        fail($sformatf("LANE_CODES %h after segments %0d to %0d, expected %h", codes, first + 1, last + 1, expected));
      check_lane_status();
    end
  endtask

  task automatic finish_case();
    repeat (200) @(posedge clk);
    if (u_sink.received != record_count)
      fail($sformatf("%0d records out, expected %0d", u_sink.received, record_count));
    expect_read(SEG_DONE, 32'hFFFF_FFFF, segment_count, "SEG_DONE at the end");
    expect_read(SEG_ERROR, 32'hFFFF_FFFF, error_segments, "SEG_ERROR at the end");
    expect_read(LAST_END, 32'h0000_0FFF, {20'd0, ends[segment_count - 1][11:0]}, "LAST_END at the end");
    expect_read(DESC_ADD, 32'hFFFF_FFFF, 32'd0, "DESC_ADD at the end");
    if (u_source.descriptor_requests != segment_count)
      fail($sformatf("%0d descriptor requests for %0d descriptors", u_source.descriptor_requests, segment_count));
    apb_write(CONTROL, 32'd0);
    wait_quiet();
    check_lane_status();
  endtask

  task automatic run_case();
    start_case();
    if (rounds)
      wait_rounds();
    else if (serial != 0)
      wait_serial();
    else
      wait_parallel();
    finish_case();
  endtask

  task automatic wait_until_realtime(input real moment);
    if (moment > $realtime)
      #(moment - $realtime);
  endtask

  // after a core reset every clk register is back at its reset value
  task automatic check_core_cleared(input string when);
    expect_read(CONTROL, 32'h0000_0001, 32'd0, {"CONTROL ", when});
    expect_read(DESC_ADD, 32'hFFFF_FFFF, 32'd0, {"DESC_ADD ", when});
    expect_read(SEG_DONE, 32'hFFFF_FFFF, 32'd0, {"SEG_DONE ", when});
    expect_read(SEG_ERROR, 32'hFFFF_FFFF, 32'd0, {"SEG_ERROR ", when});
    expect_read(LANE_CODES, 32'h0000_FFFF, 32'd0, {"LANE_CODES ", when});
    expect_read(STATUS, 32'h0000_00F0, 32'd0, {"STATUS lane errors ", when});
    wait_quiet();
    if (u_source.pending != 0)
      fail($sformatf("source still holds %0d requests %s", u_source.pending, when));
  endtask

  // an access that meets a core reset asserted at edge count edge_at of apb_pclk
  task automatic check_access_in_reset(input real asserted, input longint edge_at, input string what);
    longint after;
    if (u_apb.abandoned) begin
      fail($sformatf("%s abandoned in a core reset", what));
    end else if (u_apb.done_time > asserted) begin
      after = u_apb.done_edge - edge_at;
      if (after > 4)
        fail($sformatf("%s completes %0d apb_pclk cycles after the core reset, limit 4", what, after));
      // The core reset is seen in apb_pclk at the second edge, and a response
      // registered there is sampled at the third, so a normal completion is
      // still accepted up to the third edge.
      if (after > 3 && !u_apb.slave_error)
        fail($sformatf("%s completes without pslverr %0d apb_pclk cycles after the core reset", what, after));
    end
  endtask

  // first access after a reset: pslverr while the core is still seen in
  // reset, else a normal completion; it must not hang
  task automatic first_access(input logic write, input logic [15:0] address, input logic [31:0] data,
                              input logic core_kept, output logic taken);
    u_apb.access(write, address, data);
    taken = 1'b0;
    if (u_apb.abandoned)
      fail($sformatf("first access to %h after the reset abandoned", address));
    else if (u_apb.slave_error && core_kept)
      fail($sformatf("first access to %h after an APB reset alone completes with pslverr", address));
    else
      taken = !u_apb.slave_error;
  endtask

  task automatic core_reset_alone(input string when);
    real asserted;
    logic taken;
    asserted = $realtime;
    rst_n = 1'b0;

    // an access during the reset completes at once with pslverr
    repeat (3) @(posedge apb_pclk);
    u_apb.access(1'b0, SEG_DONE, '0);
    if (u_apb.abandoned || !u_apb.slave_error || u_apb.read_data != '0)
      fail($sformatf("read during a core reset %s: pslverr %b data %h", when, u_apb.slave_error, u_apb.read_data));
    else if (u_apb.done_edge != u_apb.setup_edge + 2)
      fail($sformatf("read during a core reset %s takes %0d cycles", when, u_apb.done_edge - u_apb.setup_edge));

    wait_until_realtime(asserted + MIN_RESET_NS);
    rst_n = 1'b1;
    first_access(1'b0, SEG_DONE, '0, 1'b0, taken);
    if (taken && u_apb.read_data != '0)
      fail($sformatf("SEG_DONE reads %0d just after a core reset %s", u_apb.read_data, when));
    wait_core_ready();
    check_core_cleared({"after a core reset ", when});
  endtask

  task automatic wait_for_source(input logic window, input string what, output logic seen);
    seen = 1'b0;
    for (int attempt = 0; attempt < 1000000; attempt++) begin
      @(posedge clk);
      if (window ? u_source.window_busy : u_source.data_busy) begin
        seen = 1'b1;
        return;
      end
    end
    fail($sformatf("no %s traffic in case %s", what, case_name));
  endtask

  // tests
  task automatic test_stream();
    power_up_reset();
    load_tables();
    run_case();
  endtask

  // the younger lanes fill their reorder buffers while the egress is held
  task automatic test_dense();
    longint held;
    logic filled;
    filled = 1'b0;
    for (int k = 1; k < 4 && k < segment_count; k++) begin
      if (records_assigned && record_end[k] - record_end[k - 1] > 256)
        filled = 1'b1;
    end
    if (!filled)
      fail($sformatf("case %s has no segment among the second to fourth with over 256 records", case_name));

    power_up_reset();
    load_tables();
    u_sink.hold = 1'b1;
    start_case();

    // hold until every request has stopped for 4096 cycles
    held = 0;
    while (held < 400000 && (u_source.pending != 0 || u_source.cycle - u_source.last_request_cycle < 4096 || held < 8192)) begin
      @(posedge clk);
      held++;
    end
    $display("egress held for %0d cycles, %0d data requests", held, u_source.data_requests);
    u_sink.hold = 1'b0;
    u_sink.stall_percent = (hit_stall > 0) ? hit_stall : 50;
    wait_parallel();
    finish_case();
  endtask

  // all descriptors at once, then one at a time after a core reset
  task automatic test_bad_descriptor();
    int refused;
    refused = 0;
    for (int k = 0; k < segment_count; k++)
      refused += int'(ends[k][11:8] == CODE_BAD_DESCRIPTOR);
    if (refused == 0 || ends[0][11:8] != CODE_BAD_DESCRIPTOR)
      fail($sformatf("case %s has %0d refused descriptors, and needs one first in the ring", case_name, refused));

    power_up_reset();
    load_tables();
    serial = 0;
    run_case();
    core_reset_alone("after all descriptors at once");
    serial = 1;
    run_case();
  endtask

  task automatic test_core_reset();
    logic seen;
    string traffic;
    power_up_reset();
    load_tables();
    for (int round = 0; round < 2; round++) begin
      traffic = (round == 0) ? "window" : "data";
      start_case();
      wait_for_source(round == 0, traffic, seen);
      if (!seen)
        return;
      #(0.001 * $urandom_range(999, 100));
      $display("core reset in mid-%s at cycle %0d", traffic, u_source.cycle);
      core_reset_alone({"in mid-", traffic});
      run_case();
    end
  endtask

  task automatic core_reset_in_access(input logic write, input logic [15:0] address, input logic [31:0] data,
                                      input int offset, input string what);
    real asserted;
    longint edge_at;
    logic taken;
    fork
      u_apb.access(write, address, data);
      begin
        wait (apb_psel);
        repeat (offset) @(posedge clk);
        #(0.001 * $urandom_range(999, 100));
        edge_at = u_apb.edges;
        asserted = $realtime;
        rst_n = 1'b0;
      end
    join
    wait_until_realtime(asserted + 0.5);
    check_access_in_reset(asserted, edge_at, what);
    wait_until_realtime(asserted + MIN_RESET_NS);
    rst_n = 1'b1;

    // a repeated write would show in CONTROL after the reset
    first_access(1'b0, CONTROL, '0, 1'b0, taken);
    if (taken && u_apb.read_data[0])
      fail($sformatf("CONTROL.run set just after a core reset during %s", what));
    wait_core_ready();
    check_core_cleared({"after a core reset during ", what});
  endtask

  task automatic apb_reset_alone(input int offset, output real asserted);
    wait (apb_psel);
    repeat (offset) @(posedge clk);
    #(0.001 * $urandom_range(999, 100));
    asserted = $realtime;
    apb_presetn = 1'b0;
  endtask

  task automatic test_apb_reset();
    int word;
    real asserted;
    logic taken;
    logic [11:0] address;

    power_up_reset();

    // apb reset during a table load
    word = table_count / 2 + $urandom_range(7, 0);
    load_tables_range(0, word);
    apb_write(TABLE_ADDR, {20'd0, tables[word][75:64]});
    apb_write(TABLE_DATA_LO, tables[word][31:0]);
    fork
      u_apb.access(1'b1, TABLE_DATA_HI, tables[word][63:32]);
      apb_reset_alone($urandom_range(12, 0), asserted);
    join
    wait_until_realtime(asserted + MIN_RESET_NS);
    apb_presetn = 1'b1;
    first_access(1'b0, TABLE_ADDR, '0, 1'b1, taken);
    address = u_apb.read_data[11:0];
    if (taken && (address[11:10] != tables[word][75:74]
                  || (address[9:0] != tables[word][73:64] && address[9:0] != tables[word][73:64] + 10'd1)))
      fail($sformatf("TABLE_ADDR reads %h after an APB reset during the write of word %h, expected that word or the next",
                     address, tables[word][75:64]));
    load_tables();
    run_case();

    // core reset alone during a write and during a read
    core_reset_in_access(1'b1, CONTROL, 32'd1, $urandom_range(16, 0), "a write");
    core_reset_in_access(1'b0, ID, '0, $urandom_range(16, 0), "a read");

    // apb reset alone in mid-traffic leaves the core running
    start_case();
    repeat (2000 + $urandom_range(2000, 0)) @(posedge clk);
    fork
      u_apb.access(1'b0, SEG_DONE, '0);
      apb_reset_alone($urandom_range(12, 0), asserted);
    join
    wait_until_realtime(asserted + MIN_RESET_NS);
    apb_presetn = 1'b1;
    first_access(1'b0, SEG_DONE, '0, 1'b1, taken);
    wait_parallel();
    finish_case();
  endtask

  task automatic both_resets(input string when);
    real asserted;
    logic taken;
    asserted = $realtime;
    arm();
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    wait_until_realtime(asserted + MIN_RESET_NS);
    rst_n = 1'b1;
    apb_presetn = 1'b1;
    first_access(1'b0, ID, '0, 1'b0, taken);
    if (taken && u_apb.read_data != ID_VALUE)
      fail($sformatf("ID reads %h in the first access after both resets %s", u_apb.read_data, when));
    wait_core_ready();
    check_core_cleared({"after both resets ", when});
  endtask

  task automatic test_reset_sweep();
    real setup_time;
    int span;
    logic seen;

    // random start, both resets asserted before the first clock edge
    #(0.01 + 0.001 * $urandom_range(400, 0));
    both_resets("from the start");

    // length of one access in clk cycles
    wait (!apb_psel);
    fork
      apb_write(CONTROL, 32'd0);
      begin
        wait (apb_psel);
        setup_time = $realtime;
      end
    join
    span = int'((u_apb.done_time - setup_time) / clk_period_ns) + 2;
    $display("one access spans %0d clk cycles", span);

    for (int offset = 0; offset <= span; offset++) begin
      core_reset_in_access(1'b1, CONTROL, 32'd1, offset, $sformatf("a write, %0d cycles in", offset));
      core_reset_in_access(1'b0, ID, '0, offset, $sformatf("a read, %0d cycles in", offset));
    end

    load_tables();
    run_case();

    // both resets in mid-data, then the case again on the kept tables
    start_case();
    wait_for_source(1'b0, "data", seen);
    if (!seen)
      return;
    #(0.001 * $urandom_range(999, 100));
    $display("both resets in mid-data at cycle %0d", u_source.cycle);
    both_resets("in mid-data");
    run_case();
  endtask

  task automatic test_table_busy();
    logic [31:0] status;
    logic [31:0] count;
    int accept;

    power_up_reset();
    load_tables();

    // registers
    expect_read(ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    expect_read(16'h003, 32'hFFFF_FFFF, ID_VALUE, "ID with paddr[1:0] set");
    apb_write(CONTROL, 32'd1);
    expect_read(CONTROL, 32'h0000_0001, 32'd1, "CONTROL");
    apb_write(CONTROL, 32'd0);
    expect_read(CONTROL, 32'h0000_0001, 32'd0, "CONTROL");
    apb_write(DESC_BASE_LO, 32'hFFFF_FFFF);
    expect_read(DESC_BASE_LO, 32'hFFFF_FFFF, 32'hFFFF_FFE0, "DESC_BASE_LO");
    apb_write(DESC_BASE_LO, 32'h1234_5678);
    expect_read(DESC_BASE_LO, 32'hFFFF_FFFF, 32'h1234_5660, "DESC_BASE_LO");
    apb_write(DESC_BASE_HI, 32'hFFFF_FFFF);
    expect_read(DESC_BASE_HI, 32'h0000_FFFF, 32'h0000_FFFF, "DESC_BASE_HI");
    apb_write(DESC_BASE_HI, 32'h0000_A5C3);
    expect_read(DESC_BASE_HI, 32'h0000_FFFF, 32'h0000_A5C3, "DESC_BASE_HI");
    apb_write(TABLE_ADDR, 32'h0000_0ABC);
    expect_read(TABLE_ADDR, 32'h0000_0FFF, 32'h0000_0ABC, "TABLE_ADDR");
    apb_write(TABLE_DATA_LO, 32'h5A5A_C3C3);
    expect_read(TABLE_DATA_LO, 32'hFFFF_FFFF, 32'h5A5A_C3C3, "TABLE_DATA_LO");
    expect_slave_error(1'b0, 16'h028, '0, "read of unlisted 0x028");
    expect_slave_error(1'b1, 16'h030, 32'hFFFF_FFFF, "write of unlisted 0x030");
    expect_slave_error(1'b0, 16'hFFFC, '0, "read of unlisted 0xFFFC");
    expect_read(STATUS, 32'h0000_010F, 32'h0000_010F, "STATUS when quiet");

    // DESC_ADD adds up while requests are held off
    apb_write(DESC_BASE_LO, ring_base[31:0]);
    apb_write(DESC_BASE_HI, {16'd0, ring_base[47:32]});
    u_source.set_ring(ring_base);
    u_source.hold = 1'b1;
    add_descriptors(1);
    apb_read(DESC_ADD, count);
    if (count > 1)
      fail($sformatf("DESC_ADD reads %0d after adding 1", count));
    add_descriptors(segment_count - 1);
    apb_read(DESC_ADD, count);
    if (int'(count) != segment_count && int'(count) != segment_count - 1)
      fail($sformatf("DESC_ADD reads %0d after adding %0d in all with requests held", count, segment_count));
    u_source.hold = 1'b0;

    // without run at most two descriptors are fetched
    repeat (4000) @(posedge clk);
    apb_read(DESC_ADD, count);
    if (u_source.descriptor_requests > 2 || int'(count) + u_source.descriptor_requests != segment_count)
      fail($sformatf("without run: %0d descriptor requests and DESC_ADD %0d for %0d descriptors",
                     u_source.descriptor_requests, count, segment_count));
    expect_read(STATUS, 32'h0000_010F, 32'h0000_010F, "STATUS with descriptors fetched and run clear");

    // table writes refused while run is set; accepting every state would show in the records
    apb_write(CONTROL, 32'd1);
    apb_write(TABLE_ADDR, 32'h0000_0800);
    apb_write(TABLE_DATA_LO, 32'hFFFF_FFFF);
    expect_slave_error(1'b1, TABLE_DATA_HI, 32'hFFFF_FFFF, "table write with run set");

    // and while a lane is busy with run clear
    status = 32'h0000_000F;
    for (int attempt = 0; attempt < 20000 && status[3:0] == 4'hF; attempt++)
      apb_read(STATUS, status);
    if (status[3:0] == 4'hF) begin
      fail("no lane left idle after run was set");
    end else begin
      apb_write(CONTROL, 32'd0);
      apb_read(STATUS, status);
      if (status[8] || status[3:0] == 4'hF)
        fail($sformatf("STATUS %h just after run cleared with a lane busy", status));
      else
        expect_slave_error(1'b1, TABLE_DATA_HI, 32'hFFFF_FFFF, "table write with a lane busy");
      apb_write(CONTROL, 32'd1);
    end
    wait_parallel();
    finish_case();

    // a table write while quiet is taken and moves the index on
    accept = -1;
    for (int i = 0; i < table_count; i++) begin
      if (tables[i][75:64] == 12'h800)
        accept = i;
    end
    if (accept >= 0) begin
      apb_write(TABLE_ADDR, 32'h0000_0800);
      apb_write(TABLE_DATA_LO, tables[accept][31:0]);
      apb_write(TABLE_DATA_HI, tables[accept][63:32]);
      expect_read(TABLE_ADDR, 32'h0000_0FFF, 32'h0000_0801, "TABLE_ADDR after one table write");
    end else begin
      fail($sformatf("case %s has no accepting-state word 0", case_name));
    end
  endtask

  // With the egress held from the start, every lane must end its segment of at
  // most 252 records and go idle, since its reorder buffer holds them and the
  // end marker.
  task automatic test_reorder_room();
    logic [31:0] status;
    logic [31:0] codes;
    logic [3:0] busy_seen;
    longint start_cycle;

    power_up_reset();
    load_tables();
    serial = 0;
    u_sink.hold = 1'b1;
    start_case();
    busy_seen = '0;
    start_cycle = u_source.cycle;
    do begin
      apb_read(STATUS, status);
      busy_seen |= ~status[3:0];
    end while ((busy_seen != 4'hF || status[3:0] != 4'hF) && u_source.cycle - start_cycle < ROOM_WAIT_CYCLES);
    $display("egress held: STATUS %h after %0d cycles, lanes seen busy %b", status, u_source.cycle - start_cycle, busy_seen);
    if (busy_seen != 4'hF)
      fail($sformatf("lanes seen busy %b, expected one segment in each lane", busy_seen));
    else if (status[3:0] != 4'hF)
      fail($sformatf("STATUS %h: lanes still busy %0d cycles after the start with the egress held", status, ROOM_WAIT_CYCLES));
    apb_read(LANE_CODES, codes);
    if (codes[15:0] != '0)
      fail($sformatf("LANE_CODES %h with the egress held", codes));
    if (u_sink.received != 0)
      fail($sformatf("%0d records out with the egress held", u_sink.received));

    // then every record in order
    u_sink.hold = 1'b0;
    wait_parallel();
    finish_case();
  endtask

  task automatic run_test();
    test_start_ns = $realtime;
    serial = serial_setting;
    rounds = 1'b0;
    case (test_name)
      "workload", "stream": test_stream();
      "serial": begin
        serial = 1;
        test_stream();
      end
      "rounds": begin
        rounds = 1'b1;
        test_stream();
      end
      "dense": test_dense();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "reset_sweep": test_reset_sweep();
      "table_busy": test_table_busy();
      "bad_descriptor": test_bad_descriptor();
      "reorder_room": test_reorder_room();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  // further tests of the run, each TEST or TEST:CASE, separated by commas
  task automatic run_further_tests();
    string item;
    int first;
    int colon;
    first = 0;
    for (int i = 0; i <= next_tests.len(); i++) begin
      if (i < next_tests.len() && next_tests[i] != ",")
        continue;
      item = next_tests.substr(first, i - 1);
      first = i + 1;
      colon = -1;
      for (int j = 0; j < item.len(); j++) begin
        if (item[j] == ":")
          colon = j;
      end
      test_name = (colon < 0) ? item : item.substr(0, colon - 1);
      if (colon >= 0)
        case_name = item.substr(colon + 1, item.len() - 1);
      $display("then test %s, case %s", test_name, case_name);
      if (colon >= 0)
        load_case();
      run_test();
    end
  endtask

  // main sequence
  initial begin
    int limit_us;
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("then=%s", next_tests));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("serial=%d", serial_setting));
    void'($value$plusargs("pace=%d", pace));
    void'($value$plusargs("latency=%d", latency));
    void'($value$plusargs("req_stall=%d", request_stall));
    void'($value$plusargs("hit_stall=%d", hit_stall));
    void'($urandom(seed));

    // watchdog, restarted by each test of the run
    limit_us = 500;
    void'($value$plusargs("timeout_us=%d", limit_us));
    fork
      forever begin
        #(1000.0);
        if ($realtime - test_start_ns > 1000.0 * limit_us) begin
          $display("BENCH FAIL watchdog: no verdict after %0d us in test %s", limit_us, test_name);
          $finish;
        end
      end
    join_none

    load_case();
    u_source.latency = latency;
    u_source.stall_percent = request_stall;
    u_sink.stall_percent = hit_stall;
    $display("test %s, case %s, clk %0.3f ns, latency %0d, request stall %0d%%, hit stall %0d%%, serial %0d, seed %0d",
             test_name, case_name, clk_period_ns, latency, request_stall, hit_stall, serial_setting, seed);

    run_test();

    // further tests start from their own power-up reset
    if (next_tests != "")
      run_further_tests();
    finish_run();
  end

endmodule
