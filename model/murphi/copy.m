const
  -- seeded fault, 0 for the design
  FAULT: 0;

  LINE: 4;
  LINES: 8;
  BANKS: 4;
  ROWS: 2;
  HISTORY: 2;
  WINDOW: 32;
  TAGS: 64;
  REPLAY: 16;
  MIN_LENGTH: 3;
  MAX_LENGTH: 6;
  STALL_LIMIT: 2;
  CLIP: 2 * LINE;
  FRAME: BANKS * LINE;
  NEAR: 4 * LINE;

type
  tag_t: 0..TAGS - 1;
  byte_index_t: 0..LINE - 1;
  line_t: array [byte_index_t] of tag_t;
  slot_t: 0..LINES - 1;
  bank_t: 0..BANKS - 1;
  row_t: 0..ROWS - 1;
  port_bank_t: 0..BANKS / 2 - 1;
  distance_t: 1..WINDOW;
  near_t: 1..NEAR;
  length_t: 0..MAX_LENGTH;
  reach_t: 0..REPLAY;
  copied_t: 0..CLIP;
  count_t: 0..LINE;
  rotate_t: 0..2 * LINE - 1;
  select_t: 0..HISTORY + 1;
  kind_t: enum { LITERAL, COPY, REPLAYED };
  mode_t: enum { MODE_REPLAY, MODE_DECODE };

var
  -- chunk stage and the current literal or match
  mode: mode_t;
  position: tag_t;
  reach: reach_t;
  item_valid: boolean;
  item_copy: boolean;
  item_left: length_t;
  item_source: tag_t;
  item_near: near_t;

  -- read stage
  b_valid: boolean;
  b_kind: kind_t;
  b_line: slot_t;
  b_source_line: slot_t;
  b_bank0: boolean;
  b_bank1: boolean;
  b_rotate: rotate_t;
  b_first: byte_index_t;
  b_last: byte_index_t;

  -- merge stage
  c_valid: boolean;
  c_kind: kind_t;
  c_line: slot_t;
  c_select0: select_t;
  c_select1: select_t;
  c_odd0: boolean;
  c_rotate: rotate_t;
  c_first: byte_index_t;
  c_last: byte_index_t;

  -- destination line and the two lines before it
  history: array [0..HISTORY] of line_t;

  -- write-back
  write_valid: boolean;
  write_line: slot_t;

  -- window banks and read registers
  memory: array [bank_t] of array [row_t] of line_t;
  bank_out: array [bank_t] of line_t;
  even_bank: port_bank_t;
  odd_bank: port_bank_t;
  even_data: line_t;
  odd_data: line_t;

  -- reference: tag of the line base, distance of the match, bytes copied before the chunk
  item_origin: distance_t;
  item_copied: copied_t;
  b_base: tag_t;
  b_origin: distance_t;
  b_copied: copied_t;
  c_base: tag_t;
  c_origin: distance_t;
  c_copied: copied_t;
  waits: 0..STALL_LIMIT;

function offset_of(p: tag_t): byte_index_t;
begin
  return p % LINE;
end;

function slot_of(p: tag_t): slot_t;
begin
  return (p % WINDOW) / LINE;
end;

procedure clear_read_stage();
begin
  b_valid := false;
  undefine b_kind;
  undefine b_line;
  undefine b_source_line;
  undefine b_bank0;
  undefine b_bank1;
  undefine b_rotate;
  undefine b_first;
  undefine b_last;
  undefine b_base;
  undefine b_origin;
  undefine b_copied;
end;

procedure clear_merge_stage();
begin
  c_valid := false;
  undefine c_kind;
  undefine c_line;
  undefine c_select0;
  undefine c_select1;
  undefine c_odd0;
  undefine c_rotate;
  undefine c_first;
  undefine c_last;
  undefine c_base;
  undefine c_origin;
  undefine c_copied;
end;

procedure shift_tag(var t: tag_t);
begin
  if !isundefined(t) then
    t := (t + TAGS - FRAME) % TAGS;
  end;
end;

procedure shift_slot(var s: slot_t);
begin
  if !isundefined(s) then
    s := (s + LINES - BANKS) % LINES;
  end;
end;

procedure shift_frame();
var old_memory: array [bank_t] of array [row_t] of line_t;
begin
  position := position - FRAME;
  old_memory := memory;
  for b: bank_t do
    for r: row_t do
      memory[b][r] := old_memory[b][(r + 1) % ROWS];
    end;
  end;
  for k: byte_index_t do
    for h := 0 to HISTORY do
      shift_tag(history[h][k]);
    end;
    for b: bank_t do
      for r: row_t do
        shift_tag(memory[b][r][k]);
      end;
      shift_tag(bank_out[b][k]);
    end;
    shift_tag(even_data[k]);
    shift_tag(odd_data[k]);
  end;
  shift_tag(item_source);
  shift_tag(b_base);
  shift_tag(c_base);
  shift_slot(b_line);
  shift_slot(b_source_line);
  shift_slot(c_line);
  shift_slot(write_line);
end;

procedure check_byte(x: tag_t; t: tag_t; k: byte_index_t);
var difference: tag_t;
begin
  if c_kind = REPLAYED then
    assert t = x "replay byte differs from the window";
  else
    difference := (x + TAGS - t) % TAGS;
    if c_origin >= LINE then
      assert difference = c_origin "copied byte differs from the byte at p - d";
    else
      -- a period below the line is copied from any earlier repeat of it
      assert difference >= 1 & difference % c_origin = 0 & difference <= c_origin + c_copied + k - c_first
        "copied byte differs from the byte at p - d";
    end;
  end;
end;

procedure cycle(room: boolean);
var literal: boolean;
    copy: boolean;
    replay: boolean;
    space: count_t;
    period: count_t;
    n: count_t;
    source: tag_t;
    line0: slot_t;
    line1: slot_t;
    behind: 0..LINES - 1;
    bank0: boolean;
    bank1: boolean;
    even_read: boolean;
    odd_read: boolean;
    even_line: slot_t;
    odd_line: slot_t;
    wanted: boolean;
    conflict: boolean;
    issued: boolean;
    doubling: boolean;
    first_line: line_t;
    second_line: line_t;
    index: rotate_t;
    merged: line_t;
    x: tag_t;
    done_line: boolean;
    new_even_data: line_t;
    new_odd_data: line_t;
    old_history: array [0..HISTORY] of line_t;
    next_mode: mode_t;
begin
  -- chunk stage
  literal := item_valid & !item_copy;
  copy := item_valid & item_copy;
  replay := mode = MODE_REPLAY;
  space := LINE - offset_of(position);
  n := space;
  if literal then
    n := 1;
  end;
  if copy then
    -- fault 3 does not cut at the distance
    if item_near < LINE & FAULT != 3 then
      period := item_near;
    else
      period := LINE;
    end;
    if item_left < space & item_left < period then
      n := item_left;
    elsif period < space then
      n := period;
    end;
    source := item_source;
  end;
  if replay then
    source := position;
  end;

  bank0 := false;
  bank1 := false;
  even_read := false;
  odd_read := false;
  if copy | replay then
    line0 := slot_of(source);
    line1 := (line0 + 1) % LINES;
    behind := (slot_of(position) + LINES - line0) % LINES;
    if replay then
      bank0 := true;
    -- fault 1 keeps one history line, fault 2 compares line indices
    elsif FAULT = 1 then
      bank0 := item_near >= 1 + LINE + offset_of(position);
      bank1 := item_near >= 1 + 2 * LINE + offset_of(position);
    elsif FAULT = 2 then
      bank0 := behind > HISTORY;
      bank1 := behind > HISTORY + 1;
    else
      bank0 := item_near >= 1 + HISTORY * LINE + offset_of(position);
      bank1 := item_near >= 1 + (HISTORY + 1) * LINE + offset_of(position);
    end;
    if line0 % 2 = 1 then
      even_read := bank1;
      even_line := line1;
      odd_read := bank0;
      odd_line := line0;
    else
      even_read := bank0;
      even_line := line0;
      odd_read := bank1;
      odd_line := line1;
    end;
  end;

  -- a write takes its bank, and the chunk waits
  wanted := (item_valid | replay) & room;
  conflict := write_valid
    & ((even_read & even_line % BANKS = write_line % BANKS)
       | (odd_read & odd_line % BANKS = write_line % BANKS));
  -- fault 4 ignores the conflict, fault 5 allows a single wait
  issued := wanted & (!conflict | FAULT = 4);
  if wanted & !issued then
    assert waits < STALL_LIMIT & (FAULT != 5 | waits < STALL_LIMIT - 1)
      "chunk waited longer than the limit for the bank port";
    waits := waits + 1;
  else
    waits := 0;
  end;
  doubling := copy & item_near < LINE & n = item_near;

  -- merge stage
  done_line := false;
  if c_valid then
    if c_kind != LITERAL then
      if c_select0 = HISTORY + 1 then
        if c_odd0 then first_line := odd_data; else first_line := even_data; end;
      else
        first_line := history[c_select0];
      end;
      if c_select1 = HISTORY + 1 then
        if c_odd0 then second_line := even_data; else second_line := odd_data; end;
      else
        second_line := history[c_select1];
      end;
    end;
    merged := history[0];
    for k: byte_index_t do
      x := (c_base + k) % TAGS;
      if k >= c_first & k <= c_last then
        if c_kind != LITERAL then
          index := (k + c_rotate) % (2 * LINE);
          if index < LINE then
            assert !isundefined(first_line[index]) "byte read from an unwritten place";
            check_byte(x, first_line[index], k);
          else
            assert !isundefined(second_line[index - LINE]) "byte read from an unwritten place";
            check_byte(x, second_line[index - LINE], k);
          end;
        end;
        merged[k] := x;
      end;
    end;
    done_line := c_last = LINE - 1;
  end;

  -- window banks, write first, read data registered twice
  if isundefined(even_bank) then
    undefine new_even_data;
  else
    new_even_data := bank_out[even_bank * 2];
  end;
  if isundefined(odd_bank) then
    undefine new_odd_data;
  else
    new_odd_data := bank_out[odd_bank * 2 + 1];
  end;
  for b: bank_t do
    if write_valid & write_line % BANKS = b then
      undefine bank_out[b];
      memory[b][write_line / BANKS] := history[1];
    elsif issued & even_read & even_line % BANKS = b then
      bank_out[b] := memory[b][even_line / BANKS];
    elsif issued & odd_read & odd_line % BANKS = b then
      bank_out[b] := memory[b][odd_line / BANKS];
    else
      undefine bank_out[b];
    end;
  end;
  if issued & even_read then
    even_bank := (even_line % BANKS) / 2;
  else
    undefine even_bank;
  end;
  if issued & odd_read then
    odd_bank := (odd_line % BANKS) / 2;
  else
    undefine odd_bank;
  end;
  even_data := new_even_data;
  odd_data := new_odd_data;

  -- write-back of the completed line
  if done_line & c_kind != REPLAYED then
    write_valid := true;
    write_line := c_line;
  else
    write_valid := false;
    undefine write_line;
  end;

  -- history
  old_history := history;
  if c_valid then
    history[0] := merged;
  end;
  if done_line then
    history[1] := merged;
    history[2] := old_history[1];
  end;

  -- merge stage registers
  if b_valid then
    c_valid := true;
    c_kind := b_kind;
    c_line := b_line;
    c_first := b_first;
    c_last := b_last;
    c_base := b_base;
    if b_kind = LITERAL then
      undefine c_select0;
      undefine c_select1;
      undefine c_odd0;
      undefine c_rotate;
    else
      if b_bank0 then
        c_select0 := HISTORY + 1;
      else
        c_select0 := ((b_line + LINES - b_source_line) % LINES) % 4;
      end;
      -- a source in the destination line selects the bank for its unused second line
      if b_bank1 then
        c_select1 := HISTORY + 1;
      else
        c_select1 := ((b_line + LINES - b_source_line) % LINES + 3) % 4;
      end;
      c_odd0 := b_source_line % 2 = 1;
      c_rotate := b_rotate;
    end;
    if b_kind = COPY then
      c_origin := b_origin;
    else
      undefine c_origin;
    end;
    if b_kind = COPY & b_origin < LINE then
      c_copied := b_copied;
    else
      undefine c_copied;
    end;
  else
    clear_merge_stage();
  end;

  -- read stage registers
  if issued then
    b_valid := true;
    if literal then
      b_kind := LITERAL;
    elsif copy then
      b_kind := COPY;
    else
      b_kind := REPLAYED;
    end;
    b_line := slot_of(position);
    b_first := offset_of(position);
    b_last := offset_of(position) + n - 1;
    b_base := (position + TAGS - offset_of(position)) % TAGS;
    if literal then
      undefine b_source_line;
      undefine b_bank0;
      undefine b_bank1;
      undefine b_rotate;
    else
      b_source_line := line0;
      b_bank0 := bank0;
      b_bank1 := bank1;
      b_rotate := (offset_of(source) + 2 * LINE - offset_of(position)) % (2 * LINE);
    end;
    if copy then
      b_origin := item_origin;
      if item_origin < LINE then
        b_copied := item_copied;
      else
        undefine b_copied;
      end;
    else
      undefine b_origin;
      undefine b_copied;
    end;
  else
    clear_read_stage();
  end;

  -- chunk stage registers
  next_mode := mode;
  if issued & replay & (position + n) % WINDOW = 0 then
    next_mode := MODE_DECODE;
  end;
  if issued & item_valid then
    if item_left = n then
      item_valid := false;
      undefine item_copy;
      undefine item_left;
      undefine item_source;
      undefine item_near;
      undefine item_origin;
      undefine item_copied;
    else
      item_left := item_left - n;
      -- a repeat of the whole period doubles it, and the source stays
      if doubling then
        item_near := 2 * item_near;
      else
        item_source := (item_source + n) % TAGS;
      end;
      if item_origin < LINE then
        if item_copied + n < CLIP then
          item_copied := item_copied + n;
        else
          item_copied := CLIP;
        end;
      end;
    end;
  end;
  if issued then
    position := (position + n) % TAGS;
  end;
  mode := next_mode;

  -- the model is the same after a shift by whole bank rows, so keep position below FRAME
  if mode = MODE_DECODE & position >= FRAME then
    shift_frame();
  end;
end;

-- restored window, then replay of its last bytes, or no window at offset 0

ruleset offset: 0..REPLAY do
  startstate "segment start"
  var replay_bytes: reach_t;
  begin
    replay_bytes := offset;
    if replay_bytes = 0 then
      mode := MODE_DECODE;
    else
      mode := MODE_REPLAY;
    end;
    position := (TAGS - replay_bytes) % TAGS;
    reach := offset;
    item_valid := false;
    undefine item_copy;
    undefine item_left;
    undefine item_source;
    undefine item_near;

    clear_read_stage();
    clear_merge_stage();
    undefine history;
    write_valid := false;
    undefine write_line;

    for b: bank_t do
      for r: row_t do
        for k: byte_index_t do
          memory[b][r][k] := ((r * BANKS + b) * LINE + k + TAGS - WINDOW) % TAGS;
        end;
      end;
    end;
    undefine bank_out;
    undefine even_bank;
    undefine odd_bank;
    undefine even_data;
    undefine odd_data;

    undefine item_origin;
    undefine item_copied;
    waits := 0;
  end;
end;

-- clock, with or without room in the byte fifo

ruleset room: boolean do
  rule "clock"
    true
  ==>
  begin
    cycle(room);
  end;
end;

-- the token stage loads the next literal or match between clock edges

rule "literal arrives"
  mode = MODE_DECODE & !item_valid
==>
begin
  item_valid := true;
  item_copy := false;
  item_left := 1;
end;

ruleset length: MIN_LENGTH..MAX_LENGTH; distance: distance_t do
  rule "match arrives"
    mode = MODE_DECODE & !item_valid & (distance <= reach | reach = REPLAY)
  ==>
  begin
    item_valid := true;
    item_copy := true;
    item_left := length;
    item_source := (position + TAGS - distance) % TAGS;
    if distance < NEAR then
      item_near := distance;
    else
      item_near := NEAR;
    end;
    item_origin := distance;
    if distance < LINE then
      item_copied := 0;
    end;
  end;
end;

cover "source in the destination line" c_valid & c_kind = COPY & c_select0 = 0;
cover "source two lines behind" c_valid & c_kind = COPY & c_select0 = HISTORY;
cover "source from the bank" c_valid & c_kind = COPY & c_select0 = HISTORY + 1;
cover "source split between history and bank" c_valid & c_kind = COPY & c_select0 = HISTORY + 1 & c_select1 = HISTORY;
cover "distance doubled" item_valid & item_copy & item_near != item_origin & item_origin < LINE;
cover "distance of a whole window" item_valid & item_copy & item_origin = WINDOW;
cover "read waits two cycles for the write-back" waits = 2;
cover "back-to-back lines written" write_valid & c_valid & c_last = LINE - 1;
