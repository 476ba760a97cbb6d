module ingress
  import dse_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic [255:0] in_data,
  input  logic in_last,
  input  logic in_valid,
  output logic in_ready,

  input  logic push_valid,
  input  logic [1:0] push_kind,
  input  logic [1:0] push_target,

  output logic [1:0] slot_loaded,
  output logic [1:0][47:0] desc_start_bit,
  output logic [1:0][47:5] desc_window_address,
  output logic [1:0][47:15] desc_window_next_page,
  output logic [1:0][47:5] desc_final_beat,
  output logic [1:0][35:0] desc_lines,
  output logic [1:0][47:0] desc_offset,
  output logic [1:0][31:0] desc_length,
  output logic [1:0][7:0] desc_tag,
  output logic [1:0] desc_has_window,
  output logic [1:0] desc_member_start,
  output logic [1:0] desc_refused,

  output logic window_write_valid,
  output logic window_write_slot,
  output logic [9:0] window_write_beat,
  output logic [255:0] window_write_data,
  output logic window_chunk_done,
  output logic [1:0] window_complete,

  input  logic [3:0] lane_running,
  output logic [3:0] data_valid,
  output logic [255:0] data_beat,
  output logic [3:0] data_discarded
);

  localparam int QUEUE_DEPTH = 16;

  logic ready_q;
  logic accept;

  logic [3:0] queue_q [QUEUE_DEPTH];
  logic [3:0] head_entry;
  logic [3:0] next_entry;
  logic [4:0] queue_write_q;
  logic [4:0] queue_read_q;
  logic [4:0] queue_count;
  logic [1:0] head_kind;
  logic [1:0] head_target;
  logic [3:0] head_beats;
  logic [3:0] beat_count_q;
  logic head_last;
  logic next_same_lane;

  logic [1:0][9:0] window_beat_q;

  logic beat_valid_q;
  logic [255:0] beat_q;
  logic [1:0] route_kind_q;
  logic [1:0] route_target_q;
  logic [9:0] route_window_beat_q;

  logic [1:0] derive_valid_q;
  logic [1:0] derive_slot_q;
  logic [16:0] ceil_low_q;
  logic [3:0] end_byte_q;
  logic [3:0] end_byte_late_q;
  logic [15:0] end_middle_q;
  logic [30:0] start_line_q;
  logic [16:6] final_low_q;
  logic [15:0] end_upper_q;
  logic [15:0] end_top_q;
  logic first_odd_q;
  logic [16:0] page_low_q;
  logic [16:0] page_high_q;
  logic [16:0] lines_low_q;
  logic [15:0] ceil_high_q;
  logic [15:0] start_line_high_q;
  logic [16:0] final_middle_q;
  logic [15:6] final_low_late_q;
  logic [15:0] end_top_late_q;
  logic first_odd_late_q;
  logic [32:0] next_page_q;
  logic [15:0] lines_high;
  logic end_low_at_most_q;
  logic end_middle_below_q;
  logic end_middle_equal_q;
  logic end_high_below_q;
  logic end_high_equal_q;
  logic refused_q;

  logic [1:0] slot_loaded_q;
  logic window_chunk_done_q;
  logic [1:0] window_complete_q;

  logic [3:0] beat_for_lane;
  logic awaiting_reset_q = 1'b1;

  // ready drops for one cycle after a data beat when the next beat goes to the same lane, because the
  // lane's fill link takes half a beat per cycle. the fetch leaves room for every other beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= !(accept && next_same_lane);
    end
  end

  assign in_ready = ready_q;
  assign accept = in_valid && ready_q;

  // outstanding requests
  assign head_entry = queue_q[queue_read_q[3:0]];
  assign head_kind = head_entry[3:2];
  assign head_target = head_entry[1:0];

  always_comb begin
    case (head_kind)
      FETCH_DESCRIPTOR: head_beats = 4'd0;
      FETCH_WINDOW: head_beats = 4'd15;
      default: head_beats = 4'd1;
    endcase
  end

  assign head_last = beat_count_q == head_beats;

  // the count comes from pointers with a wrap bit, so accept from the pin only advances a pointer
  assign queue_count = queue_write_q - queue_read_q;

  // a request pushed now cannot return a beat in the next cycle, so only queued entries count
  assign next_entry = queue_q[queue_read_q[3:0] + 4'd1];
  assign next_same_lane = head_kind == FETCH_DATA
                          && (!head_last || (queue_count >= 5'd2 && next_entry == {FETCH_DATA, head_target}));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write_q <= '0;
      queue_read_q <= '0;
      beat_count_q <= '0;
    end else begin
      if (push_valid) begin
        queue_write_q <= queue_write_q + 5'd1;
      end
      if (accept && head_last) begin
        queue_read_q <= queue_read_q + 5'd1;
        beat_count_q <= '0;
      end else if (accept) begin
        beat_count_q <= beat_count_q + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push_valid) begin
      queue_q[queue_write_q[3:0]] <= {push_kind, push_target};
    end
  end

  // beat register at the pins, then routing
  always_ff @(posedge clk) begin
    beat_q <= in_data;
    if (accept) begin
      route_kind_q <= head_kind;
      route_target_q <= head_target;
      route_window_beat_q <= window_beat_q[head_target[0]];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid_q <= 1'b0;
      window_beat_q <= '0;
    end else begin
      beat_valid_q <= accept;
      if (accept && head_kind == FETCH_DESCRIPTOR) begin
        window_beat_q[head_target[0]] <= '0;
      end else if (accept && head_kind == FETCH_WINDOW) begin
        window_beat_q[head_target[0]] <= window_beat_q[head_target[0]] + 10'd1;
      end
    end
  end

  // descriptors
  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (beat_valid_q && route_kind_q == FETCH_DESCRIPTOR && route_target_q[0] == 1'(s)) begin
        desc_start_bit[s] <= beat_q[47:0];
        desc_window_address[s] <= beat_q[143:101];
        desc_offset[s] <= beat_q[191:144];
        desc_length[s] <= beat_q[223:192];
        desc_tag[s] <= beat_q[231:224];
        desc_has_window[s] <= beat_q[232];
        desc_member_start[s] <= beat_q[233];
      end

      // a refused descriptor is loaded without a window, so none is fetched for it
      if (derive_valid_q[1] && derive_slot_q[1] == 1'(s) && refused_q) begin
        desc_has_window[s] <= 1'b0;
      end
    end
  end

  // sizes derived from a descriptor in 16-bit steps over two more cycles, before the slot counts as loaded:
  // the lines that the lane may read, the first beat of the last data chunk, the window's next 32 KB page,
  // and whether end_address lies at or below the start byte
  always_ff @(posedge clk) begin
    ceil_low_q <= {1'b0, beat_q[67:52]} + 17'(|beat_q[51:48]);
    end_byte_q <= beat_q[51:48];
    end_middle_q <= beat_q[83:68];
    start_line_q <= beat_q[38:8];
    final_low_q <= 11'(({1'b0, beat_q[63:48]} - (beat_q[8] ? 17'd33 : 17'd1)) >> 6);
    end_upper_q <= beat_q[79:64];
    end_top_q <= beat_q[95:80];
    first_odd_q <= beat_q[8];
    page_low_q <= {1'b0, beat_q[126:111]} + 17'd1;
    page_high_q <= beat_q[143:127];
    end_low_at_most_q <= beat_q[63:48] <= beat_q[18:3];
    end_middle_below_q <= beat_q[79:64] < beat_q[34:19];
    end_middle_equal_q <= beat_q[79:64] == beat_q[34:19];
    end_high_below_q <= beat_q[95:80] < {3'b0, beat_q[47:35]};
    end_high_equal_q <= beat_q[95:80] == {3'b0, beat_q[47:35]};

    ceil_high_q <= end_middle_q + 16'(ceil_low_q[16]);
    lines_low_q <= {1'b0, ceil_low_q[15:0]} - {1'b0, start_line_q[14:0], 1'b0};
    end_byte_late_q <= end_byte_q;
    start_line_high_q <= start_line_q[30:15];
    final_middle_q <= {1'b0, end_upper_q} - 17'(final_low_q[16]);
    final_low_late_q <= final_low_q[15:6];
    end_top_late_q <= end_top_q;
    first_odd_late_q <= first_odd_q;
    next_page_q <= {page_high_q + 17'(page_low_q[16]), page_low_q[15:0]};
    refused_q <= end_high_below_q
                 || (end_high_equal_q && (end_middle_below_q || (end_middle_equal_q && end_low_at_most_q)));
  end

  assign lines_high = ceil_high_q - start_line_high_q - 16'(lines_low_q[16]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      derive_valid_q <= '0;
    end else begin
      derive_valid_q <= {derive_valid_q[0], beat_valid_q && route_kind_q == FETCH_DESCRIPTOR};
    end
  end

  always_ff @(posedge clk) begin
    derive_slot_q <= {derive_slot_q[0], route_target_q[0]};
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (derive_valid_q[1] && derive_slot_q[1] == 1'(s)) begin
        desc_lines[s] <= {end_byte_late_q, lines_high, lines_low_q[15:0]};
        desc_final_beat[s] <= {end_top_late_q - 16'(final_middle_q[16]), final_middle_q[15:0], final_low_late_q[15:6],
                               first_odd_late_q};
        desc_window_next_page[s] <= next_page_q;
        desc_refused[s] <= refused_q;
      end
    end
  end

  // window beats go straight into staging
  assign window_write_valid = beat_valid_q && route_kind_q == FETCH_WINDOW;
  assign window_write_slot = route_target_q[0];
  assign window_write_beat = route_window_beat_q;
  assign window_write_data = beat_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_loaded_q <= '0;
      window_chunk_done_q <= 1'b0;
      window_complete_q <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        slot_loaded_q[s] <= derive_valid_q[1] && derive_slot_q[1] == 1'(s);
        window_complete_q[s] <= window_write_valid && window_write_slot == 1'(s) && route_window_beat_q == 10'd1023;
      end
      window_chunk_done_q <= window_write_valid && route_window_beat_q[3:0] == 4'd15;
    end
  end

  assign slot_loaded = slot_loaded_q;
  assign window_chunk_done = window_chunk_done_q;
  assign window_complete = window_complete_q;

  // data beats go to the lane stations, or are dropped once the lane's segment has ended
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      beat_for_lane[k] = beat_valid_q && route_kind_q == FETCH_DATA && route_target_q == 2'(k);
    end
  end

  assign data_valid = beat_for_lane & lane_running;
  assign data_discarded = beat_for_lane & ~lane_running;
  assign data_beat = beat_q;

  // checks start after the first reset. the flag starts set in simulation, so that a random start state
  // cannot enable them early
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      awaiting_reset_q <= 1'b0;
    end
  end

  beat_was_requested: assert property (@(posedge clk) disable iff (!rst_n || awaiting_reset_q)
                                       !accept || queue_count != 5'd0);
  last_matches_request: assert property (@(posedge clk) disable iff (!rst_n || awaiting_reset_q)
                                         !accept || in_last == head_last);
  queue_not_overrun: assert property (@(posedge clk) disable iff (!rst_n || awaiting_reset_q)
                                      !push_valid || queue_count != 5'(QUEUE_DEPTH));

endmodule
