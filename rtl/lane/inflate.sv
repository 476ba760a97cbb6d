module inflate (
  input  logic clk,
  input  logic rst_n,

  input  logic start,
  input  logic [7:0] start_skip,
  input  logic member_start,
  input  logic [31:0] line_limit,
  input  logic [3:0] end_byte,
  input  logic flush,

  input  logic line_valid,
  input  logic [127:0] line_data,
  output logic fill_credit,

  output logic token_valid,
  input  logic token_ready,
  output logic [1:0] token_kind,
  output logic [7:0] token_literal,
  output logic [8:0] token_length,
  output logic [15:0] token_distance,
  output logic token_final,
  output logic [3:0] token_code
);

  localparam logic [2:0] ITEM_ERROR = 3'd5;
  localparam logic [3:0] CODE_BAD_CODE = 4'd2;
  localparam logic [3:0] CODE_BAD_MEMBER_HEADER = 4'd6;
  localparam logic [3:0] CODE_DATA_EXHAUSTED = 4'd7;

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_HEADER,
    PHASE_BLOCK,
    PHASE_DATA,
    PHASE_HALT
  } phase_t;

  phase_t phase_q;
  logic halted_q;

  // fifo to bit reader
  logic word_valid;
  logic [31:0] word_data;
  logic word_last;
  logic word_take;

  // bit reader view
  logic [23:0] peek;
  logic [14:0] compare_peek;
  logic [14:0] lookup_peek;
  logic [12:0] code_tail;
  logic bits_ready;
  logic [2:0] bit_phase;
  logic overrun;
  logic header_done;
  logic header_error;

  // block build
  logic [15:0] build_code;
  logic [7:0] build_extra;
  logic stored_done;
  logic [15:0] stored_length;
  logic tables_done;
  logic block_final;
  logic build_error;
  logic [3:0] build_error_code;
  logic build_read;
  logic [5:0] build_read_address;
  logic rf_write;
  logic [5:0] rf_write_address;
  logic [63:0] rf_write_data;
  logic [63:0] rf_read_data;

  logic [15:1][15:0] litlen_limit;
  logic [15:1][15:0] literal_limit;
  logic [15:1][7:0] literal_base;
  logic [15:1][4:0] litlen_rank_base;
  logic [31:0][4:0] litlen_extra;
  logic [15:1][15:0] distance_limit;
  logic [15:1][4:0] distance_rank_base;
  logic [31:0][4:0] distance_extra;
  logic end_present;
  logic [15:0] end_code;
  logic [15:0] end_mask;

  // decode
  logic [15:0] advance_code;
  logic [15:0][13:0] advance_extra;
  logic decode_item_valid;
  logic [2:0] decode_item_kind;
  logic [7:0] decode_item_index;
  logic [12:0] decode_item_tail;
  logic [13:0] decode_item_extra;
  logic [7:0] decode_item_value;
  logic decode_item_invalid;
  logic read_invalid;
  logic block_end;
  logic decode_error;

  // token queue
  logic lookup_read;
  logic [5:0] lookup_address;
  logic lookup_idle;
  logic space_ok;

  // segment sequence, with hand-offs between units registered to keep the decode loop local
  logic running;
  logic live;
  logic exhausted;
  logic late_error;
  logic unit_error;
  logic header_done_q;
  logic tables_done_q;
  logic stored_done_q;
  logic block_end_q;
  logic error_q;
  logic unit_error_q;
  logic [3:0] unit_code_q;
  logic member_go;
  logic trailer_go;
  logic block_go;
  logic decode_go;
  logic stored_go;
  logic unit_clear;

  assign running = !start && !flush;
  // data exhausted and invalid symbols are found one stage after the decode
  assign exhausted = overrun && !halted_q && running;
  assign late_error = (exhausted || read_invalid) && !halted_q && running;

  // once an error token is in order no unit starts and no second error follows, because the token queue has
  // room for exactly one late error
  assign live = running && !halted_q && !late_error && !error_q;
  assign unit_error = (header_error || build_error) && live;
  assign member_go = start && member_start;
  assign trailer_go = live && block_end_q && block_final;
  assign block_go = (start && !member_start) || (live && (header_done_q || (block_end_q && !block_final)));
  assign decode_go = live && tables_done_q;
  assign stored_go = live && stored_done_q;
  assign unit_clear = start || flush || error_q || late_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_done_q <= 1'b0;
      tables_done_q <= 1'b0;
      stored_done_q <= 1'b0;
      block_end_q <= 1'b0;
      error_q <= 1'b0;
    end else begin
      header_done_q <= header_done && running && !late_error;
      tables_done_q <= tables_done && running && !late_error;
      stored_done_q <= stored_done && running && !late_error;
      block_end_q <= block_end && running && !late_error;
      error_q <= (unit_error || decode_error) && live;
      unit_error_q <= unit_error;
    end
  end

  always_ff @(posedge clk) begin
    unit_code_q <= header_error ? CODE_BAD_MEMBER_HEADER : build_error_code;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_q <= PHASE_IDLE;
      halted_q <= 1'b0;
    end else if (start) begin
      phase_q <= member_start ? PHASE_HEADER : PHASE_BLOCK;
      halted_q <= 1'b0;
    end else if (flush) begin
      phase_q <= PHASE_IDLE;
      halted_q <= 1'b0;
    end else begin
      if (late_error || error_q) begin
        halted_q <= 1'b1;
      end
      if (late_error || error_q) begin
        phase_q <= PHASE_HALT;
      end else if (trailer_go) begin
        phase_q <= PHASE_HEADER;
      end else if (block_go) begin
        phase_q <= PHASE_BLOCK;
      end else if (decode_go || stored_go) begin
        phase_q <= PHASE_DATA;
      end
    end
  end

  fill_fifo u_fill_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .start(start),
    .drop(flush || error_q || late_error),
    .line_valid(line_valid),
    .line_data(line_data),
    .fill_credit(fill_credit),
    .word_valid(word_valid),
    .word_data(word_data),
    .word_last(word_last),
    .word_take(word_take)
  );

  bit_reader u_bit_reader (
    .clk(clk),
    .rst_n(rst_n),
    .start(start),
    .flush(flush),
    .halt(error_q || late_error),
    .start_skip(start_skip),
    .line_limit(line_limit),
    .end_byte(end_byte),
    .word_valid(word_valid),
    .word_data(word_data),
    .word_last(word_last),
    .word_take(word_take),
    .member_go(member_go),
    .trailer_go(trailer_go),
    .header_done(header_done),
    .header_error(header_error),
    .decode_active(phase_q == PHASE_DATA),
    .advance_code(advance_code),
    .advance_extra(advance_extra),
    .build_code(build_code),
    .build_extra(build_extra),
    .peek(peek),
    .compare_peek(compare_peek),
    .lookup_peek(lookup_peek),
    .code_tail(code_tail),
    .bits_ready(bits_ready),
    .bit_phase(bit_phase),
    .overrun(overrun)
  );

  huff_build u_huff_build (
    .clk(clk),
    .rst_n(rst_n),
    .clear(unit_clear),
    .block_go(block_go),
    .peek(peek),
    .bits_ready(bits_ready),
    .bit_phase(bit_phase),
    .lookup_idle(lookup_idle),
    .advance_code(build_code),
    .advance_extra(build_extra),
    .stored_done(stored_done),
    .stored_length(stored_length),
    .tables_done(tables_done),
    .block_final(block_final),
    .build_error(build_error),
    .error_code(build_error_code),
    .rf_read(build_read),
    .rf_read_address(build_read_address),
    .rf_read_data(rf_read_data),
    .rf_write(rf_write),
    .rf_write_address(rf_write_address),
    .rf_write_data(rf_write_data),
    .litlen_limit(litlen_limit),
    .literal_limit(literal_limit),
    .literal_base(literal_base),
    .litlen_rank_base(litlen_rank_base),
    .litlen_extra(litlen_extra),
    .distance_limit(distance_limit),
    .distance_rank_base(distance_rank_base),
    .distance_extra(distance_extra),
    .end_present(end_present),
    .end_code(end_code),
    .end_mask(end_mask)
  );

  huff_decode u_huff_decode (
    .clk(clk),
    .rst_n(rst_n),
    .clear(unit_clear),
    .decode_go(decode_go),
    .stored_go(stored_go),
    .stored_length(stored_length),
    .block_final(block_final),
    .peek(peek),
    .compare_peek(compare_peek),
    .lookup_peek(lookup_peek),
    .code_tail(code_tail),
    .bits_ready(bits_ready),
    .space_ok(space_ok),
    .litlen_limit(litlen_limit),
    .literal_limit(literal_limit),
    .literal_base(literal_base),
    .litlen_rank_base(litlen_rank_base),
    .litlen_extra(litlen_extra),
    .distance_limit(distance_limit),
    .distance_rank_base(distance_rank_base),
    .distance_extra(distance_extra),
    .end_present(end_present),
    .end_code(end_code),
    .end_mask(end_mask),
    .advance_code(advance_code),
    .advance_extra(advance_extra),
    .item_valid(decode_item_valid),
    .item_kind(decode_item_kind),
    .item_index(decode_item_index),
    .item_tail(decode_item_tail),
    .item_extra(decode_item_extra),
    .item_value(decode_item_value),
    .item_invalid(decode_item_invalid),
    .block_end(block_end),
    .decode_error(decode_error)
  );

  // errors of the header and build units enter the token order the cycle after, when no unit issues
  logic item_valid;
  logic [2:0] item_kind;
  logic [7:0] item_value;

  always_comb begin
    item_valid = decode_item_valid;
    item_kind = decode_item_kind;
    item_value = decode_item_value;
    if (unit_error_q && running) begin
      item_valid = 1'b1;
      item_kind = ITEM_ERROR;
      item_value = {4'd0, unit_code_q};
    end
  end

  token_queue u_token_queue (
    .clk(clk),
    .rst_n(rst_n),
    .clear(start || flush),
    .item_valid(item_valid),
    .item_kind(item_kind),
    .item_index(decode_item_index),
    .item_tail(decode_item_tail),
    .item_extra(decode_item_extra),
    .item_value(item_value),
    .item_invalid(decode_item_invalid),
    .read_invalid(read_invalid),
    .convert(late_error),
    .convert_code(exhausted ? CODE_DATA_EXHAUSTED : CODE_BAD_CODE),
    .lookup_read(lookup_read),
    .lookup_address(lookup_address),
    .lookup_data(rf_read_data),
    .lookup_idle(lookup_idle),
    .space_ok(space_ok),
    .token_valid(token_valid),
    .token_ready(token_ready),
    .token_kind(token_kind),
    .token_literal(token_literal),
    .token_length(token_length),
    .token_distance(token_distance),
    .token_final(token_final),
    .token_code(token_code)
  );

  // symbol lists, read by the table build or by lookups but never both in one cycle
  rf_64x64 u_symbol_lists (
    .clk(clk),
    .read(build_read || lookup_read),
    .read_address(build_read ? build_read_address : lookup_address),
    .read_data(rf_read_data),
    .write(rf_write),
    .write_address(rf_write_address),
    .write_data(rf_write_data)
  );

endmodule
