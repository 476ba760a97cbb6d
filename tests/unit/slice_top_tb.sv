`timescale 1ps / 1ps

module slice_top_tb;
  import dse_pkg::*;

  localparam int CLK_HALF = 588;
  localparam int PCLK_HALF = 5000;
  localparam int RESET_LENGTH = 100_137;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  always #CLK_HALF clk = !clk;
  always #PCLK_HALF pclk = !pclk;

  logic [35:0] scan_out;
  logic [255:0] in_tdata = '0;
  logic in_tlast = 1'b0;
  logic in_tvalid = 1'b0;
  logic in_tready;
  logic [63:0] req_tdata;
  logic req_tvalid;
  logic req_tready = 1'b0;
  logic [63:0] hit_tdata;
  logic hit_tlast;
  logic hit_tvalid;
  logic hit_tready = 1'b1;
  logic [15:0] paddr = '0;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;

  scan_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .scan_in(36'b0),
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
    .apb_pclk(pclk),
    .apb_presetn(presetn),
    .apb_paddr(paddr),
    .apb_psel(psel),
    .apb_penable(penable),
    .apb_pwrite(pwrite),
    .apb_pwdata(pwdata),
    .apb_prdata(prdata),
    .apb_pready(pready),
    .apb_pslverr(pslverr)
  );

  int errors = 0;
  int checks = 0;
  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endtask

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) fail(message);
  endtask

  // memory behind the source
  function automatic logic [7:0] mem_byte(input logic [47:0] address);
    return address[7:0] ^ (address[15:8] * 8'd7) ^ (address[23:16] * 8'd13) ^ 8'h3c;
  endfunction

  function automatic logic [127:0] mem_line(input logic [47:0] address);
    logic [127:0] line;
    for (int i = 0; i < 16; i++) line[8 * i +: 8] = mem_byte(address + 48'(i));
    return line;
  endfunction

  logic [255:0] desc_mem [logic [47:0]];

  // segments
  typedef struct {
    logic [7:0] tag;
    logic [47:0] start_bit;
    logic [47:0] end_address;
    logic [47:0] window_address;
    logic [47:0] offset;
    logic [31:0] length;
    bit has_window;
    int hits;
    bit early;
    logic [31:0] lines;
    logic [47:0] first_beat;
    logic [47:0] last_beat;
    logic [47:0] next_data;
    longint restore_done_cycle;
    longint end_cycle;
    int lane;
  } segment_t;

  segment_t segments [logic [7:0]];
  logic [7:0] desc_order [$];
  logic [7:0] dispatch_order [$];
  logic [7:0] egress_segments [$];
  int egress_index = 0;
  logic [47:0] desc_next;
  logic [47:0] window_expect_address [$];
  int window_expect_chunk [$];
  int window_in_flight = 0;
  int window_in_flight_max = 0;

  function automatic void add_segment(input logic [47:0] desc_address, input logic [7:0] tag,
                                      input logic [47:0] start_bit, input logic [47:0] end_address,
                                      input bit has_window, input int hits, input int delay, input bit early);
    segment_t s;
    s.tag = tag;
    s.start_bit = start_bit;
    s.end_address = end_address;
    s.window_address = 48'h0040_0000 + 48'(tag) * 48'h1_0000 + 48'h60;
    s.offset = 48'h1_0000_0000 + 48'(tag) * 48'h10_0000;
    s.length = {7'b0, early, 12'(delay), 12'(hits)};
    s.has_window = has_window;
    s.hits = hits;
    s.early = early;
    s.lines = 32'(((end_address + 48'd15) >> 4) - ((start_bit >> 8) << 1));
    s.first_beat = (start_bit >> 8) << 5;
    s.last_beat = ((end_address - 48'd1) >> 5) << 5;
    s.next_data = s.first_beat;
    s.restore_done_cycle = -1;
    s.end_cycle = -1;
    s.lane = -1;
    segments[tag] = s;
    desc_mem[desc_address] = {22'b0, 1'b0, has_window, tag, s.length, s.offset, s.window_address, end_address, start_bit};
    desc_order.push_back(tag);
  endfunction

  // fetch source: in-order returns after a set latency
  typedef struct {
    logic [63:0] request;
    longint ready_cycle;
  } pending_t;

  pending_t pending [$];
  int latency_min = 64;
  int latency_max = 64;
  bit request_stalls = 1'b0;
  int beat_index = 0;
  int requests_seen = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      pending.delete();
      in_tvalid <= 1'b0;
      in_tlast <= 1'b0;
      beat_index = 0;
      req_tready <= 1'b0;
    end else begin
      if (req_tvalid && req_tready) begin
        pending_t p;
        p.request = req_tdata;
        p.ready_cycle = cycle + longint'($urandom_range(latency_max, latency_min)) - 1;
        if (pending.size() > 0 && pending[$].ready_cycle > p.ready_cycle) p.ready_cycle = pending[$].ready_cycle;
        pending.push_back(p);
        requests_seen++;
        check_request(req_tdata);
      end
      req_tready <= request_stalls ? 1'($urandom_range(1, 0)) : 1'b1;

      if (in_tvalid && in_tready) begin
        beat_index++;
        if (beat_index == int'(pending[0].request[61:56])) begin
          if (pending[0].request[63:62] == FETCH_WINDOW) window_in_flight--;
          void'(pending.pop_front());
          beat_index = 0;
        end
      end
      if (pending.size() > 0 && pending[0].ready_cycle <= cycle) begin
        logic [47:0] address;
        address = pending[0].request[47:0] + 48'(32 * beat_index);
        in_tvalid <= 1'b1;
        in_tlast <= beat_index == int'(pending[0].request[61:56]) - 1;
        if (pending[0].request[63:62] == FETCH_DESCRIPTOR) begin
          in_tdata <= desc_mem.exists(address) ? desc_mem[address] : '0;
        end else begin
          in_tdata <= {mem_line(address + 48'd16), mem_line(address)};
        end
      end else begin
        in_tvalid <= 1'b0;
      end
    end
  end

  task automatic check_request(input logic [63:0] request);
    logic [1:0] kind;
    int beats;
    logic [7:0] tag;
    logic [47:0] address;
    kind = request[63:62];
    beats = int'(request[61:56]);
    tag = request[55:48];
    address = request[47:0];
    check(address[4:0] == 5'b0, "request address not beat aligned");
    case (kind)
      FETCH_DESCRIPTOR: begin
        check(beats == 1 && tag == 8'd0, "descriptor request format");
        check(address == desc_next, $sformatf("descriptor address %h, expected %h", address, desc_next));
        desc_next = address + 48'd32;
        if (desc_mem.exists(address) && desc_mem[address][232]) begin
          window_expect_address.push_back(desc_mem[address][143:96]);
          window_expect_chunk.push_back(0);
        end
      end
      FETCH_WINDOW: begin
        check(beats == 16 && tag == 8'd0, "window request format");
        if (window_expect_address.size() == 0) begin
          fail("window request without a windowed descriptor");
        end else begin
          check(address == window_expect_address[0] + 48'(512 * window_expect_chunk[0]),
                $sformatf("window chunk address %h", address));
          window_expect_chunk[0]++;
          if (window_expect_chunk[0] == 64) begin
            void'(window_expect_address.pop_front());
            void'(window_expect_chunk.pop_front());
          end
        end
        window_in_flight++;
        if (window_in_flight > window_in_flight_max) window_in_flight_max = window_in_flight;
      end
      FETCH_DATA: begin
        check(beats == 2, "data request format");
        if (!segments.exists(tag)) begin
          fail($sformatf("data request for unknown tag %0d", tag));
        end else begin
          check(address == segments[tag].next_data,
                $sformatf("data address %h for tag %0d, expected %h", address, tag, segments[tag].next_data));
          check(address <= segments[tag].last_beat, $sformatf("data beyond the segment for tag %0d", tag));
          check(!segments[tag].has_window || segments[tag].restore_done_cycle >= 0
                || (segments[tag].lane >= 0 && restore_lines[segments[tag].lane] >= 2045),
                $sformatf("data request for tag %0d during its restore", tag));
          check(segments[tag].lane >= 0, $sformatf("data request for tag %0d before its dispatch", tag));
          check(segments[tag].end_cycle < 0 || cycle <= segments[tag].end_cycle + 6,
                $sformatf("data request for tag %0d after its end marker", tag));
          segments[tag].next_data = address + 48'd64;
        end
      end
      default: fail("unknown request kind");
    endcase
  endtask

  // lane link monitors
  int restore_lines [4];
  int data_lines [4];
  logic [7:0] lane_tag [4];
  longint desc_b_cycle [4];
  longint restore_issue [4][$];
  int restore_latency_errors = 0;
  int restore_latency_checks = 0;
  logic [63:0] cmd_a [4];
  logic [63:0] cmd_c [4];
  int table_words_seen = 0;

  always @(posedge clk) begin
    if (rst_n && dut.u_restore.active_q) begin
      restore_issue[dut.u_restore.lane_q].push_back(cycle);
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_monitor
    always @(posedge clk) begin
      if (!rst_n) begin
        restore_issue[k].delete();
      end else begin
        if (dut.cmd_valid[k]) begin
          case (dut.cmd_op[k])
            CMD_DESC_A: cmd_a[k] = dut.cmd_data[k];
            CMD_DESC_C: cmd_c[k] = dut.cmd_data[k];
            CMD_DESC_B: begin
              logic [7:0] tag;
              tag = dut.cmd_data[k][31:24];
              check(dut.g_lane[k].u_lane.state == dut.g_lane[k].u_lane.IDLE, "DESC_B to a lane that is not idle");
              dispatch_order.push_back(tag);
              if (!segments.exists(tag)) begin
                fail($sformatf("DESC_B with unknown tag %0d", tag));
              end else begin
                check(cmd_a[k][47:0] == segments[tag].offset, "DESC_A offset");
                check(cmd_c[k][31:0] == segments[tag].lines,
                      $sformatf("DESC_C lines %0d, expected %0d", cmd_c[k][31:0], segments[tag].lines));
                check(dut.cmd_data[k][63:32] == segments[tag].length, "DESC_B length");
                check(dut.cmd_data[k][16] == segments[tag].has_window, "DESC_B has_window");
                check(dut.cmd_data[k][7:0] == segments[tag].start_bit[7:0], "DESC_B start bit in beat");
                segments[tag].lane = k;
              end
              lane_tag[k] = tag;
              desc_b_cycle[k] = cycle;
              restore_lines[k] = 0;
              data_lines[k] = 0;
            end
            CMD_TABLE_DATA: if (k == 0) table_words_seen++;
            default: begin
            end
          endcase
        end

        if (dut.lane_hit_valid[k] && dut.lane_hit_end[k]) begin
          if (segments.exists(lane_tag[k])) segments[lane_tag[k]].end_cycle = cycle;
        end

        if (dut.fill_valid[k] && dut.fill_window[k]) begin
          segment_t s;
          s = segments[lane_tag[k]];
          if (restore_lines[k] == 0) begin
            check(cycle - desc_b_cycle[k] >= 8, "first window line less than 8 cycles after DESC_B");
          end
          check(dut.fill_data[k] == mem_line(s.window_address + 48'(16 * restore_lines[k])),
                $sformatf("window line %0d of lane %0d", restore_lines[k], k));
          restore_latency_checks++;
          if (restore_issue[k].size() == 0 || cycle - restore_issue[k][0] != 4) begin
            restore_latency_errors++;
          end
          if (restore_issue[k].size() > 0) void'(restore_issue[k].pop_front());
          restore_lines[k]++;
          if (restore_lines[k] == 2048) segments[lane_tag[k]].restore_done_cycle = cycle;
        end

        if (dut.fill_valid[k] && !dut.fill_window[k]) begin
          segment_t s;
          s = segments[lane_tag[k]];
          check(!s.has_window || restore_lines[k] == 2048, "data line before the restore has ended");
          check(dut.fill_data[k] == mem_line(s.first_beat + 48'(16 * data_lines[k])),
                $sformatf("data line %0d of lane %0d tag %0d: %h, expected %h", data_lines[k], k, lane_tag[k],
                          dut.fill_data[k], mem_line(s.first_beat + 48'(16 * data_lines[k]))));
          data_lines[k]++;
        end
      end
    end
  end

  // fetch credit of each lane in 128-bit lines
  int lane_lines [4];
  int lane_lines_max = 0;
  int lane_lines_errors = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      lane_lines = '{0, 0, 0, 0};
    end else begin
      if (req_tvalid && req_tready && req_tdata[63:62] == FETCH_DATA) begin
        if (segments.exists(req_tdata[55:48])) begin
          if (segments[req_tdata[55:48]].lane >= 0) lane_lines[segments[req_tdata[55:48]].lane] += 4;
        end
      end
      for (int k = 0; k < 4; k++) begin
        lane_lines[k] -= int'(dut.fill_credit[k]) + 2 * int'(dut.u_ingress.data_discarded[k])
                         + int'(dut.u_restore.lines_flushed[k]);
        if (lane_lines[k] > lane_lines_max) lane_lines_max = lane_lines[k];
        if (lane_lines[k] > LANE_CREDIT || lane_lines[k] < 0) lane_lines_errors++;
      end
    end
  end

  // egress in stream order
  int records_seen = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      egress_index = 0;
    end else if (hit_tvalid && hit_tready) begin
      records_seen++;
      check(hit_tlast == 1'b1, "hit_tlast low on a record");
      while (egress_segments.size() > 0 && segments[egress_segments[0]].hits == 0) begin
        void'(egress_segments.pop_front());
      end
      if (egress_segments.size() == 0) begin
        fail($sformatf("unexpected record %h", hit_tdata));
      end else begin
        segment_t s;
        s = segments[egress_segments[0]];
        check(hit_tdata[7:0] == s.tag && hit_tdata[63:16] == s.offset + 48'(egress_index),
              $sformatf("record %h, expected tag %0d offset %h", hit_tdata, s.tag, s.offset + 48'(egress_index)));
        egress_index++;
        if (egress_index == s.hits) begin
          egress_index = 0;
          void'(egress_segments.pop_front());
        end
      end
    end
  end

  // no stream transfer while the core reset is asserted
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      #1;
      check(!in_tready && !req_tvalid && !hit_tvalid, "stream handshake open during core reset");
    end
  end

  // in_tready stays high once out of reset
  int in_ready_low = 0;
  logic core_out_of_reset = 1'b0;

  always @(posedge clk) begin
    if (rst_n && core_out_of_reset && !in_tready) in_ready_low++;
    core_out_of_reset <= rst_n && dut.core_rst_n;
  end

  // reorder fill and stalls
  int stored_max [4];

  always @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (int'(dut.u_reorder.stored[k]) > stored_max[k]) stored_max[k] = int'(dut.u_reorder.stored[k]);
    end
  end

  // apb master
  time access_end_time;

  task automatic apb_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error, output int wait_cycles,
                            input bit abandon_on_reset = 1'b0);
    @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    @(negedge pclk);
    penable = 1'b1;
    wait_cycles = 0;
    do begin
      @(posedge pclk);
      wait_cycles++;
    end while (!pready && wait_cycles < 1000 && !(abandon_on_reset && !presetn));
    read_data = prdata;
    error = pslverr;
    access_end_time = $time;
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
    if (wait_cycles >= 1000) fail("apb access never completed");
  endtask

  task automatic apb_write(input logic [15:0] address, input logic [31:0] data, input bit expect_error = 1'b0);
    logic [31:0] read_data;
    bit error;
    int wait_cycles;
    apb_access(1'b1, address, data, read_data, error, wait_cycles);
    check(error == expect_error, $sformatf("apb write %h: pslverr %0d", address, error));
    check(wait_cycles >= 2, $sformatf("apb write %h took %0d cycles", address, wait_cycles));
  endtask

  task automatic apb_read(input logic [15:0] address, output logic [31:0] data, input bit expect_error = 1'b0);
    bit error;
    int wait_cycles;
    apb_access(1'b0, address, 32'b0, data, error, wait_cycles);
    check(error == expect_error, $sformatf("apb read %h: pslverr %0d", address, error));
    check(wait_cycles >= 2, $sformatf("apb read %h took %0d cycles", address, wait_cycles));
  endtask

  task automatic apb_expect(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] data;
    apb_read(address, data);
    check(data == value, $sformatf("register %h reads %h, expected %h", address, data, value));
  endtask

  task automatic wait_segments_done(input int count, input int limit);
    logic [31:0] data;
    int polls;
    polls = 0;
    do begin
      repeat (50) @(posedge pclk);
      apb_read(16'h01c, data);
      polls++;
    end while (data != 32'(count) && polls < limit);
    check(data == 32'(count), $sformatf("SEG_DONE %0d, expected %0d", data, count));
  endtask

  task automatic start_job(input logic [47:0] base, input int count);
    desc_next = base;
    apb_write(16'h010, base[31:0]);
    apb_write(16'h014, {16'b0, base[47:32]});
    apb_write(16'h018, 32'(count));
  endtask

  task automatic core_reset_pulse;
    rst_n = 1'b0;
    #(RESET_LENGTH);
    rst_n = 1'b1;
  endtask

  task automatic clear_models;
    segments.delete();
    desc_order.delete();
    dispatch_order.delete();
    egress_segments.delete();
    window_expect_address.delete();
    window_expect_chunk.delete();
    window_in_flight = 0;
  endtask

  task automatic set_hold_end(input bit value);
    dut.g_lane[0].u_lane.hold_end = value;
    dut.g_lane[1].u_lane.hold_end = value;
    dut.g_lane[2].u_lane.hold_end = value;
    dut.g_lane[3].u_lane.hold_end = value;
  endtask

  task automatic set_pop_interval(input int value);
    dut.g_lane[0].u_lane.pop_interval = value;
    dut.g_lane[1].u_lane.pop_interval = value;
    dut.g_lane[2].u_lane.pop_interval = value;
    dut.g_lane[3].u_lane.pop_interval = value;
  endtask

  function automatic int lane_fifo_overflows();
    return dut.g_lane[0].u_lane.fifo_overflow + dut.g_lane[1].u_lane.fifo_overflow
           + dut.g_lane[2].u_lane.fifo_overflow + dut.g_lane[3].u_lane.fifo_overflow;
  endfunction

  function automatic int lane_data_in_restore();
    return dut.g_lane[0].u_lane.data_in_restore + dut.g_lane[1].u_lane.data_in_restore
           + dut.g_lane[2].u_lane.data_in_restore + dut.g_lane[3].u_lane.data_in_restore;
  endfunction

  function automatic int lane_table_commands(input int k);
    case (k)
      0: return dut.g_lane[0].u_lane.table_commands;
      1: return dut.g_lane[1].u_lane.table_commands;
      2: return dut.g_lane[2].u_lane.table_commands;
      default: return dut.g_lane[3].u_lane.table_commands;
    endcase
  endfunction

  task automatic check_job_order(input string name);
    check(dispatch_order.size() == desc_order.size(), $sformatf("%s: %0d segments dispatched of %0d",
                                                               name, dispatch_order.size(), desc_order.size()));
    for (int i = 0; i < dispatch_order.size() && i < desc_order.size(); i++) begin
      check(dispatch_order[i] == desc_order[i], $sformatf("%s: dispatch order at %0d", name, i));
    end
    foreach (segments[tag]) begin
      if (!segments[tag].early) begin
        check(segments[tag].next_data > segments[tag].last_beat,
              $sformatf("%s: data of tag %0d not fully fetched", name, tag));
      end
    end
    check(egress_segments.size() == 0 || segments[egress_segments[0]].hits == 0,
          $sformatf("%s: records missing on the egress", name));
    for (int k = 0; k < 4; k++) begin
      check(lane_lines[k] == 0, $sformatf("%s: %0d lines of lane %0d not returned", name, lane_lines[k], k));
    end
  endtask

  // jobs
  task automatic job_mixed(input logic [47:0] base, input logic [7:0] first_tag, input int count);
    clear_models();
    for (int i = 0; i < count; i++) begin
      logic [7:0] tag;
      logic [47:0] start_bit;
      tag = first_tag + 8'(i);
      start_bit = (48'h0100_0000 + 48'(i) * 48'h4000) * 8 + 48'(37 * i % 256);
      add_segment(base + 48'(32 * i), tag, start_bit, start_bit / 8 + 48'(200 + 97 * i), i % 3 != 0,
                  3 + 7 * i, 20, i == 4);
    end
    foreach (desc_order[i]) egress_segments.push_back(desc_order[i]);
    start_job(base, count);
  endtask

  initial begin
    logic [31:0] data;
    bit error;
    int wait_cycles;
    int table_before [4];
    time reset_time;
    int records_before;

    if ($test$plusargs("trace")) begin
      $dumpfile("slice_top_tb.vcd");
      $dumpvars(0, slice_top_tb);
    end

    // both resets, then registers
    #(RESET_LENGTH);
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (4) @(posedge pclk);

    apb_expect(16'h000, 32'h5244_0001);
    apb_expect(16'h004, 32'h0);
    apb_write(16'h004, 32'h1);
    apb_expect(16'h004, 32'h1);
    apb_write(16'h004, 32'h0);
    apb_write(16'h010, 32'hdead_beef);
    apb_expect(16'h010, 32'hdead_bee0);
    apb_write(16'h014, 32'h1234_5678);
    apb_expect(16'h014, 32'h0000_5678);
    apb_write(16'h040, 32'h0000_0bfe);
    apb_expect(16'h040, 32'h0000_0bfe);
    apb_expect(16'h018, 32'h0);
    apb_expect(16'h01c, 32'h0);
    apb_read(16'h028, data, 1'b1);
    check(data == 32'h0, "unknown address reads zero");
    apb_read(16'h100, data, 1'b1);
    apb_read(16'h1000, data, 1'b1);
    apb_write(16'h04c, 32'h1, 1'b1);
    apb_expect(16'h008, 32'h0000_010f);

    // table words while quiet reach all four lanes
    apb_write(16'h044, 32'h0403_0201);
    apb_write(16'h048, 32'h0807_0605);
    apb_write(16'h044, 32'h1413_1211);
    apb_write(16'h048, 32'h1817_1615);
    for (int k = 0; k < 4; k++) check(lane_table_commands(k) == 4, $sformatf("lane %0d table commands", k));
    check(dut.g_lane[2].u_lane.last_table_data == 64'h1817_1615_1413_1211, "table word");
    check(dut.g_lane[2].u_lane.last_table_address == 12'hbff, "table address of the second word");
    apb_expect(16'h040, 32'h0000_0800);

    // job 1: mixed segments at the full source latency
    $display("%0t job 1: mixed segments, 64-cycle source", $time);
    apb_write(16'h004, 32'h1);
    job_mixed(48'h0000_1000_0000, 8'd1, 8);

    // a table word while running is refused
    for (int k = 0; k < 4; k++) table_before[k] = lane_table_commands(k);
    apb_write(16'h048, 32'h1, 1'b1);
    for (int k = 0; k < 4; k++) check(lane_table_commands(k) == table_before[k], "table command while not quiet");

    wait_segments_done(8, 2000);
    check_job_order("job 1");
    apb_expect(16'h020, 32'h1);
    apb_expect(16'h024, {20'b0, END_OK, 8'd8});
    check(window_in_flight_max <= 2, $sformatf("window chunks in flight %0d", window_in_flight_max));

    // job 2: four lanes end their segments in one cycle
    $display("%0t job 2: four end markers in one cycle", $time);
    clear_models();
    set_hold_end(1'b1);
    for (int i = 0; i < 4; i++) begin
      logic [47:0] start_bit;
      start_bit = (48'h0200_0000 + 48'(i) * 48'h1000) * 8;
      add_segment(48'h0000_2000_0000 + 48'(32 * i), 8'(20 + i), start_bit, start_bit / 8 + 48'd100, 1'b0, 5 + i, 0, 1'b0);
    end
    foreach (desc_order[i]) egress_segments.push_back(desc_order[i]);
    start_job(48'h0000_2000_0000, 4);
    repeat (60) @(posedge pclk);
    @(negedge clk);
    set_hold_end(1'b0);
    wait_segments_done(12, 200);
    check_job_order("job 2");
    for (int i = 21; i < 24; i++) begin
      check(segments[8'(i)].end_cycle == segments[8'd20].end_cycle, "end markers of job 2 not in one cycle");
    end

    // job 3: egress held off until reorder buffers are full
    $display("%0t job 3: egress held off", $time);
    clear_models();
    @(negedge clk);
    hit_tready = 1'b0;
    add_segment(48'h0000_3000_0000, 8'd30, 48'h0300_0000 * 8, 48'h0300_0000 + 48'd300, 1'b0, 300, 0, 1'b0);
    add_segment(48'h0000_3000_0020, 8'd31, 48'h0301_0000 * 8, 48'h0301_0000 + 48'd300, 1'b0, 400, 0, 1'b0);
    add_segment(48'h0000_3000_0040, 8'd32, 48'h0302_0000 * 8, 48'h0302_0000 + 48'd300, 1'b0, 10, 0, 1'b0);
    add_segment(48'h0000_3000_0060, 8'd33, 48'h0303_0000 * 8, 48'h0303_0000 + 48'd300, 1'b0, 0, 0, 1'b0);
    foreach (desc_order[i]) egress_segments.push_back(desc_order[i]);
    stored_max = '{0, 0, 0, 0};
    records_before = records_seen;
    start_job(48'h0000_3000_0000, 4);
    repeat (400) @(posedge pclk);
    check(records_seen == records_before, "records left while the egress was held off");
    check(stored_max[segments[8'd31].lane] >= 248, $sformatf("younger lane buffer reached %0d",
                                                             stored_max[segments[8'd31].lane]));
    check(dut.g_lane[0].u_lane.hit_stall_cycles + dut.g_lane[1].u_lane.hit_stall_cycles
          + dut.g_lane[2].u_lane.hit_stall_cycles + dut.g_lane[3].u_lane.hit_stall_cycles > 0, "no lane stalled");
    @(negedge clk);
    hit_tready = 1'b1;
    wait_segments_done(16, 400);
    check_job_order("job 3");
    check(records_seen == records_before + 710, $sformatf("records seen %0d", records_seen - records_before));

    // job 4: fast and uneven source, lanes draining quickly
    $display("%0t job 4: fast source", $time);
    latency_min = 2;
    latency_max = 64;
    request_stalls = 1'b1;
    set_pop_interval(1);
    job_mixed(48'h0000_4000_0000, 8'd40, 8);
    wait_segments_done(24, 2000);
    check_job_order("job 4");
    latency_min = 64;
    latency_max = 64;
    request_stalls = 1'b0;
    set_pop_interval(2);

    // core reset in mid-window with an apb read in progress
    $display("core reset during traffic and an apb read");
    job_mixed(48'h0000_5000_0000, 8'd60, 6);
    repeat (300) @(posedge pclk);
    fork
      apb_access(1'b0, 16'h000, 32'b0, data, error, wait_cycles);
      begin
        @(posedge pclk);
        #(1234);
        reset_time = $time;
        rst_n = 1'b0;
      end
    join
    check(error == 1'b1 && data == 32'b0, $sformatf("read during the core reset: pslverr %0d, data %h, %0d cycles",
                                                    error, data, wait_cycles));
    check(access_end_time - reset_time <= 4 * 2 * PCLK_HALF,
          $sformatf("read completed %0t after the core reset", access_end_time - reset_time));
    apb_access(1'b1, 16'h004, 32'h0, data, error, wait_cycles);
    check(error == 1'b1 && wait_cycles == 1, "access during the core reset completes at once with pslverr");
    #(RESET_LENGTH);
    rst_n = 1'b1;
    clear_models();
    apb_access(1'b0, 16'h000, 32'b0, data, error, wait_cycles);
    check(error || data == 32'h5244_0001, "first access after the core reset");
    $display("  first access after the core reset: pslverr %0d, %0d cycles", error, wait_cycles);
    repeat (4) @(posedge pclk);
    apb_expect(16'h01c, 32'h0);
    apb_expect(16'h004, 32'h0);
    apb_write(16'h004, 32'h1);
    job_mixed(48'h0000_6000_0000, 8'd70, 4);
    wait_segments_done(4, 2000);
    check_job_order("after the core reset");

    // core reset in mid-data with a write in progress
    $display("core reset during data and an apb write");
    job_mixed(48'h0000_6800_0000, 8'd80, 3);
    repeat (40) @(posedge pclk);
    wait (dut.fill_valid != 4'b0 && dut.fill_window == 4'b0);
    fork
      apb_access(1'b1, 16'h040, 32'h123, data, error, wait_cycles);
      begin
        @(posedge pclk);
        #(3456);
        reset_time = $time;
        rst_n = 1'b0;
      end
    join
    check(access_end_time - reset_time <= 4 * 2 * PCLK_HALF,
          $sformatf("write completed %0t after the core reset", access_end_time - reset_time));
    $display("  write racing the core reset: pslverr %0d", error);
    #(RESET_LENGTH);
    rst_n = 1'b1;
    clear_models();
    repeat (6) @(posedge pclk);
    apb_expect(16'h040, 32'h0);
    apb_write(16'h004, 32'h1);
    job_mixed(48'h0000_7000_0000, 8'd90, 3);
    wait_segments_done(3, 2000);
    check_job_order("after the second core reset");

    // apb reset during a table load while quiet
    $display("apb reset during a table load");
    apb_write(16'h004, 32'h0);
    repeat (20) @(posedge pclk);
    apb_expect(16'h008, 32'h0000_010f);
    for (int k = 0; k < 4; k++) table_before[k] = lane_table_commands(k);
    apb_write(16'h040, 32'h0000_0010);
    fork
      apb_access(1'b1, 16'h048, 32'h55, data, error, wait_cycles, 1'b1);
      begin
        repeat (2) @(posedge pclk);
        #(777);
        presetn = 1'b0;
        #(RESET_LENGTH);
        presetn = 1'b1;
      end
    join
    apb_access(1'b0, 16'h000, 32'b0, data, error, wait_cycles);
    check(!error && data == 32'h5244_0001, "first access after the apb reset");
    for (int k = 0; k < 4; k++) begin
      check(lane_table_commands(k) == table_before[k] + 2 || lane_table_commands(k) == table_before[k],
            "table word partly sent");
      check(lane_table_commands(k) - table_before[k] == lane_table_commands(0) - table_before[0],
            "table word reached some lanes only");
    end
    $display("  table word %s the apb reset", lane_table_commands(0) == table_before[0] + 2 ? "completed after" : "lost in");
    apb_read(16'h040, data);
    check(data == (lane_table_commands(0) == table_before[0] + 2 ? 32'h11 : 32'h10), "table index after the apb reset");

    // apb reset during a read
    fork
      apb_access(1'b0, 16'h008, 32'b0, data, error, wait_cycles, 1'b1);
      begin
        @(posedge pclk);
        #(555);
        presetn = 1'b0;
        #(RESET_LENGTH);
        presetn = 1'b1;
      end
    join
    apb_expect(16'h000, 32'h5244_0001);
    apb_expect(16'h01c, 32'h3);


    // each reset at every point of a write crossing the clocks
    $display("reset sweep across the handshake");
    for (int step = 0; step < 20; step++) begin
      fork
        apb_access(1'b1, 16'h040, 32'h0000_005a, data, error, wait_cycles);
        begin
          @(posedge pclk);
          #(100 + 2500 * step);
          reset_time = $time;
          rst_n = 1'b0;
        end
      join
      check(access_end_time <= reset_time || access_end_time - reset_time <= 4 * 2 * PCLK_HALF,
            $sformatf("write completed %0t after the core reset at step %0d", access_end_time - reset_time, step));
      #(RESET_LENGTH);
      rst_n = 1'b1;
      repeat (6) @(posedge pclk);
      apb_expect(16'h040, 32'h0);
    end
    for (int step = 0; step < 20; step++) begin
      fork
        apb_access(1'b1, 16'h040, 32'(step + 1), data, error, wait_cycles, 1'b1);
        begin
          @(posedge pclk);
          #(100 + 2500 * step);
          presetn = 1'b0;
          #(RESET_LENGTH);
          presetn = 1'b1;
        end
      join
      apb_read(16'h040, data);
      check(data == 32'(step + 1) || data == 32'(step), $sformatf("TABLE_ADDR %h after the apb reset at step %0d", data, step));
      if (data != 32'(step + 1)) apb_write(16'h040, 32'(step + 1));
    end
    apb_expect(16'h000, 32'h5244_0001);

    // summary
    check(restore_latency_errors == 0, $sformatf("%0d of %0d window lines off the five-edge latency",
                                                 restore_latency_errors, restore_latency_checks));
    check(lane_fifo_overflows() == 0, "lane fill fifo overflow");
    check(lane_data_in_restore() == 0, "data line during a restore");
    check(in_ready_low == 0, "in_tready low out of reset");
    check(lane_lines_errors == 0, $sformatf("fetch credit exceeded %0d times", lane_lines_errors));
    $display("most lines out for one lane: %0d", lane_lines_max);
    $display("window lines checked for latency: %0d", restore_latency_checks);
    $display("requests %0d, records %0d, checks %0d", requests_seen, records_seen, checks);
    if (errors == 0) begin
      $display("PASS slice_top_tb");
    end else begin
      $display("FAIL slice_top_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(2_000_000_000);
    fail("timeout");
    $finish;
  end

endmodule
