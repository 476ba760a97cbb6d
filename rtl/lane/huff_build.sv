module huff_build (
  input  logic clk,
  input  logic rst_n,
  input  logic clear,
  input  logic block_go,

  input  logic [23:0] peek,
  input  logic bits_ready,
  input  logic [2:0] bit_phase,
  input  logic lookup_idle,
  output logic [15:0] advance_code,
  output logic [7:0] advance_extra,

  output logic stored_done,
  output logic [15:0] stored_length,
  output logic tables_done,
  output logic block_final,
  output logic build_error,
  output logic [3:0] error_code,

  output logic rf_read,
  output logic [5:0] rf_read_address,
  input  logic [63:0] rf_read_data,
  output logic rf_write,
  output logic [5:0] rf_write_address,
  output logic [63:0] rf_write_data,

  output logic [15:1][15:0] litlen_limit,
  output logic [15:1][15:0] literal_limit,
  output logic [15:1][7:0] literal_base,
  output logic [15:1][4:0] litlen_rank_base,
  output logic [31:0][4:0] litlen_extra,
  output logic [15:1][15:0] distance_limit,
  output logic [15:1][4:0] distance_rank_base,
  output logic [31:0][4:0] distance_extra,
  output logic end_present,
  output logic [15:0] end_code,
  output logic [15:0] end_mask
);

  localparam logic [3:0] CODE_BAD_BLOCK_TYPE = 4'd1;
  localparam logic [3:0] CODE_BAD_CODE = 4'd2;
  localparam logic [3:0] CODE_BAD_STORED_LENGTH = 4'd5;

  // register file regions: literals 0-31, length symbols 32-35, distances 36-39, code lengths 40-59
  localparam logic [5:0] REGION_LENGTH = 6'd32;
  localparam logic [5:0] REGION_DISTANCE = 6'd36;
  localparam logic [5:0] REGION_CODE_LENGTHS = 6'd40;
  localparam logic [8:0] DISTANCE_POSITION = 9'd288;

  typedef enum logic [4:0] {
    BUILD_IDLE,
    BUILD_HEADER,
    BUILD_STORED_ALIGN,
    BUILD_STORED_LENGTH,
    BUILD_STORED_CHECK,
    BUILD_CODE_LENGTHS,
    BUILD_CODE_TABLE,
    BUILD_LENGTHS,
    BUILD_REPEAT,
    BUILD_FIXED,
    BUILD_WAIT,
    BUILD_LIMITS_LOAD,
    BUILD_LIMITS,
    BUILD_FETCH,
    BUILD_CAPTURE,
    BUILD_PLACE,
    BUILD_FINISH
  } build_state_t;

  // bits to advance as a one-hot code length and a one-hot count of extra bits, the form the bit reader takes
  function automatic logic [23:0] advance_of(input logic [4:0] bits);
    if (bits[4]) begin
      advance_of = {16'd1 << 15, 8'd1 << (bits[3:0] + 4'd1)};
    end else begin
      advance_of = {16'd1 << bits[3:0], 8'd1};
    end
  endfunction

  function automatic logic [4:0] code_length_order(input logic [4:0] index);
    case (index)
      5'd0: code_length_order = 5'd16;
      5'd1: code_length_order = 5'd17;
      5'd2: code_length_order = 5'd18;
      5'd3: code_length_order = 5'd0;
      5'd4: code_length_order = 5'd8;
      5'd5: code_length_order = 5'd7;
      5'd6: code_length_order = 5'd9;
      5'd7: code_length_order = 5'd6;
      5'd8: code_length_order = 5'd10;
      5'd9: code_length_order = 5'd5;
      5'd10: code_length_order = 5'd11;
      5'd11: code_length_order = 5'd4;
      5'd12: code_length_order = 5'd12;
      5'd13: code_length_order = 5'd3;
      5'd14: code_length_order = 5'd13;
      5'd15: code_length_order = 5'd2;
      5'd16: code_length_order = 5'd14;
      5'd17: code_length_order = 5'd1;
      default: code_length_order = 5'd15;
    endcase
  endfunction

  function automatic logic [63:0] fixed_lengths(input logic [4:0] word);
    if (word <= 5'd8) begin
      fixed_lengths = {16{4'd8}};
    end else if (word <= 5'd15) begin
      fixed_lengths = {16{4'd9}};
    end else if (word == 5'd16) begin
      fixed_lengths = {16{4'd7}};
    end else if (word == 5'd17) begin
      fixed_lengths = {{8{4'd8}}, {8{4'd7}}};
    end else begin
      fixed_lengths = {16{4'd5}};
    end
  endfunction

  // {invalid, extra bits} of length symbol 256 + offset
  function automatic logic [4:0] length_entry(input logic [4:0] offset);
    if (offset >= 5'd30) begin
      length_entry = 5'b1_0000;
    end else if ((offset <= 5'd8) || (offset == 5'd29)) begin
      length_entry = 5'b0_0000;
    end else begin
      length_entry = {1'b0, 4'((offset - 5'd5) >> 2)};
    end
  endfunction

  function automatic logic [4:0] distance_entry(input logic [4:0] symbol);
    if (symbol >= 5'd30) begin
      distance_entry = 5'b1_0000;
    end else if (symbol < 5'd4) begin
      distance_entry = 5'b0_0000;
    end else begin
      distance_entry = {1'b0, 4'((symbol >> 1) - 5'd1)};
    end
  endfunction

  build_state_t state_q;
  logic final_q;
  logic fixed_q;
  logic fixed_loaded_q;
  // HLIT is 257 to 288: only its part above 256 is stored, so that no register holds the constant top bit
  logic [5:0] hlit_extra_q;
  logic [8:0] hlit;
  logic [5:0] hdist_q;
  logic [4:0] hclen_q;
  logic [4:0] load_index_q;
  logic [15:0] stored_length_q;

  // code length sequence: distances to the next list boundary and to the end
  logic [8:0] room_q;
  logic [8:0] left_q;
  logic in_distance_q;
  logic [8:0] position_q;
  logic [3:0] previous_q;
  logic [7:0] repeat_left_q;
  logic repeat_previous_q;
  logic pending_q;
  logic [3:0] pending_value_q;
  logic [63:0] buffer_q;
  logic lengths_write_q;
  logic [5:0] lengths_address_q;
  logic [15:1][8:0] litlen_count_q;
  logic [15:1][8:0] literal_count_q;
  logic [15:1][5:0] distance_count_q;

  // limits
  logic [3:0] step_q;
  logic [16:0] code_q;
  logic [16:0] distance_code_q;
  logic [8:0] literal_before_q;
  logic [5:0] nonliteral_before_q;
  logic [5:0] distance_before_q;
  logic [8:0] litlen_step_q;
  logic [8:0] literal_step_q;
  logic [5:0] distance_step_q;

  // placement
  logic [4:0] word_q;
  logic [63:0] lengths_q;
  logic [15:0] mask_q;
  logic pick_valid_q;
  logic [3:0] pick_length_q;
  logic [8:0] pick_symbol_q;
  logic modify_valid_q;
  logic [5:0] modify_address_q;
  logic [2:0] modify_slot_q;
  logic [7:0] modify_value_q;
  logic last_write_valid_q;
  logic [5:0] last_write_address_q;
  logic [63:0] last_write_data_q;

  logic [15:1][15:0] litlen_limit_q;
  logic [15:1][15:0] literal_limit_q;
  logic [15:1][7:0] literal_base_q;
  logic [15:1][4:0] litlen_rank_base_q;
  logic [31:0][4:0] litlen_extra_q;
  logic [15:1][15:0] distance_limit_q;
  logic [15:1][4:0] distance_rank_base_q;
  logic [31:0][4:0] distance_extra_q;
  logic [3:0] end_length_q;
  logic [15:0] end_code_q;
  logic [15:0] end_mask_q;

  // code length code
  logic code_table_load;
  logic code_table_build;
  logic code_table_reset;
  logic code_table_ready;
  logic code_table_oversubscribed;
  logic code_found;
  logic [4:0] code_symbol;
  logic [2:0] code_length;
  logic [7:0] code_select;
  logic [7:0] code_extra;

  code_length_decoder u_code_length_decoder (
    .clk(clk),
    .rst_n(rst_n),
    .reset_lengths(code_table_reset),
    .load(code_table_load),
    .load_symbol(code_length_order(load_index_q)),
    .load_length(peek[2:0]),
    .build(code_table_build),
    .ready(code_table_ready),
    .oversubscribed(code_table_oversubscribed),
    .peek(peek[6:0]),
    .found(code_found),
    .symbol(code_symbol),
    .code_length(code_length),
    .code_select(code_select),
    .extra_select(code_extra)
  );

  // repeat codes 16, 17 and 18
  logic [6:0] after_code;
  logic [7:0] repeat_count;
  logic repeat_symbol;

  assign repeat_symbol = code_symbol[4];

  always_comb begin
    after_code = '0;
    for (int i = 0; i < 7; i++) begin
      if (int'(code_length) + i < 14) begin
        after_code[i] = peek[int'(code_length) + i];
      end
    end
  end

  always_comb begin
    case (code_symbol)
      5'd16: begin
        repeat_count = 8'd3 + {6'd0, after_code[1:0]};
      end
      5'd17: begin
        repeat_count = 8'd3 + {5'd0, after_code[2:0]};
      end
      5'd18: begin
        repeat_count = 8'd11 + {1'b0, after_code};
      end
      default: begin
        repeat_count = 8'd1;
      end
    endcase
  end

  // length writes into the assembly word
  logic write_lengths;
  logic [3:0] write_value;
  logic [4:0] write_run;
  logic [4:0] word_room;
  logic [3:0] slot;
  logic [63:0] buffer_next;
  logic at_boundary;
  logic at_end;
  logic buffer_full;

  assign slot = position_q[3:0];
  assign word_room = 5'd16 - {1'b0, slot};

  // the least of word room, alphabet room and repeat left, from three compares made at once
  logic room_below_word;
  logic repeat_below_word;
  logic repeat_below_room;

  assign room_below_word = (room_q < {4'd0, word_room});
  assign repeat_below_word = ({1'b0, repeat_left_q} < {4'd0, word_room});
  assign repeat_below_room = ({1'b0, repeat_left_q} < room_q);

  always_comb begin
    if (pending_q) begin
      write_run = 5'd1;
    end else if (repeat_below_word && repeat_below_room) begin
      write_run = repeat_left_q[4:0];
    end else if (room_below_word) begin
      write_run = room_q[4:0];
    end else begin
      write_run = word_room;
    end
  end

  logic last_length;

  assign last_length = (left_q == {8'd0, pending_q} + 9'd1);
  assign at_boundary = (room_q == {4'd0, write_run});
  assign at_end = (left_q == {4'd0, write_run});
  assign buffer_full = (write_run == word_room) || at_boundary;

  always_comb begin
    buffer_next = buffer_q;
    for (int i = 0; i < 16; i++) begin
      if ((i >= int'(slot)) && (i < int'(slot) + int'(write_run))) begin
        buffer_next[i * 4 +: 4] = write_value;
      end
    end
  end

  // limits of one code length per cycle, from counts loaded the cycle before
  logic [16:0] litlen_end;
  logic [16:0] literal_end;
  logic [16:0] distance_end;
  logic [16:0] capacity;
  logic [15:0] litlen_limit_value;
  logic [15:0] literal_limit_value;
  logic [15:0] distance_limit_value;
  logic oversubscribed;
  logic [3:0] load_step;

  assign litlen_end = code_q + {8'd0, litlen_step_q};
  assign literal_end = code_q + {8'd0, literal_step_q};
  assign distance_end = distance_code_q + {11'd0, distance_step_q};
  assign capacity = 17'd1 << step_q;
  assign oversubscribed = (litlen_end > capacity) || (distance_end > capacity);
  assign litlen_limit_value = 16'(litlen_end << (4'd15 - step_q));
  assign literal_limit_value = 16'(literal_end << (4'd15 - step_q));
  assign distance_limit_value = 16'(distance_end << (4'd15 - step_q));
  assign load_step = (state_q == BUILD_LIMITS) ? step_q + 4'd1 : 4'd1;

  // placement: pick a symbol, then read its list word and count its position
  logic [3:0] pick;
  logic [7:0] literal_position;
  logic [4:0] rank_position;
  logic [4:0] distance_position;
  logic [5:0] place_address;
  logic [2:0] place_slot;
  logic [7:0] place_value;
  logic word_in_range;
  logic [15:0] range_mask;
  logic [15:0] nonzero_mask;
  logic [63:0] captured;

  // the capture cycle picks straight from the word just read
  logic capturing;
  logic [15:0] pick_mask;
  logic [63:0] pick_lengths;

  assign capturing = (state_q == BUILD_CAPTURE);
  assign pick_mask = capturing ? (nonzero_mask & range_mask) : mask_q;
  assign pick_lengths = capturing ? captured : lengths_q;

  // lowest set bit as a one-hot, which selects the length and clears the mask without an encoder in between
  logic [15:0] pick_select;
  logic [3:0] pick_length;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      pick_select[i] = pick_mask[i] && ((pick_mask & ((16'd1 << i) - 16'd1)) == 16'd0);
    end
  end

  always_comb begin
    pick = '0;
    pick_length = '0;
    for (int i = 0; i < 16; i++) begin
      if (pick_select[i]) begin
        pick = pick | 4'(i);
        pick_length = pick_length | pick_lengths[i * 4 +: 4];
      end
    end
  end

  assign literal_position = literal_count_q[pick_length_q][7:0];
  assign rank_position = litlen_count_q[pick_length_q][4:0];
  assign distance_position = distance_count_q[pick_length_q][4:0];

  always_comb begin
    if (pick_symbol_q < 9'd256) begin
      place_address = {1'b0, literal_position[7:3]};
      place_slot = literal_position[2:0];
      place_value = pick_symbol_q[7:0];
    end else if (pick_symbol_q < 9'd288) begin
      place_address = REGION_LENGTH + {4'd0, rank_position[4:3]};
      place_slot = rank_position[2:0];
      place_value = {3'd0, pick_symbol_q[4:0]};
    end else begin
      place_address = REGION_DISTANCE + {4'd0, distance_position[4:3]};
      place_slot = distance_position[2:0];
      place_value = {3'd0, pick_symbol_q[4:0]};
    end
  end

  assign hlit = {3'b100, hlit_extra_q};

  always_comb begin
    if (word_q < 5'd18) begin
      word_in_range = ({word_q, 4'd0} < hlit);
    end else begin
      word_in_range = ({2'd0, word_q[0], 4'd0} < {1'b0, hdist_q});
    end
  end

  assign captured = fixed_q ? fixed_lengths(word_q) : rf_read_data;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      nonzero_mask[i] = (captured[i * 4 +: 4] != 4'd0);
      if (word_q < 5'd18) begin
        range_mask[i] = ({word_q, 4'(i)} < hlit);
      end else begin
        range_mask[i] = ({2'd0, word_q[0], 4'(i)} < {1'b0, hdist_q});
      end
    end
  end

  // read, modify and write of one list byte; the word written in the read cycle is forwarded
  logic [63:0] modify_base;
  logic [63:0] modify_word;

  assign modify_base = (last_write_valid_q && (last_write_address_q == modify_address_q)) ? last_write_data_q : rf_read_data;

  // the byte is placed by compare, because Yosys writes a variable part-select write
  // as a select at a negative offset, which Verilator evaluates wrongly
  always_comb begin
    modify_word = modify_base;
    for (int i = 0; i < 8; i++) begin
      if (modify_slot_q == 3'(i)) begin
        modify_word[i * 8 +: 8] = modify_value_q;
      end
    end
  end

  // repeat checks, made in the cycle after the repeat code, which reads no bits
  logic repeat_error;

  assign repeat_error = (repeat_previous_q && (position_q == 9'd0)) || ({1'b0, repeat_left_q} > left_q);

  // per-state actions
  logic [4:0] fixed_bits;
  logic use_code;
  logic settled;

  // a start or clear overrides the state update, so the actions that change tables or header fields wait for a
  // settled cycle, or the cached fixed tables would be claimed with their counts already cleared
  assign settled = !block_go && !clear;

  always_comb begin
    fixed_bits = '0;
    use_code = 1'b0;
    stored_done = 1'b0;
    tables_done = 1'b0;
    build_error = 1'b0;
    error_code = CODE_BAD_CODE;
    code_table_reset = 1'b0;
    code_table_load = 1'b0;
    code_table_build = 1'b0;
    rf_read = 1'b0;
    rf_read_address = place_address;
    case (state_q)
      BUILD_HEADER: begin
        if (bits_ready) begin
          case (peek[2:1])
            2'd0: begin
              fixed_bits = 5'd3;
            end
            2'd1: begin
              fixed_bits = 5'd3;
              tables_done = fixed_loaded_q;
            end
            2'd2: begin
              fixed_bits = 5'd17;
              code_table_reset = settled;
            end
            default: begin
              fixed_bits = 5'd3;
              build_error = 1'b1;
              error_code = CODE_BAD_BLOCK_TYPE;
            end
          endcase
        end
      end
      BUILD_STORED_ALIGN: begin
        if (bits_ready) begin
          fixed_bits = {2'd0, 3'd0 - bit_phase};
        end
      end
      BUILD_STORED_LENGTH: begin
        if (bits_ready) begin
          fixed_bits = 5'd16;
        end
      end
      BUILD_STORED_CHECK: begin
        if (bits_ready) begin
          fixed_bits = 5'd16;
          if (peek[15:0] == ~stored_length_q) begin
            stored_done = 1'b1;
          end else begin
            build_error = 1'b1;
            error_code = CODE_BAD_STORED_LENGTH;
          end
        end
      end
      BUILD_CODE_LENGTHS: begin
        if (bits_ready) begin
          fixed_bits = 5'd3;
          code_table_load = settled;
          code_table_build = settled && ({1'b0, load_index_q} == {1'b0, hclen_q} - 6'd1);
        end
      end
      BUILD_CODE_TABLE: begin
        build_error = code_table_ready && code_table_oversubscribed;
      end
      BUILD_LENGTHS: begin
        if (bits_ready) begin
          use_code = 1'b1;
          build_error = !code_found;
        end
      end
      BUILD_REPEAT: begin
        build_error = repeat_error;
      end
      BUILD_LIMITS: begin
        build_error = oversubscribed;
      end
      BUILD_FETCH: begin
        rf_read = word_in_range && !fixed_q;
        rf_read_address = REGION_CODE_LENGTHS + {1'b0, word_q};
      end
      BUILD_PLACE: begin
        rf_read = pick_valid_q;
      end
      BUILD_FINISH: begin
        tables_done = 1'b1;
      end
      default: begin
        fixed_bits = '0;
      end
    endcase
  end

  // a code length code symbol advances by its length and, for a repeat, its extra bits; a missing one by 15 bits
  always_comb begin
    if (use_code) begin
      advance_code = {8'd0, code_select} | {!code_found, 15'd0};
      advance_extra = code_extra | {7'd0, !code_found};
    end else begin
      {advance_code, advance_extra} = advance_of(fixed_bits);
    end
  end

  // a decoded length is written the cycle after, a repeat run in its own cycles
  assign write_lengths = pending_q || ((state_q == BUILD_REPEAT) && !repeat_error);
  assign write_value = pending_q ? pending_value_q : (repeat_previous_q ? previous_q : 4'd0);

  assign rf_write = lengths_write_q || modify_valid_q;
  assign rf_write_address = modify_valid_q ? modify_address_q : lengths_address_q;
  assign rf_write_data = modify_valid_q ? modify_word : buffer_q;

  // sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= BUILD_IDLE;
      fixed_loaded_q <= 1'b0;
    end else if (block_go) begin
      state_q <= BUILD_HEADER;
    end else if (clear || build_error) begin
      state_q <= BUILD_IDLE;
    end else begin
      case (state_q)
        BUILD_HEADER: begin
          if (bits_ready) begin
            case (peek[2:1])
              2'd0: state_q <= BUILD_STORED_ALIGN;
              2'd1: state_q <= fixed_loaded_q ? BUILD_IDLE : BUILD_FIXED;
              2'd2: state_q <= BUILD_CODE_LENGTHS;
              default: state_q <= BUILD_IDLE;
            endcase
            if (peek[2:1] == 2'd2) begin
              fixed_loaded_q <= 1'b0;
            end
          end
        end
        BUILD_STORED_ALIGN: begin
          if (bits_ready) begin
            state_q <= BUILD_STORED_LENGTH;
          end
        end
        BUILD_STORED_LENGTH: begin
          if (bits_ready) begin
            state_q <= BUILD_STORED_CHECK;
          end
        end
        BUILD_STORED_CHECK: begin
          if (bits_ready) begin
            state_q <= BUILD_IDLE;
          end
        end
        BUILD_CODE_LENGTHS: begin
          if (code_table_build) begin
            state_q <= BUILD_CODE_TABLE;
          end
        end
        BUILD_CODE_TABLE: begin
          if (code_table_ready) begin
            state_q <= BUILD_LENGTHS;
          end
        end
        BUILD_LENGTHS: begin
          if (bits_ready && code_found) begin
            if (repeat_symbol) begin
              state_q <= BUILD_REPEAT;
            end else if (last_length) begin
              state_q <= BUILD_WAIT;
            end
          end
        end
        BUILD_REPEAT: begin
          if (at_end) begin
            state_q <= BUILD_WAIT;
          end else if (repeat_left_q == {3'd0, write_run}) begin
            state_q <= BUILD_LENGTHS;
          end
        end
        BUILD_FIXED: begin
          state_q <= BUILD_WAIT;
        end
        BUILD_WAIT: begin
          if (lookup_idle) begin
            state_q <= BUILD_LIMITS_LOAD;
            fixed_loaded_q <= 1'b0;
          end
        end
        BUILD_LIMITS_LOAD: begin
          state_q <= BUILD_LIMITS;
        end
        BUILD_LIMITS: begin
          if (step_q == 4'd15) begin
            state_q <= BUILD_FETCH;
          end
        end
        BUILD_FETCH: begin
          if (word_in_range) begin
            state_q <= BUILD_CAPTURE;
          end else if (word_q == 5'd19) begin
            state_q <= BUILD_FINISH;
          end
        end
        BUILD_CAPTURE: begin
          if (pick_mask != 16'd0) begin
            state_q <= BUILD_PLACE;
          end else begin
            state_q <= (word_q == 5'd19) ? BUILD_FINISH : BUILD_FETCH;
          end
        end
        BUILD_PLACE: begin
          if (mask_q == 16'd0) begin
            state_q <= (word_q == 5'd19) ? BUILD_FINISH : BUILD_FETCH;
          end
        end
        BUILD_FINISH: begin
          state_q <= BUILD_IDLE;
          fixed_loaded_q <= fixed_q;
        end
        default: begin
          state_q <= BUILD_IDLE;
        end
      endcase
    end
  end

  // block header fields
  always_ff @(posedge clk) begin
    if ((state_q == BUILD_HEADER) && bits_ready && settled) begin
      final_q <= peek[0];
      fixed_q <= (peek[2:1] == 2'd1);
      hlit_extra_q <= 6'd1 + {1'b0, peek[7:3]};
      hdist_q <= 6'd1 + {1'b0, peek[12:8]};
      hclen_q <= 5'd4 + {1'b0, peek[16:13]};
      load_index_q <= '0;
    end else if ((state_q == BUILD_FIXED) && settled) begin
      hlit_extra_q <= 6'd32;
      hdist_q <= 6'd32;
    end else if (code_table_load) begin
      load_index_q <= load_index_q + 5'd1;
    end
    if (state_q == BUILD_STORED_LENGTH && bits_ready) begin
      stored_length_q <= peek[15:0];
    end
  end

  // decoded code length symbols
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q <= 1'b0;
    end else begin
      pending_q <= (state_q == BUILD_LENGTHS) && bits_ready && code_found && !repeat_symbol && !clear;
    end
  end

  always_ff @(posedge clk) begin
    pending_value_q <= code_symbol[3:0];
    if ((state_q == BUILD_LENGTHS) && bits_ready && code_found && repeat_symbol) begin
      repeat_left_q <= repeat_count;
      repeat_previous_q <= (code_symbol == 5'd16);
    end else if (write_lengths && !pending_q) begin
      repeat_left_q <= repeat_left_q - {3'd0, write_run};
    end
  end

  // code lengths into the register file, one word after it fills
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lengths_write_q <= 1'b0;
    end else begin
      lengths_write_q <= write_lengths && buffer_full && !clear;
    end
  end

  always_ff @(posedge clk) begin
    lengths_address_q <= REGION_CODE_LENGTHS + {1'b0, position_q[8:4]};
    if (write_lengths) begin
      buffer_q <= buffer_next;
    end
  end

  // counts per length, later the running list positions
  always_ff @(posedge clk) begin
    if (code_table_reset || ((state_q == BUILD_FIXED) && settled)) begin
      end_length_q <= (state_q == BUILD_FIXED) ? 4'd7 : 4'd0;
      room_q <= 9'd257 + {4'd0, peek[7:3]};
      left_q <= 9'd258 + {4'd0, peek[7:3]} + {4'd0, peek[12:8]};
      in_distance_q <= 1'b0;
      position_q <= '0;
      previous_q <= '0;
      for (int length = 1; length < 16; length++) begin
        litlen_count_q[length] <= '0;
        literal_count_q[length] <= '0;
        distance_count_q[length] <= '0;
      end
      if (state_q == BUILD_FIXED) begin
        litlen_count_q[7] <= 9'd24;
        litlen_count_q[8] <= 9'd152;
        litlen_count_q[9] <= 9'd112;
        literal_count_q[8] <= 9'd144;
        literal_count_q[9] <= 9'd112;
        distance_count_q[5] <= 6'd32;
      end
    end else if (write_lengths) begin
      if (!in_distance_q && (position_q == 9'd256)) begin
        end_length_q <= write_value;
      end
      left_q <= left_q - {4'd0, write_run};
      if (at_boundary && !in_distance_q) begin
        room_q <= left_q - {4'd0, write_run};
        in_distance_q <= 1'b1;
        position_q <= DISTANCE_POSITION;
      end else begin
        room_q <= room_q - {4'd0, write_run};
        position_q <= position_q + {4'd0, write_run};
      end
      previous_q <= write_value;
      if (write_value != 4'd0) begin
        if (!in_distance_q && !position_q[8]) begin
          literal_count_q[write_value] <= literal_count_q[write_value] + {4'd0, write_run};
        end
        if (!in_distance_q) begin
          litlen_count_q[write_value] <= litlen_count_q[write_value] + {4'd0, write_run};
        end else begin
          distance_count_q[write_value] <= distance_count_q[write_value] + {1'b0, write_run};
        end
      end
    end else if (state_q == BUILD_LIMITS) begin
      literal_count_q[step_q] <= literal_before_q;
      litlen_count_q[step_q] <= {3'd0, nonliteral_before_q};
      distance_count_q[step_q] <= distance_before_q;
    end else if (pick_valid_q) begin
      if (pick_symbol_q < 9'd256) begin
        literal_count_q[pick_length_q] <= literal_count_q[pick_length_q] + 9'd1;
      end else if (pick_symbol_q < 9'd288) begin
        litlen_count_q[pick_length_q] <= litlen_count_q[pick_length_q] + 9'd1;
      end else begin
        distance_count_q[pick_length_q] <= distance_count_q[pick_length_q] + 6'd1;
      end
    end
  end

  // canonical limits and rank bases
  always_ff @(posedge clk) begin
    if (state_q == BUILD_WAIT) begin
      code_q <= '0;
      distance_code_q <= '0;
      literal_before_q <= '0;
      nonliteral_before_q <= '0;
      distance_before_q <= '0;
    end else if (state_q == BUILD_LIMITS) begin
      code_q <= {litlen_end[15:0], 1'b0};
      distance_code_q <= {distance_end[15:0], 1'b0};
      literal_before_q <= literal_before_q + literal_step_q;
      nonliteral_before_q <= nonliteral_before_q + 6'(litlen_step_q - literal_step_q);
      distance_before_q <= distance_before_q + distance_step_q;
    end
    if ((state_q == BUILD_LIMITS_LOAD) || (state_q == BUILD_LIMITS)) begin
      step_q <= load_step;
      litlen_step_q <= litlen_count_q[load_step];
      literal_step_q <= literal_count_q[load_step];
      distance_step_q <= distance_count_q[load_step];
    end
  end

  // end of block is the first code after the literals of its length
  always_ff @(posedge clk) begin
    if ((state_q == BUILD_LIMITS) && (step_q == end_length_q)) begin
      end_code_q <= literal_limit_value;
      end_mask_q <= 16'hffff << (4'd15 - step_q);
    end
  end

  // only the bits above a length's code are kept in its limits
  for (genvar length = 1; length < 16; length++) begin : g_limits
    localparam logic [15:0] KEEP = 16'hffff << (15 - length);

    always_ff @(posedge clk) begin
      if ((state_q == BUILD_LIMITS) && (step_q == 4'(length))) begin
        litlen_limit_q[length] <= litlen_limit_value & KEEP;
        literal_limit_q[length] <= literal_limit_value & KEEP;
        distance_limit_q[length] <= distance_limit_value & KEEP;
        literal_base_q[length] <= literal_before_q[7:0] - code_q[7:0];
        litlen_rank_base_q[length] <= nonliteral_before_q[4:0] - code_q[4:0] - literal_step_q[4:0];
        distance_rank_base_q[length] <= distance_before_q[4:0] - distance_code_q[4:0];
      end
    end
  end

  // list words
  always_ff @(posedge clk) begin
    if (state_q == BUILD_LIMITS) begin
      word_q <= '0;
    end else if (state_q == BUILD_FETCH && !word_in_range && word_q != 5'd19) begin
      word_q <= word_q + 5'd1;
    end else if ((capturing && (pick_mask == 16'd0)) || ((state_q == BUILD_PLACE) && (mask_q == 16'd0))) begin
      word_q <= word_q + 5'd1;
    end
    if (capturing) begin
      lengths_q <= captured;
    end
    if (capturing || (state_q == BUILD_PLACE)) begin
      mask_q <= pick_mask & ~pick_select;
    end
    pick_length_q <= pick_length;
    pick_symbol_q <= (word_q >= 5'd18) ? {4'b1001, word_q[0], pick} : {word_q, pick};
    if (pick_valid_q) begin
      if (pick_symbol_q >= 9'd288) begin
        distance_extra_q[distance_position] <= distance_entry(pick_symbol_q[4:0]);
      end else if (pick_symbol_q >= 9'd256) begin
        litlen_extra_q[rank_position] <= length_entry(pick_symbol_q[4:0]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid_q <= 1'b0;
      modify_valid_q <= 1'b0;
      last_write_valid_q <= 1'b0;
    end else begin
      pick_valid_q <= (capturing || (state_q == BUILD_PLACE)) && (pick_mask != 16'd0) && !clear;
      modify_valid_q <= pick_valid_q && !clear;
      last_write_valid_q <= modify_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    modify_address_q <= place_address;
    modify_slot_q <= place_slot;
    modify_value_q <= place_value;
    last_write_address_q <= modify_address_q;
    last_write_data_q <= modify_word;
  end

  assign stored_length = stored_length_q;
  assign block_final = final_q;
  assign litlen_limit = litlen_limit_q;
  assign literal_limit = literal_limit_q;
  assign literal_base = literal_base_q;
  assign litlen_rank_base = litlen_rank_base_q;
  assign litlen_extra = litlen_extra_q;
  assign distance_limit = distance_limit_q;
  assign distance_rank_base = distance_rank_base_q;
  assign distance_extra = distance_extra_q;
  assign end_present = (end_length_q != 4'd0);
  assign end_code = end_code_q;
  assign end_mask = end_mask_q;

endmodule
