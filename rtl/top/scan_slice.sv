module scan_slice
  import dse_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [35:0] scan_in,
  output logic [35:0] scan_out,

  input  logic [255:0] in_tdata,
  input  logic in_tlast,
  input  logic in_tvalid,
  output logic in_tready,

  output logic [63:0] req_tdata,
  output logic req_tvalid,
  input  logic req_tready,

  output logic [63:0] hit_tdata,
  output logic hit_tlast,
  output logic hit_tvalid,
  input  logic hit_tready,

  input  logic apb_pclk,
  input  logic apb_presetn,
  input  logic [15:0] apb_paddr,
  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr
);

  logic core_rst_n;
  logic apb_rst_n;
  logic core_reset_seen_n;
  logic [3:0] lane_rst_n;
  logic south_port_rst_n;
  logic east_port_rst_n;

  // apb request
  logic apb_request;
  logic [15:2] apb_request_address;
  logic apb_request_write;
  logic [31:0] apb_request_data;
  logic apb_acknowledge;
  logic [31:0] apb_response_data;
  logic apb_response_error;

  // control
  logic run;
  logic desc_pending;
  logic [47:5] desc_address;
  logic desc_taken;
  logic table_request;
  logic [11:0] table_address;
  logic [63:0] table_word;
  logic table_done;
  logic [3:0] lane_idle;
  logic [3:0] lane_error;
  logic [3:0][3:0] lane_code;
  logic segment_done;
  logic [3:0] segment_code;
  logic [7:0] segment_tag;

  // fetch and ingress
  logic request_valid;
  logic push_valid;
  logic [1:0] push_kind;
  logic [1:0] push_target;
  logic in_ready;
  logic [1:0] slot_loaded;
  logic [1:0][47:0] desc_start_bit;
  logic [1:0][47:5] desc_window_address;
  logic [1:0][47:15] desc_window_next_page;
  logic [1:0][47:5] desc_final_beat;
  logic [1:0][35:0] desc_lines;
  logic [1:0][47:0] desc_offset;
  logic [1:0][31:0] desc_length;
  logic [1:0][7:0] desc_tag;
  logic [1:0] desc_has_window;
  logic [1:0] desc_member_start;
  logic [1:0] desc_refused;
  logic window_write_valid;
  logic window_write_slot;
  logic [9:0] window_write_beat;
  logic [255:0] window_write_data;
  logic window_chunk_done;
  logic [1:0] window_complete;
  logic [1:0] slot_taken;
  logic [1:0] slot_release;
  logic [1:0] slot_ready;
  logic [3:0] data_valid;
  logic [255:0] data_beat;
  logic [3:0] data_discarded;
  logic [3:0] line_flushed;
  logic [3:0] credit_return;
  logic [3:0] credit_idle;

  // dispatch and restore
  logic [3:0] lane_load;
  logic [47:5] load_first_beat;
  logic [47:5] load_final_beat;
  logic [7:0] load_tag;
  logic [3:0] lane_open;
  logic [3:0] lane_running;
  logic restore_start;
  logic restore_slot;
  logic [1:0] restore_lane;
  logic restore_busy;
  logic restore_done;
  logic restore_done_slot;
  logic [1:0] restore_done_lane;
  logic staging_read_valid;
  logic staging_read_slot;
  logic [9:0] staging_read_beat;
  logic [1:0][255:0] staging_read_data;

  // hits
  logic [3:0] lane_end;
  logic [3:0] end_room;
  logic order_valid;
  logic [1:0] order_lane;
  logic [7:0] order_tag;
  logic order_refused;
  logic order_pop;
  logic [3:0] record_valid;
  logic [3:0][63:0] record_data;
  logic [3:0] buffer_empty;
  logic [3:0] segment_end;
  logic [3:0][3:0] end_code;
  logic [3:0][63:0] reorder_read_data;
  logic reorder_read;
  logic [1:0] reorder_read_lane;
  logic reorder_bypass;
  logic end_pop;
  logic hit_valid;

  // lane links
  logic [3:0] cmd_valid;
  logic [3:0] cmd_ready;
  logic [3:0][3:0] cmd_op;
  logic [3:0][63:0] cmd_data;
  logic [3:0] fill_valid;
  logic [3:0] fill_window;
  logic [3:0][127:0] fill_data;
  logic [3:0] fill_credit;
  logic [3:0] lane_hit_valid;
  logic [3:0] lane_hit_ready;
  logic [3:0] lane_hit_end;
  logic [3:0][63:0] lane_hit_data;
  logic [3:0] stat_idle;
  logic [3:0] stat_error;
  logic [3:0][3:0] stat_code;

  // resets, each seen in the other domain only through a plain synchronizer
  reset_sync u_core_reset_sync (
    .clk(clk),
    .reset_n(rst_n),
    .sync_reset_n(core_rst_n)
  );

  reset_sync u_apb_reset_sync (
    .clk(apb_pclk),
    .reset_n(apb_presetn),
    .sync_reset_n(apb_rst_n)
  );

  sync_2ff u_core_reset_in_apb (
    .clk(apb_pclk),
    .d(core_rst_n),
    .q(core_reset_seen_n)
  );

  // lanes take the core reset through synchronizers of their own rather than a plain register, so
  // their reset is low from the assertion of rst_n on and not only after the next edge. Each is cleared by rst_n
  // itself and released two edges after the core reset: cleared by the core reset's output instead, it missed the
  // assertion in simulation wherever that output started low from a random start state.
  for (genvar k = 0; k < 4; k++) begin : g_lane_reset
    reset_follow u_lane_reset_sync (
      .clk(clk),
      .reset_n(rst_n),
      .follow_n(core_rst_n),
      .sync_reset_n(lane_rst_n[k])
    );
  end

  // stream handshakes are held low from the assertion of rst_n until two edges after the core reset's release,
  // each gated by a reset of its own at its edge of the strip rather than by the core reset tree
  reset_follow u_south_port_reset_sync (
    .clk(clk),
    .reset_n(rst_n),
    .follow_n(core_rst_n),
    .sync_reset_n(south_port_rst_n)
  );

  reset_follow u_east_port_reset_sync (
    .clk(clk),
    .reset_n(rst_n),
    .follow_n(core_rst_n),
    .sync_reset_n(east_port_rst_n)
  );

  assign in_tready = in_ready && south_port_rst_n;
  assign req_tvalid = request_valid && south_port_rst_n;
  assign hit_tvalid = hit_valid && east_port_rst_n;
  assign hit_tlast = 1'b1;

  apb_if u_apb_if (
    .clk(apb_pclk),
    .rst_n(apb_rst_n),
    .core_reset_n(core_reset_seen_n),
    .paddr(apb_paddr),
    .psel(apb_psel),
    .penable(apb_penable),
    .pwrite(apb_pwrite),
    .pwdata(apb_pwdata),
    .prdata(apb_prdata),
    .pready(apb_pready),
    .pslverr(apb_pslverr),
    .request(apb_request),
    .request_address(apb_request_address),
    .request_write(apb_request_write),
    .request_data(apb_request_data),
    .acknowledge(apb_acknowledge),
    .response_data(apb_response_data),
    .response_error(apb_response_error)
  );

  csr u_csr (
    .clk(clk),
    .rst_n(core_rst_n),
    .apb_reset_n(apb_rst_n),
    .request(apb_request),
    .request_address(apb_request_address),
    .request_write(apb_request_write),
    .request_data(apb_request_data),
    .acknowledge(apb_acknowledge),
    .response_data(apb_response_data),
    .response_error(apb_response_error),
    .run(run),
    .desc_pending(desc_pending),
    .desc_address(desc_address),
    .desc_taken(desc_taken),
    .table_request(table_request),
    .table_address(table_address),
    .table_word(table_word),
    .table_done(table_done),
    .lane_idle(lane_idle),
    .lane_error(lane_error),
    .lane_code(lane_code),
    .segment_done(segment_done),
    .segment_code(segment_code),
    .segment_tag(segment_tag)
  );

  fetch u_fetch (
    .clk(clk),
    .rst_n(core_rst_n),
    .desc_pending(desc_pending),
    .desc_address(desc_address),
    .desc_taken(desc_taken),
    .slot_loaded(slot_loaded),
    .slot_has_window(desc_has_window),
    .slot_tag(desc_tag),
    .slot_window_address(desc_window_address),
    .slot_window_next_page(desc_window_next_page),
    .window_chunk_done(window_chunk_done),
    .window_complete(window_complete),
    .slot_taken(slot_taken),
    .slot_release(slot_release),
    .slot_ready(slot_ready),
    .lane_load(lane_load),
    .load_first_beat(load_first_beat),
    .load_final_beat(load_final_beat),
    .load_tag(load_tag),
    .lane_open(lane_open),
    .lane_running(lane_running),
    .credit_return(credit_return),
    .data_discarded(data_discarded),
    .line_flushed(line_flushed),
    .credit_idle(credit_idle),
    .push_valid(push_valid),
    .push_kind(push_kind),
    .push_target(push_target),
    .request_data(req_tdata),
    .request_valid(request_valid),
    .request_ready(req_tready)
  );

  ingress u_ingress (
    .clk(clk),
    .rst_n(core_rst_n),
    .in_data(in_tdata),
    .in_last(in_tlast),
    .in_valid(in_tvalid),
    .in_ready(in_ready),
    .push_valid(push_valid),
    .push_kind(push_kind),
    .push_target(push_target),
    .slot_loaded(slot_loaded),
    .desc_start_bit(desc_start_bit),
    .desc_window_address(desc_window_address),
    .desc_window_next_page(desc_window_next_page),
    .desc_final_beat(desc_final_beat),
    .desc_lines(desc_lines),
    .desc_offset(desc_offset),
    .desc_length(desc_length),
    .desc_tag(desc_tag),
    .desc_has_window(desc_has_window),
    .desc_member_start(desc_member_start),
    .desc_refused(desc_refused),
    .window_write_valid(window_write_valid),
    .window_write_slot(window_write_slot),
    .window_write_beat(window_write_beat),
    .window_write_data(window_write_data),
    .window_chunk_done(window_chunk_done),
    .window_complete(window_complete),
    .lane_running(lane_running),
    .data_valid(data_valid),
    .data_beat(data_beat),
    .data_discarded(data_discarded)
  );

  dispatch u_dispatch (
    .clk(clk),
    .rst_n(core_rst_n),
    .run(run),
    .slot_ready(slot_ready),
    .desc_start_bit(desc_start_bit),
    .desc_final_beat(desc_final_beat),
    .desc_lines(desc_lines),
    .desc_offset(desc_offset),
    .desc_length(desc_length),
    .desc_tag(desc_tag),
    .desc_has_window(desc_has_window),
    .desc_member_start(desc_member_start),
    .desc_refused(desc_refused),
    .slot_taken(slot_taken),
    .slot_release(slot_release),
    .lane_load(lane_load),
    .load_first_beat(load_first_beat),
    .load_final_beat(load_final_beat),
    .load_tag(load_tag),
    .lane_open(lane_open),
    .lane_running(lane_running),
    .credit_idle(credit_idle),
    .restore_start(restore_start),
    .restore_slot(restore_slot),
    .restore_lane(restore_lane),
    .restore_busy(restore_busy),
    .restore_done(restore_done),
    .restore_done_slot(restore_done_slot),
    .restore_done_lane(restore_done_lane),
    .lane_end(lane_end),
    .end_room(end_room),
    .order_valid(order_valid),
    .order_lane(order_lane),
    .order_tag(order_tag),
    .order_refused(order_refused),
    .order_pop(order_pop),
    .table_request(table_request),
    .table_address(table_address),
    .table_word(table_word),
    .table_done(table_done),
    .cmd_valid(cmd_valid),
    .cmd_op(cmd_op),
    .cmd_data(cmd_data),
    .cmd_ready(cmd_ready),
    .stat_idle(stat_idle),
    .stat_error(stat_error),
    .stat_code(stat_code),
    .lane_idle(lane_idle),
    .lane_error(lane_error),
    .lane_code(lane_code)
  );

  staging u_staging (
    .clk(clk),
    .rst_n(core_rst_n),
    .write_valid(window_write_valid),
    .write_slot(window_write_slot),
    .write_beat(window_write_beat),
    .write_data(window_write_data),
    .read_valid(staging_read_valid),
    .read_slot(staging_read_slot),
    .read_beat(staging_read_beat),
    .read_data(staging_read_data)
  );

  restore u_restore (
    .clk(clk),
    .rst_n(core_rst_n),
    .start(restore_start),
    .start_slot(restore_slot),
    .start_lane(restore_lane),
    .busy(restore_busy),
    .done(restore_done),
    .done_slot(restore_done_slot),
    .done_lane(restore_done_lane),
    .read_valid(staging_read_valid),
    .read_slot(staging_read_slot),
    .read_beat(staging_read_beat),
    .read_data(staging_read_data),
    .lane_running(lane_running),
    .data_valid(data_valid),
    .data_beat(data_beat),
    .line_flushed(line_flushed),
    .fill_valid(fill_valid),
    .fill_window(fill_window),
    .fill_data(fill_data),
    .fill_credit(fill_credit),
    .credit_return(credit_return)
  );

  reorder u_reorder (
    .clk(clk),
    .rst_n(core_rst_n),
    .hit_valid(lane_hit_valid),
    .hit_end(lane_hit_end),
    .hit_data(lane_hit_data),
    .hit_ready(lane_hit_ready),
    .lane_end(lane_end),
    .end_room(end_room),
    .oldest_valid(order_valid),
    .oldest_lane(order_lane),
    .record_valid(record_valid),
    .record_data(record_data),
    .buffer_empty(buffer_empty),
    .segment_end(segment_end),
    .end_code(end_code),
    .read_data(reorder_read_data),
    .read(reorder_read),
    .read_lane(reorder_read_lane),
    .bypass(reorder_bypass),
    .end_pop(end_pop)
  );

  merge u_merge (
    .clk(clk),
    .rst_n(core_rst_n),
    .order_valid(order_valid),
    .order_lane(order_lane),
    .order_tag(order_tag),
    .order_refused(order_refused),
    .order_pop(order_pop),
    .record_valid(record_valid),
    .record_data(record_data),
    .buffer_empty(buffer_empty),
    .segment_end(segment_end),
    .end_code(end_code),
    .read_data(reorder_read_data),
    .read(reorder_read),
    .read_lane(reorder_read_lane),
    .bypass(reorder_bypass),
    .end_pop(end_pop),
    .hit_data(hit_tdata),
    .hit_valid(hit_valid),
    .hit_ready(hit_tready),
    .segment_done(segment_done),
    .segment_code(segment_code),
    .segment_tag(segment_tag)
  );

  // lanes, west to east
  for (genvar k = 0; k < 4; k++) begin : g_lane
    scan_lane u_lane (
      .clk(clk),
      .rst_n(lane_rst_n[k]),
      .scan_en(scan_en),
      .scan_in(scan_in[8 * k +: 8]),
      .scan_out(scan_out[8 * k +: 8]),
      .cmd_valid(cmd_valid[k]),
      .cmd_ready(cmd_ready[k]),
      .cmd_op(cmd_op[k]),
      .cmd_data(cmd_data[k]),
      .fill_valid(fill_valid[k]),
      .fill_window(fill_window[k]),
      .fill_data(fill_data[k]),
      .fill_credit(fill_credit[k]),
      .hit_valid(lane_hit_valid[k]),
      .hit_ready(lane_hit_ready[k]),
      .hit_end(lane_hit_end[k]),
      .hit_data(lane_hit_data[k]),
      .stat_idle(stat_idle[k]),
      .stat_error(stat_error[k]),
      .stat_code(stat_code[k])
    );
  end

  // top chains are stitched in the flow
  assign scan_out[35:32] = '0;

endmodule
