`timescale 1ns / 1ps

module inflate_tb;

  localparam int MAX_LINES = 4096;
  localparam int MAX_TOKENS = 65536;
  localparam int MAX_BYTES = 524288;
  localparam int WINDOW_BYTES = 32768;
  localparam int CREDITS = dse_pkg::LANE_CREDIT;
  localparam int STUCK_CYCLES = 200000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = ~clk;

  logic start = 1'b0;
  logic [7:0] start_skip = '0;
  logic member_start = 1'b0;
  logic [31:0] line_limit = '0;
  logic flush = 1'b0;
  logic line_valid = 1'b0;
  logic [127:0] line_data = '0;
  logic fill_credit;
  logic token_valid;
  logic token_ready = 1'b0;
  logic [1:0] token_kind;
  logic [7:0] token_literal;
  logic [8:0] token_length;
  logic [15:0] token_distance;
  logic token_final;
  logic [3:0] token_code;

  inflate dut (
    .clk(clk),
    .rst_n(rst_n),
    .start(start),
    .start_skip(start_skip),
    .member_start(member_start),
    .line_limit(line_limit),
    .flush(flush),
    .line_valid(line_valid),
    .line_data(line_data),
    .fill_credit(fill_credit),
    .token_valid(token_valid),
    .token_ready(token_ready),
    .token_kind(token_kind),
    .token_literal(token_literal),
    .token_length(token_length),
    .token_distance(token_distance),
    .token_final(token_final),
    .token_code(token_code)
  );

  logic [127:0] lines [MAX_LINES];
  logic [31:0] tokens [MAX_TOKENS];
  logic [7:0] window_bytes [WINDOW_BYTES];
  logic [7:0] expected_bytes [MAX_BYTES];
  logic [7:0] history [WINDOW_BYTES + MAX_BYTES];
  longint arrival [MAX_LINES];

  string folder;
  string name;
  int line_count;
  int limit;
  int skip;
  int member;
  int token_count;
  int window_count;
  int byte_count;
  int ready_mode;
  int supply_mode;
  int flush_mode;
  int case_number;

  int failures = 0;
  int case_failures;
  longint cycle = 0;
  int credits = CREDITS;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    if (case_failures < 5) begin
      $display("FAIL %s: %s (cycle %0d)", name, message, cycle);
    end
    case_failures++;
  endtask

  function automatic string token_text(input logic [31:0] word);
    case (word[31:30])
      2'd0: return $sformatf("literal %0d", word[7:0]);
      2'd1: return $sformatf("match %0d,%0d", word[24:16], word[15:0]);
      2'd2: return $sformatf("end final=%0d", word[29]);
      default: return $sformatf("error %0d", word[28:25]);
    endcase
  endfunction

  function automatic logic [31:0] observed_word();
    case (token_kind)
      2'd0: return {2'd0, 22'd0, token_literal};
      2'd1: return {2'd1, 5'd0, token_length, token_distance};
      2'd2: return {2'd2, token_final, 29'd0};
      default: return {2'd3, 1'b0, token_code, 25'd0};
    endcase
  endfunction

  task automatic run_case();
    int scheduled = 0;
    int delivered = 0;
    int checked = 0;
    int position;
    longint last_progress;
    longint first_token = -1;
    longint last_token = 0;
    longint stall_until = 0;
    int literal_count = 0;
    int match_count = 0;
    int block_cycles = 0;
    int block_entries = 0;
    logic in_block = 1'b0;
    logic done = 1'b0;
    int drain = 0;
    logic [31:0] expected;
    logic [31:0] observed;
    logic ready;
    int latency;
    int count;

    case_failures = 0;
    $readmemh($sformatf("%s/case%0d_lines.hex", folder, case_number), lines, 0, line_count - 1);
    $readmemh($sformatf("%s/case%0d_tokens.hex", folder, case_number), tokens, 0, token_count - 1);
    if (window_count > 0) begin
      $readmemh($sformatf("%s/case%0d_window.hex", folder, case_number), window_bytes, 0, window_count - 1);
    end
    if (byte_count > 0) begin
      $readmemh($sformatf("%s/case%0d_bytes.hex", folder, case_number), expected_bytes, 0, byte_count - 1);
    end
    for (int i = 0; i < window_count; i++) begin
      history[i] = window_bytes[i];
    end
    position = window_count;

    @(negedge clk);
    start = 1'b1;
    start_skip = 8'(skip);
    member_start = member[0];
    line_limit = 32'(limit);
    @(negedge clk);
    start = 1'b0;
    last_progress = cycle;

    while (!done || drain < 40) begin
      // credit return
      if (fill_credit) begin
        credits++;
        if (credits > CREDITS) begin
          fail("more credits returned than lines sent");
        end
      end

      // data lines in chunks of four, each against credit
      line_valid = 1'b0;
      if ((delivered < scheduled) && (cycle >= arrival[delivered])) begin
        line_valid = 1'b1;
        line_data = lines[delivered];
        delivered++;
      end
      if (!done && (scheduled < line_count)) begin
        count = (line_count - scheduled < 4) ? line_count - scheduled : 4;
        if (credits >= count) begin
          latency = (supply_mode == 0) ? 2 : 20 + int'($urandom_range(100));
          for (int k = 0; k < count; k++) begin
            arrival[scheduled + k] = cycle + latency + k;
            if ((scheduled + k > 0) && (arrival[scheduled + k] <= arrival[scheduled + k - 1])) begin
              arrival[scheduled + k] = arrival[scheduled + k - 1] + 1;
            end
          end
          scheduled += count;
          credits -= count;
        end
      end

      // token output with stalls
      case (ready_mode)
        0: ready = 1'b1;
        1: ready = ($urandom_range(99) < 75);
        default: begin
          if ((cycle > stall_until) && ($urandom_range(1999) == 0)) begin
            stall_until = cycle + 2000 + longint'($urandom_range(2000));
          end
          ready = (cycle > stall_until) && ($urandom_range(99) < 85);
        end
      endcase
      if (done) begin
        ready = 1'b1;
      end
      token_ready = ready;

      if (!done && token_valid && ready) begin
        expected = tokens[checked];
        observed = observed_word();
        if (expected != observed) begin
          fail($sformatf("token %0d is %s, expected %s", checked, token_text(observed), token_text(expected)));
        end
        if (token_kind == 2'd0) begin
          history[position] = token_literal;
          position++;
          literal_count++;
        end else if (token_kind == 2'd1) begin
          if (int'(token_distance) > position) begin
            fail("distance before the window");
          end else begin
            for (int i = 0; i < int'(token_length); i++) begin
              history[position] = history[position - int'(token_distance)];
              position++;
            end
          end
          match_count++;
        end
        if (first_token < 0) begin
          first_token = cycle;
        end
        last_token = cycle;
        checked++;
        last_progress = cycle;
      end

      // phase of the table build, for the header figure
      if (dut.phase_q == 3'd2) begin
        block_cycles++;
        if (!in_block) begin
          block_entries++;
        end
      end
      in_block = (dut.phase_q == 3'd2);

      @(negedge clk);
      flush = 1'b0;

      // the back end ends the segment with a flush after its last token
      if (!done && (checked == token_count)) begin
        done = 1'b1;
        flush = 1'b1;
      end
      if (done) begin
        if ((delivered == scheduled) && (credits == CREDITS)) begin
          drain++;
        end
        if ((drain > 2) && token_valid) begin
          fail("token after flush");
        end
      end
      if (cycle - last_progress > STUCK_CYCLES) begin
        fail($sformatf("no progress after %0d of %0d tokens", checked, token_count));
        done = 1'b1;
        flush = 1'b1;
        last_progress = cycle;
      end
    end
    line_valid = 1'b0;
    token_ready = 1'b0;

    if (position - window_count != byte_count) begin
      fail($sformatf("%0d bytes produced, expected %0d", position - window_count, byte_count));
    end else begin
      for (int i = 0; i < byte_count; i++) begin
        if (history[window_count + i] != expected_bytes[i]) begin
          fail($sformatf("byte %0d differs", i));
          break;
        end
      end
    end

    $display("%s %-36s tokens %6d literals %6d matches %6d cycles %7d header_cycles %6d blocks %3d",
             (case_failures == 0) ? "PASS" : "FAIL", name, checked, literal_count, match_count,
             last_token - first_token, block_cycles, block_entries);
    if (ready_mode == 0) begin
      $display("FIGURE %s cycles_per_token %0.3f cycles_per_literal_or_match %0.3f",
               name, real'(last_token - first_token) / real'(checked),
               real'(last_token - first_token - block_cycles) / real'(literal_count + match_count));
    end
    if (case_failures != 0) begin
      failures++;
    end
  endtask

  initial begin
    int descriptor;
    int cases;
    int number;
    string label;

    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "vectors";
    end
    descriptor = $fopen({folder, "/cases.txt"}, "r");
    if (descriptor == 0) begin
      $display("FAIL cannot open %s/cases.txt", folder);
      $finish;
    end
    void'($fscanf(descriptor, "%d", cases));

    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    for (number = 0; number < cases; number++) begin
      void'($fscanf(descriptor, "%s %d %d %d %d %d %d %d %d %d %d", label, line_count, limit, skip, member,
                    token_count, window_count, byte_count, ready_mode, supply_mode, flush_mode));
      name = label;
      case_number = number;
      run_case();
    end
    $fclose(descriptor);

    if (failures == 0) begin
      $display("PASS all %0d cases", cases);
    end else begin
      $display("FAIL %0d of %0d cases", failures, cases);
    end
    $finish;
  end

endmodule
