module lane_ctrl
  import dse_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic cmd_valid,
  output logic cmd_ready,
  input  logic [3:0] cmd_op,
  input  logic [63:0] cmd_data,

  input  logic window_line,

  output logic stat_idle,
  output logic stat_error,
  output logic [3:0] stat_code,

  output logic segment_start,
  output logic segment_active,
  output logic [47:0] segment_offset,
  output logic [31:0] segment_length,
  output logic [7:0] segment_tag,
  output logic segment_has_window,
  output logic segment_member_start,
  output logic [7:0] segment_start_skip,
  output logic [31:0] segment_line_limit,
  output logic [3:0] segment_end_byte,
  output logic front_flush,

  output logic restore_write,
  output logic [10:0] restore_line,
  output logic replay_enable,
  input  logic replay_done,

  input  logic end_valid,
  input  logic [3:0] end_code,
  input  logic [31:0] end_produced,
  input  logic drained,

  output logic marker_push,
  output logic [63:0] marker_data,
  input  logic marker_room,
  input  logic hits_empty,

  output logic table_write,
  output logic [1:0] table_target,
  output logic [9:0] table_index,
  output logic [63:0] table_data
);

  localparam int QUEUE_DEPTH = 4;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_RESTORE,
    STATE_REPLAY,
    STATE_DECODE,
    STATE_FINISH,
    STATE_MARKER
  } state_t;

  state_t state_q;
  state_t state_next;

  // command port register
  logic command_valid_q;
  logic [3:0] command_op_q;
  logic [63:0] command_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid_q <= 1'b0;
    end else begin
      command_valid_q <= cmd_valid;
    end
  end

  always_ff @(posedge clk) begin
    command_op_q <= cmd_op;
    command_data_q <= cmd_data;
  end

  // skid queue
  logic [3:0] queue_op [QUEUE_DEPTH];
  logic [63:0] queue_data [QUEUE_DEPTH];
  logic [1:0] queue_read_q;
  logic [1:0] queue_write_q;
  logic [2:0] queue_count_q;
  logic [2:0] queue_count_next;
  logic queue_push;
  logic queue_pop;

  logic head_valid;
  logic [3:0] head_op;
  logic [63:0] head_data;
  logic take;

  assign head_valid = (queue_count_q != 3'd0) || command_valid_q;
  assign head_op = (queue_count_q != 3'd0) ? queue_op[queue_read_q] : command_op_q;
  assign head_data = (queue_count_q != 3'd0) ? queue_data[queue_read_q] : command_data_q;

  // every command waits for idle, so descriptor and table registers hold still during a segment
  assign take = head_valid && (state_q == STATE_IDLE);

  assign queue_pop = take && (queue_count_q != 3'd0);
  assign queue_push = command_valid_q && !(take && (queue_count_q == 3'd0));
  assign queue_count_next = queue_count_q + {2'd0, queue_push} - {2'd0, queue_pop};

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_entry
    logic entry_clock;

    clock_gate u_gate (
      .clk(clk),
      .enable(queue_push && (queue_write_q == 2'(entry))),
      .test_enable(scan_en),
      .gated_clk(entry_clock)
    );

    logic [3:0] op_q;
    logic [63:0] data_q;

    always_ff @(posedge entry_clock) begin
      op_q <= command_op_q;
      data_q <= command_data_q;
    end

    assign queue_op[entry] = op_q;
    assign queue_data[entry] = data_q;
  end

  // ready only when all four skid entries are free
  logic cmd_ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_read_q <= '0;
      queue_write_q <= '0;
      queue_count_q <= '0;
      cmd_ready_q <= 1'b0;
    end else begin
      queue_read_q <= queue_read_q + {1'b0, queue_pop};
      queue_write_q <= queue_write_q + {1'b0, queue_push};
      queue_count_q <= queue_count_next;
      cmd_ready_q <= (queue_count_next == 3'd0);
    end
  end

  assign cmd_ready = cmd_ready_q;

  // descriptor registers
  logic [47:0] offset_q;
  logic [31:0] length_q;
  logic [7:0] tag_q;
  logic has_window_q;
  logic member_start_q;
  logic [7:0] start_skip_q;
  logic [31:0] line_limit_q;
  logic [3:0] end_byte_q;
  logic start_q;
  logic start_segment;

  assign start_segment = take && (head_op == CMD_DESC_B);

  logic offset_clock;
  logic start_clock;
  logic limit_clock;

  clock_gate u_offset_gate (
    .clk(clk),
    .enable(take && (head_op == CMD_DESC_A)),
    .test_enable(scan_en),
    .gated_clk(offset_clock)
  );

  clock_gate u_start_gate (
    .clk(clk),
    .enable(start_segment),
    .test_enable(scan_en),
    .gated_clk(start_clock)
  );

  clock_gate u_limit_gate (
    .clk(clk),
    .enable(take && (head_op == CMD_DESC_C)),
    .test_enable(scan_en),
    .gated_clk(limit_clock)
  );

  always_ff @(posedge offset_clock) begin
    offset_q <= head_data[47:0];
  end

  always_ff @(posedge start_clock) begin
    length_q <= head_data[63:32];
    tag_q <= head_data[31:24];
    has_window_q <= head_data[16];
    member_start_q <= head_data[17];
    start_skip_q <= head_data[7:0];
  end

  always_ff @(posedge limit_clock) begin
    line_limit_q <= head_data[31:0];
    end_byte_q <= head_data[35:32];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_q <= 1'b0;
    end else begin
      start_q <= start_segment;
    end
  end

  assign segment_start = start_q;
  assign segment_offset = offset_q;
  assign segment_length = length_q;
  assign segment_tag = tag_q;
  assign segment_has_window = has_window_q;
  assign segment_member_start = member_start_q;
  assign segment_start_skip = start_skip_q;
  assign segment_line_limit = line_limit_q;
  assign segment_end_byte = end_byte_q;

  // table writes
  logic [1:0] table_target_q;
  logic [9:0] table_index_q;
  logic table_write_q;
  logic [1:0] write_target_q;
  logic [9:0] write_index_q;
  logic [63:0] write_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_target_q <= '0;
      table_index_q <= '0;
      table_write_q <= 1'b0;
    end else begin
      table_write_q <= take && (head_op == CMD_TABLE_DATA);
      if (take && (head_op == CMD_TABLE_ADDR)) begin
        table_target_q <= head_data[11:10];
        table_index_q <= head_data[9:0];
      end else if (take && (head_op == CMD_TABLE_DATA)) begin
        table_index_q <= table_index_q + 10'd1;
      end
    end
  end

  // loaded every cycle, since they are used only with the write pulse
  always_ff @(posedge clk) begin
    write_target_q <= table_target_q;
    write_index_q <= table_index_q;
    write_data_q <= head_data;
  end

  assign table_write = table_write_q;
  assign table_target = write_target_q;
  assign table_index = write_index_q;
  assign table_data = write_data_q;

  // segment sequence
  logic [10:0] restore_line_q;
  logic flush_q;
  logic marker_push_q;
  logic [63:0] marker_data_q;

  always_comb begin
    state_next = state_q;
    case (state_q)
      STATE_IDLE: begin
        if (start_segment && head_data[16]) begin
          state_next = STATE_RESTORE;
        end else if (start_segment) begin
          state_next = STATE_DECODE;
        end
      end
      STATE_RESTORE: begin
        if (window_line && (restore_line_q == 11'd2047)) begin
          state_next = STATE_REPLAY;
        end
      end
      STATE_REPLAY: begin
        if (end_valid) begin
          state_next = STATE_FINISH;
        end else if (replay_done) begin
          state_next = STATE_DECODE;
        end
      end
      STATE_DECODE: begin
        if (end_valid) begin
          state_next = STATE_FINISH;
        end
      end
      STATE_FINISH: begin
        if (drained && marker_room) begin
          state_next = STATE_MARKER;
        end
      end
      STATE_MARKER: begin
        if (hits_empty && !marker_push_q) begin
          state_next = STATE_IDLE;
        end
      end
      default: begin
        state_next = STATE_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= STATE_IDLE;
      restore_line_q <= '0;
      flush_q <= 1'b0;
      marker_push_q <= 1'b0;
    end else begin
      state_q <= state_next;
      flush_q <= (state_q != STATE_FINISH) && (state_next == STATE_FINISH);
      marker_push_q <= (state_q == STATE_FINISH) && (state_next == STATE_MARKER);
      if (start_segment) begin
        restore_line_q <= '0;
      end else if (restore_write) begin
        restore_line_q <= restore_line_q + 11'd1;
      end
    end
  end

  // end code and count hold still from the end of the segment
  always_ff @(posedge clk) begin
    marker_data_q <= {end_produced, 28'd0, end_code};
  end

  assign restore_write = window_line && (state_q == STATE_RESTORE);
  assign restore_line = restore_line_q;
  assign replay_enable = (state_q == STATE_REPLAY);
  assign segment_active = (state_q != STATE_IDLE);
  assign front_flush = flush_q;
  assign marker_push = marker_push_q;
  assign marker_data = marker_data_q;

  // status
  logic stat_idle_q;
  logic stat_error_q;
  logic [3:0] stat_code_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_idle_q <= 1'b1;
      stat_error_q <= 1'b0;
      stat_code_q <= END_OK;
    end else begin
      stat_idle_q <= (state_next == STATE_IDLE);
      if ((state_q == STATE_MARKER) && (state_next == STATE_IDLE)) begin
        stat_code_q <= end_code;
        stat_error_q <= (end_code != END_OK);
      end
    end
  end

  assign stat_idle = stat_idle_q;
  assign stat_error = stat_error_q;
  assign stat_code = stat_code_q;

endmodule
