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
  output logic [3:0] line_flushed,

  output logic [3:0] fill_valid,
  output logic [3:0] fill_window,
  output logic [3:0][127:0] fill_data,
  input  logic [3:0] fill_credit,
  output logic [3:0] credit_return
);

  localparam int WINDOW_LINES = 2048;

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

  logic [3:0] fill_valid_q;
  logic [3:0] fill_window_q;
  logic [3:0][127:0] fill_data_q;
  logic [3:0] credit_q;

  logic [3:0] window_arrives;
  logic [3:0] send_station;
  logic [3:0] line_sent;

  logic awaiting_reset_q = 1'b1;
  logic [3:0][3:0] lane_lines_q;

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

  // stations under the lanes (edge 3), which also pass compressed data. the lower line of a data beat
  // goes straight to the pins and the upper line waits here for a cycle. the ingress spaces the data
  // beats of one lane at least two cycles apart to keep the station free
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      window_arrives[k] = center_valid_q && center_lane_q == 2'(k);
      send_station[k] = station_data_q[k] && lane_running[k];
      line_sent[k] = send_station[k] || data_valid[k];
      line_flushed[k] = station_data_q[k] && !lane_running[k];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      station_window_q <= '0;
      station_data_q <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        station_window_q[k] <= window_arrives[k];
        station_data_q[k] <= data_valid[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      station_last_q[k] <= center_last_q;
      if (window_arrives[k]) begin
        station_q[k] <= center_q;
      end else if (data_valid[k]) begin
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
      fill_data_q[k] <= data_valid[k] ? data_beat[127:0] : station_q[k];
    end
  end

  assign fill_valid = fill_valid_q;
  assign fill_window = fill_window_q;
  assign fill_data = fill_data_q;

  // credit pulses from the fill fifos, counted in the fetch
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= '0;
    end else begin
      credit_q <= fill_credit;
    end
  end

  assign credit_return = credit_q;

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

  // checks start after the first reset. the flag starts set in simulation, so that a random start state
  // cannot enable them early
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      awaiting_reset_q <= 1'b0;
    end
  end

  // data lines sent to each lane and not yet returned, for the credit check only
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_lines_q <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        lane_lines_q[k] <= lane_lines_q[k] + {3'b0, line_sent[k]} - {3'b0, credit_q[k]};
      end
    end
  end

  no_data_in_restore: assert property (@(posedge clk) disable iff (!rst_n || awaiting_reset_q)
                                       (fill_window_q | ~fill_valid_q | ~restoring_q) == 4'hf);
  data_within_credit: assert property (@(posedge clk) disable iff (!rst_n || awaiting_reset_q)
                                       lane_lines_q[0] <= 4'(LANE_CREDIT) && lane_lines_q[1] <= 4'(LANE_CREDIT)
                                       && lane_lines_q[2] <= 4'(LANE_CREDIT) && lane_lines_q[3] <= 4'(LANE_CREDIT));
  station_not_overrun: assert property (@(posedge clk) disable iff (!rst_n || awaiting_reset_q)
                                        (data_valid & station_data_q) == 4'h0);
  window_and_data_apart: assert property (@(posedge clk) disable iff (!rst_n || awaiting_reset_q)
                                          ((station_window_q | window_arrives) & (station_data_q | data_valid)) == 4'h0);

endmodule
