module fetch
  import dse_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic desc_pending,
  input  logic [47:5] desc_address,
  output logic desc_taken,

  input  logic [1:0] slot_loaded,
  input  logic [1:0] slot_has_window,
  input  logic [1:0][7:0] slot_tag,
  input  logic [1:0][47:5] slot_window_address,
  input  logic [1:0][47:15] slot_window_next_page,
  input  logic window_chunk_done,
  input  logic [1:0] window_complete,
  input  logic [1:0] slot_taken,
  input  logic [1:0] slot_release,
  output logic [1:0] slot_ready,

  input  logic [3:0] lane_load,
  input  logic [47:5] load_first_beat,
  input  logic [47:5] load_final_beat,
  input  logic [7:0] load_tag,
  input  logic [3:0] lane_open,
  input  logic [3:0] lane_running,
  input  logic [3:0] credit_return,
  input  logic [3:0] data_discarded,
  input  logic [3:0] line_flushed,
  output logic [3:0] credit_idle,

  output logic push_valid,
  output logic [1:0] push_kind,
  output logic [1:0] push_target,

  output logic [63:0] request_data,
  output logic request_valid,
  input  logic request_ready
);

  localparam int WINDOW_CHUNKS = 64;
  localparam int WINDOW_CHUNKS_IN_FLIGHT = 2;
  localparam int CHUNK_LINES = 4;

  logic [1:0] slot_busy_q;
  logic [1:0] slot_loaded_q;
  logic [1:0] slot_ready_q;
  logic allocate_slot_q;
  logic desc_waiting_q;
  logic [1:0][6:0] window_chunk_q;
  logic [1:0] window_in_flight_q;

  logic [3:0] open_q;
  logic [3:0][47:5] next_beat_q;
  logic [3:0][47:5] final_beat_q;
  logic [3:0] final_issued_q;
  logic [3:0] low_full_q;
  logic [3:0] middle_full_q;
  logic [3:0][7:0] tag_q;
  logic [3:0][3:0] credit_q;
  logic [1:0] round_robin_q;

  logic staged_valid_q;
  logic [63:0] staged_data_q;
  logic [1:0][63:0] port_q;
  logic port_write_q;
  logic port_read_q;
  logic [1:0] port_count_q;
  logic port_pop;

  logic [3:0] data_eligible;
  logic data_found;
  logic [1:0] data_lane;
  logic desc_eligible;
  logic [1:0] window_eligible;
  logic window_found;
  logic window_slot;
  logic [47:5] window_beat;
  logic [5:0] window_chunk;
  logic [6:0] window_offset;
  logic [7:0] window_tag;

  logic issue;
  logic staged_move;
  logic issue_data;
  logic issue_desc;
  logic issue_window;
  logic [63:0] issue_request;
  logic awaiting_reset_q = 1'b1;

  // data chunks, each only with credit for all four lines
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      data_eligible[k] = open_q[k] && lane_running[k] && !final_issued_q[k] && credit_q[k] >= 4'(CHUNK_LINES);
    end
  end

  always_comb begin
    data_found = 1'b0;
    data_lane = round_robin_q;
    for (int i = 0; i < 4; i++) begin
      if (!data_found && data_eligible[2'(round_robin_q + 2'(i))]) begin
        data_found = 1'b1;
        data_lane = 2'(round_robin_q + 2'(i));
      end
    end
  end

  // descriptors, one at a time into the next slot
  assign desc_eligible = desc_pending && !desc_waiting_q && !slot_busy_q[allocate_slot_q];

  // window chunks, older slot first
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      window_eligible[s] = slot_loaded_q[s] && slot_has_window[s] && window_chunk_q[s] != 7'(WINDOW_CHUNKS)
                           && window_in_flight_q != 2'(WINDOW_CHUNKS_IN_FLIGHT);
    end
    window_found = |window_eligible;
    if (&window_eligible) begin
      window_slot = allocate_slot_q;
    end else begin
      window_slot = window_eligible[1];
    end
    window_chunk = 6'(window_chunk_q[window_slot]);
    window_offset = {1'b0, slot_window_address[window_slot][14:9]} + {1'b0, window_chunk};
    window_beat[47:15] = window_offset[6] ? slot_window_next_page[window_slot] : slot_window_address[window_slot][47:15];
    window_beat[14:9] = window_offset[5:0];
    window_beat[8:5] = slot_window_address[window_slot][8:5];
    window_tag = slot_tag[window_slot];
  end

  // data requests go ahead of descriptors and window chunks. a request is registered once before the
  // port stage and moves on while the port has a free entry
  assign staged_move = staged_valid_q && port_count_q != 2'd2;
  assign issue = (!staged_valid_q || staged_move) && (data_found || desc_eligible || window_found);
  assign issue_data = issue && data_found;
  assign issue_desc = issue && !data_found && desc_eligible;
  assign issue_window = issue && !data_found && !desc_eligible;

  always_comb begin
    if (data_found) begin
      issue_request = {FETCH_DATA, 6'd2, tag_q[data_lane], next_beat_q[data_lane], 5'b0};
    end else if (desc_eligible) begin
      issue_request = {FETCH_DESCRIPTOR, 6'd1, 8'd0, desc_address, 5'b0};
    end else begin
      issue_request = {FETCH_WINDOW, 6'd16, window_tag, window_beat, 5'b0};
    end
  end

  assign push_valid = issue;
  assign push_kind = issue_request[63:62];
  assign push_target = issue_data ? data_lane : {1'b0, issue_desc ? allocate_slot_q : window_slot};
  assign desc_taken = issue_desc;

  // slots
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_busy_q <= '0;
      slot_loaded_q <= '0;
      slot_ready_q <= '0;
      allocate_slot_q <= 1'b0;
      desc_waiting_q <= 1'b0;
      window_chunk_q <= '0;
      window_in_flight_q <= '0;
    end else begin
      if (issue_desc) begin
        allocate_slot_q <= !allocate_slot_q;
        desc_waiting_q <= 1'b1;
      end
      if (|slot_loaded) begin
        desc_waiting_q <= 1'b0;
      end

      for (int s = 0; s < 2; s++) begin
        if (slot_release[s]) begin
          slot_busy_q[s] <= 1'b0;
          slot_loaded_q[s] <= 1'b0;
          slot_ready_q[s] <= 1'b0;
        end else begin
          if (issue_desc && allocate_slot_q == 1'(s)) begin
            slot_busy_q[s] <= 1'b1;
          end
          if (slot_loaded[s]) begin
            slot_loaded_q[s] <= 1'b1;
            slot_ready_q[s] <= !slot_has_window[s];
          end
          if (window_complete[s]) begin
            slot_ready_q[s] <= 1'b1;
          end
          if (slot_taken[s]) begin
            slot_ready_q[s] <= 1'b0;
          end
        end

        if (slot_loaded[s]) begin
          window_chunk_q[s] <= '0;
        end else if (issue_window && window_slot == 1'(s)) begin
          window_chunk_q[s] <= window_chunk_q[s] + 7'd1;
        end
      end

      window_in_flight_q <= window_in_flight_q + {1'b0, issue_window} - {1'b0, window_chunk_done};
    end
  end

  assign slot_ready = slot_ready_q;

  // lanes, with the free credit of each in 128-bit lines
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_q <= '0;
      credit_q <= {4{4'(LANE_CREDIT)}};
      round_robin_q <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (lane_load[k] || !lane_running[k]) begin
          open_q[k] <= 1'b0;
        end else if (lane_open[k]) begin
          open_q[k] <= 1'b1;
        end

        credit_q[k] <= credit_q[k] + {3'b0, credit_return[k]} + {2'b0, data_discarded[k], 1'b0}
                       + {3'b0, line_flushed[k]} - ((issue_data && data_lane == 2'(k)) ? 4'(CHUNK_LINES) : 4'd0);
      end
      if (issue_data) begin
        round_robin_q <= data_lane + 2'd1;
      end
    end
  end

  // the next data beat of each lane, a chunk at a time. the carries between the 16-bit parts are kept as
  // flags, so no increment is longer than 16 bits
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (lane_load[k]) begin
        next_beat_q[k] <= load_first_beat;
        final_beat_q[k] <= load_final_beat;
        tag_q[k] <= load_tag;
        low_full_q[k] <= &load_first_beat[21:6];
        middle_full_q[k] <= &load_first_beat[37:22];
      end else if (issue_data && data_lane == 2'(k)) begin
        next_beat_q[k][21:6] <= next_beat_q[k][21:6] + 16'd1;
        low_full_q[k] <= next_beat_q[k][21:6] == 16'hfffe;
        if (low_full_q[k]) begin
          next_beat_q[k][37:22] <= next_beat_q[k][37:22] + 16'd1;
          middle_full_q[k] <= next_beat_q[k][37:22] == 16'hfffe;
        end
        if (low_full_q[k] && middle_full_q[k]) begin
          next_beat_q[k][47:38] <= next_beat_q[k][47:38] + 10'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      final_issued_q <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (lane_load[k]) begin
          final_issued_q[k] <= 1'b0;
        end else if (issue_data && data_lane == 2'(k) && next_beat_q[k] == final_beat_q[k]) begin
          final_issued_q[k] <= 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      credit_idle[k] = credit_q[k] == 4'(LANE_CREDIT);
    end
  end

  // request register, then a port stage of two entries. request_ready moves only the read side, so it
  // reaches a few flops and not the data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_valid_q <= 1'b0;
    end else if (!staged_valid_q || staged_move) begin
      staged_valid_q <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      staged_data_q <= issue_request;
    end
  end

  assign port_pop = port_count_q != 2'd0 && request_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_write_q <= 1'b0;
      port_read_q <= 1'b0;
      port_count_q <= '0;
    end else begin
      if (staged_move) begin
        port_write_q <= !port_write_q;
      end
      if (port_pop) begin
        port_read_q <= !port_read_q;
      end
      port_count_q <= port_count_q + {1'b0, staged_move} - {1'b0, port_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (staged_move) begin
      port_q[port_write_q] <= staged_data_q;
    end
  end

  assign request_valid = port_count_q != 2'd0;
  assign request_data = port_q[port_read_q];

  // checks start after the first reset. the flag starts set in simulation, so that a random start state
  // cannot enable them early
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      awaiting_reset_q <= 1'b0;
    end
  end

  credit_in_range: assert property (@(posedge clk) disable iff (!rst_n || awaiting_reset_q)
                                    credit_q[0] <= 4'(LANE_CREDIT) && credit_q[1] <= 4'(LANE_CREDIT)
                                    && credit_q[2] <= 4'(LANE_CREDIT) && credit_q[3] <= 4'(LANE_CREDIT));

endmodule
