module dispatch
  import dse_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic run,

  input  logic [1:0] slot_ready,
  input  logic [1:0][47:0] desc_start_bit,
  input  logic [1:0][47:5] desc_final_beat,
  input  logic [1:0][35:0] desc_lines,
  input  logic [1:0][47:0] desc_offset,
  input  logic [1:0][31:0] desc_length,
  input  logic [1:0][7:0] desc_tag,
  input  logic [1:0] desc_has_window,
  input  logic [1:0] desc_member_start,
  input  logic [1:0] desc_refused,
  output logic [1:0] slot_taken,
  output logic [1:0] slot_release,

  output logic [3:0] lane_load,
  output logic [47:5] load_first_beat,
  output logic [47:5] load_final_beat,
  output logic [7:0] load_tag,
  output logic [3:0] lane_open,
  output logic [3:0] lane_running,
  input  logic [3:0] credit_idle,

  output logic restore_start,
  output logic restore_slot,
  output logic [1:0] restore_lane,
  input  logic restore_busy,
  input  logic restore_done,
  input  logic restore_done_slot,
  input  logic [1:0] restore_done_lane,

  input  logic [3:0] lane_end,
  input  logic [3:0] end_room,

  output logic order_valid,
  output logic [1:0] order_lane,
  output logic [7:0] order_tag,
  output logic order_refused,
  input  logic order_pop,

  input  logic table_request,
  input  logic [11:0] table_address,
  input  logic [63:0] table_word,
  output logic table_done,

  output logic [3:0] cmd_valid,
  output logic [3:0][3:0] cmd_op,
  output logic [3:0][63:0] cmd_data,
  input  logic [3:0] cmd_ready,
  input  logic [3:0] stat_idle,
  input  logic [3:0] stat_error,
  input  logic [3:0][3:0] stat_code,
  output logic [3:0] lane_idle,
  output logic [3:0] lane_error,
  output logic [3:0][3:0] lane_code
);

  localparam int ORDER_DEPTH = 8;
  localparam int RESTORE_DELAY = 8;

  typedef enum logic [2:0] {
    IDLE,
    SEND_A,
    SEND_C,
    SEND_B,
    WAIT,
    TABLE_ADDRESS,
    TABLE_DATA
  } state_t;

  state_t state_q;
  logic slot_q;
  logic [1:0] lane_q;
  logic [3:0] wait_q;
  logic [3:0] busy_q;

  logic [ORDER_DEPTH-1:0][10:0] order_q;
  logic [10:0] order_head_q;
  logic [2:0] order_write_q;
  logic [2:0] order_read_q;
  logic [2:0] order_read_next;
  logic [3:0] order_count_q;

  logic [3:0] cmd_valid_q;
  logic [3:0][3:0] cmd_op_q;
  logic [3:0][63:0] cmd_data_q;
  logic [3:0] cmd_ready_q;
  logic [3:0] stat_idle_q;
  logic [3:0] stat_error_q;
  logic [3:0][3:0] stat_code_q;

  logic [3:0] lane_free;
  logic lane_found;
  logic [1:0] free_lane;
  logic start;
  logic refuse;
  logic push;
  logic [3:0] send;
  logic [3:0] op;
  logic [63:0] data;
  logic all_ready;

  logic [47:0] start_bit;
  logic awaiting_reset_q = 1'b1;

  assign start_bit = desc_start_bit[slot_q];

  // lane status, registered under each lane
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_ready_q <= '0;
      stat_idle_q <= '0;
      stat_error_q <= '0;
      stat_code_q <= '0;
    end else begin
      cmd_ready_q <= cmd_ready;
      stat_idle_q <= stat_idle;
      stat_error_q <= stat_error;
      stat_code_q <= stat_code;
    end
  end

  assign lane_idle = stat_idle_q & ~busy_q;
  assign lane_error = stat_error_q;
  assign lane_code = stat_code_q;
  assign lane_running = busy_q;

  // a lane takes a segment once its last one has ended and all its credit is back
  always_comb begin
    lane_free = stat_idle_q & ~busy_q & credit_idle & end_room;
    lane_found = 1'b0;
    free_lane = '0;
    for (int k = 3; k >= 0; k--) begin
      if (lane_free[k]) begin
        lane_found = 1'b1;
        free_lane = 2'(k);
      end
    end
  end

  assign start = state_q == IDLE && !table_request && run && slot_ready[slot_q] && !desc_refused[slot_q] && lane_found
                 && order_count_q != 4'(ORDER_DEPTH) && (!desc_has_window[slot_q] || !restore_busy);

  // a refused descriptor takes its turn in the segment order without a lane
  assign refuse = state_q == IDLE && !table_request && run && slot_ready[slot_q] && desc_refused[slot_q]
                  && order_count_q != 4'(ORDER_DEPTH);
  assign push = start || refuse;
  assign all_ready = &cmd_ready_q;

  // sequence of one segment or one table word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      slot_q <= 1'b0;
      lane_q <= '0;
      wait_q <= '0;
    end else begin
      case (state_q)
        IDLE: begin
          if (table_request) begin
            state_q <= TABLE_ADDRESS;
          end else if (start) begin
            state_q <= SEND_A;
            lane_q <= free_lane;
          end else if (refuse) begin
            slot_q <= !slot_q;
          end
        end
        SEND_A: begin
          if (cmd_ready_q[lane_q]) begin
            state_q <= SEND_C;
          end
        end
        SEND_C: begin
          if (cmd_ready_q[lane_q]) begin
            state_q <= SEND_B;
          end
        end
        SEND_B: begin
          if (cmd_ready_q[lane_q]) begin
            wait_q <= 4'(RESTORE_DELAY);
            if (desc_has_window[slot_q]) begin
              state_q <= WAIT;
            end else begin
              state_q <= IDLE;
              slot_q <= !slot_q;
            end
          end
        end
        WAIT: begin
          wait_q <= wait_q - 4'd1;
          if (wait_q == 4'd1) begin
            state_q <= IDLE;
            slot_q <= !slot_q;
          end
        end
        TABLE_ADDRESS: begin
          if (all_ready) begin
            state_q <= TABLE_DATA;
          end
        end
        default: begin
          if (all_ready) begin
            state_q <= IDLE;
          end
        end
      endcase
    end
  end

  always_comb begin
    send = '0;
    op = CMD_DESC_A;
    data = {16'b0, desc_offset[slot_q]};
    case (state_q)
      SEND_A: begin
        send[lane_q] = cmd_ready_q[lane_q];
      end
      SEND_C: begin
        send[lane_q] = cmd_ready_q[lane_q];
        op = CMD_DESC_C;
        data = {28'b0, desc_lines[slot_q]};
      end
      SEND_B: begin
        send[lane_q] = cmd_ready_q[lane_q];
        op = CMD_DESC_B;
        data = {desc_length[slot_q], desc_tag[slot_q], 6'b0, desc_member_start[slot_q], desc_has_window[slot_q],
                8'b0, start_bit[7:0]};
      end
      TABLE_ADDRESS: begin
        send = {4{all_ready}};
        op = CMD_TABLE_ADDR;
        data = {52'b0, table_address};
      end
      TABLE_DATA: begin
        send = {4{all_ready}};
        op = CMD_TABLE_DATA;
        data = table_word;
      end
      default: begin
      end
    endcase
  end

  assign table_done = state_q == TABLE_DATA && all_ready;

  // command flops at the lane pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid_q <= '0;
    end else begin
      cmd_valid_q <= send;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (send[k]) begin
        cmd_op_q[k] <= op;
        cmd_data_q[k] <= data;
      end
    end
  end

  assign cmd_valid = cmd_valid_q;
  assign cmd_op = cmd_op_q;
  assign cmd_data = cmd_data_q;

  // lane ownership, from the start of a dispatch to the end marker
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (start && free_lane == 2'(k)) begin
          busy_q[k] <= 1'b1;
        end else if (lane_end[k]) begin
          busy_q[k] <= 1'b0;
        end
      end
    end
  end

  // fetch of the segment's compressed data
  always_comb begin
    lane_load = '0;
    lane_open = '0;
    if (state_q == SEND_A) begin
      lane_load[lane_q] = 1'b1;
    end
    if (state_q == SEND_B && cmd_ready_q[lane_q] && !desc_has_window[slot_q]) begin
      lane_open[lane_q] = 1'b1;
    end
    if (restore_done) begin
      lane_open[restore_done_lane] = 1'b1;
    end
  end

  assign load_first_beat = {3'b0, start_bit[47:8]};
  assign load_final_beat = desc_final_beat[slot_q];
  assign load_tag = desc_tag[slot_q];

  // a slot is taken at dispatch and released once its window has been read
  always_comb begin
    slot_taken = '0;
    slot_taken[slot_q] = start;
  end

  always_comb begin
    slot_release = '0;
    if (state_q == SEND_B && cmd_ready_q[lane_q] && !desc_has_window[slot_q]) begin
      slot_release[slot_q] = 1'b1;
    end
    if (refuse) begin
      slot_release[slot_q] = 1'b1;
    end
    if (restore_done) begin
      slot_release[restore_done_slot] = 1'b1;
    end
  end

  assign restore_start = state_q == WAIT && wait_q == 4'd1;
  assign restore_slot = slot_q;
  assign restore_lane = lane_q;

  // segment order for the merge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_write_q <= '0;
      order_read_q <= '0;
      order_count_q <= '0;
    end else begin
      if (push) begin
        order_write_q <= order_write_q + 3'd1;
      end
      order_read_q <= order_read_next;
      order_count_q <= order_count_q + {3'b0, push} - {3'b0, order_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      order_q[order_write_q] <= {refuse, free_lane, desc_tag[slot_q]};
    end
  end

  // the head is kept in its own register, so the merge and the reorder buffers decide from flops. the queue
  // is a packed array because synthesis would fold that register back into the read address of a memory
  assign order_read_next = order_read_q + 3'(order_pop);

  always_ff @(posedge clk) begin
    if (push && order_write_q == order_read_next) begin
      order_head_q <= {refuse, free_lane, desc_tag[slot_q]};
    end else begin
      order_head_q <= order_q[order_read_next];
    end
  end

  assign order_valid = order_count_q != 4'd0;
  assign order_refused = order_head_q[10];
  assign order_lane = order_head_q[9:8];
  assign order_tag = order_head_q[7:0];

  // checks start after the first reset. the flag starts set in simulation, so that a random start state
  // cannot enable them early
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      awaiting_reset_q <= 1'b0;
    end
  end

  order_not_overrun: assert property (@(posedge clk) disable iff (!rst_n || awaiting_reset_q)
                                      !(order_pop && order_count_q == 4'd0));

endmodule
