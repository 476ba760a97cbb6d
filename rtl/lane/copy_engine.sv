module copy_engine
  import dse_pkg::*;
#(
  parameter int BYTE_DEPTH = 4,
  parameter int COUNT_WIDTH = $clog2(BYTE_DEPTH + 1)
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic segment_start,
  input  logic [47:0] segment_offset,
  input  logic [31:0] segment_length,
  input  logic segment_has_window,
  input  logic replay_enable,
  output logic replay_done,

  input  logic token_valid,
  output logic token_ready,
  input  logic [1:0] token_kind,
  input  logic [7:0] token_literal,
  input  logic [8:0] token_length,
  input  logic [15:0] token_distance,
  input  logic [3:0] token_code,

  output logic read_even,
  output logic [10:0] read_even_line,
  output logic read_odd,
  output logic [10:0] read_odd_line,
  input  logic read_conflict,
  input  logic [127:0] even_data,
  input  logic [127:0] odd_data,

  output logic line_write,
  output logic [10:0] line_write_line,
  output logic [127:0] line_write_data,

  output logic [3:0] byte_start_index,
  output logic byte_push,
  output logic [127:0] byte_push_data,
  output logic [3:0] byte_push_last,
  output logic byte_push_replay,
  input  logic [COUNT_WIDTH-1:0] byte_count,

  output logic end_valid,
  output logic [3:0] end_code,
  output logic [31:0] end_produced,
  output logic busy
);

  localparam logic [1:0] TOKEN_LITERAL = 2'd0;
  localparam logic [1:0] TOKEN_MATCH = 2'd1;
  localparam logic [1:0] TOKEN_BLOCK_END = 2'd2;
  localparam logic [1:0] TOKEN_ERROR = 2'd3;

  localparam logic [1:0] CHUNK_LITERAL = 2'd0;
  localparam logic [1:0] CHUNK_COPY = 2'd1;
  localparam logic [1:0] CHUNK_REPLAY = 2'd2;

  // source selects: history lines 0 to 2, or the bank read
  localparam logic [1:0] SOURCE_BANK = 2'd3;

  typedef enum logic [2:0] {
    MODE_IDLE,
    MODE_WAIT,
    MODE_REPLAY,
    MODE_DECODE,
    MODE_DONE
  } mode_t;

  mode_t mode_q;
  logic b_valid_q;
  logic c_valid_q;

  // token queue, literal in the value field and error code in the distance field
  logic [1:0] queue_kind [2];
  logic [8:0] queue_value [2];
  logic [15:0] queue_distance [2];
  logic queue_read_q;
  logic queue_write_q;
  logic [1:0] queue_count_q;
  logic queue_push;
  logic queue_pop;
  logic accepting_q;

  assign token_ready = accepting_q && (queue_count_q != 2'd2);
  assign queue_push = token_valid && token_ready;

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_kind[queue_write_q] <= token_kind;
      queue_value[queue_write_q] <= (token_kind == TOKEN_LITERAL) ? {1'b0, token_literal} : token_length;
      queue_distance[queue_write_q] <= (token_kind == TOKEN_ERROR) ? {12'd0, token_code} : token_distance;
    end
  end

  logic head_valid;
  logic [1:0] head_kind;
  logic [8:0] head_value;
  logic [15:0] head_distance;

  assign head_valid = (queue_count_q != 2'd0);
  assign head_kind = queue_kind[queue_read_q];
  assign head_value = queue_value[queue_read_q];
  assign head_distance = queue_distance[queue_read_q];

  // segment start values
  logic [8:0] replay_bytes;
  logic [15:0] window_reach;

  assign replay_bytes = !segment_has_window ? 9'd0 : (segment_offset >= 48'd256) ? 9'd256 : segment_offset[8:0];
  assign window_reach = !segment_has_window ? 16'd0 : (segment_offset >= 48'd32768) ? 16'd32768 : segment_offset[15:0];
  assign byte_start_index = 4'd0 - replay_bytes[3:0];

  // token stage: whole tokens against the segment length and the history reach
  logic [31:0] remaining_q;
  logic [15:0] reach_q;
  logic [14:0] token_position_q;
  logic end_valid_q;
  logic [3:0] end_code_q;

  logic decode;
  logic head_literal;
  logic head_match;
  logic head_block_end;
  logic head_error;
  logic [8:0] token_bytes;
  logic length_over;
  logic distance_bad;
  logic [8:0] clipped;
  logic [16:0] reach_whole;
  logic [16:0] reach_cut;
  logic [15:0] reach_next;
  logic [31:0] remaining_next;
  logic [14:0] token_position_next;
  logic item_free;
  logic item_load;

  assign decode = (mode_q == MODE_DECODE) && head_valid;
  assign head_literal = decode && (head_kind == TOKEN_LITERAL);
  assign head_match = decode && (head_kind == TOKEN_MATCH);
  assign head_block_end = decode && (head_kind == TOKEN_BLOCK_END);
  assign head_error = decode && (head_kind == TOKEN_ERROR);

  assign token_bytes = (head_kind == TOKEN_LITERAL) ? 9'd1 : head_value;
  assign length_over = (remaining_q < {23'd0, token_bytes});
  assign clipped = length_over ? remaining_q[8:0] : token_bytes;
  assign distance_bad = (head_distance > reach_q);

  // counts after a whole token and after a cut one are both formed from registers, so the length check only selects
  assign reach_whole = {1'b0, reach_q} + {8'd0, token_bytes};
  assign reach_cut = {1'b0, reach_q} + {8'd0, remaining_q[8:0]};

  always_comb begin
    if (length_over) begin
      remaining_next = '0;
      reach_next = (reach_cut > 17'd32768) ? 16'd32768 : reach_cut[15:0];
      token_position_next = token_position_q + {6'd0, remaining_q[8:0]};
    end else begin
      remaining_next = remaining_q - {23'd0, token_bytes};
      reach_next = (reach_whole > 17'd32768) ? 16'd32768 : reach_whole[15:0];
      token_position_next = token_position_q + {6'd0, token_bytes};
    end
  end

  assign item_load = item_free && (head_literal || (head_match && !distance_bad)) && (clipped != 9'd0);
  assign queue_pop = item_load || (head_block_end && (remaining_q != 32'd0));

  logic end_now;
  logic [3:0] end_now_code;

  always_comb begin
    end_now = 1'b0;
    end_now_code = END_OK;
    if (head_error) begin
      end_now = 1'b1;
      end_now_code = head_distance[3:0];
    end else if (head_block_end && (remaining_q == 32'd0)) begin
      end_now = 1'b1;
    end else if (head_match && distance_bad) begin
      end_now = 1'b1;
      end_now_code = END_BAD_DISTANCE;
    end else if ((head_literal || head_match) && (remaining_q == 32'd0)) begin
      end_now = 1'b1;
      end_now_code = END_NOT_ON_BOUNDARY;
    end else if (item_load && length_over) begin
      end_now = 1'b1;
      end_now_code = END_NOT_ON_BOUNDARY;
    end
  end

  // chunk stage: the current literal or match, cut at line ends and at the period of an overlapping copy
  logic [14:0] position_q;
  logic item_valid_q;
  logic item_copy_q;
  logic [7:0] item_literal_q;
  logic [8:0] item_left_q;
  logic [14:0] item_source_q;
  logic [6:0] item_near_q;

  logic chunk_replay;
  logic chunk_literal;
  logic chunk_copy;
  logic [4:0] line_space;
  logic [4:0] period;
  logic [4:0] count;
  logic [14:0] source;
  logic [10:0] line0;
  logic [10:0] line1;
  logic bank0;
  logic bank1;
  logic room;
  logic want;
  logic issue;
  logic doubling;

  assign chunk_replay = (mode_q == MODE_REPLAY);
  assign chunk_literal = item_valid_q && !item_copy_q;
  assign chunk_copy = item_valid_q && item_copy_q;

  assign line_space = 5'd16 - {1'b0, position_q[3:0]};
  assign period = (item_near_q < 7'd16) ? item_near_q[4:0] : 5'd16;

  always_comb begin
    count = line_space;
    if (chunk_literal) begin
      count = 5'd1;
    end else if (chunk_copy) begin
      if ((item_left_q < {4'd0, count}) && (item_left_q < {4'd0, period})) begin
        count = item_left_q[4:0];
      end else if (period < count) begin
        count = period;
      end
    end
  end

  // a distance of 32768 aliases to the destination line, which still holds the old window line
  assign source = chunk_replay ? position_q : item_source_q;
  assign line0 = source[14:4];
  assign line1 = line0 + 11'd1;

  // lines at most two behind the destination come from the history registers, because their write-back
  // may still be ahead. a line three behind may be in its write-back cycle, and the bank conflict then holds
  // the read for that cycle. the second line is read whether or not the chunk reaches into it.
  assign bank0 = chunk_replay || (chunk_copy && (item_near_q >= (7'd33 + {3'd0, position_q[3:0]})));
  assign bank1 = chunk_copy && (item_near_q >= (7'd49 + {3'd0, position_q[3:0]}));

  assign room = ({1'b0, byte_count} + {{COUNT_WIDTH{1'b0}}, b_valid_q} + {{COUNT_WIDTH{1'b0}}, c_valid_q}) < (COUNT_WIDTH + 1)'(BYTE_DEPTH);
  assign want = (chunk_replay || item_valid_q) && room;
  assign issue = want && !read_conflict;
  assign item_free = !item_valid_q || (issue && (item_left_q == {4'd0, count}));
  assign doubling = chunk_copy && (item_near_q < 7'd16) && (count == item_near_q[4:0]);

  assign read_even = want && (line0[0] ? bank1 : bank0);
  assign read_even_line = line0[0] ? line1 : line0;
  assign read_odd = want && (line0[0] ? bank0 : bank1);
  assign read_odd_line = line0[0] ? line0 : line1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode_q <= MODE_IDLE;
      accepting_q <= 1'b0;
      queue_read_q <= 1'b0;
      queue_write_q <= 1'b0;
      queue_count_q <= '0;
      remaining_q <= '0;
      reach_q <= '0;
      token_position_q <= '0;
      end_valid_q <= 1'b0;
      end_code_q <= END_OK;
      position_q <= '0;
      item_valid_q <= 1'b0;
    end else if (segment_start) begin
      mode_q <= mode_t'(segment_has_window ? MODE_WAIT : MODE_DECODE);
      accepting_q <= 1'b1;
      queue_read_q <= 1'b0;
      queue_write_q <= 1'b0;
      queue_count_q <= '0;
      remaining_q <= segment_length;
      reach_q <= window_reach;
      token_position_q <= '0;
      end_valid_q <= 1'b0;
      end_code_q <= END_OK;
      position_q <= 15'd0 - {6'd0, replay_bytes};
      item_valid_q <= 1'b0;
    end else begin
      end_valid_q <= end_now;
      queue_read_q <= queue_read_q ^ queue_pop;
      queue_write_q <= queue_write_q ^ queue_push;
      queue_count_q <= queue_count_q + {1'b0, queue_push} - {1'b0, queue_pop};

      if ((mode_q == MODE_WAIT) && replay_enable) begin
        mode_q <= mode_t'((position_q == 15'd0) ? MODE_DECODE : MODE_REPLAY);
      end

      if (issue) begin
        position_q <= position_q + {10'd0, count};
      end

      if (issue && chunk_replay && (position_q + {10'd0, count} == 15'd0)) begin
        mode_q <= MODE_DECODE;
      end

      if (item_load) begin
        remaining_q <= remaining_next;
        reach_q <= reach_next;
        token_position_q <= token_position_next;
      end

      if (item_load) begin
        item_valid_q <= 1'b1;
      end else if (item_free) begin
        item_valid_q <= 1'b0;
      end

      if (end_now) begin
        mode_q <= MODE_DONE;
        accepting_q <= 1'b0;
        end_code_q <= end_now_code;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (item_load) begin
      item_copy_q <= head_match;
      item_literal_q <= head_value[7:0];
      item_left_q <= clipped;
      item_source_q <= token_position_q - head_distance[14:0];
      item_near_q <= (head_distance >= 16'd64) ? 7'd64 : head_distance[6:0];
    end else if (issue && item_valid_q) begin
      item_left_q <= item_left_q - {4'd0, count};
      if (doubling) begin
        item_near_q <= {item_near_q[5:0], 1'b0};
      end else begin
        item_source_q <= item_source_q + {10'd0, count};
      end
    end
  end

  assign replay_done = (mode_q == MODE_DECODE) || (mode_q == MODE_DONE);
  assign end_valid = end_valid_q;
  assign end_code = end_code_q;
  assign end_produced = segment_length - remaining_q;

  // read stage
  logic [1:0] b_kind_q;
  logic [7:0] b_literal_q;
  logic [10:0] b_line_q;
  logic [1:0] b_source_line_q;
  logic b_bank0_q;
  logic b_bank1_q;
  logic [4:0] b_rotate_q;
  logic [3:0] b_first_q;
  logic [3:0] b_last_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid_q <= 1'b0;
    end else begin
      b_valid_q <= issue;
    end
  end

  always_ff @(posedge clk) begin
    b_kind_q <= chunk_literal ? CHUNK_LITERAL : chunk_copy ? CHUNK_COPY : CHUNK_REPLAY;
    b_literal_q <= item_literal_q;
    b_line_q <= position_q[14:4];
    b_source_line_q <= line0[1:0];
    b_bank0_q <= bank0;
    b_bank1_q <= bank1;
    b_rotate_q <= {1'b0, source[3:0]} - {1'b0, position_q[3:0]};
    b_first_q <= position_q[3:0];
    b_last_q <= 4'(position_q[3:0] + count[3:0] - 4'd1);
  end

  logic [1:0] b_behind;

  assign b_behind = b_line_q[1:0] - b_source_line_q;

  // merge stage
  logic [1:0] c_kind_q;
  logic [7:0] c_literal_q;
  logic [10:0] c_line_q;
  logic [1:0] c_select0_q;
  logic [1:0] c_select1_q;
  logic c_odd0_q;
  logic [3:0][4:0] c_rotate_q;
  logic [15:0] c_mask_q;
  logic [3:0] c_last_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_valid_q <= 1'b0;
    end else begin
      c_valid_q <= b_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    c_kind_q <= b_kind_q;
    c_literal_q <= b_literal_q;
    c_line_q <= b_line_q;
    c_select0_q <= b_bank0_q ? SOURCE_BANK : b_behind;
    c_select1_q <= b_bank1_q ? SOURCE_BANK : b_behind - 2'd1;
    c_odd0_q <= b_source_line_q[0];
    for (int k = 0; k < 16; k++) begin
      c_mask_q[k] <= b_valid_q && (4'(k) >= b_first_q) && (4'(k) <= b_last_q);
    end
    c_last_q <= b_last_q;
  end

  // The rotate amount is held in four copies, one for each quarter of the rotator, because a single register
  // drove 256 multiplexers a level through a long buffer chain. The copies are kept apart from synthesis.
  for (genvar quarter = 0; quarter < 4; quarter++) begin : g_rotate_copy
    (* keep *)
    always_ff @(posedge clk) begin
      c_rotate_q[quarter] <= b_rotate_q;
    end
  end

  // history: the destination line and the two lines before it
  logic [127:0] destination_q;
  logic [127:0] previous_q;
  logic [127:0] earlier_q;
  logic [127:0] history [3];
  logic [127:0] source_line0;
  logic [127:0] source_line1;
  logic [255:0] rotate_stage [6];
  logic [127:0] merged;

  always_comb begin
    case (c_select0_q)
      2'd0: source_line0 = history[0];
      2'd1: source_line0 = history[1];
      2'd2: source_line0 = history[2];
      default: source_line0 = c_odd0_q ? odd_data : even_data;
    endcase
    case (c_select1_q)
      2'd0: source_line1 = history[0];
      2'd1: source_line1 = history[1];
      2'd2: source_line1 = history[2];
      default: source_line1 = c_odd0_q ? even_data : odd_data;
    endcase
  end

  // byte k of the result is byte k + rotate of the source pair, modulo 32
  assign rotate_stage[0] = {source_line1, source_line0};

  for (genvar level = 0; level < 5; level++) begin : g_rotate
    localparam int SHIFT = 8 << level;
    logic [255:0] rotated;

    assign rotated = {rotate_stage[level][SHIFT-1:0], rotate_stage[level][255:SHIFT]};

    for (genvar quarter = 0; quarter < 4; quarter++) begin : g_quarter
      assign rotate_stage[level + 1][64*quarter +: 64] = c_rotate_q[quarter][level] ? rotated[64*quarter +: 64] : rotate_stage[level][64*quarter +: 64];
    end
  end

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      if (!c_mask_q[k]) begin
        merged[8*k +: 8] = history[0][8*k +: 8];
      end else if (c_kind_q == CHUNK_LITERAL) begin
        merged[8*k +: 8] = c_literal_q;
      end else begin
        merged[8*k +: 8] = rotate_stage[5][8*k +: 8];
      end
    end
  end

  logic line_done;

  assign line_done = c_valid_q && (c_last_q == 4'd15);

  // the mask is empty without a chunk, so the destination line reloads itself
  always_ff @(posedge clk) begin
    destination_q <= merged;
  end

  logic history_clock;

  clock_gate u_history_gate (
    .clk(clk),
    .enable(line_done),
    .test_enable(scan_en),
    .gated_clk(history_clock)
  );

  always_ff @(posedge history_clock) begin
    previous_q <= merged;
    earlier_q <= previous_q;
  end

  assign history[0] = destination_q;
  assign history[1] = previous_q;
  assign history[2] = earlier_q;

  // write-back of completed lines, ahead of any read
  logic write_valid_q;
  logic [10:0] write_line_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid_q <= 1'b0;
    end else begin
      write_valid_q <= line_done && (c_kind_q != CHUNK_REPLAY);
    end
  end

  always_ff @(posedge clk) begin
    write_line_q <= c_line_q;
  end

  assign line_write = write_valid_q;
  assign line_write_line = write_line_q;
  assign line_write_data = previous_q;

  assign byte_push = c_valid_q;
  assign byte_push_data = merged;
  assign byte_push_last = c_last_q;
  assign byte_push_replay = (c_kind_q == CHUNK_REPLAY);

  assign busy = item_valid_q || b_valid_q || c_valid_q || write_valid_q;

endmodule
