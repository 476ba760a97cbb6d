module dfa
  import dse_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic table_write,
  input  logic [1:0] table_target,
  input  logic [9:0] table_index,
  input  logic [63:0] table_data,

  input  logic segment_start,
  input  logic segment_active,
  input  logic [47:0] segment_offset,
  input  logic [7:0] segment_tag,

  input  logic byte_valid,
  input  logic [7:0] byte_value,
  input  logic [CLASS_SEGMENTS-2:0][CLASS_SEGMENT_BITS-1:0] byte_copy,
  input  logic byte_replay,
  output logic byte_ready,

  input  logic hit_stall,
  output logic hit_push,
  output logic [63:0] hit_record,
  output logic busy
);

  localparam int CLASS_WIDTH = $clog2(NUM_CLASSES);
  localparam int MACROS = NUM_TRANSITION_MACROS;

  logic class_write;
  logic accept_write;
  logic transition_write;

  assign class_write = table_write && (table_target == TABLE_CLASS) && (table_index[9:5] == 5'd0);
  assign accept_write = table_write && (table_target == TABLE_ACCEPT) && (table_index[9:2] == 8'd0);
  assign transition_write = table_write && (table_target == TABLE_TRANSITION);

  // byte classes, one gated word of eight bytes per write
  logic [256*CLASS_WIDTH-1:0] byte_class;

  for (genvar word = 0; word < 32; word++) begin : g_class_word
    logic word_clock;
    logic [8*CLASS_WIDTH-1:0] classes_q;

    clock_gate u_gate (
      .clk(clk),
      .enable(class_write && (table_index[4:0] == 5'(word))),
      .test_enable(scan_en),
      .gated_clk(word_clock)
    );

    always_ff @(posedge word_clock) begin
      for (int lane = 0; lane < 8; lane++) begin
        classes_q[CLASS_WIDTH*lane +: CLASS_WIDTH] <= table_data[8*lane +: CLASS_WIDTH];
      end
    end

    assign byte_class[8*CLASS_WIDTH*word +: 8*CLASS_WIDTH] = classes_q;
  end

  // accepting states
  logic [255:0] accept;

  for (genvar word = 0; word < 4; word++) begin : g_accept_word
    logic word_clock;
    logic [63:0] accept_q;

    clock_gate u_gate (
      .clk(clk),
      .enable(accept_write && (table_index[1:0] == 2'(word))),
      .test_enable(scan_en),
      .gated_clk(word_clock)
    );

    always_ff @(posedge word_clock) begin
      accept_q <= table_data;
    end

    assign accept[64*word +: 64] = accept_q;
  end

  // class select within each segment of the table, then across segments
  localparam int SEGMENT_SIZE = 1 << CLASS_SEGMENT_BITS;

  logic [CLASS_SEGMENTS-1:0][CLASS_SEGMENT_BITS-1:0] segment_index;
  logic [CLASS_SEGMENTS-1:0][CLASS_WIDTH-1:0] segment_class;
  logic [CLASS_WIDTH-1:0] byte_class_value;

  assign segment_index = {byte_copy, byte_value[CLASS_SEGMENT_BITS-1:0]};

  for (genvar segment = 0; segment < CLASS_SEGMENTS; segment++) begin : g_class_segment
    logic [SEGMENT_SIZE*CLASS_WIDTH-1:0] classes;

    assign classes = byte_class[SEGMENT_SIZE*CLASS_WIDTH*segment +: SEGMENT_SIZE*CLASS_WIDTH];
    assign segment_class[segment] = classes[CLASS_WIDTH*segment_index[segment] +: CLASS_WIDTH];
  end

  assign byte_class_value = segment_class[byte_value[7:CLASS_SEGMENT_BITS]];

  // class stage
  logic class_valid_q;
  logic [CLASS_WIDTH-1:0] class_q;
  logic class_replay_q;
  logic step;

  assign step = class_valid_q && !hit_stall;
  assign byte_ready = !class_valid_q || step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      class_valid_q <= 1'b0;
    end else if (segment_start) begin
      class_valid_q <= 1'b0;
    end else if (byte_ready) begin
      class_valid_q <= byte_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (byte_ready) begin
      class_q <= byte_class_value;
      class_replay_q <= byte_replay;
    end
  end

  // transition macros, whose address register is the state register
  logic [63:0] row [MACROS];
  logic [7:0] next_state;
  logic [7:0] held_state;
  logic [7:0] macro_address;
  logic [7:0] state_q;

  assign next_state = row[class_q[CLASS_WIDTH-1:3]][8*class_q[2:0] +: 8];

  // the held state is read again with the macros enabled, since their output is lost after an idle edge
  assign held_state = transition_write ? table_index[9:2] : segment_start ? 8'd0 : state_q;
  assign macro_address = step ? next_state : held_state;

  for (genvar macro = 0; macro < MACROS; macro++) begin : g_transition
    sram_256x64 u_transition (
      .clk(clk),
      .enable(segment_active || transition_write),
      .write(transition_write && (table_index[1:0] == 2'(macro))),
      .address(macro_address),
      .write_data(table_data),
      .read_data(row[macro])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= '0;
    end else begin
      state_q <= macro_address;
    end
  end

  // step stage
  logic step_q;
  logic step_replay_q;
  logic [47:0] hit_offset_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_q <= 1'b0;
    end else begin
      step_q <= step;
    end
  end

  // stream position, split so that the upper part steps from an increment made a cycle ahead; the low part wraps
  // at most once in 4096 steps and never in the cycle after a segment start, so the increment is always current
  localparam int LOW_BITS = 12;

  logic [LOW_BITS-1:0] position_low_q;
  logic [47-LOW_BITS:0] position_high_q;
  logic [47-LOW_BITS:0] position_high_next_q;
  logic position_step;

  assign position_step = step && !class_replay_q;

  always_ff @(posedge clk) begin
    if (segment_start) begin
      position_low_q <= segment_offset[LOW_BITS-1:0];
      position_high_q <= segment_offset[47:LOW_BITS];
    end else if (position_step) begin
      position_low_q <= position_low_q + 1'b1;
      if (&position_low_q) begin
        position_high_q <= position_high_next_q;
      end
    end
    position_high_next_q <= position_high_q + 1'b1;
    step_replay_q <= class_replay_q;
    hit_offset_q <= {position_high_q, position_low_q};
  end

  // checks start at the first reset; the flag starts set in simulation, because the lane's reset flop may come up
  // high from a random start state, with this unit's registers unknown
  logic awaiting_reset_q = 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      awaiting_reset_q <= 1'b0;
    end
  end

  high_increment_current: assert property (@(posedge clk) disable iff (!rst_n || awaiting_reset_q)
                                           !(position_step && (&position_low_q))
                                           || position_high_next_q == position_high_q + 1'b1);

  // hit stage
  assign hit_push = step_q && !step_replay_q && accept[state_q];
  assign hit_record = {hit_offset_q, state_q, segment_tag};

  assign busy = class_valid_q || step_q;

endmodule
