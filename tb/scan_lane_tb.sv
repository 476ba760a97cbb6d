module scan_lane_tb;

  import dse_pkg::*;

  /* verilator lint_off ZERODLY */

  localparam int MEMORY_BEATS = 65536;
  localparam int MAX_SEGMENTS = 4096;
  localparam int MAX_TABLE_WORDS = 4096;
  localparam int MAX_RECORDS = 1 << 20;
  localparam int WINDOW_LINES = 2048;
  localparam int FILL_CREDITS = 12;
  localparam int RESTORE_DELAY = 8;
  localparam int LATE_BEATS = 4;
  localparam int LEAVE_IDLE_CYCLES = 4;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  logic cmd_valid = 1'b0;
  logic cmd_ready;
  logic [3:0] cmd_op = '0;
  logic [63:0] cmd_data = '0;

  logic fill_valid = 1'b0;
  logic fill_window = 1'b0;
  logic [127:0] fill_data = '0;
  logic fill_credit;

  logic hit_valid;
  logic hit_ready = 1'b0;
  logic hit_end;
  logic [63:0] hit_data;

  logic stat_idle;
  logic stat_error;
  logic [3:0] stat_code;

  scan_lane dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_op(cmd_op),
    .cmd_data(cmd_data),
    .fill_valid(fill_valid),
    .fill_window(fill_window),
    .fill_data(fill_data),
    .fill_credit(fill_credit),
    .hit_valid(hit_valid),
    .hit_ready(hit_ready),
    .hit_end(hit_end),
    .hit_data(hit_data),
    .stat_idle(stat_idle),
    .stat_error(stat_error),
    .stat_code(stat_code)
  );

  // run settings
  string case_name = "small";
  real clk_period_ns = 1.176;
  int seed = 1;
  int first_segment = 0;
  int segment_limit = MAX_SEGMENTS;
  int fill_gap = 20;
  int command_gap = 10;
  int hit_stall = 30;
  int reset_segment = -1;

  // the case
  logic [255:0] mem [0:MEMORY_BEATS-1];
  logic [63:0] params [0:8];
  logic [47:0] memory_base = '0;
  logic [63:0] ends [0:MAX_SEGMENTS-1];
  logic [79:0] tables [0:MAX_TABLE_WORDS-1];
  logic [63:0] expected [0:MAX_RECORDS-1];
  int segment_count = 0;
  int table_count = 0;
  int record_count = 0;
  int last_segment = 0;
  int window_segments = 0;

  logic [47:0] start_bit [0:MAX_SEGMENTS-1];
  logic [47:0] end_address [0:MAX_SEGMENTS-1];
  logic [47:0] window_address [0:MAX_SEGMENTS-1];
  logic [47:0] offset [0:MAX_SEGMENTS-1];
  logic [31:0] length [0:MAX_SEGMENTS-1];
  logic [7:0] tag [0:MAX_SEGMENTS-1];
  logic has_window [0:MAX_SEGMENTS-1];
  logic member_start [0:MAX_SEGMENTS-1];
  int record_first [0:MAX_SEGMENTS-1];
  int record_end [0:MAX_SEGMENTS-1];

  int errors = 0;
  longint cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  task automatic fail(input string message);
    errors++;
    if (errors <= 30)
      $display("BENCH FAIL %s (cycle %0d)", message, cycle);
    if (errors == 200) begin
      $display("BENCH FAIL too many errors");
      $finish;
    end
  endtask

  // command link
  logic [67:0] command_queue [$];
  logic command_ready_q = 1'b0;
  int busy_descriptors = 0;
  int leave_idle_count = 0;

  always @(posedge clk) begin
    logic [67:0] command;
    command_ready_q <= cmd_ready;
    cmd_valid <= 1'b0;
    cmd_op <= 4'($urandom);
    cmd_data <= {$urandom, $urandom};
    if (rst_n && command_ready_q && command_queue.size() != 0 && $urandom_range(99, 0) >= command_gap) begin
      command = command_queue.pop_front();
      cmd_valid <= 1'b1;
      cmd_op <= command[67:64];
      cmd_data <= command[63:0];
    end
  end

  // a descriptor word that meets a busy lane waits in its queue
  always @(posedge clk) begin
    if (rst_n && cmd_valid && (cmd_op == CMD_DESC_A || cmd_op == CMD_DESC_C) && !stat_idle)
      busy_descriptors++;
    if (rst_n && cmd_valid && cmd_op == CMD_DESC_B) begin
      leave_idle_count = 1;
    end else if (leave_idle_count != 0) begin
      if (!stat_idle) begin
        leave_idle_count = 0;
      end else if (leave_idle_count == LEAVE_IDLE_CYCLES) begin
        fail($sformatf("lane still idle %0d cycles after DESC_B", LEAVE_IDLE_CYCLES));
        leave_idle_count = 0;
      end else begin
        leave_idle_count++;
      end
    end
  end

  // fill link
  logic [128:0] fill_queue [$];
  int data_lines_sent = 0;
  int credits_returned = 0;
  int window_gaps = 0;

  always @(posedge clk) begin
    logic [128:0] line;
    logic gap_window;
    gap_window = 1'($urandom);
    fill_valid <= 1'b0;
    fill_window <= gap_window;
    fill_data <= {$urandom, $urandom, $urandom, $urandom};
    if (rst_n && fill_queue.size() != 0) begin
      line = fill_queue[0];
      if ($urandom_range(99, 0) < fill_gap) begin
        if (line[128] && gap_window)
          window_gaps++;
      end else if (line[128] || data_lines_sent - credits_returned < FILL_CREDITS) begin
        void'(fill_queue.pop_front());
        fill_valid <= 1'b1;
        fill_window <= line[128];
        fill_data <= line[127:0];
        if (!line[128])
          data_lines_sent++;
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n && fill_credit) begin
      credits_returned++;
      if (credits_returned > data_lines_sent)
        fail($sformatf("credit %0d returned for %0d data lines sent", credits_returned, data_lines_sent));
    end
  end

  // hit link
  int hold_left = 0;
  int late_beats = 0;
  int record_pointer = 0;
  int records_received = 0;
  int markers_received = 0;
  int current = 0;

  always @(posedge clk) begin
    if (rst_n && hit_valid) begin
      if (!hit_ready)
        late_beats++;
      if (late_beats > LATE_BEATS)
        fail($sformatf("%0d hit beats after hit_ready fell", late_beats));
      current = first_segment + markers_received;
      if (current > last_segment) begin
        fail($sformatf("hit beat %h after the last segment", hit_data));
      end else if (hit_end) begin
        if (record_pointer != record_end[current])
          fail($sformatf("segment %0d (tag %h) ends after %0d records, expected %0d", current, tag[current],
                         record_pointer - record_first[current], record_end[current] - record_first[current]));
        if (hit_data[3:0] != ends[current][11:8])
          fail($sformatf("segment %0d (tag %h) ends with code %0d, expected %0d", current, tag[current],
                         hit_data[3:0], ends[current][11:8]));
        if (ends[current][11:8] == END_OK ? hit_data[63:32] != length[current] : hit_data[63:32] > length[current])
          fail($sformatf("segment %0d (tag %h) ends with %0d bytes produced, length %0d, code %0d", current,
                         tag[current], hit_data[63:32], length[current], ends[current][11:8]));
        record_pointer = record_end[current];
        markers_received++;
      end else begin
        if (record_pointer >= record_end[current])
          fail($sformatf("segment %0d (tag %h): extra record %h", current, tag[current], hit_data));
        else if (hit_data != expected[record_pointer])
          fail($sformatf("segment %0d: record %0d is %h, expected %h (offset %h state %h tag %h)", current,
                         record_pointer - record_first[current], hit_data, expected[record_pointer],
                         expected[record_pointer][63:16], expected[record_pointer][15:8], expected[record_pointer][7:0]));
        record_pointer++;
        records_received++;
      end
    end
    if (hit_ready)
      late_beats = 0;

    // random stalls and an occasional long hold, in which the dfa must stall
    if (hold_left > 0) begin
      hold_left--;
      hit_ready <= 1'b0;
    end else if ($urandom_range(1999, 0) == 0) begin
      hold_left = $urandom_range(600, 100);
      hit_ready <= 1'b0;
    end else begin
      hit_ready <= rst_n && ($urandom_range(99, 0) >= hit_stall);
    end
  end

  // case files
  task automatic load_case();
    string folder;
    logic [255:0] descriptor;
    logic [47:0] ring_base;
    int pointer;

    for (int i = 0; i < 9; i++)
      params[i] = '0;
    for (int i = 0; i < MEMORY_BEATS; i++)
      mem[i] = '0;
    folder = {"tests/cases/", case_name, "/"};
    $readmemh({folder, "params.hex"}, params);
    $readmemh({folder, "ends.hex"}, ends);
    $readmemh({folder, "tables.hex"}, tables);
    $readmemh({folder, "mem.hex"}, mem);
    ring_base = params[0][47:0];
    memory_base = params[8][47:0];
    segment_count = int'(params[1]);
    table_count = int'(params[2]);
    record_count = int'(params[3]);
    if (record_count > 0)
      $readmemh({folder, "hits.hex"}, expected);
    if (segment_count < 1 || segment_count > MAX_SEGMENTS || table_count > MAX_TABLE_WORDS || record_count > MAX_RECORDS)
      fail($sformatf("case %s has %0d segments, %0d table words and %0d records", case_name, segment_count,
                     table_count, record_count));
    if (longint'(params[7]) > longint'(NUM_CLASSES))
      fail($sformatf("case %s needs %0d byte classes, the design has %0d", case_name, params[7], NUM_CLASSES));

    // records of each segment follow in descriptor order
    pointer = 0;
    for (int k = 0; k < segment_count; k++) begin
      descriptor = mem[int'((ring_base - memory_base) / 32) + k];
      start_bit[k] = descriptor[47:0];
      end_address[k] = descriptor[95:48];
      window_address[k] = descriptor[143:96];
      offset[k] = descriptor[191:144];
      length[k] = descriptor[223:192];
      tag[k] = descriptor[231:224];
      has_window[k] = descriptor[232];
      member_start[k] = descriptor[233];
      if (tag[k] != ends[k][7:0] || length[k] != ends[k][63:32])
        fail($sformatf("case %s segment %0d: descriptor tag %h length %0d, ends.hex %h", case_name, k, tag[k],
                       length[k], ends[k]));
      record_first[k] = pointer;
      while (pointer < record_count && expected[pointer][7:0] == tag[k] && expected[pointer][63:16] >= offset[k]
             && expected[pointer][63:16] < offset[k] + 48'(length[k]))
        pointer++;
      record_end[k] = pointer;
    end
    if (pointer != record_count)
      fail($sformatf("records of case %s do not follow its segments from record %0d on", case_name, pointer));

    if (first_segment < 0 || first_segment >= segment_count)
      fail($sformatf("first segment %0d of %0d", first_segment, segment_count));
    last_segment = (segment_limit > segment_count - first_segment) ? segment_count - 1
                                                                   : first_segment + segment_limit - 1;
    for (int k = first_segment; k <= last_segment; k++)
      window_segments += int'(has_window[k]);
    $display("case %s: segments %0d to %0d of %0d, %0d records, %0d table words", case_name, first_segment,
             last_segment, segment_count, record_end[last_segment] - record_first[first_segment], table_count);
  endtask

  task automatic send(input logic [3:0] op, input logic [63:0] data);
    command_queue.push_back({op, data});
  endtask

  task automatic wait_commands_sent();
    while (command_queue.size() != 0)
      @(posedge clk);
  endtask

  task automatic load_tables();
    logic [11:0] next_address;
    next_address = '0;
    for (int i = 0; i < table_count; i++) begin
      if (i == 0 || tables[i][75:64] != next_address)
        send(CMD_TABLE_ADDR, {52'd0, tables[i][75:64]});
      send(CMD_TABLE_DATA, tables[i][63:0]);
      next_address = {tables[i][75:74], tables[i][73:64] + 10'd1};
    end
    wait_commands_sent();
    repeat (8) @(posedge clk);
  endtask

  task automatic send_descriptor(input int k);
    logic [31:0] lines;
    lines = 32'((end_address[k] - 48'd1) >> 4) - 32'(start_bit[k] >> 8) * 2 + 32'd1;
    send(CMD_DESC_A, {16'd0, offset[k]});
    send(CMD_DESC_C, {28'd0, end_address[k][3:0], lines});
  endtask

  task automatic start_segment(input int k);
    send(CMD_DESC_B, {length[k], tag[k], 6'd0, member_start[k], has_window[k], 8'd0, start_bit[k][7:0]});
  endtask

  // window lines, then compressed data in chunks of two beats up to the chunk that holds end_address - 1
  task automatic feed_segment(input int k);
    int window_beat;
    int first_beat;
    int final_beat;
    window_beat = int'((window_address[k] - memory_base) >> 5);
    first_beat = int'((start_bit[k] >> 8) - (memory_base >> 5));
    final_beat = int'((end_address[k] - 48'd1 - memory_base) >> 5);
    repeat (RESTORE_DELAY + 2 + $urandom_range(8, 0)) @(posedge clk);
    if (has_window[k]) begin
      for (int line = 0; line < WINDOW_LINES; line++)
        fill_queue.push_back({1'b1, mem[window_beat + line / 2][128 * (line % 2) +: 128]});
    end
    for (int beat = first_beat; beat <= final_beat; beat += 2) begin
      for (int line = 0; line < 4; line++)
        fill_queue.push_back({1'b0, mem[beat + line / 2][128 * (line % 2) +: 128]});
    end
    while (fill_queue.size() != 0)
      @(posedge clk);
  endtask

  // the next segment's DESC_A and DESC_C while this one runs
  task automatic send_ahead(input int k);
    for (int wait_cycles = 0; wait_cycles < 16 && stat_idle; wait_cycles++)
      @(posedge clk);
    repeat ($urandom_range(63, 0)) @(posedge clk);
    send_descriptor(k);
  endtask

  task automatic wait_idle(input string what);
    for (int attempt = 0; attempt < 256; attempt++) begin
      if (stat_idle)
        return;
      @(posedge clk);
    end
    fail($sformatf("lane not idle %s", what));
  endtask

  task automatic check_status(input int k);
    if (stat_code != ends[k][11:8] || stat_error != (ends[k][11:8] != END_OK))
      fail($sformatf("stat_code %0d stat_error %b after segment %0d (tag %h), expected code %0d", stat_code,
                     stat_error, k, tag[k], ends[k][11:8]));
  endtask

  // the sender, the fill link and the sink forget everything in flight
  task automatic core_reset(input string when);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (10) @(posedge clk);
    command_queue.delete();
    fill_queue.delete();
    data_lines_sent = 0;
    credits_returned = 0;
    busy_descriptors = 0;
    leave_idle_count = 0;
    record_pointer = record_first[first_segment];
    records_received = 0;
    markers_received = 0;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    if (!stat_idle || stat_error || stat_code != END_OK || hit_valid || fill_credit)
      fail($sformatf("after reset %s: stat_idle %b stat_error %b stat_code %0d hit_valid %b fill_credit %b", when,
                     stat_idle, stat_error, stat_code, hit_valid, fill_credit));
  endtask

  task automatic run_segments();
    send_descriptor(first_segment);
    for (int k = first_segment; k <= last_segment; k++) begin
      wait_commands_sent();
      while (data_lines_sent != credits_returned)
        @(posedge clk);
      wait_idle($sformatf("before segment %0d", k));
      start_segment(k);
      wait_commands_sent();
      fork
        feed_segment(k);
        if (k < last_segment)
          send_ahead(k + 1);
      join
      while (markers_received != k - first_segment + 1)
        @(posedge clk);
      wait_idle($sformatf("after the end marker of segment %0d", k));
      check_status(k);
    end
    while (data_lines_sent != credits_returned)
      @(posedge clk);
    repeat (64) @(posedge clk);
  endtask

  initial begin
    int limit_us;
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("first=%d", first_segment));
    void'($value$plusargs("segments=%d", segment_limit));
    void'($value$plusargs("fill_gap=%d", fill_gap));
    void'($value$plusargs("cmd_gap=%d", command_gap));
    void'($value$plusargs("hit_stall=%d", hit_stall));
    void'($value$plusargs("reset_segment=%d", reset_segment));
    void'($urandom(seed));

    limit_us = 400;
    void'($value$plusargs("timeout_us=%d", limit_us));
    fork
      begin
        #(1000.0 * limit_us);
        $display("BENCH FAIL watchdog: no verdict after %0d us, %0d end markers", limit_us, markers_received);
        $finish;
      end
    join_none

    load_case();
    $display("case %s, clk %0.3f ns, fill gaps %0d%%, command gaps %0d%%, hit stall %0d%%, seed %0d", case_name,
             clk_period_ns, fill_gap, command_gap, hit_stall, seed);

    // asserted before the first clock edge, so no edge meets the random start state
    #(0.1);
    rst_n = 1'b0;
    core_reset("at power-up");
    load_tables();

    // a reset in mid-segment, after which the tables must still hold
    if (reset_segment >= first_segment && reset_segment <= last_segment) begin
      fork
        run_segments();
        begin
          while (markers_received != reset_segment - first_segment || stat_idle)
            @(posedge clk);
          repeat ($urandom_range(2500, 1)) @(posedge clk);
        end
      join_any
      disable fork;
      $display("core reset in segment %0d at cycle %0d, stat_code %0d", first_segment + markers_received, cycle,
               stat_code);
      core_reset("in mid-segment");
    end
    run_segments();

    if (records_received != record_end[last_segment] - record_first[first_segment])
      fail($sformatf("%0d records out, expected %0d", records_received,
                     record_end[last_segment] - record_first[first_segment]));
    if (last_segment - first_segment >= 2 && busy_descriptors < 4)
      fail($sformatf("only %0d descriptor words met a busy lane", busy_descriptors));
    if (fill_gap > 0 && window_segments > 0 && window_gaps == 0)
      fail("no gap with fill_window high in a restore");
    $display("%s: %0d errors, %0d segments, %0d records, %0d descriptor words queued, %0d window gaps with fill_window, %0d cycles",
             case_name, errors, markers_received, records_received, busy_descriptors, window_gaps, cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
