module reorder (
  input  logic clk,
  input  logic rst_n,

  input  logic [3:0] hit_valid,
  input  logic [3:0] hit_end,
  input  logic [3:0][63:0] hit_data,
  output logic [3:0] hit_ready,

  output logic [3:0] lane_end,
  output logic [3:0] end_room,

  input  logic oldest_valid,
  input  logic [1:0] oldest_lane,

  output logic [3:0] record_valid,
  output logic [3:0][63:0] record_data,
  output logic [3:0] buffer_empty,
  output logic [3:0] segment_end,
  output logic [3:0][3:0] end_code,
  output logic [3:0][63:0] read_data,

  input  logic read,
  input  logic [1:0] read_lane,
  input  logic bypass,
  input  logic end_pop
);

  localparam int RECORDS = 256;
  localparam int READY_ROOM = 4;

  logic [3:0] station_valid_q;
  logic [3:0] station_end_q;
  logic [3:0][63:0] station_data_q;
  logic [3:0] ready_q;

  logic [3:0][8:0] write_pointer_q;
  logic [3:0][8:0] read_pointer_q;
  logic [3:0] end_write_q;
  logic [3:0] end_read_q;
  logic [3:0][1:0] end_count_q;

  logic [3:0] write;
  logic [3:0] macro_read;
  logic [3:0] is_oldest;
  logic [3:0][8:0] stored;
  logic [3:0][9:0] occupancy;
  logic [3:0] room;
  logic awaiting_reset_q = 1'b1;

  // stations under the lanes, one hop from the buffers at the centre
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      station_valid_q <= '0;
      station_end_q <= '0;
    end else begin
      station_valid_q <= hit_valid;
      station_end_q <= hit_end;
    end
  end

  always_ff @(posedge clk) begin
    station_data_q <= hit_data;
  end

  // records are written unless they bypass to the merge, and writes win over reads
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      is_oldest[k] = oldest_valid && oldest_lane == 2'(k);
      write[k] = station_valid_q[k] && !station_end_q[k] && !(bypass && is_oldest[k]);
      macro_read[k] = read && read_lane == 2'(k);
      record_valid[k] = station_valid_q[k] && !station_end_q[k];
      lane_end[k] = station_valid_q[k] && station_end_q[k];
      stored[k] = write_pointer_q[k] - read_pointer_q[k];
      buffer_empty[k] = write_pointer_q[k] == read_pointer_q[k];
      end_room[k] = end_count_q[k] != 2'd2;
    end
  end

  assign record_data = station_data_q;

  for (genvar k = 0; k < 4; k++) begin : g_buffer
    sram_256x64 u_sram (
      .clk(clk),
      .enable(write[k] || macro_read[k]),
      .write(write[k]),
      .address(write[k] ? write_pointer_q[k][7:0] : read_pointer_q[k][7:0]),
      .write_data(station_data_q[k]),
      .read_data(read_data[k])
    );
  end

  // pointers and end markers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      end_write_q <= '0;
      end_read_q <= '0;
      end_count_q <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (write[k]) begin
          write_pointer_q[k] <= write_pointer_q[k] + 9'd1;
        end
        if (macro_read[k]) begin
          read_pointer_q[k] <= read_pointer_q[k] + 9'd1;
        end
        if (lane_end[k]) begin
          end_write_q[k] <= !end_write_q[k];
        end
        if (end_pop && is_oldest[k]) begin
          end_read_q[k] <= !end_read_q[k];
        end
        end_count_q[k] <= end_count_q[k] + {1'b0, lane_end[k]} - {1'b0, end_pop && is_oldest[k]};
      end
    end
  end

  // end markers are kept as the write pointer after the segment's last record, and the end code
  for (genvar k = 0; k < 4; k++) begin : g_end
    logic [1:0][12:0] entry_q;
    logic [12:0] head;

    always_ff @(posedge clk) begin
      if (lane_end[k]) begin
        entry_q[end_write_q[k]] <= {write_pointer_q[k], station_data_q[k][3:0]};
      end
    end

    assign head = entry_q[end_read_q[k]];
    assign segment_end[k] = end_count_q[k] != 2'd0 && head[12:4] == read_pointer_q[k];
    assign end_code[k] = head[3:0];
  end

  // ready needs room for every beat in flight. a backed-up oldest lane gets ready every other cycle,
  // so that its writes and the merge's reads alternate on the single port
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      occupancy[k] = {1'b0, stored[k]} + {9'b0, station_valid_q[k]};
      room[k] = occupancy[k] <= 10'(RECORDS - READY_ROOM);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        ready_q[k] <= room[k] && !(is_oldest[k] && !buffer_empty[k] && ready_q[k]);
      end
    end
  end

  assign hit_ready = ready_q;

  // checks start after the first reset. the flag starts set in simulation, so that a random start state
  // cannot enable them early
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      awaiting_reset_q <= 1'b0;
    end
  end

  one_port_access: assert property (@(posedge clk) disable iff (!rst_n || awaiting_reset_q)
                                    (write & macro_read) == 4'b0);
  end_marker_fits: assert property (@(posedge clk) disable iff (!rst_n || awaiting_reset_q)
                                    (lane_end & ~end_room) == 4'b0);
  buffer_not_overrun: assert property (@(posedge clk) disable iff (!rst_n || awaiting_reset_q)
                                       stored[0] <= 9'(RECORDS) && stored[1] <= 9'(RECORDS)
                                       && stored[2] <= 9'(RECORDS) && stored[3] <= 9'(RECORDS));

endmodule
