module merge (
  input  logic clk,
  input  logic rst_n,

  input  logic order_valid,
  input  logic [1:0] order_lane,
  input  logic [7:0] order_tag,
  input  logic order_refused,
  output logic order_pop,

  input  logic [3:0] record_valid,
  input  logic [3:0][63:0] record_data,
  input  logic [3:0] buffer_empty,
  input  logic [3:0] segment_end,
  input  logic [3:0][3:0] end_code,
  input  logic [3:0][63:0] read_data,
  output logic read,
  output logic [1:0] read_lane,
  output logic bypass,
  output logic end_pop,

  output logic [63:0] hit_data,
  output logic hit_valid,
  input  logic hit_ready,

  output logic segment_done,
  output logic [3:0] segment_code,
  output logic [7:0] segment_tag
);

  localparam int EGRESS_DEPTH = 6;
  localparam logic [3:0] END_BAD_DESCRIPTOR = 4'd8;

  logic [2:0] credit_q;
  logic emit;
  logic refused_pop;
  logic [3:0] marker_code;
  logic [63:0] marker;

  logic stage_valid_q;
  logic stage_read_q;
  logic stage_marker_q;
  logic [1:0] stage_lane_q;
  logic [63:0] stage_data_q;

  logic merge_valid_q;
  logic merge_marker_q;
  logic [63:0] merge_q;

  logic station_valid_q;
  logic station_marker_q;
  logic [63:0] station_q;

  logic [EGRESS_DEPTH-1:0][64:0] egress_q;
  logic [2:0] egress_write_q;
  logic [2:0] egress_read_q;
  logic [2:0] egress_count_q;
  logic [64:0] egress_head;
  logic egress_pop;
  logic record_take;
  logic marker_take;
  logic pop_q;

  logic [1:0][63:0] port_q;
  logic port_write_q;
  logic port_read_q;
  logic [1:0] port_count_q;
  logic port_pop;

  logic done_q;
  logic [3:0] done_code_q;
  logic [7:0] done_tag_q;
  logic awaiting_reset_q = 1'b1;

  // one action a cycle for the oldest segment. a refused descriptor has no lane and ends at once
  always_comb begin
    refused_pop = 1'b0;
    end_pop = 1'b0;
    read = 1'b0;
    bypass = 1'b0;
    if (order_valid && credit_q != 3'd0) begin
      if (order_refused) begin
        refused_pop = 1'b1;
      end else if (segment_end[order_lane]) begin
        end_pop = 1'b1;
      end else if (!buffer_empty[order_lane] && !record_valid[order_lane]) begin
        read = 1'b1;
      end else if (buffer_empty[order_lane] && record_valid[order_lane]) begin
        bypass = 1'b1;
      end
    end
  end

  assign read_lane = order_lane;
  assign order_pop = end_pop || refused_pop;
  assign emit = order_pop || read || bypass;
  assign marker_code = order_refused ? END_BAD_DESCRIPTOR : end_code[order_lane];
  assign marker = {52'b0, marker_code, order_tag};

  // read data follows the macro enable by one cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid_q <= 1'b0;
    end else begin
      stage_valid_q <= emit;
    end
  end

  always_ff @(posedge clk) begin
    stage_read_q <= read;
    stage_marker_q <= order_pop;
    stage_lane_q <= order_lane;
    stage_data_q <= order_pop ? marker : record_data[order_lane];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_valid_q <= 1'b0;
      station_valid_q <= 1'b0;
    end else begin
      merge_valid_q <= stage_valid_q;
      station_valid_q <= merge_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    merge_marker_q <= stage_marker_q;
    merge_q <= stage_read_q ? read_data[stage_lane_q] : stage_data_q;
    station_marker_q <= merge_marker_q;
    station_q <= merge_q;
  end

  // egress fifo at the east edge, which drops markers without a transfer. a marker leaves only once the
  // port stage is empty, so its segment's last record has left the slice
  assign egress_head = egress_q[egress_read_q];
  assign record_take = egress_count_q != 3'd0 && !egress_head[64] && port_count_q != 2'd2;
  assign marker_take = egress_count_q != 3'd0 && egress_head[64] && port_count_q == 2'd0;
  assign egress_pop = record_take || marker_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      egress_write_q <= '0;
      egress_read_q <= '0;
      egress_count_q <= '0;
      pop_q <= 1'b0;
      credit_q <= 3'(EGRESS_DEPTH);
    end else begin
      if (station_valid_q) begin
        egress_write_q <= egress_write_q == 3'(EGRESS_DEPTH - 1) ? 3'd0 : egress_write_q + 3'd1;
      end
      if (egress_pop) begin
        egress_read_q <= egress_read_q == 3'(EGRESS_DEPTH - 1) ? 3'd0 : egress_read_q + 3'd1;
      end
      egress_count_q <= egress_count_q + {2'b0, station_valid_q} - {2'b0, egress_pop};
      pop_q <= egress_pop;
      credit_q <= credit_q + {2'b0, pop_q} - {2'b0, emit};
    end
  end

  always_ff @(posedge clk) begin
    if (station_valid_q) begin
      egress_q[egress_write_q] <= {station_marker_q, station_q};
    end
  end

  // port stage of two entries at the pins. hit_ready moves only the read side, so it reaches a few flops
  // and not the data
  assign port_pop = port_count_q != 2'd0 && hit_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_write_q <= 1'b0;
      port_read_q <= 1'b0;
      port_count_q <= '0;
    end else begin
      if (record_take) begin
        port_write_q <= !port_write_q;
      end
      if (port_pop) begin
        port_read_q <= !port_read_q;
      end
      port_count_q <= port_count_q + {1'b0, record_take} - {1'b0, port_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (record_take) begin
      port_q[port_write_q] <= egress_head[63:0];
    end
  end

  assign hit_valid = port_count_q != 2'd0;
  assign hit_data = port_q[port_read_q];

  // a segment is counted when its marker reaches the head, after its last record has left
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_q <= 1'b0;
    end else begin
      done_q <= marker_take;
    end
  end

  always_ff @(posedge clk) begin
    if (marker_take) begin
      done_code_q <= egress_head[11:8];
      done_tag_q <= egress_head[7:0];
    end
  end

  assign segment_done = done_q;
  assign segment_code = done_code_q;
  assign segment_tag = done_tag_q;

  // checks start after the first reset. the flag starts set in simulation, so that a random start state
  // cannot enable them early
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      awaiting_reset_q <= 1'b0;
    end
  end

  egress_not_overrun: assert property (@(posedge clk) disable iff (!rst_n || awaiting_reset_q)
                                       egress_count_q <= 3'(EGRESS_DEPTH));

endmodule
