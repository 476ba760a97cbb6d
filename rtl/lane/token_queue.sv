module token_queue (
  input  logic clk,
  input  logic rst_n,
  input  logic clear,

  input  logic item_valid,
  input  logic [2:0] item_kind,
  input  logic [7:0] item_index,
  input  logic [12:0] item_tail,
  input  logic [13:0] item_extra,
  input  logic [7:0] item_value,
  input  logic item_invalid,
  output logic read_invalid,
  input  logic convert,
  input  logic [3:0] convert_code,

  output logic lookup_read,
  output logic [5:0] lookup_address,
  input  logic [63:0] lookup_data,
  output logic lookup_idle,
  output logic space_ok,

  output logic token_valid,
  input  logic token_ready,
  output logic [1:0] token_kind,
  output logic [7:0] token_literal,
  output logic [8:0] token_length,
  output logic [15:0] token_distance,
  output logic token_final,
  output logic [3:0] token_code
);

  localparam logic [2:0] ITEM_LOOKUP = 3'd1;
  localparam logic [2:0] ITEM_LENGTH = 3'd2;
  localparam logic [2:0] ITEM_DISTANCE = 3'd3;
  localparam logic [2:0] ITEM_END = 3'd4;
  localparam logic [2:0] ITEM_ERROR = 3'd5;

  localparam logic [1:0] TOKEN_LITERAL = 2'd0;
  localparam logic [1:0] TOKEN_MATCH = 2'd1;
  localparam logic [1:0] TOKEN_END = 2'd2;
  localparam logic [1:0] TOKEN_ERROR = 2'd3;

  // room for every token in flight, plus one entry for a late error
  localparam int DEPTH = 6;
  localparam int SPACE = 5;

  // symbol list regions of the register file
  localparam logic [5:0] REGION_LENGTH = 6'd32;
  localparam logic [5:0] REGION_DISTANCE = 6'd36;

  function automatic logic [8:0] length_base(input logic [4:0] symbol);
    case (symbol)
      5'd1: length_base = 9'd3;
      5'd2: length_base = 9'd4;
      5'd3: length_base = 9'd5;
      5'd4: length_base = 9'd6;
      5'd5: length_base = 9'd7;
      5'd6: length_base = 9'd8;
      5'd7: length_base = 9'd9;
      5'd8: length_base = 9'd10;
      5'd9: length_base = 9'd11;
      5'd10: length_base = 9'd13;
      5'd11: length_base = 9'd15;
      5'd12: length_base = 9'd17;
      5'd13: length_base = 9'd19;
      5'd14: length_base = 9'd23;
      5'd15: length_base = 9'd27;
      5'd16: length_base = 9'd31;
      5'd17: length_base = 9'd35;
      5'd18: length_base = 9'd43;
      5'd19: length_base = 9'd51;
      5'd20: length_base = 9'd59;
      5'd21: length_base = 9'd67;
      5'd22: length_base = 9'd83;
      5'd23: length_base = 9'd99;
      5'd24: length_base = 9'd115;
      5'd25: length_base = 9'd131;
      5'd26: length_base = 9'd163;
      5'd27: length_base = 9'd195;
      5'd28: length_base = 9'd227;
      5'd29: length_base = 9'd258;
      default: length_base = 9'd0;
    endcase
  endfunction

  function automatic logic [15:0] distance_base(input logic [4:0] symbol);
    case (symbol)
      5'd0: distance_base = 16'd1;
      5'd1: distance_base = 16'd2;
      5'd2: distance_base = 16'd3;
      5'd3: distance_base = 16'd4;
      5'd4: distance_base = 16'd5;
      5'd5: distance_base = 16'd7;
      5'd6: distance_base = 16'd9;
      5'd7: distance_base = 16'd13;
      5'd8: distance_base = 16'd17;
      5'd9: distance_base = 16'd25;
      5'd10: distance_base = 16'd33;
      5'd11: distance_base = 16'd49;
      5'd12: distance_base = 16'd65;
      5'd13: distance_base = 16'd97;
      5'd14: distance_base = 16'd129;
      5'd15: distance_base = 16'd193;
      5'd16: distance_base = 16'd257;
      5'd17: distance_base = 16'd385;
      5'd18: distance_base = 16'd513;
      5'd19: distance_base = 16'd769;
      5'd20: distance_base = 16'd1025;
      5'd21: distance_base = 16'd1537;
      5'd22: distance_base = 16'd2049;
      5'd23: distance_base = 16'd3073;
      5'd24: distance_base = 16'd4097;
      5'd25: distance_base = 16'd6145;
      5'd26: distance_base = 16'd8193;
      5'd27: distance_base = 16'd12289;
      5'd28: distance_base = 16'd16385;
      5'd29: distance_base = 16'd24577;
      default: distance_base = 16'd0;
    endcase
  endfunction

  function automatic logic is_token(input logic [2:0] kind);
    is_token = (kind != ITEM_LENGTH);
  endfunction

  function automatic logic needs_lookup(input logic [2:0] kind);
    needs_lookup = (kind == ITEM_LOOKUP) || (kind == ITEM_LENGTH) || (kind == ITEM_DISTANCE);
  endfunction

  // stage r: symbol list read
  logic read_valid_q;
  logic [2:0] read_kind_q;
  logic [7:0] read_index_q;
  logic [12:0] read_tail_q;
  logic [13:0] read_extra_q;
  logic [7:0] read_value_q;
  logic read_invalid_q;

  // stage t: symbol from the list word and its base value
  logic token_stage_valid_q;
  logic [2:0] token_stage_kind_q;
  logic [2:0] token_stage_slot_q;
  logic [12:0] token_stage_bits_q;
  logic [7:0] token_stage_value_q;

  // stage u: base plus extra bits into the queue
  logic push_stage_valid_q;
  logic [2:0] push_stage_kind_q;
  logic [15:0] push_stage_base_q;
  logic [12:0] push_stage_bits_q;
  logic [8:0] held_length_q;

  // output queue
  logic [1:0] queue_kind_q [DEPTH];
  logic [24:0] queue_payload_q [DEPTH];
  logic [2:0] head_q;
  logic [2:0] tail_q;
  logic [2:0] count_q;

  // a late error replaces the item in stage r and drops the one issued behind it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
    end else if (clear || convert) begin
      read_valid_q <= 1'b0;
    end else begin
      read_valid_q <= item_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_kind_q <= item_kind;
    read_value_q <= item_value;
    read_index_q <= item_index;
    read_tail_q <= item_tail;
    read_extra_q <= item_extra;
    read_invalid_q <= item_invalid;
  end

  assign read_invalid = read_valid_q && read_invalid_q && ((read_kind_q == ITEM_LENGTH) || (read_kind_q == ITEM_DISTANCE));

  always_comb begin
    case (read_kind_q)
      ITEM_LENGTH: lookup_address = REGION_LENGTH + {4'd0, read_index_q[4:3]};
      ITEM_DISTANCE: lookup_address = REGION_DISTANCE + {4'd0, read_index_q[4:3]};
      default: lookup_address = {1'b0, read_index_q[7:3]};
    endcase
  end

  assign lookup_read = read_valid_q && needs_lookup(read_kind_q);

  logic [12:0] extra_mask;

  // extra bits below the one-hot count
  always_comb begin
    extra_mask = '0;
    for (int i = 0; i < 13; i++) begin
      for (int e = i + 1; e < 14; e++) begin
        extra_mask[i] = extra_mask[i] | read_extra_q[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_stage_valid_q <= 1'b0;
    end else if (clear) begin
      token_stage_valid_q <= 1'b0;
    end else begin
      token_stage_valid_q <= read_valid_q || convert;
    end
  end

  always_ff @(posedge clk) begin
    if (convert) begin
      token_stage_kind_q <= ITEM_ERROR;
      token_stage_value_q <= {4'd0, convert_code};
    end else begin
      token_stage_kind_q <= read_kind_q;
      token_stage_value_q <= read_value_q;
    end
    token_stage_slot_q <= read_index_q[2:0];
    token_stage_bits_q <= read_tail_q & extra_mask;
  end

  assign lookup_idle = !(read_valid_q && needs_lookup(read_kind_q)) && !(token_stage_valid_q && needs_lookup(token_stage_kind_q));

  logic [7:0] symbol;
  logic [15:0] base;

  assign symbol = lookup_data[token_stage_slot_q * 8 +: 8];

  always_comb begin
    case (token_stage_kind_q)
      ITEM_LOOKUP: base = {8'd0, symbol};
      ITEM_LENGTH: base = {7'd0, length_base(symbol[4:0])};
      ITEM_DISTANCE: base = distance_base(symbol[4:0]);
      default: base = {8'd0, token_stage_value_q};
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_stage_valid_q <= 1'b0;
    end else if (clear) begin
      push_stage_valid_q <= 1'b0;
    end else begin
      push_stage_valid_q <= token_stage_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    push_stage_kind_q <= token_stage_kind_q;
    push_stage_base_q <= base;
    push_stage_bits_q <= token_stage_bits_q;
  end

  logic [15:0] sum;
  logic push;
  logic [1:0] push_kind;
  logic [24:0] push_payload;

  assign sum = push_stage_base_q + {3'd0, push_stage_bits_q};

  always_comb begin
    push = push_stage_valid_q && is_token(push_stage_kind_q);
    push_kind = TOKEN_LITERAL;
    push_payload = {17'd0, push_stage_base_q[7:0]};
    case (push_stage_kind_q)
      ITEM_DISTANCE: begin
        push_kind = TOKEN_MATCH;
        push_payload = {sum, held_length_q};
      end
      ITEM_END: begin
        push_kind = TOKEN_END;
      end
      ITEM_ERROR: begin
        push_kind = TOKEN_ERROR;
      end
      default: begin
        push_kind = TOKEN_LITERAL;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (push_stage_valid_q && (push_stage_kind_q == ITEM_LENGTH)) begin
      held_length_q <= sum[8:0];
    end
  end

  logic pop;

  assign token_valid = (count_q != 3'd0);
  assign pop = token_valid && token_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q <= '0;
      tail_q <= '0;
      count_q <= '0;
      for (int i = 0; i < DEPTH; i++) begin
        queue_kind_q[i] <= TOKEN_LITERAL;
        queue_payload_q[i] <= '0;
      end
    end else if (clear) begin
      head_q <= '0;
      tail_q <= '0;
      count_q <= '0;
    end else begin
      if (push) begin
        queue_kind_q[tail_q] <= push_kind;
        queue_payload_q[tail_q] <= push_payload;
        tail_q <= (tail_q == 3'(DEPTH - 1)) ? 3'd0 : tail_q + 3'd1;
      end
      if (pop) begin
        head_q <= (head_q == 3'(DEPTH - 1)) ? 3'd0 : head_q + 3'd1;
      end
      count_q <= count_q + {2'd0, push} - {2'd0, pop};
    end
  end

  // space counts tokens already queued and those in stages r, t and u
  assign space_ok = ({1'b0, count_q}
                     + {3'd0, read_valid_q && is_token(read_kind_q)}
                     + {3'd0, token_stage_valid_q && is_token(token_stage_kind_q)}
                     + {3'd0, push_stage_valid_q && is_token(push_stage_kind_q)}) < 4'(SPACE);
  assign token_kind = queue_kind_q[head_q];
  assign token_literal = queue_payload_q[head_q][7:0];
  assign token_length = queue_payload_q[head_q][8:0];
  assign token_distance = queue_payload_q[head_q][24:9];
  assign token_final = queue_payload_q[head_q][0];
  assign token_code = queue_payload_q[head_q][3:0];

  // checks start at the first reset; the flag starts set in simulation, because the lane's reset flop may come up
  // high from a random start state, with this unit's registers unknown
  logic awaiting_reset_q = 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      awaiting_reset_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && !awaiting_reset_q) begin
      assert (!(push && (count_q == 3'(DEPTH)) && !pop));
    end
  end

endmodule
