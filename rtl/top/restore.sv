module restore
  import dse_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic start,
  input  logic start_slot,
  input  logic [1:0] start_lane,
  output logic busy,
  output logic done,
  output logic done_slot,
  output logic [1:0] done_lane,

  output logic read_valid,
  output logic read_slot,
  output logic [9:0] read_beat,
  input  logic [1:0][255:0] read_data,

  input  logic [3:0] lane_running,
  input  logic [3:0] data_valid,
  input  logic [255:0] data_beat,
  output logic [3:0] line_sent,
  output logic [3:0][1:0] lines_flushed,

  output logic [3:0] fill_valid,
  output logic [3:0] fill_window,
  output logic [3:0][127:0] fill_data,
  input  logic [3:0] fill_credit,
  output logic [3:0] credit_full,
  output logic [3:0] credit_room
);

  localparam int WINDOW_LINES = 2048;
  localparam int CHUNK_LINES = 4;

  logic active_q;
  logic [10:0] line_q;
  logic slot_q;
  logic [1:0] lane_q;
  logic done_q;
  logic [3:0] restoring_q;

  logic read_valid_q;
  logic read_half_q;
  logic read_slot_q;
  logic read_last_q;
  logic [1:0] read_lane_q;

  logic center_valid_q;
  logic center_last_q;
  logic [1:0] center_lane_q;
  logic [127:0] center_q;
  logic [255:0] slot_data;

  logic [3:0] station_window_q;
  logic [3:0] station_data_q;
  logic [3:0] station_last_q;
  logic [3:0][127:0] station_q;
  logic [3:0] hold_valid_q;
  logic [127:0] hold_q;

  logic [3:0] fill_valid_q;
  logic [3:0] fill_window_q;
  logic [3:0][127:0] fill_data_q;
  logic [3:0] credit_q;
  logic [3:0][3:0] credit_count_q;

  logic [3:0] window_arrives;
  logic [3:0] send_station;
  logic [3:0] send_low;
  logic [3:0] overflow;

  // line counter, one staging read per line (edge 1 is the macro address)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      line_q <= '0;
      slot_q <= 1'b0;
      lane_q <= '0;
      done_q <= 1'b0;
    end else begin
      done_q <= active_q && line_q == 11'(WINDOW_LINES - 1);
      if (start) begin
        active_q <= 1'b1;
        line_q <= '0;
        slot_q <= start_slot;
        lane_q <= start_lane;
      end else if (active_q) begin
        line_q <= line_q + 11'd1;
        if (line_q == 11'(WINDOW_LINES - 1)) begin
          active_q <= 1'b0;
        end
      end
    end
  end

  assign busy = active_q;
  assign done = done_q;
  assign done_slot = slot_q;
  assign done_lane = lane_q;

  assign read_valid = active_q;
  assign read_slot = slot_q;
  assign read_beat = line_q[10:1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
    end else begin
      read_valid_q <= active_q;
    end
  end

  always_ff @(posedge clk) begin
    read_half_q <= line_q[0];
    read_slot_q <= slot_q;
    read_lane_q <= lane_q;
    read_last_q <= line_q == 11'(WINDOW_LINES - 1);
  end

  // slot select and split at the strip centre (edge 2)
  assign slot_data = read_data[read_slot_q];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      center_valid_q <= 1'b0;
    end else begin
      center_valid_q <= read_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    center_lane_q <= read_lane_q;
    center_last_q <= read_last_q;
    center_q <= read_half_q ? slot_data[255:128] : slot_data[127:0];
  end

  // stations under the lanes (edge 3), which also pass compressed data. the hold register takes the
  // upper line of a beat that finds its station full. that happens only to the second beat of a chunk
  // in the cycle after the first, and the line moves on in the next cycle, so one register serves all lanes
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      window_arrives[k] = center_valid_q && center_lane_q == 2'(k);
      send_station[k] = station_data_q[k] && lane_running[k];
      send_low[k] = data_valid[k] && !send_station[k];
      overflow[k] = data_valid[k] && hold_valid_q[k];
      line_sent[k] = send_station[k] || send_low[k];
      lines_flushed[k] = lane_running[k] ? 2'd0 : 2'({1'b0, station_data_q[k]} + {1'b0, hold_valid_q[k]});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      station_window_q <= '0;
      station_data_q <= '0;
      hold_valid_q <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        station_window_q[k] <= window_arrives[k];
        station_data_q[k] <= lane_running[k] && (data_valid[k] || hold_valid_q[k]);
        hold_valid_q[k] <= lane_running[k] && data_valid[k] && station_data_q[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    hold_q <= data_beat[255:128];
    for (int k = 0; k < 4; k++) begin
      station_last_q[k] <= center_last_q;
      if (window_arrives[k]) begin
        station_q[k] <= center_q;
      end else if (hold_valid_q[k]) begin
        station_q[k] <= hold_q;
      end else if (send_station[k]) begin
        station_q[k] <= data_beat[127:0];
      end else begin
        station_q[k] <= data_beat[255:128];
      end
    end
  end

  // fill flops at the lane pins (edge 4)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid_q <= '0;
      fill_window_q <= '0;
    end else begin
      fill_valid_q <= station_window_q | line_sent;
      fill_window_q <= station_window_q;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      fill_data_q[k] <= send_low[k] && !station_window_q[k] ? data_beat[127:0] : station_q[k];
    end
  end

  assign fill_valid = fill_valid_q;
  assign fill_window = fill_window_q;
  assign fill_data = fill_data_q;

  // compressed data credit of the fill fifo
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= '0;
      credit_count_q <= {4{4'(FILL_FIFO_DEPTH)}};
    end else begin
      credit_q <= fill_credit;
      for (int k = 0; k < 4; k++) begin
        credit_count_q[k] <= credit_count_q[k] + {3'b0, credit_q[k]} - {3'b0, line_sent[k]};
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      credit_full[k] = credit_count_q[k] == 4'(FILL_FIFO_DEPTH);
      credit_room[k] = credit_count_q[k] >= 4'(CHUNK_LINES);
    end
  end

  // a lane restores from the start until its last window line is at the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restoring_q <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (start && start_lane == 2'(k)) begin
          restoring_q[k] <= 1'b1;
        end else if (station_window_q[k] && station_last_q[k]) begin
          restoring_q[k] <= 1'b0;
        end
      end
    end
  end

  // checks
  no_data_in_restore: assert property (@(posedge clk) !rst_n
                                       || ((fill_window_q | ~fill_valid_q | ~restoring_q) == 4'hf));
  data_within_credit: assert property (@(posedge clk) !rst_n
                                       || ((line_sent & ~credit_q) & {credit_count_q[3] == 4'd0, credit_count_q[2] == 4'd0,
                                                                     credit_count_q[1] == 4'd0, credit_count_q[0] == 4'd0}) == 4'h0);
  credit_kept: assert property (@(posedge clk) !rst_n
                                || (credit_count_q[0] <= 4'(FILL_FIFO_DEPTH) && credit_count_q[1] <= 4'(FILL_FIFO_DEPTH)
                                    && credit_count_q[2] <= 4'(FILL_FIFO_DEPTH) && credit_count_q[3] <= 4'(FILL_FIFO_DEPTH)));
  station_not_overrun: assert property (@(posedge clk) !rst_n || overflow == 4'h0);
  window_and_data_apart: assert property (@(posedge clk) !rst_n
                                          || ((station_window_q | window_arrives) & (station_data_q | data_valid)) == 4'h0);

endmodule
