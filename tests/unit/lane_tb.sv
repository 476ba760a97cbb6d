`timescale 1ps/1ps

module lane_tb;

  localparam int PERIOD = 1176;
  localparam int CREDITS = 8;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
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

  always #(PERIOD / 2) clk = ~clk;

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

  // vectors
  logic [67:0] commands [0:16383];
  logic [127:0] windows [0:65535];
  logic [127:0] lines [0:65535];
  logic [64:0] expected [0:65535];
  string directory;

  typedef struct packed {
    int table_first;
    int table_count;
    int has_window;
    int member_start;
    longint offset;
    longint length;
    int tag;
    int skip;
    int line_limit;
    int window_first;
    int data_first;
    int data_count;
    int expect_first;
    int expect_count;
    int replay;
    int ready_mode;
    int measure;
    int early;
    int code;
  } segment_t;

  segment_t segments [0:255];
  int segment_count = 0;

  int failures = 0;
  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    failures++;
    $display("%0t ERROR %s", $time, message);
    if (failures > 20) begin
      $fatal(1, "lane_tb: too many errors");
    end
  endtask

  // command link, sent against the registered copy of ready
  logic [67:0] command_queue [0:4095];
  int command_head = 0;
  int command_tail = 0;
  logic [67:0] command;
  logic ready_seen = 1'b0;
  longint desc_b_cycle = -1;

  task automatic send_command(input logic [67:0] word);
    command_queue[command_tail % 4096] = word;
    command_tail++;
  endtask

  always @(posedge clk) begin
    ready_seen <= cmd_ready;
    if (ready_seen && (command_tail > command_head) && ($urandom_range(0, 5) != 0)) begin
      command = command_queue[command_head % 4096];
      cmd_valid <= 1'b1;
      cmd_op <= command[67:64];
      cmd_data <= command[63:0];
      if (command[67:64] == 4'd2) begin
        desc_b_cycle <= cycle + 1;
      end
      command_head++;
    end else begin
      cmd_valid <= 1'b0;
      cmd_op <= 4'hx;
      cmd_data <= 'x;
    end
  end

  // control outputs are never unknown once out of reset
  always @(posedge clk) begin
    if (rst_n && ((^{cmd_ready, fill_credit, hit_valid, hit_end, stat_idle, stat_error, stat_code}) === 1'bx)) begin
      fail("unknown control output");
    end
  end

  // skid queue of the lane must never hold more than four beats
  always @(posedge clk) begin
    if (rst_n && (dut.u_lane_ctrl.queue_count_q > 3'd4)) begin
      fail("command skid queue overflow");
    end
  end

  // fill link: window lines without backpressure, data lines against credit
  logic [128:0] fill_queue [0:8191];
  int fill_head = 0;
  int fill_tail = 0;
  logic [128:0] line;
  int credits = CREDITS;

  task automatic send_line(input logic [128:0] word);
    fill_queue[fill_tail % 8192] = word;
    fill_tail++;
  endtask
  int window_gaps = 1;

  always @(posedge clk) begin
    if (fill_credit) begin
      credits = credits + 1;
      if (credits > CREDITS) begin
        fail("more credits returned than lines sent");
      end
    end
    fill_valid <= 1'b0;
    fill_window <= 1'bx;
    fill_data <= 'x;
    line = fill_queue[fill_head % 8192];
    if ((fill_tail > fill_head) && ((window_gaps == 0) || ($urandom_range(0, 7) != 0))) begin
      if (line[128] || (credits > 0)) begin
        if (!line[128]) begin
          credits = credits - 1;
        end
        fill_valid <= 1'b1;
        fill_window <= line[128];
        fill_data <= line[127:0];
        fill_head++;
      end
    end
  end

  // hit link: random ready, and a beat only two cycles after ready was seen high
  int ready_mode = 0;
  int expect_index = 0;
  logic [2:0] ready_history = '0;
  int markers = 0;

  always @(posedge clk) begin
    ready_history <= {ready_history[1:0], hit_ready};
    case (ready_mode)
      0: hit_ready <= 1'b1;
      1: hit_ready <= ($urandom_range(0, 1) != 0);
      default: hit_ready <= ($urandom_range(0, 15) < 3);
    endcase
    if (rst_n && hit_valid) begin
      if (!ready_history[1]) begin
        fail("hit beat sent without a registered ready");
      end
      if ({hit_end, hit_data} !== expected[expect_index]) begin
        fail($sformatf("hit beat %0d: got end %0b data %016h, expected end %0b data %016h", expect_index, hit_end,
                       hit_data, expected[expect_index][64], expected[expect_index][63:0]));
      end
      expect_index <= expect_index + 1;
      if (hit_end) begin
        markers <= markers + 1;
      end
    end
  end

  // dfa byte rate
  int replay_bytes = 0;
  int scan_bytes = 0;
  longint first_byte = -1;
  longint last_byte = -1;

  always @(posedge clk) begin
    if (dut.u_dfa.step) begin
      if (dut.u_dfa.class_replay_q) begin
        replay_bytes <= replay_bytes + 1;
      end else begin
        scan_bytes <= scan_bytes + 1;
        if (first_byte < 0) begin
          first_byte <= cycle;
        end
        last_byte <= cycle;
      end
    end
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic send_descriptor(input segment_t segment, input bit first_half);
    logic [63:0] word;
    if (first_half) begin
      send_command({4'd1, 16'd0, 48'(segment.offset)});
      send_command({4'd3, 32'd0, 32'(segment.line_limit)});
    end else begin
      word = '0;
      word[63:32] = 32'(segment.length);
      word[31:24] = 8'(segment.tag);
      word[16] = segment.has_window[0];
      word[17] = segment.member_start[0];
      word[7:0] = 8'(segment.skip);
      send_command({4'd2, word});
    end
  endtask

  task automatic run_segment(input int number);
    segment_t segment;
    segment_t following;
    longint start_cycle;
    longint timeout;
    int milli;
    segment = segments[number];

    // tables while idle
    if (segment.table_count > 0) begin
      for (int n = 0; n < segment.table_count; n++) begin
        send_command(commands[segment.table_first + n]);
      end
      while (command_tail > command_head) begin
        @(posedge clk);
      end
      wait_cycles(8);
    end

    if (segment.early == 0) begin
      send_descriptor(segment, 1'b1);
    end
    while (!stat_idle) begin
      @(posedge clk);
    end
    ready_mode = segment.ready_mode;
    replay_bytes = 0;
    scan_bytes = 0;
    first_byte = -1;
    last_byte = -1;
    desc_b_cycle = -1;
    send_descriptor(segment, 1'b0);
    while (desc_b_cycle < 0) begin
      @(posedge clk);
    end
    start_cycle = desc_b_cycle;

    // the lane leaves idle within four cycles of the descriptor at its pins
    fork
      begin
        wait_cycles(5);
        if (stat_idle) begin
          fail("lane still idle 4 cycles after DESC_B");
        end
      end
    join_none

    // window lines start at least eight cycles after DESC_B
    if (segment.has_window) begin
      wait_cycles(8 + $urandom_range(0, 4));
      window_gaps = number % 2;
      for (int n = 0; n < 2048; n++) begin
        send_line({1'b1, windows[segment.window_first + n]});
      end
      while (fill_tail > fill_head) begin
        @(posedge clk);
      end
    end else begin
      wait_cycles(1 + $urandom_range(0, 20));
    end
    for (int n = 0; n < segment.data_count; n++) begin
      send_line({1'b0, lines[segment.data_first + n]});
    end

    // next descriptor halves sent while this segment runs
    if (number + 1 < segment_count) begin
      following = segments[number + 1];
      if (following.early != 0) begin
        wait_cycles(50);
        send_descriptor(following, 1'b1);
      end
    end

    timeout = cycle + 400000;
    while ((expect_index < segment.expect_first + segment.expect_count) && (cycle < timeout)) begin
      @(posedge clk);
    end
    if (cycle >= timeout) begin
      $fatal(1, "segment %0d: timeout with %0d of %0d beats", number, expect_index - segment.expect_first,
             segment.expect_count);
    end
    while (!stat_idle && (cycle < timeout)) begin
      @(posedge clk);
    end
    wait_cycles(2);
    if ((stat_code != 4'(segment.code)) || (stat_error != (segment.code != 0))) begin
      fail($sformatf("segment %0d: status code %0d error %0b, expected %0d", number, stat_code, stat_error,
                     segment.code));
    end
    if (replay_bytes != segment.replay) begin
      fail($sformatf("segment %0d: %0d replay bytes, expected %0d", number, replay_bytes, segment.replay));
    end

    // every line is credited, including those after the end
    while (((fill_tail > fill_head) || (credits != CREDITS)) && (cycle < timeout)) begin
      @(posedge clk);
    end
    if (credits != CREDITS) begin
      fail($sformatf("segment %0d: %0d credits back of %0d", number, credits, CREDITS));
    end

    milli = (last_byte >= first_byte && first_byte >= 0) ? int'((1000 * longint'(scan_bytes)) / (last_byte - first_byte + 1)) : 0;
    $display("segment %2d: %6d bytes, %5d records, code %0d, %0d replay bytes, %0d cycles, dfa %0d.%03d bytes per cycle",
             number, scan_bytes, segment.expect_count - 1, segment.code, replay_bytes, cycle - start_cycle, milli / 1000,
             milli % 1000);
    if ((segment.measure > 0) && (milli < segment.measure)) begin
      fail($sformatf("segment %0d: dfa rate %0d per mille below %0d", number, milli, segment.measure));
    end
  endtask

  initial begin
    int file;
    int count;
    longint value;
    longint field [0:18];
    segment_t segment;

    if (!$value$plusargs("vectors=%s", directory)) begin
      directory = ".";
    end
    $readmemh({directory, "/commands.hex"}, commands);
    $readmemh({directory, "/windows.hex"}, windows);
    $readmemh({directory, "/lines.hex"}, lines);
    $readmemh({directory, "/expected.hex"}, expected);
    file = $fopen({directory, "/plan.txt"}, "r");
    if (file == 0) begin
      $fatal(1, "no plan.txt in %s", directory);
    end
    void'($fscanf(file, "%d", count));
    for (int n = 0; n < count; n++) begin
      for (int k = 0; k < 19; k++) begin
        void'($fscanf(file, "%d", value));
        field[k] = value;
      end
      segment.table_first = int'(field[0]);
      segment.table_count = int'(field[1]);
      segment.has_window = int'(field[2]);
      segment.member_start = int'(field[3]);
      segment.offset = field[4];
      segment.length = field[5];
      segment.tag = int'(field[6]);
      segment.skip = int'(field[7]);
      segment.line_limit = int'(field[8]);
      segment.window_first = int'(field[9]);
      segment.data_first = int'(field[10]);
      segment.data_count = int'(field[11]);
      segment.expect_first = int'(field[12]);
      segment.expect_count = int'(field[13]);
      segment.replay = int'(field[14]);
      segment.ready_mode = int'(field[15]);
      segment.measure = int'(field[16]);
      segment.early = int'(field[17]);
      segment.code = int'(field[18]);
      segments[n] = segment;
    end
    segment_count = count;
    $fclose(file);

    wait_cycles(10);
    rst_n = 1'b1;
    wait_cycles(5);
    if ((stat_idle !== 1'b1) || (stat_error !== 1'b0) || (stat_code !== 4'd0) || (hit_valid !== 1'b0)
        || (fill_credit !== 1'b0) || (cmd_ready !== 1'b1)) begin
      fail("outputs after reset");
    end

    for (int n = 0; n < segment_count; n++) begin
      run_segment(n);
    end

    wait_cycles(20);
    segment = segments[segment_count - 1];
    if (expect_index != segment.expect_first + segment.expect_count) begin
      fail("extra hit beats");
    end
    if (markers != segment_count) begin
      fail($sformatf("%0d end markers for %0d segments", markers, segment_count));
    end
    if (failures == 0) begin
      $display("lane_tb: PASS, %0d segments", segment_count);
    end else begin
      $display("lane_tb: FAIL, %0d errors", failures);
    end
    $finish;
  end

endmodule
