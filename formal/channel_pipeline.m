-- one channel, cycle by cycle, ECC on
-- lines K0 and K2 share set 0, K1 sits in set 1; a line has two quarters
-- beats: 0 and 1 are the two quarters of K0, 2 is quarter 0 of K2, 3 is quarter 0 of K1

const
  REQUESTS: 3;
  BEATS: 4;
  LINES: 3;
  SETS: 2;
  SLOTS: 2;
  HOLD_SLOTS: 2;
  MERGE_ENTRIES: 2;
  QUEUE_DEPTH: 1;
  DATA_DEPTH: 2;
  INPUT_DEPTH: 2;
  TRACKER_DEPTH: 3;
  JOB_DEPTH: 2;

  -- design switches, set to the design as specified
  TAG_BYPASS: true;
  STALL_READ_IN_FLIGHT: true;
  STALL_SET_BUSY: true;
  STALL_HOLD_FULL: true;
  WRITE_BLOCKED_WHILE_LOADING: false;
  STALL_MISS_ON_UNISSUED_READ: false;

type
  id_t: 1..REQUESTS;
  id0_t: 0..REQUESTS;
  beat_t: 0..BEATS-1;
  line_t: 0..LINES-1;
  set_t: 0..SETS-1;
  quarter_t: 0..1;
  value_t: 0..REQUESTS;
  slot_t: 0..SLOTS-1;
  operation_t: enum { READ, WRITE_FULL, WRITE_PART };
  slot_state_t: enum { FREE, ISSUED, WRITING, LANDED };
  step_t: enum { WB0_READ, WB0_OFFER, WB1_READ, WB1_OFFER, FILL0, FILL1 };
  command_t: enum { DATA_READ, DATA_WRITE, CHECK_READ, CHECK_WRITE };
  row_t: array [quarter_t] of value_t;

  request_t: record
    operation: operation_t;
    beat: beat_t;
    wait: boolean;
    slot: slot_t;
    expect_data: value_t;
    responded: boolean;
  end;

  slot_record_t: record
    state: slot_state_t;
    set: set_t;
    line: line_t;
    victim: line_t;
    write_back: boolean;
    received: 0..2;
    waiters: 0..REQUESTS;
    read_mask: array [quarter_t] of boolean;
    written: array [quarter_t] of boolean;
    buffer: row_t;
  end;

  -- read tracker and link read buffer entry
  descriptor_t: record
    check: boolean;
    id: id_t;
    slot: slot_t;
    quarter: quarter_t;
    value: value_t;
  end;

  beat_stage_t: record
    valid: boolean;
    id: id_t;
    value: value_t;
    check: value_t;
  end;

  merge_entry_t: record
    set: set_t;
    line: line_t;
    quarter: quarter_t;
    check: value_t;
  end;

  command_record_t: record
    valid: boolean;
    kind: command_t;
    id: id_t;
    slot: slot_t;
    quarter: quarter_t;
    line: line_t;
    check: value_t;
  end;

var
  request: array [id_t] of request_t;
  sent: id0_t;
  arrived: id0_t;
  answered: id0_t;
  threshold: 0..1;

  -- link side
  memory: array [beat_t] of value_t;
  check_memory: array [line_t] of row_t;
  last_write: array [beat_t] of id0_t;
  reference: array [beat_t] of value_t;

  -- lookup
  input_buffer: array [0..INPUT_DEPTH-1] of id_t;
  input_count: 0..INPUT_DEPTH;
  x1_valid: boolean;
  x1_id: id_t;
  x1_first: boolean;
  x1_from_read: boolean;
  x1_sram_tag: line_t;
  known_tag: line_t;
  tag_sram: array [set_t] of line_t;
  line_valid: array [set_t] of boolean;
  line_dirty: array [set_t] of boolean;
  buffer_valid: boolean;
  buffer_waited: boolean;
  buffer_set: set_t;
  buffer_tag: line_t;

  -- check cache
  rows: array [set_t] of row_t;
  slot: array [slot_t] of slot_record_t;
  jobs: array [0..JOB_DEPTH-1] of slot_t;
  job_count: 0..JOB_DEPTH;
  step: step_t;
  write_back_buffer: value_t;
  merge_table: array [0..MERGE_ENTRIES-1] of merge_entry_t;
  merge_count: 0..MERGE_ENTRIES;
  engine_have: boolean;
  engine_set: set_t;
  engine_row: row_t;
  rotate: 0..2;
  decode_q: boolean;
  decode_set: set_t;
  sram_out: row_t;
  row_buffer_valid: boolean;
  row_buffer_set: set_t;
  row_buffer: row_t;

  -- issue
  data_buffer: array [0..DATA_DEPTH-1] of id_t;
  data_count: 0..DATA_DEPTH;
  queue_valid: boolean;
  queue_id: id_t;
  command: command_record_t;
  waited_data: 0..1;

  -- return
  tracker: array [0..TRACKER_DEPTH-1] of descriptor_t;
  tracker_count: 0..TRACKER_DEPTH;
  read_buffer_valid: boolean;
  read_buffer: descriptor_t;
  hold: array [0..HOLD_SLOTS-1] of beat_stage_t;
  hold_count: 0..HOLD_SLOTS;
  hold_used: 0..HOLD_SLOTS;
  hs0: beat_stage_t;
  s1: beat_stage_t;
  m_valid: boolean;
  m_id: id_t;
  m_entered: boolean;

-- address map

function line_of(b: beat_t): line_t;
begin
  switch b
  case 0, 1: return 0;
  case 2: return 2;
  else return 1;
  endswitch;
end;

function quarter_of(b: beat_t): quarter_t;
begin
  if b = 1 then return 1; else return 0; endif;
end;

function set_of(k: line_t): set_t;
begin
  if k = 1 then return 1; else return 0; endif;
end;

function beat_set(b: beat_t): set_t;
begin
  return set_of(line_of(b));
end;

-- tables

function slot_pending(s: set_t): boolean;
begin
  for i: slot_t do
    if slot[i].state != FREE & slot[i].set = s & (slot[i].state = ISSUED | slot[i].state = WRITING) then
      return true;
    endif;
  endfor;
  return false;
end;

function slot_of_set(s: set_t): slot_t;
begin
  for i: slot_t do
    if slot[i].state != FREE & slot[i].set = s then return i; endif;
  endfor;
  error "no slot for the set";
end;

function slot_busy(s: set_t): boolean;
begin
  for i: slot_t do
    if slot[i].state != FREE & slot[i].set = s then return true; endif;
  endfor;
  return false;
end;

function free_slot_exists(): boolean;
begin
  for i: slot_t do
    if slot[i].state = FREE then return true; endif;
  endfor;
  return false;
end;

function free_slot(): slot_t;
begin
  for i: slot_t do
    if slot[i].state = FREE then return i; endif;
  endfor;
  error "no free slot";
end;

function merge_has(s: set_t; q: quarter_t; whole_set: boolean): boolean;
begin
  for e: 0..MERGE_ENTRIES-1 do
    if e < merge_count & merge_table[e].set = s & (whole_set | merge_table[e].quarter = q) then
      return true;
    endif;
  endfor;
  return false;
end;

function read_of(i: id_t): boolean;
begin
  return request[i].operation != WRITE_FULL;
end;

-- a read of this set and quarter has not reached S1 yet
function read_in_flight(s: set_t; q: quarter_t): boolean;
var b: beat_t;
begin
  for e: 0..DATA_DEPTH-1 do
    if e < data_count then
      b := request[data_buffer[e]].beat;
      if read_of(data_buffer[e]) & beat_set(b) = s & quarter_of(b) = q then return true; endif;
    endif;
  endfor;
  if command.valid & command.kind = DATA_READ then
    b := request[command.id].beat;
    if beat_set(b) = s & quarter_of(b) = q then return true; endif;
  endif;
  for e: 0..TRACKER_DEPTH-1 do
    if e < tracker_count & !tracker[e].check then
      b := request[tracker[e].id].beat;
      if beat_set(b) = s & quarter_of(b) = q then return true; endif;
    endif;
  endfor;
  if read_buffer_valid & !read_buffer.check then
    b := request[read_buffer.id].beat;
    if beat_set(b) = s & quarter_of(b) = q then return true; endif;
  endif;
  for i: slot_t do
    if slot[i].state != FREE & slot[i].set = s & slot[i].read_mask[q] then return true; endif;
  endfor;
  return false;
end;

-- a read of the set that the link has not accepted yet
function set_read_unissued(s: set_t): boolean;
begin
  for e: 0..DATA_DEPTH-1 do
    if e < data_count then
      if read_of(data_buffer[e]) & beat_set(request[data_buffer[e]].beat) = s then return true; endif;
    endif;
  endfor;
  if command.valid & command.kind = DATA_READ then
    if beat_set(request[command.id].beat) = s then return true; endif;
  endif;
  return false;
end;

function tag_seen(): line_t;
begin
  if x1_first & x1_from_read then
    if TAG_BYPASS & buffer_valid & buffer_set = beat_set(request[x1_id].beat) then
      return buffer_tag;
    endif;
    return x1_sram_tag;
  endif;
  return known_tag;
end;

-- X1 stalls, from registers at the start of the cycle
function x1_stalls(fill_landing: boolean): boolean;
var i: id_t; b: beat_t; k: line_t; s: set_t; q: quarter_t; o: operation_t;
    match: boolean; pending: boolean; resident: boolean; free: 0..MERGE_ENTRIES;
begin
  i := x1_id;
  b := request[i].beat;
  o := request[i].operation;
  k := line_of(b);
  s := set_of(k);
  q := quarter_of(b);
  match := line_valid[s] & tag_seen() = k;
  pending := slot_pending(s);
  resident := match & !pending;

  if queue_valid & request[queue_id].beat = b then return true; endif;
  if merge_has(s, q, false) then return true; endif;
  if STALL_READ_IN_FLIGHT & o != READ & read_in_flight(s, q) then return true; endif;
  if !match then
    if STALL_SET_BUSY & (slot_busy(s) | (queue_valid & beat_set(request[queue_id].beat) = s) | merge_has(s, 0, true) | (m_valid & beat_set(request[m_id].beat) = s)) then
      return true;
    endif;
    if STALL_MISS_ON_UNISSUED_READ & set_read_unissued(s) then return true; endif;
    if !free_slot_exists() | buffer_valid then return true; endif;
  endif;
  if o = WRITE_FULL & match & pending then
    if slot[slot_of_set(s)].state = WRITING then return true; endif;
  endif;
  if o = WRITE_FULL & fill_landing then return true; endif;
  if STALL_HOLD_FULL & o != WRITE_FULL & !resident & hold_used = HOLD_SLOTS then return true; endif;
  if o = WRITE_FULL & resident then
    free := MERGE_ENTRIES - merge_count;
    if free = 0 | (m_valid & !m_entered & free < 2) then return true; endif;
  endif;
  if o = WRITE_PART & queue_valid then return true; endif;
  if data_count = DATA_DEPTH then return true; endif;
  return false;
end;

function effective_tag(s: set_t): line_t;
begin
  if buffer_valid & buffer_set = s then return buffer_tag; endif;
  return tag_sram[s];
end;

function write_back_pending(k: line_t): boolean;
begin
  for e: 0..JOB_DEPTH-1 do
    if e < job_count & slot[jobs[e]].write_back & slot[jobs[e]].victim = k then
      if e > 0 | step = WB0_READ | step = WB0_OFFER | step = WB1_READ | step = WB1_OFFER then
        return true;
      endif;
    endif;
  endfor;
  return command.valid & command.kind = CHECK_WRITE & command.line = k;
end;

-- responses

procedure answer(i: id_t; value: value_t; check: value_t);
begin
  assert !request[i].responded "second response to one request";
  assert check = value "beat decoded with check bytes of other data";
  if request[i].operation = READ then
    assert value = request[i].expect_data "read data differs from serial order";
  endif;
  request[i].responded := true;
  answered := answered + 1;
end;

procedure push_data(i: id_t);
begin
  assert data_count < DATA_DEPTH "data command buffer overflow";
  data_buffer[data_count] := i;
  data_count := data_count + 1;
end;

procedure push_tracker(d: descriptor_t);
begin
  assert tracker_count < TRACKER_DEPTH "read tracker overflow";
  tracker[tracker_count] := d;
  tracker_count := tracker_count + 1;
end;

procedure release_slots();
begin
  for i: slot_t do
    if slot[i].state = LANDED & slot[i].waiters = 0 then
      undefine slot[i];
      slot[i].state := FREE;
    endif;
  endfor;
end;

procedure restart();
begin
  for i: id_t do
    undefine request[i];
  endfor;
  sent := 0;
  arrived := 0;
  answered := 0;
  for b: beat_t do
    memory[b] := 0;
    last_write[b] := 0;
    reference[b] := 0;
  endfor;
  for k: line_t do
    for q: quarter_t do check_memory[k][q] := 0; endfor;
  endfor;
  undefine input_buffer;
  input_count := 0;
  x1_valid := false;
  undefine x1_id;
  x1_first := false;
  undefine x1_from_read;
  undefine x1_sram_tag;
  undefine known_tag;
  for t: set_t do tag_sram[t] := t; endfor;
  for s: set_t do
    line_valid[s] := false;
    line_dirty[s] := false;
  endfor;
  buffer_valid := false;
  buffer_waited := false;
  undefine buffer_set;
  undefine buffer_tag;
  undefine rows;
  for i: slot_t do
    undefine slot[i];
    slot[i].state := FREE;
  endfor;
  undefine jobs;
  job_count := 0;
  undefine step;
  undefine write_back_buffer;
  undefine merge_table;
  merge_count := 0;
  engine_have := false;
  undefine engine_set;
  undefine engine_row;
  rotate := 0;
  decode_q := false;
  undefine decode_set;
  undefine sram_out;
  row_buffer_valid := false;
  undefine row_buffer_set;
  undefine row_buffer;
  undefine data_buffer;
  data_count := 0;
  queue_valid := false;
  undefine queue_id;
  undefine command;
  command.valid := false;
  waited_data := 0;
  undefine tracker;
  tracker_count := 0;
  read_buffer_valid := false;
  undefine read_buffer;
  undefine hold;
  hold_count := 0;
  hold_used := 0;
  undefine hs0;
  hs0.valid := false;
  undefine s1;
  s1.valid := false;
  m_valid := false;
  undefine m_id;
  m_entered := false;
end;

function drained(): boolean;
begin
  return sent = REQUESTS & answered = REQUESTS &
    !x1_valid & input_count = 0 & data_count = 0 & !command.valid & tracker_count = 0 &
    !read_buffer_valid & hold_used = 0 & !hs0.valid & !s1.valid & !m_valid & !queue_valid &
    merge_count = 0 & job_count = 0 & !engine_have &
    (forall i: slot_t do slot[i].state = FREE endforall);
end;

-- requests, in the serial order of the channel's arbiter

ruleset o: operation_t; b: beat_t do
  rule "send"
    sent < REQUESTS
  ==>
  begin
    sent := sent + 1;
    request[sent].operation := o;
    request[sent].beat := b;
    request[sent].responded := false;
  end;
end;

-- the batch is answered, so start again from an idle channel
rule "drained"
  drained()
==>
begin
  restart();
end;

-- one clock cycle; the link and the router choose their handshakes

ruleset arrive: boolean; ready: boolean; rd_valid: boolean; gap: boolean do
  rule "cycle"
    sent = REQUESTS & !drained() &
    (arrive -> (arrived < REQUESTS & input_count < INPUT_DEPTH)) &
    (rd_valid -> tracker_count > 0) &
    (ready -> command.valid)
  ==>
  var
    accepted: boolean;
    taken: command_record_t;
    d: descriptor_t;
    s0_kind: 0..3;
    s0: descriptor_t;
    s0_set: set_t;
    s0_quarter: quarter_t;
    s0_buffered: boolean;
    s0_check: value_t;
    hs0_enter: boolean;
    hs0_buffered: boolean;
    hs0_check: value_t;
    hold_read: boolean;
    decode_read: boolean;
    decode_read_set: set_t;
    wants_engine: boolean;
    wants_landing: boolean;
    wants_write_back: boolean;
    landing_slot: slot_t;
    grant: 0..3;
    write_set: set_t;
    row_written: boolean;
    x1_done: boolean;
    fill_landing: boolean;
    m_ready: boolean;
    d_ready: boolean;
    offer: boolean;
    offer_write: boolean;
    tracker_space: boolean;
    choose_check: boolean;
    load: boolean;
    job: slot_t;
    i: id_t;
    b: beat_t;
    k: line_t;
    s: set_t;
    q: quarter_t;
    x1_set: set_t;
    stored: line_t;
    match: boolean;
    pending: boolean;
    resident: boolean;
    victim_dirty: boolean;
    n: slot_t;
    x0_set: set_t;
    reuse: boolean;
    x0_needs_read: boolean;
    do_buffer_write: boolean;
    do_x0_read: boolean;
    x0_move: boolean;
    x0_tag: line_t;
    new_row: row_t;
    keep: 0..MERGE_ENTRIES;
  begin
    -- decisions from the registers at the start of the cycle
    accepted := ready & command.valid;
    undefine taken;
    if accepted then taken := command; endif;

    s0_kind := 0;
    undefine s0;
    if read_buffer_valid then
      s0 := read_buffer;
      if s0.check then
        s0_kind := 1;
      elsif request[s0.id].wait & slot[request[s0.id].slot].state != LANDED then
        s0_kind := 2;
      else
        s0_kind := 3;
      endif;
    endif;
    fill_landing := s0_kind = 1;

    s0_buffered := false;
    undefine s0_set;
    undefine s0_quarter;
    if s0_kind = 3 then
      s0_set := beat_set(request[s0.id].beat);
      s0_quarter := quarter_of(request[s0.id].beat);
      s0_buffered := (row_buffer_valid & row_buffer_set = s0_set) | (decode_q & decode_set = s0_set);
    endif;

    hs0_enter := hs0.valid & s0_kind != 3;
    hs0_buffered := false;
    if hs0_enter then
      s := beat_set(request[hs0.id].beat);
      hs0_buffered := (row_buffer_valid & row_buffer_set = s) | (decode_q & decode_set = s);
    endif;

    hold_read := false;
    if hold_count > 0 & s0_kind != 2 & (!hs0.valid | hs0_enter) then
      hold_read := slot[request[hold[0].id].slot].state = LANDED;
    endif;

    decode_read := (s0_kind = 3 & !s0_buffered) | (hs0_enter & !hs0_buffered);
    undefine decode_read_set;
    if s0_kind = 3 & !s0_buffered then
      decode_read_set := s0_set;
    elsif hs0_enter & !hs0_buffered then
      decode_read_set := beat_set(request[hs0.id].beat);
    endif;

    -- rotating grant among the merge engine, the landing writer and the write-back reader
    undefine landing_slot;
    wants_landing := false;
    for j: slot_t do
      if slot[j].state = WRITING & !wants_landing then
        wants_landing := true;
        landing_slot := j;
      endif;
    endfor;
    wants_engine := engine_have | merge_count > 0;
    wants_write_back := job_count > 0;
    if wants_write_back then
      wants_write_back := step = WB0_READ | step = WB1_READ;
    endif;
    if WRITE_BLOCKED_WHILE_LOADING & decode_q then
      if engine_have & engine_set = decode_set then wants_engine := false; endif;
      if wants_landing then
        if slot[landing_slot].set = decode_set then wants_landing := false; endif;
      endif;
    endif;
    grant := 0;
    if !decode_read then
      for r: 0..2 do
        if grant = 0 then
          switch (rotate + r) % 3
          case 0: if wants_engine then grant := 1; endif;
          case 1: if wants_landing then grant := 2; endif;
          case 2: if wants_write_back then grant := 3; endif;
          endswitch;
        endif;
      endfor;
    endif;

    -- lookup
    x1_done := false;
    undefine x1_set;
    undefine stored;
    match := false;
    pending := false;
    resident := false;
    victim_dirty := false;
    undefine n;
    if x1_valid then
      x1_done := !x1_stalls(fill_landing);
      i := x1_id;
      b := request[i].beat;
      k := line_of(b);
      x1_set := set_of(k);
      stored := tag_seen();
      match := line_valid[x1_set] & stored = k;
      pending := slot_pending(x1_set);
      resident := match & !pending;
      victim_dirty := line_valid[x1_set] & line_dirty[x1_set];
      if !match then
        if free_slot_exists() then n := free_slot(); endif;
      elsif pending then
        n := slot_of_set(x1_set);
      endif;
    endif;

    reuse := false;
    x0_needs_read := false;
    undefine x0_set;
    if input_count > 0 then
      x0_set := beat_set(request[input_buffer[0]].beat);
      reuse := x1_valid & x0_set = x1_set;
      x0_needs_read := !reuse;
    endif;
    do_buffer_write := buffer_valid & (!x0_needs_read | buffer_waited);
    do_x0_read := x0_needs_read & !do_buffer_write;
    x0_move := input_count > 0 & (!x0_needs_read | do_x0_read) & (!x1_valid | x1_done);
    undefine x0_tag;
    if do_x0_read then x0_tag := tag_sram[x0_set]; endif;

    m_ready := m_valid & m_entered;
    tracker_space := tracker_count < TRACKER_DEPTH;
    if command.valid & (command.kind = DATA_READ | command.kind = CHECK_READ) then
      tracker_space := tracker_count + 1 < TRACKER_DEPTH;
    endif;
    d_ready := false;
    if data_count > 0 then
      d_ready := request[data_buffer[0]].operation = WRITE_FULL | tracker_space;
    endif;
    offer := false;
    offer_write := false;
    if job_count > 0 & gap then
      switch step
      case WB0_OFFER, WB1_OFFER:
        offer := true;
        offer_write := true;
      case FILL0, FILL1:
        offer := tracker_space;
      else
      endswitch;
    endif;
    choose_check := offer & (!(m_ready | d_ready) | waited_data >= threshold);
    load := (!command.valid | accepted) & (choose_check | m_ready | d_ready);

    -- link takes the command register
    if accepted then
      switch taken.kind
      case DATA_READ:
        undefine d;
        d.check := false;
        d.id := taken.id;
        d.value := memory[request[taken.id].beat];
        push_tracker(d);
      case DATA_WRITE:
        b := request[taken.id].beat;
        assert taken.id > last_write[b] "writes to one beat out of serial order";
        last_write[b] := taken.id;
        memory[b] := taken.id;
        answer(taken.id, 0, 0);
      case CHECK_WRITE:
        check_memory[taken.line][taken.quarter] := taken.check;
      case CHECK_READ:
        assert !write_back_pending(taken.line) "fill read ahead of a write-back of its line";
        undefine d;
        d.check := true;
        d.slot := taken.slot;
        d.quarter := taken.quarter;
        d.value := check_memory[taken.line][taken.quarter];
        push_tracker(d);
      endswitch;
      undefine command;
      command.valid := false;
    endif;

    -- S1: decode and answer, or pass the old beat of a partial write to M
    if s1.valid then
      i := s1.id;
      if request[i].operation = READ then
        answer(i, s1.value, s1.check);
      else
        assert s1.check = s1.value "old beat decoded with check bytes of other data";
        assert s1.value = request[i].expect_data "old beat differs from serial order";
        assert !m_valid "M busy";
        m_valid := true;
        m_id := i;
        m_entered := false;
      endif;
      undefine s1;
      s1.valid := false;
    endif;

    -- S0 dispatch of the link read buffer head
    switch s0_kind
    case 1:
      job := s0.slot;
      assert slot[job].state = ISSUED "fill beat not expected";
      if !slot[job].written[s0.quarter] then
        slot[job].buffer[s0.quarter] := s0.value;
      endif;
      slot[job].received := slot[job].received + 1;
      if slot[job].received = 2 then
        slot[job].state := WRITING;
      endif;
    case 2:
      assert hold_count < HOLD_SLOTS "hold buffer overflow";
      hold[hold_count].valid := true;
      hold[hold_count].id := s0.id;
      hold[hold_count].value := s0.value;
      undefine hold[hold_count].check;
      hold_count := hold_count + 1;
    case 3:
      i := s0.id;
      if s0_buffered then
        if decode_q & decode_set = s0_set then
          s0_check := sram_out[s0_quarter];
        else
          s0_check := row_buffer[s0_quarter];
        endif;
      else
        s0_check := rows[s0_set][s0_quarter];
      endif;
      s1.valid := true;
      s1.id := i;
      s1.value := s0.value;
      s1.check := s0_check;
      if request[i].wait then
        hold_used := hold_used - 1;
        slot[request[i].slot].waiters := slot[request[i].slot].waiters - 1;
      endif;
    else
    endswitch;
    if s0_kind != 0 then
      undefine read_buffer;
      read_buffer_valid := false;
    endif;

    -- held beat from HS0 into S1
    if hs0_enter then
      i := hs0.id;
      s := beat_set(request[i].beat);
      q := quarter_of(request[i].beat);
      if hs0_buffered then
        if decode_q & decode_set = s then
          hs0_check := sram_out[q];
        else
          hs0_check := row_buffer[q];
        endif;
      else
        hs0_check := rows[s][q];
      endif;
      s1.valid := true;
      s1.id := i;
      s1.value := hs0.value;
      s1.check := hs0_check;
      hold_used := hold_used - 1;
      slot[request[i].slot].waiters := slot[request[i].slot].waiters - 1;
      undefine hs0;
      hs0.valid := false;
    endif;

    -- hold head read into HS0
    if hold_read then
      hs0 := hold[0];
      for e: 0..HOLD_SLOTS-2 do
        if e + 1 < hold_count then hold[e] := hold[e+1]; endif;
      endfor;
      hold_count := hold_count - 1;
      undefine hold[hold_count];
    endif;

    -- check-data SRAM, third group
    row_written := false;
    undefine write_set;
    switch grant
    case 1:
      if engine_have then
        new_row := engine_row;
        for e: 0..MERGE_ENTRIES-1 do
          if e < merge_count then
            if merge_table[e].set = engine_set then
              assert line_valid[engine_set] & effective_tag(engine_set) = merge_table[e].line
                "merge into a row that no longer holds its line";
              new_row[merge_table[e].quarter] := merge_table[e].check;
            endif;
          endif;
        endfor;
        rows[engine_set] := new_row;
        row_written := true;
        write_set := engine_set;
        keep := 0;
        for e: 0..MERGE_ENTRIES-1 do
          if e < merge_count then
            if merge_table[e].set != engine_set then
              merge_table[keep] := merge_table[e];
              keep := keep + 1;
            endif;
          endif;
        endfor;
        for e: 0..MERGE_ENTRIES-1 do
          if e >= keep then undefine merge_table[e]; endif;
        endfor;
        merge_count := keep;
        engine_have := false;
        undefine engine_set;
        undefine engine_row;
      else
        engine_have := true;
        engine_set := merge_table[0].set;
        engine_row := rows[merge_table[0].set];
      endif;
      rotate := 1;
    case 2:
      assert !merge_has(slot[landing_slot].set, 0, true) "fill lands over merges of the old line";
      rows[slot[landing_slot].set] := slot[landing_slot].buffer;
      row_written := true;
      write_set := slot[landing_slot].set;
      slot[landing_slot].state := LANDED;
      rotate := 2;
    case 3:
      job := jobs[0];
      if step = WB0_READ then
        write_back_buffer := rows[slot[job].set][0];
        step := WB0_OFFER;
      else
        write_back_buffer := rows[slot[job].set][1];
        step := WB1_OFFER;
      endif;
      rotate := 0;
    else
    endswitch;

    -- row buffer: a decode read is captured in the next cycle
    if decode_q then
      row_buffer := sram_out;
      row_buffer_set := decode_set;
      row_buffer_valid := true;
    elsif row_written & row_buffer_valid then
      if row_buffer_set = write_set then
        row_buffer_valid := false;
        undefine row_buffer;
        undefine row_buffer_set;
      endif;
    endif;
    decode_q := decode_read;
    if decode_read then
      decode_set := decode_read_set;
      sram_out := rows[decode_read_set];
    else
      undefine decode_set;
      undefine sram_out;
    endif;

    -- M enters the merged check bytes, then offers its write
    if m_valid & !m_entered & merge_count < MERGE_ENTRIES then
      b := request[m_id].beat;
      merge_table[merge_count].set := beat_set(b);
      merge_table[merge_count].line := line_of(b);
      merge_table[merge_count].quarter := quarter_of(b);
      merge_table[merge_count].check := m_id;
      merge_count := merge_count + 1;
      m_entered := true;
    endif;

    -- interleaver loads the command register
    if load then
      undefine command;
      command.valid := true;
      if choose_check then
        job := jobs[0];
        command.slot := job;
        if offer_write then
          command.kind := CHECK_WRITE;
          command.line := slot[job].victim;
          command.check := write_back_buffer;
          if step = WB0_OFFER then
            command.quarter := 0;
            step := WB1_READ;
          else
            command.quarter := 1;
            step := FILL0;
          endif;
          undefine write_back_buffer;
        else
          command.kind := CHECK_READ;
          command.line := slot[job].line;
          if step = FILL0 then
            command.quarter := 0;
            step := FILL1;
          else
            command.quarter := 1;
            for e: 0..JOB_DEPTH-2 do
              if e + 1 < job_count then jobs[e] := jobs[e+1]; endif;
            endfor;
            job_count := job_count - 1;
            undefine jobs[job_count];
            if job_count > 0 then
              if slot[jobs[0]].write_back then step := WB0_READ; else step := FILL0; endif;
            else
              undefine step;
            endif;
          endif;
        endif;
      else
        if offer & waited_data < threshold then
          waited_data := waited_data + 1;
        endif;
        if m_ready then
          command.kind := DATA_WRITE;
          command.id := m_id;
          m_valid := false;
          undefine m_id;
          m_entered := false;
          queue_valid := false;
          undefine queue_id;
        else
          i := data_buffer[0];
          command.id := i;
          if request[i].operation = WRITE_FULL then
            command.kind := DATA_WRITE;
          else
            command.kind := DATA_READ;
          endif;
          for e: 0..DATA_DEPTH-2 do
            if e + 1 < data_count then data_buffer[e] := data_buffer[e+1]; endif;
          endfor;
          data_count := data_count - 1;
          undefine data_buffer[data_count];
        endif;
      endif;
    endif;

    -- the count of data commands passing a check command clears only when the sequencer is idle
    if job_count = 0 then
      waited_data := 0;
    endif;

    -- link returns one beat into the read buffer
    if rd_valid & !read_buffer_valid then
      read_buffer := tracker[0];
      read_buffer_valid := true;
      for e: 0..TRACKER_DEPTH-2 do
        if e + 1 < tracker_count then tracker[e] := tracker[e+1]; endif;
      endfor;
      tracker_count := tracker_count - 1;
      undefine tracker[tracker_count];
    endif;

    -- X1 completes: serial order, cache state, issue
    if x1_done then
      i := x1_id;
      b := request[i].beat;
      k := line_of(b);
      s := x1_set;
      q := quarter_of(b);

      request[i].expect_data := reference[b];
      if request[i].operation != READ then
        reference[b] := i;
      endif;

      if !match then
        assert !(exists j: slot_t do slot[j].state != FREE & slot[j].line = k endexists) "line allocated twice";
        slot[n].state := ISSUED;
        slot[n].set := s;
        slot[n].line := k;
        slot[n].write_back := victim_dirty;
        if victim_dirty then
          slot[n].victim := stored;
        endif;
        slot[n].received := 0;
        slot[n].waiters := 0;
        for j: quarter_t do
          slot[n].read_mask[j] := false;
          slot[n].written[j] := false;
        endfor;
        assert job_count < JOB_DEPTH "job FIFO overflow";
        jobs[job_count] := n;
        job_count := job_count + 1;
        if job_count = 1 then
          if victim_dirty then step := WB0_READ; else step := FILL0; endif;
        endif;
        buffer_valid := true;
        buffer_waited := false;
        buffer_set := s;
        buffer_tag := k;
        line_valid[s] := true;
        line_dirty[s] := false;
      endif;

      switch request[i].operation
      case READ, WRITE_PART:
        request[i].wait := !resident;
        if !resident then
          request[i].slot := n;
          slot[n].waiters := slot[n].waiters + 1;
          slot[n].read_mask[q] := true;
          hold_used := hold_used + 1;
        endif;
        if request[i].operation = WRITE_PART then
          line_dirty[s] := true;
          queue_valid := true;
          queue_id := i;
        endif;
      case WRITE_FULL:
        request[i].wait := false;
        line_dirty[s] := true;
        if resident then
          assert merge_count < MERGE_ENTRIES "merge table overflow";
          merge_table[merge_count].set := s;
          merge_table[merge_count].line := k;
          merge_table[merge_count].quarter := q;
          merge_table[merge_count].check := i;
          merge_count := merge_count + 1;
        else
          slot[n].buffer[q] := i;
          slot[n].written[q] := true;
        endif;
      endswitch;
      push_data(i);
    endif;

    -- tag SRAM port and the stored tag of X1
    if x1_valid & !x1_done then
      known_tag := stored;
    elsif x1_done & !match then
      known_tag := k;
    elsif x1_done then
      known_tag := stored;
    endif;
    if do_buffer_write then
      tag_sram[buffer_set] := buffer_tag;
      buffer_valid := false;
      buffer_waited := false;
      undefine buffer_set;
      undefine buffer_tag;
    elsif buffer_valid & !(x1_done & !match) then
      buffer_waited := true;
    endif;
    x1_first := false;
    undefine x1_sram_tag;
    if x1_done then
      x1_valid := false;
      undefine x1_id;
    endif;
    if x0_move then
      x1_valid := true;
      x1_id := input_buffer[0];
      x1_first := true;
      x1_from_read := !reuse;
      if do_x0_read then x1_sram_tag := x0_tag; endif;
      for e: 0..INPUT_DEPTH-2 do
        if e + 1 < input_count then input_buffer[e] := input_buffer[e+1]; endif;
      endfor;
      input_count := input_count - 1;
      undefine input_buffer[input_count];
    endif;
    if !x1_valid then
      undefine known_tag;
      undefine x1_from_read;
    elsif !x1_first then
      undefine x1_from_read;
    endif;

    -- a request arrives from the crossbar
    if arrive then
      arrived := arrived + 1;
      input_buffer[input_count] := arrived;
      input_count := input_count + 1;
    endif;

    release_slots();
  end;
end;

-- start: every line written with ECC on, channel idle

ruleset t: 0..1 do
  startstate
  begin
    threshold := t;
    restart();
  end;
end;

-- properties

invariant "a line is held by one fill slot at most"
  forall i: slot_t do forall j: slot_t do
    (i != j & slot[i].state != FREE & slot[j].state != FREE) -> slot[i].line != slot[j].line
  endforall endforall;

invariant "a clean cached line equals memory"
  forall s: set_t do
    (line_valid[s] & !line_dirty[s] & !slot_busy(s) & !merge_has(s, 0, true)) ->
      (rows[s][0] = check_memory[effective_tag(s)][0] & rows[s][1] = check_memory[effective_tag(s)][1])
  endforall;

invariant "hold slots cover the held beats"
  hold_count + (hs0.valid ? 1 : 0) <= hold_used;
