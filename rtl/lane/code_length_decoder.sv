module code_length_decoder (
  input  logic clk,
  input  logic rst_n,
  input  logic reset_lengths,
  input  logic load,
  input  logic [4:0] load_symbol,
  input  logic [2:0] load_length,
  input  logic build,
  output logic ready,
  output logic oversubscribed,

  input  logic [6:0] peek,
  output logic found,
  output logic [4:0] symbol,
  output logic [2:0] code_length,
  output logic [7:0] code_select,
  output logic [7:0] extra_select
);

  localparam int SYMBOLS = 19;

  typedef enum logic [1:0] {
    BUILD_IDLE,
    BUILD_FIRST,
    BUILD_ASSIGN
  } build_state_t;

  logic [2:0] lengths_q [SYMBOLS];
  logic [6:0] codes_q [SYMBOLS];
  logic [4:0] counts_q [8];
  logic [6:0] next_code_q [8];
  build_state_t state_q;
  logic [4:0] step_q;
  logic [7:0] code_q;
  logic ready_q;
  logic oversubscribed_q;

  // canonical first codes, one length per cycle
  logic [2:0] step_length;
  logic [8:0] code_end;
  logic [8:0] length_capacity;

  assign step_length = step_q[2:0];
  assign code_end = {1'b0, code_q} + {4'd0, counts_q[step_length]};
  assign length_capacity = 9'd1 << step_length;

  // codes in symbol order, stored bit reversed to match the stream order
  logic [2:0] assign_length;
  logic [6:0] assign_code;
  logic [6:0] reversed_code;

  assign assign_length = lengths_q[step_q];
  assign assign_code = next_code_q[assign_length];

  always_comb begin
    reversed_code = '0;
    for (int i = 0; i < 7; i++) begin
      if (i < int'(assign_length)) begin
        reversed_code[i] = assign_code[int'(assign_length) - 1 - i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= BUILD_IDLE;
      ready_q <= 1'b0;
      oversubscribed_q <= 1'b0;
    end else if (reset_lengths) begin
      state_q <= BUILD_IDLE;
      ready_q <= 1'b0;
      oversubscribed_q <= 1'b0;
    end else if (build) begin
      state_q <= BUILD_FIRST;
      step_q <= 5'd1;
      code_q <= '0;
    end else begin
      case (state_q)
        BUILD_FIRST: begin
          next_code_q[step_length] <= code_q[6:0];
          code_q <= {code_end[6:0], 1'b0};
          if (code_end > length_capacity) begin
            oversubscribed_q <= 1'b1;
          end
          if (step_q == 5'd7) begin
            state_q <= BUILD_ASSIGN;
            step_q <= '0;
          end else begin
            step_q <= step_q + 5'd1;
          end
        end
        BUILD_ASSIGN: begin
          if (assign_length != 3'd0) begin
            codes_q[step_q] <= reversed_code;
            next_code_q[assign_length] <= assign_code + 7'd1;
          end
          if (step_q == 5'(SYMBOLS - 1)) begin
            state_q <= BUILD_IDLE;
            ready_q <= 1'b1;
          end else begin
            step_q <= step_q + 5'd1;
          end
        end
        default: begin
          state_q <= BUILD_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset_lengths) begin
      for (int i = 0; i < SYMBOLS; i++) begin
        lengths_q[i] <= '0;
      end
      for (int i = 0; i < 8; i++) begin
        counts_q[i] <= '0;
      end
    end else if (load) begin
      lengths_q[load_symbol] <= load_length;
      counts_q[load_length] <= counts_q[load_length] + 5'd1;
    end
  end

  assign ready = ready_q;
  assign oversubscribed = oversubscribed_q;

  // extra bits of the repeat symbols
  function automatic int repeat_bits(input int index);
    case (index)
      16: repeat_bits = 2;
      17: repeat_bits = 3;
      18: repeat_bits = 7;
      default: repeat_bits = 0;
    endcase
  endfunction

  // parallel match of every code against the peeked bits; the extra bits come one-hot from the match itself,
  // so that the bit reader does not wait for the symbol
  always_comb begin
    found = 1'b0;
    symbol = '0;
    code_length = '0;
    code_select = '0;
    extra_select = '0;
    for (int i = 0; i < SYMBOLS; i++) begin
      if ((lengths_q[i] != 3'd0) && ((peek & ~(7'h7f << lengths_q[i])) == codes_q[i])) begin
        found = 1'b1;
        symbol = symbol | 5'(i);
        code_length = code_length | lengths_q[i];
        code_select = code_select | (8'd1 << lengths_q[i]);
        extra_select = extra_select | (8'd1 << repeat_bits(i));
      end
    end
  end

endmodule
