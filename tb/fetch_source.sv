module fetch_source (
  input  logic clk,
  input  logic rst_n,
  input  logic [63:0] req_tdata,
  input  logic req_tvalid,
  output logic req_tready,
  output logic [255:0] in_tdata,
  output logic in_tlast,
  output logic in_tvalid,
  input  logic in_tready
);

  localparam int MEMORY_BEATS = 65536;
  localparam int QUEUE_DEPTH = 256;
  localparam int MAX_SEGMENTS = 4096;

  logic [255:0] mem [0:MEMORY_BEATS-1];

  // settings from the bench
  logic armed = 1'b0;
  int latency = 64;
  int stall_percent = 0;
  logic hold = 1'b0;
  logic [47:0] ring_base = '0;
  logic [47:0] memory_base = '0;
  int descriptor_allowance = 0;

  // observations for the bench
  int errors = 0;
  longint cycle = 0;
  int descriptor_requests = 0;
  int window_requests = 0;
  int data_requests = 0;
  longint last_request_cycle = 0;
  longint first_data_cycle = 0;
  logic mark_data = 1'b0;
  logic window_busy = 1'b0;
  logic data_busy = 1'b0;
  int pending = 0;

  // requests in flight, oldest at head
  logic [1:0] queue_kind [0:QUEUE_DEPTH-1];
  logic [7:0] queue_tag [0:QUEUE_DEPTH-1];
  int queue_beats [0:QUEUE_DEPTH-1];
  int queue_beat_address [0:QUEUE_DEPTH-1];
  longint queue_due [0:QUEUE_DEPTH-1];
  int head = 0;
  int beat = 0;
  logic descriptor_outstanding = 1'b0;
  int descriptor_index = 0;

  // segments whose descriptors were returned since reset
  int segments = 0;
  logic [7:0] segment_tag [0:MAX_SEGMENTS-1];
  longint segment_first_beat [0:MAX_SEGMENTS-1];
  longint segment_last_beat [0:MAX_SEGMENTS-1];
  longint segment_window [0:MAX_SEGMENTS-1];
  logic segment_has_window [0:MAX_SEGMENTS-1];
  logic segment_refused [0:MAX_SEGMENTS-1];

  logic request_pending = 1'b0;
  logic [63:0] request_held = '0;
  logic valid_q = 1'b0;
  logic last_q = 1'b0;
  logic [255:0] data_q = '0;
  logic ready_q = 1'b0;

  // the beat taken in the previous cycle, for the in_tready check
  logic ingress_ready_q = 1'b0;
  logic taken_q = 1'b0;
  logic [1:0] taken_kind_q = '0;
  logic [7:0] taken_tag_q = '0;
  logic taken_last_q = 1'b0;
  logic drop_waiting = 1'b0;
  logic [7:0] drop_tag = '0;

  assign in_tvalid = valid_q & rst_n;
  assign in_tlast = last_q;
  assign in_tdata = data_q;
  assign req_tready = ready_q;

  initial begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      queue_kind[i] = '0;
      queue_tag[i] = '0;
      queue_beats[i] = 0;
      queue_beat_address[i] = 0;
      queue_due[i] = 0;
    end
  end

  // the memory holds the beats from byte address base on
  task automatic load(input string path, input logic [47:0] base);
    for (int i = 0; i < MEMORY_BEATS; i++)
      mem[i] = '0;
    $readmemh(path, mem);
    memory_base = base;
  endtask

  task automatic set_ring(input logic [47:0] base);
    ring_base = base;
    descriptor_index = 0;
  endtask

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("BENCH FAIL source: %s at cycle %0d", message, cycle);
  endtask

  function automatic logic known_window(input logic [7:0] tag, input longint address);
    for (int s = segments - 1; s >= 0; s--) begin
      if (segment_tag[s] == tag && segment_has_window[s]
          && address >= segment_window[s] && address < segment_window[s] + 32768
          && (address - segment_window[s]) % 512 == 0)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic logic known_data(input logic [7:0] tag, input longint beat_address);
    for (int s = segments - 1; s >= 0; s--) begin
      if (segment_tag[s] == tag
          && beat_address >= segment_first_beat[s] && beat_address <= segment_last_beat[s])
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // a refused descriptor is fetched alone: no request carries its tag or reaches its window or data
  task automatic check_refused(input logic [1:0] kind, input logic [7:0] tag, input longint address);
    longint beat_address;
    longint start_beat;
    longint end_beat;
    logic latest;
    beat_address = address / 32;
    latest = 1'b1;
    for (int s = segments - 1; s >= 0; s--) begin
      if (segment_tag[s] == tag) begin
        if (latest && segment_refused[s])
          fail($sformatf("request of kind %0d at %h carries the tag %h of a refused descriptor", kind, address, tag));
        latest = 1'b0;
      end
      if (!segment_refused[s])
        continue;
      start_beat = segment_first_beat[s];
      end_beat = segment_last_beat[s];
      if (kind == 2'd1 && address >= segment_window[s] && address < segment_window[s] + 32768)
        fail($sformatf("window request at %h in the window of refused descriptor %h", address, segment_tag[s]));
      if (kind == 2'd2 && beat_address + 1 >= (start_beat < end_beat ? start_beat : end_beat)
          && beat_address <= (start_beat > end_beat ? start_beat : end_beat))
        fail($sformatf("data request at %h in the data of refused descriptor %h", address, segment_tag[s]));
    end
  endtask

  // in_tready may drop only where the next beat goes to the lane of the data beat just taken
  task automatic check_drop(input logic [1:0] kind, input logic [7:0] tag);
    if (kind != 2'd2 || tag != drop_tag)
      fail($sformatf("in_tready dropped after the last beat of a data chunk of tag %0d, but the next request has kind %0d and tag %0d",
                     drop_tag, kind, tag));
    drop_waiting = 1'b0;
  endtask

  task automatic take_request(input logic [63:0] request);
    logic [1:0] kind;
    int beats;
    logic [7:0] tag;
    longint address;
    int slot;
    kind = request[63:62];
    beats = int'(request[61:56]);
    tag = request[55:48];
    address = longint'(request[47:0]);
    last_request_cycle = cycle;

    if (drop_waiting)
      check_drop(kind, tag);

    // request format
    if (address % 32 != 0)
      fail($sformatf("request %h address not 32-byte aligned", request));
    if ((kind == 2'd0 && beats != 1) || (kind == 2'd1 && beats != 16) || (kind == 2'd2 && beats != 2) || kind == 2'd3)
      fail($sformatf("request %h has kind %0d with %0d beats", request, kind, beats));
    if (address < longint'(memory_base) || beats == 0
        || (address - longint'(memory_base)) / 32 + longint'(beats) > longint'(MEMORY_BEATS))
      fail($sformatf("request %h outside memory", request));

    // against the descriptors
    if (kind != 2'd0)
      check_refused(kind, tag, address);
    case (kind)
      2'd0: begin
        if (descriptor_outstanding)
          fail($sformatf("descriptor request %h while another is outstanding", request));
        if (descriptor_requests >= descriptor_allowance)
          fail($sformatf("descriptor request %h beyond the %0d added", request, descriptor_allowance));
        if (request[47:0] != ring_base + 48'(32 * descriptor_index))
          fail($sformatf("descriptor request %h, expected address %h", request, ring_base + 48'(32 * descriptor_index)));
        if (tag != 8'd0)
          fail($sformatf("descriptor request %h with a tag", request));
        descriptor_outstanding = 1'b1;
        descriptor_index++;
        descriptor_requests++;
      end
      2'd1: begin
        if (!known_window(tag, address))
          fail($sformatf("window request %h matches no window chunk of a fetched descriptor", request));
        window_requests++;
      end
      2'd2: begin
        if (!known_data(tag, address / 32))
          fail($sformatf("data request %h outside the compressed data of a fetched descriptor", request));
        if (mark_data) begin
          first_data_cycle = cycle;
          mark_data = 1'b0;
        end
        data_requests++;
      end
      default: ;
    endcase

    if (pending == QUEUE_DEPTH) begin
      fail("request queue overflow");
      return;
    end
    slot = (head + pending) % QUEUE_DEPTH;
    queue_kind[slot] = kind;
    queue_tag[slot] = tag;
    queue_beats[slot] = (beats == 0) ? 1 : beats;
    queue_beat_address[slot] = (address < longint'(memory_base)) ? 0
                               : int'(((address - longint'(memory_base)) / 32) % longint'(MEMORY_BEATS));
    queue_due[slot] = cycle + ((latency > 0) ? longint'(latency) : longint'($urandom_range(64, 1)));
    pending++;
  endtask

  task automatic take_descriptor(input logic [255:0] descriptor);
    if (segments == MAX_SEGMENTS)
      return;
    segment_tag[segments] = descriptor[231:224];
    segment_first_beat[segments] = longint'(descriptor[47:8]);
    segment_last_beat[segments] = (longint'(descriptor[95:48]) - 1) / 32;
    segment_window[segments] = longint'(descriptor[143:96]);
    segment_has_window[segments] = descriptor[232];
    segment_refused[segments] = descriptor[95:48] <= descriptor[47:3];
    segments++;
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      pending = 0;
      beat = 0;
      descriptor_outstanding = 1'b0;
      descriptor_index = 0;
      descriptor_requests = 0;
      descriptor_allowance = 0;
      segments = 0;
      request_pending = 1'b0;
      ingress_ready_q = 1'b0;
      taken_q = 1'b0;
      drop_waiting = 1'b0;
      window_busy <= 1'b0;
      data_busy <= 1'b0;
      valid_q <= 1'b0;
      last_q <= 1'b0;
      ready_q <= 1'b0;
    end else if (armed) begin
      // ready drops
      if (ingress_ready_q && !in_tready) begin
        if (!taken_q || taken_kind_q != 2'd2) begin
          fail("in_tready dropped after a cycle without a data beat");
        end else if (taken_last_q) begin
          drop_waiting = 1'b1;
          drop_tag = taken_tag_q;
          if (pending > 0)
            check_drop(queue_kind[head], queue_tag[head]);
        end
      end
      ingress_ready_q = in_tready;
      taken_q = in_tvalid && in_tready;
      taken_kind_q = queue_kind[head];
      taken_tag_q = queue_tag[head];
      taken_last_q = beat + 1 == queue_beats[head];

      // ingress beat
      if (in_tvalid && in_tready) begin
        if (queue_kind[head] == 2'd0)
          take_descriptor(data_q);
        beat++;
        if (beat == queue_beats[head]) begin
          if (queue_kind[head] == 2'd0)
            descriptor_outstanding = 1'b0;
          head = (head + 1) % QUEUE_DEPTH;
          pending--;
          beat = 0;
        end
      end

      // request stability while not taken
      if (request_pending && (!req_tvalid || req_tdata != request_held))
        fail($sformatf("request %h changed or withdrawn before it was taken", request_held));
      request_pending = req_tvalid && !req_tready;
      request_held = req_tdata;

      if (req_tvalid && req_tready)
        take_request(req_tdata);

      // next beat, in request order
      if (pending > 0 && (beat > 0 || cycle + 1 >= queue_due[head])) begin
        valid_q <= 1'b1;
        data_q <= mem[(queue_beat_address[head] + beat) % MEMORY_BEATS];
        last_q <= (beat == queue_beats[head] - 1);
      end else begin
        valid_q <= 1'b0;
        last_q <= 1'b0;
      end
      window_busy <= pending > 0 && queue_kind[head] == 2'd1 && beat > 0;
      data_busy <= pending > 0 && queue_kind[head] == 2'd2 && beat > 0;

      ready_q <= !hold && ($urandom_range(99, 0) >= stall_percent);
    end
  end

endmodule
