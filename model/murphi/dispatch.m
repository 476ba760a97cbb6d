const
  -- seeded fault, 0 for the design
  FAULT: 0;

  LANES: 2;
  SEGMENTS: 3;
  REORDER_DEPTH: 2;
  END_DEPTH: 2;
  CREDIT: 4;
  CHUNK: 2;
  FETCH_LINES: 4;
  SEGMENT_LINES: 3;
  REQUESTS: 4;

type
  lane_t: scalarset(LANES);
  segment_t: 0..SEGMENTS - 1;
  segment_count_t: 0..SEGMENTS;
  line_index_t: 0..FETCH_LINES - 1;
  line_count_t: 0..FETCH_LINES;
  record_count_t: 0..SEGMENT_LINES;
  credit_t: -CHUNK..CREDIT + CHUNK;

  line_t: record
    segment: segment_t;
    index: line_index_t;
  end;

  lane_state_t: enum { IDLE, RUN, ENDING };

  lane_rec_t: record
    state: lane_state_t;
    segment: segment_t;
    end_after: record_count_t;
    decoded: line_count_t;
    pending: boolean;
    produced: record_count_t;
    fifo: array [0..CREDIT - 1] of line_t;
    fifo_count: 0..CREDIT;
  end;

  top_lane_t: record
    busy: boolean;
    segment: segment_t;
    requested: line_count_t;
    credit: credit_t;
  end;

  request_t: record
    lane: lane_t;
    segment: segment_t;
    index: line_index_t;
    left: 0..CHUNK;
  end;

  entry_t: record
    is_end: boolean;
    segment: segment_t;
    sequence: record_count_t;
  end;

  reorder_t: record
    entries: array [0..REORDER_DEPTH + END_DEPTH - 1] of entry_t;
    count: 0..REORDER_DEPTH + END_DEPTH;
    records: 0..REORDER_DEPTH;
    ends: 0..END_DEPTH;
  end;

var
  lanes: array [lane_t] of lane_rec_t;
  top: array [lane_t] of top_lane_t;
  requests: array [0..REQUESTS - 1] of request_t;
  request_count: 0..REQUESTS;
  reorder: array [lane_t] of reorder_t;
  segment_lane: array [segment_t] of lane_t;
  dispatched: segment_count_t;
  done: segment_count_t;
  egress_valid: boolean;
  egress: entry_t;
  expect_segment: segment_count_t;
  expect_sequence: record_count_t;

-- functions

function stalled(l: lane_t): boolean;
begin
  return lanes[l].state = RUN & lanes[l].pending & reorder[l].records = REORDER_DEPTH;
end;

function lines_requested(l: lane_t): 0..REQUESTS * CHUNK;
var total: 0..REQUESTS * CHUNK;
begin
  total := 0;
  for i := 0 to REQUESTS - 1 do
    if i < request_count then
      if requests[i].lane = l then
        total := total + requests[i].left;
      end;
    end;
  end;
  return total;
end;

procedure return_credit(l: lane_t);
begin
  assert top[l].credit < CREDIT "credit above maximum";
  top[l].credit := top[l].credit + 1;
end;

procedure fifo_pop(l: lane_t);
begin
  for i := 0 to CREDIT - 2 do
    if i + 1 < lanes[l].fifo_count then
      lanes[l].fifo[i] := lanes[l].fifo[i + 1];
    end;
  end;
  lanes[l].fifo_count := lanes[l].fifo_count - 1;
  undefine lanes[l].fifo[lanes[l].fifo_count];
end;

procedure reorder_push(l: lane_t; e: entry_t);
begin
  reorder[l].entries[reorder[l].count] := e;
  reorder[l].count := reorder[l].count + 1;
  if e.is_end then
    reorder[l].ends := reorder[l].ends + 1;
  else
    reorder[l].records := reorder[l].records + 1;
  end;
end;

procedure reorder_pop(l: lane_t);
begin
  if reorder[l].entries[0].is_end then
    reorder[l].ends := reorder[l].ends - 1;
  else
    reorder[l].records := reorder[l].records - 1;
  end;
  for i := 0 to REORDER_DEPTH + END_DEPTH - 2 do
    if i + 1 < reorder[l].count then
      reorder[l].entries[i] := reorder[l].entries[i + 1];
    end;
  end;
  reorder[l].count := reorder[l].count - 1;
  undefine reorder[l].entries[reorder[l].count];
end;

procedure lane_idle(l: lane_t);
begin
  lanes[l].state := IDLE;
  undefine lanes[l].segment;
  undefine lanes[l].end_after;
  undefine lanes[l].decoded;
  undefine lanes[l].pending;
  undefine lanes[l].produced;
end;

procedure merge_take(l: lane_t);
var e: entry_t;
begin
  e := reorder[l].entries[0];
  reorder_pop(l);
  if e.is_end then
    assert e.segment = expect_segment "end markers out of order";
    assert expect_sequence = e.sequence "record lost or repeated";
    expect_segment := expect_segment + 1;
    expect_sequence := 0;
    done := done + 1;
  else
    egress_valid := true;
    egress := e;
  end;
end;

startstate "reset"
begin
  for l: lane_t do
    lanes[l].state := IDLE;
    undefine lanes[l].segment;
    undefine lanes[l].end_after;
    undefine lanes[l].decoded;
    undefine lanes[l].pending;
    undefine lanes[l].produced;
    undefine lanes[l].fifo;
    lanes[l].fifo_count := 0;
    top[l].busy := false;
    undefine top[l].segment;
    undefine top[l].requested;
    top[l].credit := CREDIT;
    undefine reorder[l].entries;
    reorder[l].count := 0;
    reorder[l].records := 0;
    reorder[l].ends := 0;
  end;
  undefine requests;
  request_count := 0;
  undefine segment_lane;
  dispatched := 0;
  done := 0;
  egress_valid := false;
  undefine egress;
  expect_segment := 0;
  expect_sequence := 0;
end;

-- dispatch of the next segment to a free lane, fault 2 without the credit

ruleset l: lane_t; end_after: record_count_t do
  rule "dispatch"
    dispatched < SEGMENTS
    & !top[l].busy
    & (top[l].credit = CREDIT | FAULT = 2)
    & reorder[l].ends < END_DEPTH
  ==>
  begin
    assert lanes[l].state = IDLE "segment sent to a lane that is not idle";
    assert top[l].credit = CREDIT & lanes[l].fifo_count = 0 & lines_requested(l) = 0
      "lane given a segment with a stale line in flight";

    lanes[l].state := RUN;
    lanes[l].segment := dispatched;
    lanes[l].end_after := end_after;
    lanes[l].decoded := 0;
    lanes[l].pending := false;
    lanes[l].produced := 0;

    top[l].busy := true;
    top[l].segment := dispatched;
    top[l].requested := 0;

    segment_lane[dispatched] := l;
    dispatched := dispatched + 1;
  end;
end;

-- fetch of data chunks against credit

ruleset l: lane_t do
  rule "fetch"
    top[l].busy
    & top[l].requested < FETCH_LINES
    & top[l].credit >= CHUNK
  ==>
  begin
    assert request_count < REQUESTS "request queue overflow";
    requests[request_count].lane := l;
    requests[request_count].segment := top[l].segment;
    requests[request_count].index := top[l].requested;
    requests[request_count].left := CHUNK;
    request_count := request_count + 1;
    top[l].requested := top[l].requested + CHUNK;
    top[l].credit := top[l].credit - CHUNK;
  end;
end;

-- source returns the head request, one line at a time
-- fault 6 returns the second request first, fault 1 holds a line for a stalled lane

ruleset r: 0..1 do
  rule "ingress line"
    r < request_count
    & (r = 0 | FAULT = 6)
    & (FAULT != 1 | !stalled(requests[r].lane))
  ==>
  var l: lane_t;
  begin
    l := requests[r].lane;
    assert lanes[l].fifo_count < CREDIT "fill line with no room in the lane";
    lanes[l].fifo[lanes[l].fifo_count].segment := requests[r].segment;
    lanes[l].fifo[lanes[l].fifo_count].index := requests[r].index;
    lanes[l].fifo_count := lanes[l].fifo_count + 1;

    if requests[r].left = 1 then
      for i := 0 to REQUESTS - 2 do
        if i >= r & i + 1 < request_count then
          requests[i] := requests[i + 1];
        end;
      end;
      request_count := request_count - 1;
      undefine requests[request_count];
    else
      requests[r].index := requests[r].index + 1;
      requests[r].left := requests[r].left - 1;
    end;
  end;
end;

-- lane decode, one line with or without a hit

ruleset l: lane_t; hit: boolean do
  rule "decode"
    lanes[l].state = RUN
    & !lanes[l].pending
    & lanes[l].decoded < lanes[l].end_after
    & lanes[l].fifo_count > 0
  ==>
  begin
    assert lanes[l].fifo[0].segment = lanes[l].segment & lanes[l].fifo[0].index = lanes[l].decoded
      "stale or misordered line decoded";
    fifo_pop(l);
    return_credit(l);
    lanes[l].decoded := lanes[l].decoded + 1;
    lanes[l].pending := hit;
  end;
end;

-- record into the reorder buffer, fault 3 drops it when the buffer is full

ruleset l: lane_t do
  rule "record"
    lanes[l].state = RUN
    & lanes[l].pending
    & (reorder[l].records < REORDER_DEPTH | FAULT = 3)
  ==>
  var e: entry_t;
  begin
    if reorder[l].records < REORDER_DEPTH then
      e.is_end := false;
      e.segment := lanes[l].segment;
      e.sequence := lanes[l].produced;
      reorder_push(l, e);
    end;
    lanes[l].produced := lanes[l].produced + 1;
    lanes[l].pending := false;
  end;
end;

-- segment end, normal after SEGMENT_LINES lines or early with an error

ruleset l: lane_t do
  rule "end"
    lanes[l].state = RUN
    & !lanes[l].pending
    & lanes[l].decoded = lanes[l].end_after
  ==>
  begin
    lanes[l].state := ENDING;
  end;
end;

ruleset l: lane_t do
  rule "end marker"
    lanes[l].state = ENDING
  ==>
  var e: entry_t;
  begin
    assert reorder[l].ends < END_DEPTH "end marker with no room in the reorder buffer";
    assert top[l].busy & top[l].segment = lanes[l].segment "end marker for a segment the top does not hold";
    e.is_end := true;
    e.segment := lanes[l].segment;
    e.sequence := lanes[l].produced;
    reorder_push(l, e);
    -- fault 5 takes back the credit of lines in flight
    if FAULT = 5 & lanes[l].end_after < SEGMENT_LINES then
      top[l].credit := top[l].credit + lines_requested(l);
    end;
    top[l].busy := false;
    undefine top[l].segment;
    undefine top[l].requested;
    lane_idle(l);
  end;
end;

-- lines after the end are dropped with their credit

ruleset l: lane_t do
  rule "discard"
    lanes[l].state != RUN
    & lanes[l].fifo_count > 0
  ==>
  begin
    fifo_pop(l);
    return_credit(l);
  end;
end;

-- merge drains the lane with the oldest segment, fault 4 any lane

ruleset l: lane_t do
  rule "merge"
    !egress_valid
    & done < dispatched
    & reorder[l].count > 0
    & (segment_lane[done] = l | FAULT = 4)
  ==>
  begin
    merge_take(l);
  end;
end;

-- egress sink, may hold off for any time

rule "egress"
  egress_valid
==>
begin
  assert egress.segment = expect_segment "record of a younger segment left first";
  assert egress.sequence = expect_sequence "record out of order within its segment";
  expect_sequence := expect_sequence + 1;
  egress_valid := false;
  undefine egress;
end;

rule "finished"
  done = SEGMENTS
==>
begin
end;

-- checks

invariant "segment in exactly one lane"
  forall a: lane_t do
    forall b: lane_t do
      (a != b & lanes[a].state != IDLE & lanes[b].state != IDLE) -> lanes[a].segment != lanes[b].segment
    end
    & (lanes[a].state != IDLE -> segment_lane[lanes[a].segment] = a & lanes[a].segment >= done)
  end;

invariant "credit within bounds"
  forall l: lane_t do
    top[l].credit >= 0 & top[l].credit <= CREDIT
  end;

invariant "credit conservation"
  forall l: lane_t do
    top[l].credit + lanes[l].fifo_count + lines_requested(l) = CREDIT
  end;

liveness "every segment completes"
  done = SEGMENTS;

cover "younger lane stalled with the oldest lane's line behind its own"
  done < dispatched
  & exists y: lane_t do
    y != segment_lane[done]
    & lanes[y].state = RUN
    & stalled(y)
    & request_count >= 2
    & requests[0].lane = y
    & exists i: 1..REQUESTS - 1 do
        i < request_count & requests[i].lane = segment_lane[done]
      end
  end;

cover "error end with data requests outstanding"
  exists l: lane_t do
    lanes[l].state = ENDING
    & lanes[l].end_after < SEGMENT_LINES
    & lines_requested(l) > 0
  end;

cover "stale line discarded at an idle lane"
  exists l: lane_t do
    lanes[l].state = IDLE & lanes[l].fifo_count > 0 & dispatched < SEGMENTS
  end;

cover "two segments in one reorder buffer"
  exists l: lane_t do
    reorder[l].ends >= 1 & reorder[l].records > 0
    & reorder[l].entries[reorder[l].count - 1].segment != reorder[l].entries[0].segment
  end;

cover "two end markers in one reorder buffer"
  exists l: lane_t do
    reorder[l].ends = END_DEPTH
  end;
