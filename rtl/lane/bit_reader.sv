module bit_reader (
  input  logic clk,
  input  logic rst_n,
  input  logic start,
  input  logic flush,
  input  logic halt,
  input  logic [7:0] start_skip,
  input  logic [31:0] line_limit,
  input  logic [3:0] end_byte,

  input  logic word_valid,
  input  logic [31:0] word_data,
  input  logic word_last,
  output logic word_take,

  input  logic member_go,
  input  logic trailer_go,
  output logic header_done,
  output logic header_error,

  input  logic decode_active,
  input  logic [15:0] advance_code,
  input  logic [15:0][13:0] advance_extra,
  input  logic [15:0] build_code,
  input  logic [7:0] build_extra,

  output logic [23:0] peek,
  output logic [14:0] compare_peek,
  output logic [14:0] lookup_peek,
  output logic [12:0] code_tail,
  output logic bits_ready,
  output logic [2:0] bit_phase,
  output logic overrun
);

  typedef enum logic [3:0] {
    HEADER_IDLE,
    HEADER_ALIGN,
    HEADER_SKIP,
    HEADER_ID,
    HEADER_METHOD,
    HEADER_EXTRA_LENGTH,
    HEADER_NAME,
    HEADER_COMMENT
  } header_state_t;

  logic [31:0] words_q [4];
  logic [2:0] count_q;
  logic [5:0] offset_q;
  logic [23:0] peek_q;
  logic [14:0] compare_peek_n_q;
  logic [14:0] lookup_peek_q;
  logic [2:0] skip_words_q;
  logic [31:0] lines_left_q;
  logic lines_last_q;
  logic lines_done_q;
  logic final_ready_q;
  logic running_q;

  logic [7:0] keep_bits_q;
  logic [2:0] tail_words_q;
  logic [7:0] beyond_q;
  logic [7:0] tail_bits;
  logic check_q;
  logic [5:0] consumed_q;
  logic [8:0] usable_q;

  header_state_t header_state_q;
  logic [15:0] skip_bytes_q;
  logic trailer_q;
  logic extra_pending_q;
  logic name_pending_q;
  logic comment_pending_q;
  logic crc_pending_q;

  // a pointer past the first word steps the words at the next edge, so no late carry reaches them;
  // the count is kept as seen after that step, so the step's fanout stays off the ready flag
  logic step;
  logic [95:0] window;
  logic [7:0] avail;

  assign step = offset_q[5];
  assign window = step ? {words_q[3], words_q[2], words_q[1]} : {words_q[2], words_q[1], words_q[0]};
  assign avail = (count_q == 3'd0) ? 8'd0 : {count_q, 5'd0} - {3'd0, offset_q[4:0]};

  // bits of the last line up to and including the word being taken, of which those at and past end_address
  // are no data of the segment
  assign tail_bits = {tail_words_q + 3'd1, 5'd0};

  // at least 56 valid bits: three words, or two with the pointer in the first byte
  assign bits_ready = running_q && (count_q[2] || (count_q == 3'd3)
                                    || ((count_q == 3'd2) && (offset_q[4:0] <= 5'd8)) || final_ready_q);
  assign bit_phase = offset_q[2:0];
  assign peek = peek_q;
  assign compare_peek = ~compare_peek_n_q;
  assign lookup_peek = lookup_peek_q;

  // advance of the owning unit, as a one-hot code length and a one-hot count of extra bits
  logic [15:0] header_code;
  logic [9:0] header_extra;

  // a count of bits as a code length and extra bits
  function automatic logic [25:0] header_step(input logic [4:0] bits);
    if (bits[4]) begin
      header_step = {16'd1 << 15, 10'd1 << (bits[3:0] + 4'd1)};
    end else begin
      header_step = {16'd1 << bits[3:0], 10'd1};
    end
  endfunction

  // extra bits as a one-hot count for each code length
  logic [15:0] first_code;
  logic [15:0][13:0] first_extra;

  always_comb begin
    for (int a = 0; a < 16; a++) begin
      if (header_state_q != HEADER_IDLE) begin
        first_extra[a] = {4'd0, header_extra};
      end else if (decode_active) begin
        first_extra[a] = advance_extra[a];
      end else begin
        first_extra[a] = {6'd0, build_extra};
      end
    end
    if (header_state_q != HEADER_IDLE) begin
      first_code = header_code;
    end else if (decode_active) begin
      first_code = advance_code;
    end else begin
      first_code = build_code;
    end
  end

  // word refill
  logic skipping;
  logic take;
  logic place;
  logic [2:0] count_placed;
  logic [2:0] count_stepped;

  assign skipping = (skip_words_q != 3'd0);
  assign take = running_q && word_valid && !lines_done_q && (skipping || !count_q[2]);
  assign place = take && !skipping;
  assign word_take = take;
  assign count_placed = count_q + {2'd0, place};
  assign count_stepped = (count_placed != 3'd0) ? count_placed - 3'd1 : count_placed;

  // pointer, bit count and word count after each code length with its extra bits, ready before the code length
  // is known
  logic [28:0][5:0] reach;
  logic [15:0][5:0] sum_by_code;
  logic [15:0][5:0] consumed_by_code;
  logic [15:0][2:0] words_by_code;

  for (genvar k = 0; k < 29; k++) begin : g_reach
    assign reach[k] = {1'b0, offset_q[4:0]} + 6'(k);
  end

  always_comb begin
    for (int a = 0; a < 16; a++) begin
      sum_by_code[a] = '0;
      consumed_by_code[a] = '0;
      for (int e = 0; e < 14; e++) begin
        if (first_extra[a][e]) begin
          sum_by_code[a] = sum_by_code[a] | reach[a + e];
          consumed_by_code[a] = consumed_by_code[a] | 6'(a + e);
        end
      end
      words_by_code[a] = sum_by_code[a][5] ? count_stepped : count_placed;
    end
  end

  // two-level shift: by the offset from flops, then by code length and extra bits
  logic [51:0] aligned;
  logic [36:0] tail;
  logic [13:0] extra;
  logic [5:0] sum;
  logic [5:0] consumed;
  logic [2:0] words_next;
  logic [23:0] peek_next;

  assign aligned = window[{2'd0, offset_q[4:0]} +: 52];

  always_comb begin
    tail = '0;
    sum = '0;
    consumed = '0;
    words_next = '0;
    for (int a = 0; a < 16; a++) begin
      if (first_code[a]) begin
        tail = tail | aligned[a +: 37];
        sum = sum | sum_by_code[a];
        consumed = consumed | consumed_by_code[a];
        words_next = words_next | words_by_code[a];
      end
    end
  end

  // the header and the table build give one count for every length, so only a decode selects it by length
  logic [13:0] decode_extra;

  always_comb begin
    decode_extra = '0;
    for (int a = 0; a < 16; a++) begin
      if (advance_code[a]) begin
        decode_extra = decode_extra | advance_extra[a];
      end
    end
    if (header_state_q != HEADER_IDLE) begin
      extra = {4'd0, header_extra};
    end else if (decode_active) begin
      extra = decode_extra;
    end else begin
      extra = {6'd0, build_extra};
    end
  end

  always_comb begin
    peek_next = '0;
    for (int e = 0; e < 14; e++) begin
      if (extra[e]) begin
        peek_next = peek_next | tail[e +: 24];
      end
    end
  end

  assign code_tail = tail[12:0];

  // copies of the peek for the decoder's compares and rank lookup, each kept distinct so that synthesis
  // does not merge them back into one register of large fanout
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_peek_q <= '0;
    end else begin
      lookup_peek_q <= peek_next[14:0];
    end
  end

  always_ff @(posedge clk) begin
    peek_q <= peek_next;
    compare_peek_n_q <= ~peek_next[14:0];
    for (int i = 0; i < 4; i++) begin
      if (place && (count_q == 3'(i))) begin
        words_q[i] <= word_data;
      end else if (step && (i < 3)) begin
        words_q[i] <= words_q[(i + 1) % 4];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= '0;
      offset_q <= '0;
      skip_words_q <= '0;
      lines_left_q <= '0;
      lines_last_q <= 1'b0;
      lines_done_q <= 1'b1;
      final_ready_q <= 1'b0;
      running_q <= 1'b0;
      tail_words_q <= '0;
      beyond_q <= '0;
    end else if (start) begin
      count_q <= '0;
      offset_q <= {1'b0, start_skip[4:0]};
      skip_words_q <= start_skip[7:5];
      lines_left_q <= line_limit;
      keep_bits_q <= (end_byte == 4'd0) ? 8'd128 : {1'b0, end_byte, 3'd0};
      tail_words_q <= '0;
      beyond_q <= '0;
      lines_last_q <= (line_limit == 32'd1);
      lines_done_q <= (line_limit == 32'd0);
      final_ready_q <= 1'b0;
      running_q <= 1'b1;
    end else if (flush) begin
      running_q <= 1'b0;
      final_ready_q <= 1'b0;
    end else begin
      count_q <= words_next;
      offset_q <= sum;
      if (take && skipping) begin
        skip_words_q <= skip_words_q - 3'd1;
      end
      if (take && lines_last_q) begin
        tail_words_q <= tail_words_q + 3'd1;
        beyond_q <= (tail_bits > keep_bits_q) ? tail_bits - keep_bits_q : 8'd0;
      end
      if (take && word_last) begin
        lines_left_q <= lines_left_q - 32'd1;
        lines_last_q <= (lines_left_q == 32'd2);
        lines_done_q <= lines_last_q;
      end
      final_ready_q <= lines_done_q;
    end
  end

  // data exhausted: a consumption past end_address, checked in every cycle, since the decode can reach the
  // bytes past it in the last line's first words before the rest of that line is taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_q <= 1'b0;
    end else begin
      check_q <= running_q && !start && !flush && (consumed != 6'd0);
    end
  end

  always_ff @(posedge clk) begin
    consumed_q <= consumed;
    usable_q <= {1'b0, avail} - {1'b0, beyond_q};
  end

  assign overrun = check_q && (usable_q[8] || ({3'd0, consumed_q} > usable_q));

  // checks start at the first reset; the flag starts set in simulation, because the lane's reset flop may come up
  // high from a random start state, with this unit's registers unknown
  logic awaiting_reset_q = 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      awaiting_reset_q <= 1'b0;
    end
  end

  // every owner advances by exactly one code length
  always_ff @(posedge clk) begin
    if (rst_n && !awaiting_reset_q) begin
      assert ($onehot(first_code));
    end
  end

  // gzip member header and trailer
  logic [7:0] byte0;
  logic [7:0] byte1;
  logic [7:0] byte2;
  logic field_end;
  logic [1:0] skip_now;

  assign byte0 = peek_q[7:0];
  assign byte1 = peek_q[15:8];
  assign byte2 = peek_q[23:16];
  assign field_end = (byte0 == 8'd0) || (byte1 == 8'd0) || (byte2 == 8'd0);

  always_comb begin
    if (skip_bytes_q >= 16'd3) begin
      skip_now = 2'd3;
    end else begin
      skip_now = skip_bytes_q[1:0];
    end
  end

  header_state_t header_next;
  logic [15:0] skip_bytes_next;
  logic trailer_next;
  logic take_flags;
  logic fields_next;

  always_comb begin
    header_next = header_state_q;
    skip_bytes_next = skip_bytes_q;
    trailer_next = trailer_q;
    take_flags = 1'b0;
    fields_next = 1'b0;
    {header_code, header_extra} = header_step(5'd0);
    header_error = 1'b0;
    if (bits_ready) begin
      case (header_state_q)
        HEADER_ALIGN: begin
          {header_code, header_extra} = header_step({2'd0, 3'd0 - offset_q[2:0]});
          header_next = HEADER_SKIP;
          skip_bytes_next = 16'd8;
        end
        HEADER_SKIP: begin
          {header_code, header_extra} = header_step({skip_now, 3'd0});
          skip_bytes_next = skip_bytes_q - {14'd0, skip_now};
          if (skip_bytes_q == {14'd0, skip_now}) begin
            if (trailer_q) begin
              header_next = HEADER_ID;
              trailer_next = 1'b0;
            end else begin
              fields_next = 1'b1;
            end
          end
        end
        HEADER_ID: begin
          if (byte0 != 8'h1f) begin
            {header_code, header_extra} = header_step(5'd8);
            header_error = 1'b1;
          end else begin
            {header_code, header_extra} = header_step(5'd16);
            header_error = (byte1 != 8'h8b);
          end
          header_next = HEADER_METHOD;
        end
        HEADER_METHOD: begin
          if (byte0 != 8'd8) begin
            {header_code, header_extra} = header_step(5'd8);
            header_error = 1'b1;
          end else begin
            {header_code, header_extra} = header_step(5'd16);
            header_error = (byte1[7:5] != 3'd0);
          end
          header_next = HEADER_SKIP;
          skip_bytes_next = 16'd6;
          take_flags = 1'b1;
        end
        HEADER_EXTRA_LENGTH: begin
          {header_code, header_extra} = header_step(5'd16);
          header_next = HEADER_SKIP;
          skip_bytes_next = {byte1, byte0};
        end
        HEADER_NAME, HEADER_COMMENT: begin
          if (byte0 == 8'd0) begin
            {header_code, header_extra} = header_step(5'd8);
          end else if (byte1 == 8'd0) begin
            {header_code, header_extra} = header_step(5'd16);
          end else begin
            {header_code, header_extra} = header_step(5'd24);
          end
          fields_next = field_end;
        end
        default: begin
          header_next = HEADER_IDLE;
        end
      endcase
    end

    // optional fields in FLG order, each flag cleared as its field is entered
    if (fields_next) begin
      if (extra_pending_q) begin
        header_next = HEADER_EXTRA_LENGTH;
      end else if (name_pending_q) begin
        header_next = HEADER_NAME;
      end else if (comment_pending_q) begin
        header_next = HEADER_COMMENT;
      end else if (crc_pending_q) begin
        header_next = HEADER_SKIP;
        skip_bytes_next = 16'd2;
      end else begin
        header_next = HEADER_IDLE;
      end
    end
  end

  assign header_done = fields_next && (header_next == HEADER_IDLE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_state_q <= HEADER_IDLE;
      trailer_q <= 1'b0;
    end else if (member_go) begin
      header_state_q <= HEADER_ID;
      trailer_q <= 1'b0;
    end else if (trailer_go) begin
      header_state_q <= HEADER_ALIGN;
      trailer_q <= 1'b1;
    end else if (flush || halt || start || header_error) begin
      header_state_q <= HEADER_IDLE;
    end else begin
      header_state_q <= header_next;
      trailer_q <= trailer_next;
    end
  end

  always_ff @(posedge clk) begin
    skip_bytes_q <= skip_bytes_next;
    if (take_flags) begin
      extra_pending_q <= byte1[2];
      name_pending_q <= byte1[3];
      comment_pending_q <= byte1[4];
      crc_pending_q <= byte1[1];
    end else if (fields_next) begin
      if (extra_pending_q) begin
        extra_pending_q <= 1'b0;
      end else if (name_pending_q) begin
        name_pending_q <= 1'b0;
      end else if (comment_pending_q) begin
        comment_pending_q <= 1'b0;
      end else begin
        crc_pending_q <= 1'b0;
      end
    end
  end

endmodule
