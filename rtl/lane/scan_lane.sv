module scan_lane
  import dse_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out,

  input  logic cmd_valid,
  output logic cmd_ready,
  input  logic [3:0] cmd_op,
  input  logic [63:0] cmd_data,

  input  logic fill_valid,
  input  logic fill_window,
  input  logic [127:0] fill_data,
  output logic fill_credit,

  output logic hit_valid,
  input  logic hit_ready,
  output logic hit_end,
  output logic [63:0] hit_data,

  output logic stat_idle,
  output logic stat_error,
  output logic [3:0] stat_code
);

  localparam int BYTE_DEPTH = 4;
  localparam int BYTE_COUNT_WIDTH = $clog2(BYTE_DEPTH + 1);
  localparam int HIT_DEPTH = 4;

  // chains are stitched in the flow
  assign scan_out = '0;

  // the reset tree starts at a flop of the lane rather than at its pin
  logic lane_rst_n;

  reset_sync u_reset_sync (
    .clk(clk),
    .reset_n(rst_n),
    .sync_reset_n(lane_rst_n)
  );

  // fill port register
  logic fill_valid_q;
  logic fill_window_q;
  logic [127:0] fill_data_q;
  logic fill_credit_q;
  logic front_credit;

  always_ff @(posedge clk) begin
    if (!lane_rst_n) begin
      fill_valid_q <= 1'b0;
      fill_window_q <= 1'b0;
      fill_credit_q <= 1'b0;
    end else begin
      fill_valid_q <= fill_valid;
      fill_window_q <= fill_window;
      fill_credit_q <= front_credit;
    end
  end

  always_ff @(posedge clk) begin
    fill_data_q <= fill_data;
  end

  assign fill_credit = fill_credit_q;

  // control
  logic segment_start;
  logic segment_active;
  logic [47:0] segment_offset;
  logic [31:0] segment_length;
  logic [7:0] segment_tag;
  logic segment_has_window;
  logic segment_member_start;
  logic [7:0] segment_start_skip;
  logic [31:0] segment_line_limit;
  logic [3:0] segment_end_byte;
  logic front_flush;
  logic restore_write;
  logic [10:0] restore_line;
  logic replay_enable;
  logic replay_done;
  logic end_valid;
  logic [3:0] end_code;
  logic [31:0] end_produced;
  logic marker_push;
  logic [63:0] marker_data;
  logic marker_room;
  logic hits_empty;
  logic table_write;
  logic [1:0] table_target;
  logic [9:0] table_index;
  logic [63:0] table_data;
  logic copy_busy;
  logic bytes_empty;
  logic dfa_busy;

  lane_ctrl u_lane_ctrl (
    .clk(clk),
    .rst_n(lane_rst_n),
    .scan_en(scan_en),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_op(cmd_op),
    .cmd_data(cmd_data),
    .window_line(fill_valid_q && fill_window_q),
    .stat_idle(stat_idle),
    .stat_error(stat_error),
    .stat_code(stat_code),
    .segment_start(segment_start),
    .segment_active(segment_active),
    .segment_offset(segment_offset),
    .segment_length(segment_length),
    .segment_tag(segment_tag),
    .segment_has_window(segment_has_window),
    .segment_member_start(segment_member_start),
    .segment_start_skip(segment_start_skip),
    .segment_line_limit(segment_line_limit),
    .segment_end_byte(segment_end_byte),
    .front_flush(front_flush),
    .restore_write(restore_write),
    .restore_line(restore_line),
    .replay_enable(replay_enable),
    .replay_done(replay_done),
    .end_valid(end_valid),
    .end_code(end_code),
    .end_produced(end_produced),
    .drained(!copy_busy && bytes_empty && !dfa_busy),
    .marker_push(marker_push),
    .marker_data(marker_data),
    .marker_room(marker_room),
    .hits_empty(hits_empty),
    .table_write(table_write),
    .table_target(table_target),
    .table_index(table_index),
    .table_data(table_data)
  );

  // front end
  logic token_valid;
  logic token_ready;
  logic [1:0] token_kind;
  logic [7:0] token_literal;
  logic [8:0] token_length;
  logic [15:0] token_distance;
  logic token_final;
  logic [3:0] token_code;

  inflate u_inflate (
    .clk(clk),
    .rst_n(lane_rst_n),
    .start(segment_start),
    .start_skip(segment_start_skip),
    .member_start(segment_member_start),
    .line_limit(segment_line_limit),
    .end_byte(segment_end_byte),
    .flush(front_flush),
    .line_valid(fill_valid_q && !fill_window_q),
    .line_data(fill_data_q),
    .fill_credit(front_credit),
    .token_valid(token_valid),
    .token_ready(token_ready),
    .token_kind(token_kind),
    .token_literal(token_literal),
    .token_length(token_length),
    .token_distance(token_distance),
    .token_final(token_final),
    .token_code(token_code)
  );

  // copy engine and window
  logic read_even;
  logic [10:0] read_even_line;
  logic read_odd;
  logic [10:0] read_odd_line;
  logic read_conflict;
  logic [127:0] even_data;
  logic [127:0] odd_data;
  logic line_write;
  logic [10:0] line_write_line;
  logic [127:0] line_write_data;
  logic [3:0] byte_start_index;
  logic byte_push;
  logic [127:0] byte_push_data;
  logic [3:0] byte_push_last;
  logic byte_push_replay;
  logic [BYTE_COUNT_WIDTH-1:0] byte_count;

  copy_engine #(
    .BYTE_DEPTH(BYTE_DEPTH)
  ) u_copy_engine (
    .clk(clk),
    .rst_n(lane_rst_n),
    .scan_en(scan_en),
    .segment_start(segment_start),
    .segment_offset(segment_offset),
    .segment_length(segment_length),
    .segment_has_window(segment_has_window),
    .replay_enable(replay_enable),
    .replay_done(replay_done),
    .token_valid(token_valid),
    .token_ready(token_ready),
    .token_kind(token_kind),
    .token_literal(token_literal),
    .token_length(token_length),
    .token_distance(token_distance),
    .token_code(token_code),
    .read_even(read_even),
    .read_even_line(read_even_line),
    .read_odd(read_odd),
    .read_odd_line(read_odd_line),
    .read_conflict(read_conflict),
    .even_data(even_data),
    .odd_data(odd_data),
    .line_write(line_write),
    .line_write_line(line_write_line),
    .line_write_data(line_write_data),
    .byte_start_index(byte_start_index),
    .byte_push(byte_push),
    .byte_push_data(byte_push_data),
    .byte_push_last(byte_push_last),
    .byte_push_replay(byte_push_replay),
    .byte_count(byte_count),
    .end_valid(end_valid),
    .end_code(end_code),
    .end_produced(end_produced),
    .busy(copy_busy)
  );

  window u_window (
    .clk(clk),
    .restore_write(restore_write),
    .restore_line(restore_line),
    .restore_data(fill_data_q),
    .line_write(line_write),
    .line_write_line(line_write_line),
    .line_write_data(line_write_data),
    .read_even(read_even),
    .read_even_line(read_even_line),
    .read_odd(read_odd),
    .read_odd_line(read_odd_line),
    .read_conflict(read_conflict),
    .even_data(even_data),
    .odd_data(odd_data)
  );

  // scan path
  logic byte_valid;
  logic [7:0] byte_value;
  logic [CLASS_SEGMENTS-2:0][CLASS_SEGMENT_BITS-1:0] byte_copy;
  logic byte_replay;
  logic byte_ready;
  logic hit_stall;
  logic hit_push;
  logic [63:0] hit_record;

  byte_fifo #(
    .DEPTH(BYTE_DEPTH),
    .COPIES(CLASS_SEGMENTS - 1),
    .COPY_WIDTH(CLASS_SEGMENT_BITS)
  ) u_byte_fifo (
    .clk(clk),
    .rst_n(lane_rst_n),
    .scan_en(scan_en),
    .clear(segment_start),
    .start_index(byte_start_index),
    .push(byte_push),
    .push_data(byte_push_data),
    .push_last(byte_push_last),
    .push_replay(byte_push_replay),
    .count(byte_count),
    .out_valid(byte_valid),
    .out_byte(byte_value),
    .out_copy(byte_copy),
    .out_replay(byte_replay),
    .out_ready(byte_ready),
    .empty(bytes_empty)
  );

  dfa u_dfa (
    .clk(clk),
    .rst_n(lane_rst_n),
    .scan_en(scan_en),
    .table_write(table_write),
    .table_target(table_target),
    .table_index(table_index),
    .table_data(table_data),
    .segment_start(segment_start),
    .segment_active(segment_active),
    .segment_offset(segment_offset),
    .segment_tag(segment_tag),
    .byte_valid(byte_valid),
    .byte_value(byte_value),
    .byte_copy(byte_copy),
    .byte_replay(byte_replay),
    .byte_ready(byte_ready),
    .hit_stall(hit_stall),
    .hit_push(hit_push),
    .hit_record(hit_record),
    .busy(dfa_busy)
  );

  hit_out #(
    .DEPTH(HIT_DEPTH)
  ) u_hit_out (
    .clk(clk),
    .rst_n(lane_rst_n),
    .scan_en(scan_en),
    .hit_valid(hit_valid),
    .hit_ready(hit_ready),
    .hit_end(hit_end),
    .hit_data(hit_data),
    .record_push(hit_push),
    .record_data(hit_record),
    .marker_push(marker_push),
    .marker_data(marker_data),
    .stall(hit_stall),
    .room(marker_room),
    .empty(hits_empty)
  );

endmodule
