module csr (
  input  logic clk,
  input  logic rst_n,
  input  logic apb_reset_n,

  input  logic request,
  input  logic [15:2] request_address,
  input  logic request_write,
  input  logic [31:0] request_data,
  output logic acknowledge,
  output logic [31:0] response_data,
  output logic response_error,

  output logic run,
  output logic desc_pending,
  output logic [47:5] desc_address,
  input  logic desc_taken,

  output logic table_request,
  output logic [11:0] table_address,
  output logic [63:0] table_word,
  input  logic table_done,

  input  logic [3:0] lane_idle,
  input  logic [3:0] lane_error,
  input  logic [3:0][3:0] lane_code,

  input  logic segment_done,
  input  logic [3:0] segment_code,
  input  logic [7:0] segment_tag
);

  localparam logic [31:0] ID_VALUE = 32'h5244_0001;

  localparam logic [15:2] ADDRESS_ID = 14'h000;
  localparam logic [15:2] ADDRESS_CONTROL = 14'h001;
  localparam logic [15:2] ADDRESS_STATUS = 14'h002;
  localparam logic [15:2] ADDRESS_LANE_CODES = 14'h003;
  localparam logic [15:2] ADDRESS_DESC_BASE_LO = 14'h004;
  localparam logic [15:2] ADDRESS_DESC_BASE_HI = 14'h005;
  localparam logic [15:2] ADDRESS_DESC_ADD = 14'h006;
  localparam logic [15:2] ADDRESS_SEG_DONE = 14'h007;
  localparam logic [15:2] ADDRESS_SEG_ERROR = 14'h008;
  localparam logic [15:2] ADDRESS_LAST_END = 14'h009;
  localparam logic [15:2] ADDRESS_TABLE_ADDR = 14'h010;
  localparam logic [15:2] ADDRESS_TABLE_DATA_LO = 14'h011;
  localparam logic [15:2] ADDRESS_TABLE_DATA_HI = 14'h012;

  typedef enum logic [1:0] {
    IDLE,
    TABLE,
    ACKNOWLEDGE
  } state_t;

  logic request_seen;
  logic apb_reset_seen_n;
  state_t state_q;
  logic acknowledge_q;
  logic abandoned_q;
  logic [31:0] response_data_q;
  logic response_error_q;

  logic run_q;
  logic [47:5] desc_address_q;
  logic address_low_full_q;
  logic address_middle_full_q;
  logic [31:0] desc_count_q;
  logic add_pending_q;
  logic [31:0] add_value_q;
  logic take_pending_q;
  logic high_pending_q;
  logic count_carry_q;
  logic [15:0] high_operand_q;
  logic desc_pending_q;
  logic [31:0] segment_done_q;
  logic [31:0] segment_error_q;
  logic done_low_full_q;
  logic error_low_full_q;
  logic awaiting_reset_q = 1'b1;
  logic [11:0] last_end_q;
  logic [11:0] table_address_q;
  logic [31:0] table_low_q;
  logic [31:0] table_high_q;
  logic table_request_q;

  logic quiet;
  logic take;
  logic write_take;
  logic [31:0] read_value;
  logic known_address;
  logic count_step;
  logic [31:0] count_operand;

  sync_2ff u_request_sync (
    .clk(clk),
    .d(request),
    .q(request_seen)
  );

  sync_2ff u_apb_reset_sync (
    .clk(clk),
    .d(apb_reset_n),
    .q(apb_reset_seen_n)
  );

  assign quiet = !run_q && (&lane_idle);
  // no access is taken while the count has only its low half updated
  assign take = (state_q == IDLE) && request_seen && apb_reset_seen_n && !high_pending_q;
  assign write_take = take && request_write;

  // register decode
  always_comb begin
    read_value = '0;
    known_address = 1'b1;
    case (request_address)
      ADDRESS_ID: read_value = ID_VALUE;
      ADDRESS_CONTROL: read_value = {31'b0, run_q};
      ADDRESS_STATUS: read_value = {23'b0, quiet, lane_error, lane_idle};
      ADDRESS_LANE_CODES: read_value = {16'b0, lane_code};
      ADDRESS_DESC_BASE_LO: read_value = {desc_address_q[31:5], 5'b0};
      ADDRESS_DESC_BASE_HI: read_value = {16'b0, desc_address_q[47:32]};
      ADDRESS_DESC_ADD: read_value = desc_count_q;
      ADDRESS_SEG_DONE: read_value = segment_done_q;
      ADDRESS_SEG_ERROR: read_value = segment_error_q;
      ADDRESS_LAST_END: read_value = {20'b0, last_end_q};
      ADDRESS_TABLE_ADDR: read_value = {20'b0, table_address_q};
      ADDRESS_TABLE_DATA_LO: read_value = table_low_q;
      ADDRESS_TABLE_DATA_HI: read_value = '0;
      default: known_address = 1'b0;
    endcase
  end

  // clk half of the handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      acknowledge_q <= 1'b0;
      abandoned_q <= 1'b0;
    end else begin
      case (state_q)
        IDLE: begin
          if (take) begin
            if (request_write && request_address == ADDRESS_TABLE_DATA_HI && quiet) begin
              state_q <= TABLE;
              abandoned_q <= 1'b0;
            end else begin
              state_q <= ACKNOWLEDGE;
              acknowledge_q <= 1'b1;
            end
          end
        end
        TABLE: begin
          if (!apb_reset_seen_n) begin
            abandoned_q <= 1'b1;
          end
          if (table_done) begin
            if (abandoned_q || !apb_reset_seen_n) begin
              state_q <= IDLE;
            end else begin
              state_q <= ACKNOWLEDGE;
              acknowledge_q <= 1'b1;
            end
          end
        end
        default: begin
          if (!apb_reset_seen_n || !request_seen) begin
            state_q <= IDLE;
            acknowledge_q <= 1'b0;
          end
        end
      endcase
    end
  end

  // the response is not reset, so that it stays valid while a core reset reaches the pclk half
  always_ff @(posedge clk) begin
    if (take) begin
      response_data_q <= request_write ? 32'b0 : read_value;
      response_error_q <= !known_address || (request_write && request_address == ADDRESS_TABLE_DATA_HI && !quiet);
    end
  end

  assign acknowledge = acknowledge_q;
  assign response_data = response_data_q;
  assign response_error = response_error_q;

  // control and ring registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_q <= 1'b0;
      desc_address_q <= '0;
      address_low_full_q <= 1'b0;
      address_middle_full_q <= 1'b0;
      table_address_q <= '0;
      table_low_q <= '0;
      table_high_q <= '0;
      table_request_q <= 1'b0;
    end else begin
      if (write_take && request_address == ADDRESS_CONTROL) begin
        run_q <= request_data[0];
      end

      // a write sets where the next descriptor comes from, so it wins over the advance. the carries between
      // the 16-bit parts of the advance are kept as flags
      if (write_take && request_address == ADDRESS_DESC_BASE_LO) begin
        desc_address_q[31:5] <= request_data[31:5];
        address_low_full_q <= &request_data[20:5];
        address_middle_full_q <= &{desc_address_q[36:32], request_data[31:21]};
      end else if (write_take && request_address == ADDRESS_DESC_BASE_HI) begin
        desc_address_q[47:32] <= request_data[15:0];
        address_middle_full_q <= &{request_data[4:0], desc_address_q[31:21]};
      end else if (desc_taken) begin
        desc_address_q[20:5] <= desc_address_q[20:5] + 16'd1;
        address_low_full_q <= desc_address_q[20:5] == 16'hfffe;
        if (address_low_full_q) begin
          desc_address_q[36:21] <= desc_address_q[36:21] + 16'd1;
          address_middle_full_q <= desc_address_q[36:21] == 16'hfffe;
        end
        if (address_low_full_q && address_middle_full_q) begin
          desc_address_q[47:37] <= desc_address_q[47:37] + 11'd1;
        end
      end

      if (write_take && request_address == ADDRESS_TABLE_ADDR) begin
        table_address_q <= request_data[11:0];
      end else if (table_done) begin
        table_address_q[9:0] <= table_address_q[9:0] + 10'd1;
      end

      if (write_take && request_address == ADDRESS_TABLE_DATA_LO) begin
        table_low_q <= request_data;
      end

      if (write_take && request_address == ADDRESS_TABLE_DATA_HI && quiet) begin
        table_high_q <= request_data;
        table_request_q <= 1'b1;
      end else if (table_done) begin
        table_request_q <= 1'b0;
      end
    end
  end

  // descriptor count. a write and a fetch are each noted first and applied in two steps, the low half
  // and then the high half with the carry, so no adder is wider than 16 bits
  assign count_step = !high_pending_q && (add_pending_q || take_pending_q);
  assign count_operand = add_pending_q ? add_value_q : 32'hffff_ffff;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_count_q <= '0;
      add_pending_q <= 1'b0;
      take_pending_q <= 1'b0;
      high_pending_q <= 1'b0;
      desc_pending_q <= 1'b0;
    end else begin
      if (write_take && request_address == ADDRESS_DESC_ADD) begin
        add_pending_q <= 1'b1;
      end else if (count_step) begin
        add_pending_q <= 1'b0;
      end

      if (desc_taken) begin
        take_pending_q <= 1'b1;
      end else if (count_step && !add_pending_q) begin
        take_pending_q <= 1'b0;
      end

      high_pending_q <= count_step;
      if (count_step) begin
        {count_carry_q, desc_count_q[15:0]} <= {1'b0, desc_count_q[15:0]} + {1'b0, count_operand[15:0]};
      end
      if (high_pending_q) begin
        desc_count_q[31:16] <= desc_count_q[31:16] + high_operand_q + 16'(count_carry_q);
      end

      desc_pending_q <= desc_count_q != 32'b0 && !count_step && !high_pending_q;
    end
  end

  always_ff @(posedge clk) begin
    if (write_take && request_address == ADDRESS_DESC_ADD) begin
      add_value_q <= request_data;
    end
    if (count_step) begin
      high_operand_q <= count_operand[31:16];
    end
  end

  assign run = run_q;
  assign desc_pending = desc_pending_q;
  assign desc_address = desc_address_q;

  assign table_request = table_request_q;
  assign table_address = table_address_q;
  assign table_word = {table_high_q, table_low_q};

  // segment counters, each carrying into its upper half by a flag kept for the lower 16 bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      segment_done_q <= '0;
      segment_error_q <= '0;
      done_low_full_q <= 1'b0;
      error_low_full_q <= 1'b0;
      last_end_q <= '0;
    end else if (segment_done) begin
      segment_done_q[15:0] <= segment_done_q[15:0] + 16'd1;
      if (done_low_full_q) begin
        segment_done_q[31:16] <= segment_done_q[31:16] + 16'd1;
      end
      done_low_full_q <= segment_done_q[15:0] == 16'hfffe;

      if (segment_code != 4'd0) begin
        segment_error_q[15:0] <= segment_error_q[15:0] + 16'd1;
        if (error_low_full_q) begin
          segment_error_q[31:16] <= segment_error_q[31:16] + 16'd1;
        end
        error_low_full_q <= segment_error_q[15:0] == 16'hfffe;
      end
      last_end_q <= {segment_code, segment_tag};
    end
  end

  // checks start after the first reset. the flag starts set in simulation, so that a random start state
  // cannot enable them early
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      awaiting_reset_q <= 1'b0;
    end
  end

  fetch_counted_once: assert property (@(posedge clk) disable iff (!rst_n || awaiting_reset_q)
                                       !(desc_taken && take_pending_q));

endmodule
