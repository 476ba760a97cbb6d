module huff_decode (
  input  logic clk,
  input  logic rst_n,
  input  logic clear,

  input  logic decode_go,
  input  logic stored_go,
  input  logic [15:0] stored_length,
  input  logic block_final,

  input  logic [23:0] peek,
  input  logic [14:0] compare_peek,
  input  logic [14:0] lookup_peek,
  input  logic [12:0] code_tail,
  input  logic bits_ready,
  input  logic space_ok,

  input  logic [15:1][15:0] litlen_limit,
  input  logic [15:1][15:0] literal_limit,
  input  logic [15:1][7:0] literal_base,
  input  logic [15:1][4:0] litlen_rank_base,
  input  logic [31:0][4:0] litlen_extra,
  input  logic [15:1][15:0] distance_limit,
  input  logic [15:1][4:0] distance_rank_base,
  input  logic [31:0][4:0] distance_extra,
  input  logic end_present,
  input  logic [15:0] end_code,
  input  logic [15:0] end_mask,

  output logic [15:0] advance_code,
  output logic [15:0][13:0] advance_extra,

  output logic item_valid,
  output logic [2:0] item_kind,
  output logic [7:0] item_index,
  output logic [12:0] item_tail,
  output logic [13:0] item_extra,
  output logic [7:0] item_value,
  output logic item_invalid,
  output logic block_end,
  output logic decode_error
);

  localparam logic [2:0] ITEM_LITERAL = 3'd0;
  localparam logic [2:0] ITEM_LOOKUP = 3'd1;
  localparam logic [2:0] ITEM_LENGTH = 3'd2;
  localparam logic [2:0] ITEM_DISTANCE = 3'd3;
  localparam logic [2:0] ITEM_END = 3'd4;
  localparam logic [2:0] ITEM_ERROR = 3'd5;

  localparam logic [7:0] CODE_BAD_CODE = 8'd2;

  typedef enum logic [2:0] {
    MODE_IDLE,
    MODE_LITLEN,
    MODE_DISTANCE,
    MODE_STORED,
    MODE_STORED_END
  } mode_t;

  mode_t mode_q;
  logic distance_mode_q;
  logic distance_mode_next;
  logic [15:0] remaining_q;
  logic distance_mode;

  assign distance_mode = distance_mode_q;

  // tables of the alphabet in use, selected at the edge before its code is decoded
  logic [15:1][15:0] limit_q;
  logic [15:1][4:0] rank_base_q;
  logic [31:0][4:0] entry_q;

  always_ff @(posedge clk) begin
    for (int length = 1; length < 16; length++) begin
      limit_q[length] <= (distance_mode_next ? distance_limit[length] : litlen_limit[length]) & (16'hffff << (15 - length));
      rank_base_q[length] <= distance_mode_next ? distance_rank_base[length] : litlen_rank_base[length];
    end
    for (int index = 0; index < 32; index++) begin
      entry_q[index] <= distance_mode_next ? distance_extra[index] : litlen_extra[index];
    end
  end

  // one-hot of (a + b) mod 8, each output checked bit by bit without a carry chain
  function automatic logic [7:0] sum_select(input logic [2:0] a, input logic [2:0] b);
    logic [2:0] propagate;
    logic [2:0] generate_both;
    logic [2:0] generate_either;
    logic match;
    logic carry;
    propagate = a ^ b;
    generate_both = a & b;
    generate_either = a | b;
    for (int sum = 0; sum < 8; sum++) begin
      match = (propagate[0] == sum[0]);
      for (int bit_index = 0; bit_index < 2; bit_index++) begin
        carry = sum[bit_index] ? generate_both[bit_index] : generate_either[bit_index];
        match = match && ((propagate[bit_index + 1] ^ sum[bit_index + 1]) == carry);
      end
      sum_select[sum] = match;
    end
  endfunction

  // magnitude compare in 4-bit groups, each group deciding where all groups above it are equal
  function automatic logic less_than(input logic [15:0] a, input logic [15:0] b);
    logic [3:0] group_less;
    logic [3:1] group_equal;
    for (int group = 0; group < 4; group++) begin
      group_less[group] = (a[group * 4 +: 4] < b[group * 4 +: 4]);
    end
    for (int group = 1; group < 4; group++) begin
      group_equal[group] = (a[group * 4 +: 4] == b[group * 4 +: 4]);
    end
    less_than = group_less[3]
                || (group_equal[3] && group_less[2])
                || (group_equal[3] && group_equal[2] && group_less[1])
                || (group_equal[3] && group_equal[2] && group_equal[1] && group_less[0]);
  endfunction

  // code value with the first stream bit as its msb; the compares and the rank lookup have copies of their own
  logic [14:0] code_value;
  logic [14:0] compare_value;
  logic [14:0] lookup_value;

  always_comb begin
    for (int i = 0; i < 15; i++) begin
      code_value[14 - i] = peek[i];
      compare_value[14 - i] = compare_peek[i];
      lookup_value[14 - i] = lookup_peek[i];
    end
  end

  // per length: compare against the limit, canonical rank and its extra bits
  logic [15:0] below;
  logic [15:1] literal_below;
  logic [15:1][7:0] prefix;
  logic [15:1][4:0] rank_by_length;
  logic [15:1][13:0] extra_by_length;
  logic [15:1] invalid_by_length;

  assign below[0] = 1'b0;

  for (genvar length = 1; length < 16; length++) begin : g_length
    logic [7:0] shifted;
    logic [2:0] low_sum;
    logic [3:0] low_select;
    logic [7:0] high_sum;
    logic [7:0] group_select;
    logic [7:0][4:0] group_entry;
    logic [4:0] entry;
    logic [3:0] length_extra;

    // limits hold only the bits above a code of this length, so the code bits below them are left out
    localparam logic [15:0] KEEP = 16'hffff << (15 - length);

    assign below[length] = less_than({1'b0, compare_value} & KEEP, limit_q[length]);
    assign literal_below[length] = less_than({1'b0, compare_value} & KEEP, literal_limit[length]) && !distance_mode;
    logic [4:0] lookup_shifted;

    assign shifted = 8'(code_value >> (15 - length));
    assign prefix[length] = shifted;
    assign rank_by_length[length] = shifted[4:0] + rank_base_q[length];
    assign lookup_shifted = 5'(lookup_value >> (15 - length));

    // entry at the rank: the low two bits of the sum pick one entry in each group of four, and the high three,
    // with the carry of the low two, pick the group, so that no carry runs through all five bits
    assign low_sum = {1'b0, lookup_shifted[1:0]} + {1'b0, rank_base_q[length][1:0]};
    assign low_select = 4'd1 << low_sum[1:0];
    assign high_sum = sum_select(lookup_shifted[4:2], rank_base_q[length][4:2]);
    assign group_select = low_sum[2] ? {high_sum[6:0], high_sum[7]} : high_sum;

    always_comb begin
      entry = '0;
      for (int group = 0; group < 8; group++) begin
        group_entry[group] = '0;
        for (int index = 0; index < 4; index++) begin
          group_entry[group] = group_entry[group] | ({5{low_select[index]}} & entry_q[group * 4 + index]);
        end
        entry = entry | ({5{group_select[group]}} & group_entry[group]);
      end
    end

    assign length_extra = entry[3:0];
    assign invalid_by_length[length] = entry[4];

    // extra bits as a one-hot count, ready before the code length is known
    always_comb begin
      extra_by_length[length] = '0;
      // entries that the block never wrote can hold any count, and an index past 13 must not reach the next length
      if (!literal_below[length] && length_extra < 4'd14) begin
        extra_by_length[length][length_extra] = 1'b1;
      end else begin
        extra_by_length[length][0] = 1'b1;
      end
    end
  end

  logic [15:0] first_hit;
  logic found;
  logic literal;
  logic [4:0] rank;
  logic [7:0] prefix_select;
  logic [7:0] base_select;
  logic [13:0] extra;
  logic is_end;

  assign first_hit = below & ~{below[14:0], 1'b0};
  assign found = below[15];

  always_comb begin
    rank = '0;
    prefix_select = '0;
    base_select = '0;
    literal = 1'b0;
    extra = '0;
    for (int length = 1; length < 16; length++) begin
      if (first_hit[length]) begin
        rank = rank | rank_by_length[length];
        prefix_select = prefix_select | prefix[length];
        base_select = base_select | literal_base[length];
        literal = literal | literal_below[length];
        extra = extra | extra_by_length[length];
      end
    end
  end

  // end of block by its code, so that the loop does not wait for the rank lookup
  assign is_end = end_present && !distance_mode && ((({1'b0, compare_value}) & end_mask) == end_code);

  // an invalid symbol is turned into an error one stage later
  assign item_invalid = |(first_hit[15:1] & invalid_by_length);

  // issue
  logic decoding;
  logic storing;
  logic enable;

  assign decoding = (mode_q == MODE_LITLEN) || (mode_q == MODE_DISTANCE);
  assign storing = (mode_q == MODE_STORED);
  assign enable = (decoding || storing) && bits_ready && space_ok;

  // a missing code is charged 15 bits, so that a short final window reports data exhausted
  always_comb begin
    advance_code = 16'd1;
    if (enable && storing) begin
      advance_code = 16'd1 << 8;
    end else if (enable && !found) begin
      advance_code = 16'd1 << 15;
    end else if (enable) begin
      advance_code = first_hit;
    end
  end

  // extra bits by code length, each of use only where its length is the one advanced
  always_comb begin
    advance_extra[0] = 14'd1;
    for (int length = 1; length < 16; length++) begin
      advance_extra[length] = extra_by_length[length];
    end
    if (storing) begin
      advance_extra[8] = 14'd1;
    end
    if (!found) begin
      advance_extra[15] = 14'd1;
    end
  end

  always_comb begin
    item_valid = 1'b0;
    item_kind = ITEM_LITERAL;
    item_index = {3'd0, rank};
    item_tail = code_tail;
    item_extra = extra;
    item_value = peek[7:0];
    block_end = 1'b0;
    decode_error = 1'b0;
    if (mode_q == MODE_STORED_END) begin
      item_valid = space_ok;
      item_kind = ITEM_END;
      item_value = {7'd0, block_final};
      block_end = space_ok;
    end else if (enable && storing) begin
      item_valid = 1'b1;
      item_kind = ITEM_LITERAL;
    end else if (enable) begin
      item_valid = 1'b1;
      if (!found) begin
        item_kind = ITEM_ERROR;
        item_value = CODE_BAD_CODE;
        decode_error = 1'b1;
      end else if (literal) begin
        item_kind = ITEM_LOOKUP;
        item_index = prefix_select + base_select;
      end else if (is_end) begin
        item_kind = ITEM_END;
        item_value = {7'd0, block_final};
        block_end = 1'b1;
      end else if (distance_mode) begin
        item_kind = ITEM_DISTANCE;
      end else begin
        item_kind = ITEM_LENGTH;
      end
    end
  end

  // block sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode_q <= MODE_IDLE;
    end else if (decode_go) begin
      mode_q <= MODE_LITLEN;
    end else if (stored_go) begin
      mode_q <= (stored_length == 16'd0) ? MODE_STORED_END : MODE_STORED;
    end else if (clear || decode_error || block_end) begin
      mode_q <= MODE_IDLE;
    end else if (enable && storing && (remaining_q == 16'd1)) begin
      mode_q <= MODE_STORED_END;
    end else if (enable && decoding && !literal) begin
      mode_q <= distance_mode ? MODE_LITLEN : MODE_DISTANCE;
    end
  end

  always_comb begin
    distance_mode_next = distance_mode_q;
    if (decode_go || stored_go || clear) begin
      distance_mode_next = 1'b0;
    end else if (enable && decoding && found && !literal && !is_end) begin
      distance_mode_next = !distance_mode_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      distance_mode_q <= 1'b0;
    end else begin
      distance_mode_q <= distance_mode_next;
    end
  end

  always_ff @(posedge clk) begin
    if (stored_go) begin
      remaining_q <= stored_length;
    end else if (enable && storing) begin
      remaining_q <= remaining_q - 16'd1;
    end
  end

endmodule
