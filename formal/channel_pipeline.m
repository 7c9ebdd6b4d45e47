-- one channel, cycle by cycle, ECC on
-- configuration 0 explores every batch of three requests on the map below
-- configuration 1 runs the merge-hold request sequence of doc/models.rst with every timing
-- configuration 2 explores batches of three requests on two beats that share a check row
-- configuration 3 explores batches of three requests from K0 and K1 cached dirty, so two fills with victims can overlap
-- configuration 4 explores batches of seven requests on one beat of K0 cached dirty, so full writes can fill both waiting slots behind reads
--
-- map of configuration 0: set 0 holds K0 or K2, set 1 holds K1
--   beat 0 is K0 check beat 0, beat 1 is K0 check beat 1, beat 2 is K2 check beat 0, beat 3 is K1 check beat 0
--   a model row has one quarter, the one of its beat
-- map of configuration 1: set 0 holds K0, set 1 holds K1 or K3
--   beats 0, 1 and 2 are quarters 0, 1 and 2 of K0 check beat 0, beat 3 is K1 check beat 0
-- map of configuration 2: beats 0 and 1 are quarters 0 and 1 of K0 check beat 0
-- map of configuration 3: beat 0 is K0, beat 1 is K2, beat 2 is K1, beat 3 is K3, each in check beat 0
-- map of configuration 4: beat 0 is K0 check beat 0
-- a model row stands for the two SRAM rows of one check beat of a set

const
  CONFIGURATION: 0;

  REQUESTS: (CONFIGURATION = 1 ? 6 : (CONFIGURATION = 4 ? 7 : 3));
  BEATS: (CONFIGURATION = 2 ? 2 : (CONFIGURATION = 4 ? 1 : 4));
  LINES: 4;
  SETS: 2;
  CHECK_BEATS: 2;
  QUARTERS: (CONFIGURATION = 1 ? 3 : (CONFIGURATION = 2 ? 2 : 1));
  SLOTS: 2;
  HOLD_SLOTS: (CONFIGURATION = 1 ? 3 : (CONFIGURATION = 0 ? 1 : 2));
  MERGE_ENTRIES: (CONFIGURATION = 1 ? 1 : 2);
  WAITING_SLOTS: 2;
  QUEUE_DEPTH: (CONFIGURATION = 1 ? 2 : 1);
  DATA_DEPTH: 2;
  INPUT_DEPTH: 2;
  TRACKER_DEPTH: (CONFIGURATION = 1 | CONFIGURATION = 3 ? 3 : 5);
  READ_BUFFER_DEPTH: 2;
  JOB_DEPTH: 2;

  -- the gap is a free choice in every cycle, so THRESHOLD 0 already allows every load that 1 allows
  THRESHOLD: 0;

  -- design switches, set to the design as built
  TAG_BYPASS: true;
  STALL_READ_IN_FLIGHT: true;
  HOLD_QUARTERS_BEHIND_READS: true;
  KEEP_HELD_QUARTERS: true;
  HOLD_ONLY_CACHED_LINES: true;
  BYPASS_MERGE_ENTRIES: true;
  SWAP_BEHIND_READS: true;
  CLEAN_JOIN: true;
  MARK_READ_QUARTERS: true;
  RELEASE_WAITING_BYTES: true;
  STALL_ON_RELEASE: true;
  JOIN_NEWEST_SLOT: true;
  AGE_WAITING_SLOTS: true;
  BYPASS_PENDING_QUARTERS: true;
  HIDE_WAITING_BYTES: true;
  WRITE_PENDING_QUARTERS: true;
  KEEP_PENDING_QUARTERS: true;
  START_ROW_ONCE: true;
  STALL_SET_BUSY: true;
  STALL_HOLD_FULL: true;
  STALL_MISS_ON_UNISSUED_READ: true;
  WRITE_BLOCKED_WHILE_LOADING: true;
  HOLD_MERGES_UNTIL_SAVED: true;
  KEEP_WRITTEN_QUARTERS: true;
  RESERVE_CHECK_READS: true;

type
  id_t: 1..REQUESTS;
  id0_t: 0..REQUESTS;
  beat_t: 0..BEATS-1;
  line_t: 0..LINES-1;
  set_t: 0..SETS-1;
  cb_t: 0..CHECK_BEATS-1;
  quarter_t: 0..QUARTERS-1;
  value_t: 0..REQUESTS;
  slot_t: 0..SLOTS-1;
  merge_index_t: 0..MERGE_ENTRIES-1;
  waiting_index_t: 0..WAITING_SLOTS-1;
  engine_slot_t: 0..1;
  operation_t: enum { READ, WRITE_FULL, WRITE_PART };
  sequencer_t: enum { SEQ_IDLE, SEQ_FILL, SEQ_WRITE };
  engine_t: enum { ENGINE_IDLE, ENGINE_READ, ENGINE_HAVE };
  command_t: enum { DATA_READ, DATA_WRITE, CHECK_READ, CHECK_WRITE };
  row_t: array [quarter_t] of value_t;
  mask_t: array [quarter_t] of boolean;

  request_t: record
    operation: operation_t;
    beat: beat_t;
    wait: boolean;
    slot: slot_t;
    expect_data: value_t;
    responded: boolean;
    swap: boolean;
    swap_slot: waiting_index_t;
  end;

  slot_record_t: record
    busy: boolean;
    set: set_t;
    line: line_t;
    victim: line_t;
    victim_dirty: boolean;
    issued: array [cb_t] of boolean;
    landed: array [cb_t] of boolean;
    saved: boolean;
    finished: boolean;
    waiters: 0..REQUESTS;
    written: array [cb_t] of mask_t;
    read: array [cb_t] of mask_t;
  end;

  -- slot update one cycle after X1 or S1 entry
  late_t: record
    valid: boolean;
    slot: slot_t;
    cb: cb_t;
    quarter: quarter_t;
  end;

  -- written mark of a merged write, applied to the busy slot of its set one cycle late
  mark_t: record
    valid: boolean;
    set: set_t;
    cb: cb_t;
    quarter: quarter_t;
  end;

  -- read tracker and link read buffer entry
  descriptor_t: record
    check: boolean;
    write: boolean;
    id: id_t;
    slot: slot_t;
    cb: cb_t;
    data: value_t;
    fill: row_t;
  end;

  held_t: record
    valid: boolean;
    id: id_t;
    data: value_t;
  end;

  s1_t: record
    valid: boolean;
    write: boolean;
    id: id_t;
    data: value_t;
    bypass: boolean;
    bypass_check: value_t;
  end;

  merge_entry_t: record
    valid: boolean;
    set: set_t;
    cb: cb_t;
    quarter: quarter_t;
    line: line_t;
    check: value_t;
    held: boolean;
    holder: id0_t;
    read: boolean;
    pending: boolean;
  end;

  -- check bytes of a full write that reads in flight must not see yet
  waiting_t: record
    valid: boolean;
    entry: merge_index_t;
    check: value_t;
    older: array [waiting_index_t] of boolean;
  end;

  command_record_t: record
    valid: boolean;
    kind: command_t;
    id: id_t;
    slot: slot_t;
    cb: cb_t;
    line: line_t;
    fill: row_t;
  end;

var
  request: array [id_t] of request_t;
  sent: id0_t;
  arrived: id0_t;
  answered: id0_t;

  -- link side
  memory: array [beat_t] of value_t;
  check_memory: array [line_t] of array [cb_t] of row_t;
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

  -- fill slots and sequencer
  slot: array [slot_t] of slot_record_t;
  add_late: late_t;
  written_late: late_t;
  remove_late: late_t;
  merged_late: mark_t;
  jobs: array [0..JOB_DEPTH-1] of slot_t;
  job_count: 0..JOB_DEPTH;
  seq_state: sequencer_t;
  seq_beat: cb_t;
  seq_slot: slot_t;

  -- check-data SRAM and its clients
  rows: array [set_t] of array [cb_t] of row_t;
  sram_out: row_t;
  decode_q: boolean;
  decode_set: set_t;
  decode_cb: cb_t;
  row_buffer_valid: boolean;
  row_buffer_set: set_t;
  row_buffer_cb: cb_t;
  row_buffer: row_t;
  merge_table: array [merge_index_t] of merge_entry_t;
  waiting: array [waiting_index_t] of waiting_t;
  engine_state: array [engine_slot_t] of engine_t;
  engine_set: array [engine_slot_t] of set_t;
  engine_cb: array [engine_slot_t] of cb_t;
  engine_data: array [engine_slot_t] of row_t;
  engine_head: engine_slot_t;
  pick_index: merge_index_t;
  pick_set: set_t;
  pick_cb: cb_t;
  pick_full: boolean;
  land_valid: boolean;
  land_slot: slot_t;
  land_cb: cb_t;
  land_data: row_t;
  land_have: boolean;
  land_wait_valid: boolean;
  land_wait_slot: slot_t;
  land_wait_cb: cb_t;
  land_wait_data: row_t;
  save_active: boolean;
  save_step: cb_t;
  save_capture: boolean;
  save_part: cb_t;
  save_set: set_t;
  save_ready: boolean;
  save_buffer: array [cb_t] of row_t;

  -- issue
  queue: array [0..QUEUE_DEPTH-1] of id0_t;
  order: array [0..QUEUE_DEPTH-1] of id_t;
  order_count: 0..QUEUE_DEPTH;
  data_buffer: array [0..DATA_DEPTH-1] of id_t;
  data_count: 0..DATA_DEPTH;
  command: command_record_t;
  waited_data: 0..1;

  -- return
  tracker: array [0..TRACKER_DEPTH-1] of descriptor_t;
  tracker_count: 0..TRACKER_DEPTH;
  read_buffer: array [0..READ_BUFFER_DEPTH-1] of descriptor_t;
  read_count: 0..READ_BUFFER_DEPTH;
  rd_slot: boolean;
  rd_check_hold: boolean;
  hold: array [0..HOLD_SLOTS-1] of held_t;
  hold_count: 0..HOLD_SLOTS;
  hold_used: 0..HOLD_SLOTS;
  hold_turn: boolean;
  hs0: held_t;
  s1: s1_t;
  m_valid: boolean;
  m_id: id_t;

-- address map

function line_of(b: beat_t): line_t;
begin
  if CONFIGURATION = 1 then
    if b = 3 then return 1; else return 0; endif;
  endif;
  if CONFIGURATION = 2 | CONFIGURATION = 4 then return 0; endif;
  if CONFIGURATION = 3 then
    switch b
    case 0: return 0;
    case 1: return 2;
    case 2: return 1;
    else return 3;
    endswitch;
  endif;
  switch b
  case 0, 1: return 0;
  case 2: return 2;
  else return 1;
  endswitch;
end;

function cb_of(b: beat_t): cb_t;
begin
  if CONFIGURATION = 0 & b = 1 then return 1; endif;
  return 0;
end;

function quarter_of(b: beat_t): quarter_t;
begin
  if CONFIGURATION = 1 & b < 3 then return b; endif;
  if CONFIGURATION = 2 then return b; endif;
  return 0;
end;

function set_of(k: line_t): set_t;
begin
  return k % 2;
end;

function beat_set(b: beat_t): set_t;
begin
  return set_of(line_of(b));
end;

-- beat of a line quarter, or BEATS when no beat maps there
function beat_at(k: line_t; c: cb_t; q: quarter_t): 0..BEATS;
begin
  for b: beat_t do
    if line_of(b) = k & cb_of(b) = c & quarter_of(b) = q then return b; endif;
  endfor;
  return BEATS;
end;

-- the merge-hold sequence
function scenario_operation(n: id_t): operation_t;
begin
  switch n
  case 1, 3: return WRITE_PART;
  case 2: return WRITE_FULL;
  else return READ;
  endswitch;
end;

function scenario_beat(n: id_t): beat_t;
begin
  switch n
  case 1: return 0;
  case 2: return 3;
  case 3: return 1;
  else return 2;
  endswitch;
end;

-- tables

function slot_match(s: set_t): boolean;
begin
  for j: slot_t do
    if slot[j].busy & slot[j].set = s then return true; endif;
  endfor;
  return false;
end;

function slot_of_set(s: set_t): slot_t;
begin
  for j: slot_t do
    if slot[j].busy & slot[j].set = s then return j; endif;
  endfor;
  error "no slot for the set";
end;

function free_slot_exists(): boolean;
begin
  for j: slot_t do
    if !slot[j].busy then return true; endif;
  endfor;
  return false;
end;

function free_slot(): slot_t;
begin
  for j: slot_t do
    if !slot[j].busy then return j; endif;
  endfor;
  error "no free slot";
end;

function any_unsaved(): boolean;
begin
  for j: slot_t do
    if slot[j].busy & !slot[j].saved then return true; endif;
  endfor;
  return false;
end;

function unissued_check_reads(): 0..2*SLOTS;
var n: 0..2*SLOTS;
begin
  n := 0;
  for j: slot_t do
    if slot[j].busy then
      for c: cb_t do
        if !slot[j].issued[c] then n := n + 1; endif;
      endfor;
    endif;
  endfor;
  return n;
end;

function merge_free(): 0..MERGE_ENTRIES;
var n: 0..MERGE_ENTRIES;
begin
  n := 0;
  for e: merge_index_t do
    if !merge_table[e].valid then n := n + 1; endif;
  endfor;
  return n;
end;

function merge_hit(s: set_t; c: cb_t; q: quarter_t): boolean;
begin
  for e: merge_index_t do
    if merge_table[e].valid & merge_table[e].set = s & merge_table[e].cb = c & merge_table[e].quarter = q then
      return true;
    endif;
  endfor;
  return false;
end;

function merge_set_used(s: set_t): boolean;
begin
  for e: merge_index_t do
    if merge_table[e].valid & merge_table[e].set = s then return true; endif;
  endfor;
  return false;
end;

-- a read at S0 and the engine see every quarter that is not held
function merge_visible(e: merge_index_t): boolean;
begin
  return merge_table[e].valid & !merge_table[e].held;
end;

-- only a quarter with nothing waiting makes a row start and leaves at the write-back
function merge_open(e: merge_index_t): boolean;
begin
  return merge_visible(e) & !merge_table[e].pending;
end;

function waiting_free_exists(): boolean;
begin
  return exists k: waiting_index_t do !waiting[k].valid endexists;
end;

function waiting_free(): waiting_index_t;
begin
  for k: waiting_index_t do
    if !waiting[k].valid then return k; endif;
  endfor;
  error "no free waiting slot";
end;

function waiting_match(k: waiting_index_t; e: merge_index_t): boolean;
begin
  return waiting[k].valid & waiting[k].entry = e;
end;

-- a later write with no read in between replaces the newest waiting bytes of its quarter
function waiting_newest(e: merge_index_t): waiting_index_t;
begin
  for k: waiting_index_t do
    if waiting_match(k, e) then
      if !AGE_WAITING_SLOTS then return k; endif;
      if forall j: waiting_index_t do (j != k & waiting_match(j, e)) -> waiting[k].older[j] endforall then
        return k;
      endif;
    endif;
  endfor;
  error "pending quarter without waiting bytes";
end;

function waiting_oldest(e: merge_index_t): waiting_index_t;
begin
  for k: waiting_index_t do
    if waiting_match(k, e) then
      if !(exists j: waiting_index_t do waiting_match(j, e) & waiting[k].older[j] endexists) then
        return k;
      endif;
    endif;
  endfor;
  error "pending quarter without waiting bytes";
end;

-- a row in either engine row is not started again
function engine_has(s: set_t; c: cb_t): boolean;
begin
  for j: engine_slot_t do
    if engine_state[j] != ENGINE_IDLE then
      if engine_set[j] = s & engine_cb[j] = c then return true; endif;
    endif;
  endfor;
  return false;
end;

function merge_startable(e: merge_index_t): boolean;
begin
  if !merge_open(e) then return false; endif;
  return !(START_ROW_ONCE & engine_has(merge_table[e].set, merge_table[e].cb));
end;

function engine_tail(): engine_slot_t;
begin
  if engine_state[engine_head] = ENGINE_IDLE then return engine_head; endif;
  return 1 - engine_head;
end;

function merge_pick(): merge_index_t;
begin
  for e: merge_index_t do
    if merge_startable(e) then return e; endif;
  endfor;
  return 0;
end;

function merge_hit_index(s: set_t; c: cb_t; q: quarter_t): merge_index_t;
begin
  for e: merge_index_t do
    if merge_table[e].valid & merge_table[e].set = s & merge_table[e].cb = c & merge_table[e].quarter = q then
      return e;
    endif;
  endfor;
  return 0;
end;

function merge_covers(s: set_t; c: cb_t): boolean;
var covered: mask_t;
begin
  for q: quarter_t do covered[q] := false; endfor;
  for e: merge_index_t do
    if merge_open(e) & merge_table[e].set = s & merge_table[e].cb = c then
      covered[merge_table[e].quarter] := true;
    endif;
  endfor;
  return forall q: quarter_t do covered[q] endforall;
end;

function queue_free(): boolean;
begin
  return exists e: 0..QUEUE_DEPTH-1 do queue[e] = 0 endexists;
end;

function queue_hit(b: beat_t): boolean;
begin
  return exists e: 0..QUEUE_DEPTH-1 do queue[e] != 0 & request[queue[e]].beat = b endexists;
end;

function queue_set_used(s: set_t): boolean;
begin
  return exists e: 0..QUEUE_DEPTH-1 do queue[e] != 0 & beat_set(request[queue[e]].beat) = s endexists;
end;

function read_of(i: id_t): boolean;
begin
  return request[i].operation != WRITE_FULL;
end;

function same_quarter(i: id_t; b: beat_t): boolean;
var c: beat_t;
begin
  c := request[i].beat;
  return beat_set(c) = beat_set(b) & cb_of(c) = cb_of(b) & quarter_of(c) = quarter_of(b);
end;

-- case A: a read of this row and quarter has not reached S1
function read_in_pipeline(b: beat_t): boolean;
begin
  for e: 0..DATA_DEPTH-1 do
    if e < data_count then
      if read_of(data_buffer[e]) & same_quarter(data_buffer[e], b) then return true; endif;
    endif;
  endfor;
  if command.valid & command.kind = DATA_READ then
    if same_quarter(command.id, b) then return true; endif;
  endif;
  for e: 0..TRACKER_DEPTH-1 do
    if e < tracker_count then
      if !tracker[e].check & !tracker[e].write & same_quarter(tracker[e].id, b) then return true; endif;
    endif;
  endfor;
  for e: 0..READ_BUFFER_DEPTH-1 do
    if e < read_count then
      if !read_buffer[e].check & !read_buffer[e].write & same_quarter(read_buffer[e].id, b) then return true; endif;
    endif;
  endfor;
  return false;
end;

function read_in_mask(b: beat_t): boolean;
var s: set_t;
begin
  s := beat_set(b);
  for j: slot_t do
    if slot[j].busy & slot[j].set = s & slot[j].read[cb_of(b)][quarter_of(b)] then return true; endif;
  endfor;
  return false;
end;

-- case 1: a read of the set in the data command buffer
function set_read_in_buffer(s: set_t): boolean;
begin
  for e: 0..DATA_DEPTH-1 do
    if e < data_count then
      if read_of(data_buffer[e]) & beat_set(request[data_buffer[e]].beat) = s then return true; endif;
    endif;
  endfor;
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

function effective_tag(s: set_t): line_t;
begin
  if buffer_valid & buffer_set = s then return buffer_tag; endif;
  return tag_sram[s];
end;

function write_back_pending(k: line_t): boolean;
begin
  for e: 0..JOB_DEPTH-1 do
    if e < job_count then
      if slot[jobs[e]].victim_dirty & slot[jobs[e]].victim = k then return true; endif;
    endif;
  endfor;
  if seq_state != SEQ_IDLE then
    if slot[seq_slot].victim_dirty & slot[seq_slot].victim = k then return true; endif;
  endif;
  return command.valid & command.kind = CHECK_WRITE & command.line = k;
end;

function head_write(): boolean;
begin
  return tracker_count > 0 & tracker[0].write;
end;

function hs0_slot(): slot_t;
begin
  return request[hs0.id].slot;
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

procedure push_tracker(d: descriptor_t);
begin
  assert tracker_count < TRACKER_DEPTH "read tracker overflow";
  tracker[tracker_count] := d;
  tracker_count := tracker_count + 1;
end;

procedure clear_late(var l: late_t);
begin
  undefine l;
  l.valid := false;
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
    for c: cb_t do
      for q: quarter_t do check_memory[k][c][q] := 0; endfor;
    endfor;
  endfor;
  undefine input_buffer;
  input_count := 0;
  x1_valid := false;
  undefine x1_id;
  x1_first := false;
  undefine x1_from_read;
  undefine x1_sram_tag;
  undefine known_tag;
  for s: set_t do
    tag_sram[s] := s;
    line_valid[s] := false;
    line_dirty[s] := false;
  endfor;
  for s: set_t do
    for c: cb_t do
      for q: quarter_t do rows[s][c][q] := 0; endfor;
    endfor;
  endfor;
  -- the sequence starts with K3 cached dirty in set 1, equal to memory
  if CONFIGURATION = 1 then
    tag_sram[1] := 3;
    line_valid[1] := true;
    line_dirty[1] := true;
  endif;
  -- K0 and K1 start cached dirty, equal to memory
  if CONFIGURATION = 3 then
    for s: set_t do
      line_valid[s] := true;
      line_dirty[s] := true;
    endfor;
  endif;
  if CONFIGURATION = 4 then
    line_valid[0] := true;
    line_dirty[0] := true;
  endif;
  buffer_valid := false;
  buffer_waited := false;
  undefine buffer_set;
  undefine buffer_tag;
  for j: slot_t do
    undefine slot[j];
    slot[j].busy := false;
  endfor;
  clear_late(add_late);
  clear_late(written_late);
  clear_late(remove_late);
  undefine merged_late;
  merged_late.valid := false;
  undefine jobs;
  job_count := 0;
  seq_state := SEQ_IDLE;
  undefine seq_beat;
  undefine seq_slot;
  undefine sram_out;
  decode_q := false;
  undefine decode_set;
  undefine decode_cb;
  row_buffer_valid := false;
  undefine row_buffer_set;
  undefine row_buffer_cb;
  undefine row_buffer;
  for e: merge_index_t do
    undefine merge_table[e];
    merge_table[e].valid := false;
  endfor;
  for k: waiting_index_t do
    undefine waiting[k];
    waiting[k].valid := false;
  endfor;
  for j: engine_slot_t do
    engine_state[j] := ENGINE_IDLE;
  endfor;
  undefine engine_set;
  undefine engine_cb;
  undefine engine_data;
  engine_head := 0;
  pick_index := 0;
  undefine pick_set;
  undefine pick_cb;
  pick_full := false;
  land_valid := false;
  undefine land_slot;
  undefine land_cb;
  undefine land_data;
  land_have := false;
  land_wait_valid := false;
  undefine land_wait_slot;
  undefine land_wait_cb;
  undefine land_wait_data;
  save_active := false;
  undefine save_step;
  save_capture := false;
  undefine save_part;
  undefine save_set;
  save_ready := false;
  undefine save_buffer;
  for e: 0..QUEUE_DEPTH-1 do queue[e] := 0; endfor;
  undefine order;
  order_count := 0;
  undefine data_buffer;
  data_count := 0;
  undefine command;
  command.valid := false;
  waited_data := 0;
  undefine tracker;
  tracker_count := 0;
  undefine read_buffer;
  read_count := 0;
  rd_slot := true;
  rd_check_hold := false;
  undefine hold;
  hold_count := 0;
  hold_used := 0;
  hold_turn := false;
  undefine hs0;
  hs0.valid := false;
  undefine s1;
  s1.valid := false;
  m_valid := false;
  undefine m_id;
end;

function drained(): boolean;
begin
  return sent = REQUESTS & answered = REQUESTS &
    !x1_valid & input_count = 0 & data_count = 0 & !command.valid & tracker_count = 0 &
    read_count = 0 & hold_used = 0 & !hs0.valid & !s1.valid & !m_valid & !hold_turn &
    (forall e: 0..QUEUE_DEPTH-1 do queue[e] = 0 endforall) & order_count = 0 &
    (forall e: merge_index_t do !merge_table[e].valid endforall) &
    (forall k: waiting_index_t do !waiting[k].valid endforall) &
    (forall j: engine_slot_t do engine_state[j] = ENGINE_IDLE endforall) & !land_valid & !land_have & !land_wait_valid & !save_active & !save_capture & !save_ready &
    job_count = 0 & seq_state = SEQ_IDLE &
    !add_late.valid & !written_late.valid & !remove_late.valid & !merged_late.valid &
    (forall j: slot_t do !slot[j].busy endforall);
end;

-- requests, in the serial order of the channel's arbiter

ruleset o: operation_t; b: beat_t do
  rule "send"
    sent < REQUESTS &
    (CONFIGURATION != 1 | (o = scenario_operation(sent + 1) & b = scenario_beat(sent + 1)))
  ==>
  begin
    sent := sent + 1;
    request[sent].operation := o;
    request[sent].beat := b;
    request[sent].responded := false;
    request[sent].swap := false;
  end;
end;

-- the batch is answered, so check the stored state and start again from an idle channel
rule "drained"
  drained()
==>
var k: line_t; s: set_t; c: cb_t; q: quarter_t;
begin
  for b: beat_t do
    k := line_of(b);
    s := set_of(k);
    c := cb_of(b);
    q := quarter_of(b);
    if line_valid[s] & effective_tag(s) = k then
      assert rows[s][c][q] = memory[b] "cached check bytes differ from memory at rest";
    else
      assert check_memory[k][c][q] = memory[b] "check memory differs from memory at rest";
    endif;
  endfor;
  restart();
end;

-- one clock cycle; the link and the router choose their handshakes

ruleset arrive: boolean; ready: boolean; rd_valid: boolean; gap: boolean do
  rule "cycle"
    sent = REQUESTS & !drained() &
    (arrive -> (arrived < REQUESTS & input_count < INPUT_DEPTH)) &
    (rd_valid -> (tracker_count > 0 & rd_slot & !head_write() & !rd_check_hold)) &
    (ready -> command.valid)
  ==>
  var
    accepted: boolean;
    taken: command_record_t;
    d: descriptor_t;
    s0_valid: boolean;
    s0: descriptor_t;
    s0_fill: boolean;
    s0_write: boolean;
    s0_wait_match: boolean;
    land_take: boolean;
    land_queue: boolean;
    land_was: boolean;
    write_leave: boolean;
    head_was_write: boolean;
    check_ahead: boolean;
    tracked: boolean;
    merged_ok: boolean;
    merge_ready: boolean;
    s0_wait: boolean;
    s0_slot: slot_t;
    s0_set: set_t;
    s0_cb: cb_t;
    s0_quarter: quarter_t;
    s0_bypass: boolean;
    s0_land_match: boolean;
    s0_ready: boolean;
    s0_land: boolean;
    s0_advance: boolean;
    s0_hold_write: boolean;
    s0_pop: boolean;
    s1_accept: boolean;
    s1_leave: boolean;
    hs0_advance: boolean;
    hold_read: boolean;
    turn_next: boolean;
    waiter_leave: boolean;
    leave_slot: slot_t;
    decode_read: boolean;
    read_set: set_t;
    read_cb: cb_t;
    buffered: boolean;
    unsaved: boolean;
    pick_ok: boolean;
    tail: engine_slot_t;
    room: boolean;
    merge_read_request: boolean;
    merge_write_request: boolean;
    land_written: mask_t;
    land_none: boolean;
    land_all: boolean;
    land_set: set_t;
    land_blocked: boolean;
    land_request: boolean;
    land_write_back: boolean;
    land_step: boolean;
    grant: 0..3;
    row_written: boolean;
    written_set: set_t;
    written_cb: cb_t;
    next_out_valid: boolean;
    next_out: row_t;
    new_row: row_t;
    x1_done: boolean;
    full: boolean;
    partial: boolean;
    match: boolean;
    busy_miss: boolean;
    missing: boolean;
    resident: boolean;
    allocate_ok: boolean;
    merge_ok: boolean;
    x1_hit: boolean;
    x1_entry: merge_index_t;
    x1_clean: boolean;
    x1_swap_free: boolean;
    x1_swap: boolean;
    x1_pending: boolean;
    x1_waiting_slot: waiting_index_t;
    x1_newest: waiting_index_t;
    x1_join: boolean;
    release_head: boolean;
    swap_release: boolean;
    release_slot: waiting_index_t;
    release_entry: merge_index_t;
    release_check: value_t;
    release_last: boolean;
    x1_reads: boolean;
    x1_hold: boolean;
    write_held: boolean;
    s0_merge_bypass: boolean;
    s0_merge_check: value_t;
    line_ok: boolean;
    n: slot_t;
    wait_slot: slot_t;
    victim_dirty: boolean;
    stored: line_t;
    job_direct: boolean;
    job_valid: boolean;
    job_slot: slot_t;
    take_job: boolean;
    tracker_space: boolean;
    data_space: boolean;
    head: id_t;
    head_blocked: boolean;
    buffer_ok: boolean;
    data_ok: boolean;
    offer_valid: boolean;
    offer_write: boolean;
    check_ok: boolean;
    choose_check: boolean;
    load: boolean;
    x0_set: set_t;
    reuse: boolean;
    x0_needs_read: boolean;
    do_buffer_write: boolean;
    do_x0_read: boolean;
    x0_move: boolean;
    x0_tag: line_t;
    check: value_t;
    i: id_t;
    b: beat_t;
    k: line_t;
    s: set_t;
    c: cb_t;
    q: quarter_t;
    x1_set: set_t;
    free_index: merge_index_t;
    release: boolean;
    placed: boolean;
    releasing: array [slot_t] of boolean;
  begin
    -- decisions from the registers at the start of the cycle
    accepted := ready & command.valid;
    head_was_write := head_write();
    undefine taken;
    if accepted then taken := command; endif;

    -- release: both beats landed, job finished, no waiter and none on its way
    for j: slot_t do
      releasing[j] := slot[j].busy & slot[j].landed[0] & slot[j].landed[1] & slot[j].finished &
        slot[j].waiters = 0 & !(add_late.valid & add_late.slot = j);
    endfor;

    -- S1 and M
    s1_leave := s1.valid;
    s1_accept := !s1.valid | s1_leave;
    merge_ready := order_count > 0 & merge_free() > 0;

    -- S0 on the head of the link read buffer
    s0_valid := read_count > 0;
    undefine s0;
    s0_fill := false;
    s0_write := false;
    s0_wait := false;
    s0_bypass := false;
    s0_land_match := false;
    s0_wait_match := false;
    s0_ready := false;
    undefine s0_slot;
    undefine s0_set;
    undefine s0_cb;
    undefine s0_quarter;
    if s0_valid then
      s0 := read_buffer[0];
      s0_fill := s0.check;
      s0_write := s0.write;
      if s0_write then
        s0_ready := true;
      elsif !s0_fill then
        b := request[s0.id].beat;
        s0_set := beat_set(b);
        s0_cb := cb_of(b);
        s0_quarter := quarter_of(b);
        s0_wait := request[s0.id].wait;
        if s0_wait then
          s0_slot := request[s0.id].slot;
          s0_bypass := !slot[s0_slot].landed[s0_cb] & !slot[s0_slot].written[s0_cb][s0_quarter];
          if land_valid then
            s0_land_match := land_slot = s0_slot & land_cb = s0_cb;
          endif;
          if land_wait_valid then
            s0_wait_match := land_wait_slot = s0_slot & land_wait_cb = s0_cb;
          endif;
        endif;
        s0_ready := !s0_bypass | s0_land_match | s0_wait_match;
      endif;
    endif;
    s0_merge_bypass := false;
    undefine s0_merge_check;
    if HOLD_QUARTERS_BEHIND_READS & BYPASS_MERGE_ENTRIES & s0_valid & !s0_fill & !s0_write then
      for e: merge_index_t do
        if merge_visible(e) & merge_table[e].set = s0_set & merge_table[e].cb = s0_cb & merge_table[e].quarter = s0_quarter &
           (BYPASS_PENDING_QUARTERS | !merge_table[e].pending) then
          s0_merge_bypass := true;
          if merge_table[e].pending & !HIDE_WAITING_BYTES then
            s0_merge_check := waiting[waiting_oldest(e)].check;
          else
            s0_merge_check := merge_table[e].check;
          endif;
        endif;
      endfor;
    endif;

    -- hold buffer, its turn and HS0
    hs0_advance := hs0.valid & s1_accept;
    hold_read := hold_turn & (!hs0.valid | hs0_advance);
    turn_next := false;
    if hold_count > 0 & !hold_turn then
      turn_next := slot[request[hold[0].id].slot].landed[cb_of(request[hold[0].id].beat)];
    endif;

    s0_land := s0_valid & s0_fill & !land_wait_valid;

    -- a check beat is taken from the link only when the one before it goes straight into L
    check_ahead := land_wait_valid;
    if rd_valid then
      if tracker[0].check & (land_valid | s0_land) then check_ahead := true; endif;
    endif;
    for e: 0..READ_BUFFER_DEPTH-1 do
      if e < read_count then
        if read_buffer[e].check & !(e = 0 & s0_land & !land_valid) then check_ahead := true; endif;
      endif;
    endfor;
    land_was := land_valid;
    land_take := !land_valid & (land_wait_valid | s0_land);
    land_queue := s0_land & land_valid;
    s0_advance := s0_valid & !s0_fill & s0_ready & s1_accept & !hs0.valid;
    s0_hold_write := s0_valid & !s0_fill & !s0_ready & !hold_read;
    s0_pop := s0_land | s0_advance | s0_hold_write;

    -- a write whose check bytes wait in a slot releases them as it leaves S0
    release_head := s0_valid & s0_write;
    if release_head then release_head := request[s0.id].swap; endif;
    swap_release := s0_advance & release_head;
    undefine release_slot;
    undefine release_entry;
    undefine release_check;
    release_last := false;
    if swap_release then
      release_slot := request[s0.id].swap_slot;
      release_entry := waiting[release_slot].entry;
      release_check := waiting[release_slot].check;
      release_last := !(exists k: waiting_index_t do k != release_slot & waiting_match(k, release_entry) endexists);
    endif;

    waiter_leave := hs0_advance | (s0_advance & s0_wait);
    undefine leave_slot;
    if hs0_advance then
      leave_slot := hs0_slot();
    elsif s0_advance & s0_wait then
      leave_slot := s0_slot;
    endif;

    -- decode read, unless the row buffer or the row being loaded has the row
    decode_read := false;
    undefine read_set;
    undefine read_cb;
    if hs0_advance then
      read_set := beat_set(request[hs0.id].beat);
      read_cb := cb_of(request[hs0.id].beat);
      decode_read := true;
    elsif s0_advance & !s0_write & !s0_bypass then
      read_set := s0_set;
      read_cb := s0_cb;
      decode_read := true;
    endif;
    if decode_read then
      if decode_q then
        buffered := decode_set = read_set & decode_cb = read_cb;
      else
        buffered := row_buffer_valid & row_buffer_set = read_set & row_buffer_cb = read_cb;
      endif;
      if buffered then decode_read := false; endif;
    endif;

    -- merge engine requests
    unsaved := HOLD_MERGES_UNTIL_SAVED & any_unsaved();
    tail := engine_tail();
    room := engine_state[tail] = ENGINE_IDLE;
    pick_ok := false;
    if room & merge_startable(pick_index) & !unsaved & pick_full then
      pick_ok := pick_set = merge_table[pick_index].set & pick_cb = merge_table[pick_index].cb;
    endif;
    merge_read_request := room & (exists e: merge_index_t do merge_startable(e) endexists) & !unsaved & !pick_ok;
    merge_write_request := engine_state[engine_head] = ENGINE_HAVE;
    if WRITE_BLOCKED_WHILE_LOADING & merge_write_request & decode_q then
      if decode_set = engine_set[engine_head] & decode_cb = engine_cb[engine_head] then merge_write_request := false; endif;
    endif;

    -- landing writer
    undefine land_written;
    undefine land_set;
    land_none := false;
    land_all := false;
    land_blocked := false;
    if land_valid then
      land_set := slot[land_slot].set;
      for x: quarter_t do
        land_written[x] := KEEP_WRITTEN_QUARTERS & slot[land_slot].written[land_cb][x];
      endfor;
      land_none := forall x: quarter_t do !land_written[x] endforall;
      land_all := forall x: quarter_t do land_written[x] endforall;
      land_blocked := !slot[land_slot].saved;
      if engine_has(land_set, land_cb) then land_blocked := true; endif;
      if WRITE_BLOCKED_WHILE_LOADING & land_none & decode_q then
        if decode_set = land_set & decode_cb = land_cb then land_blocked := true; endif;
      endif;
    endif;
    land_request := land_valid & !land_have & !land_all & !land_blocked;
    land_write_back := land_have & !decode_read;

    -- port: decode, landing write-back, save, landing, merge
    grant := 0;
    if !decode_read & !land_have then
      if save_active then
        grant := 1;
      elsif land_request then
        grant := 2;
      elsif merge_read_request | merge_write_request then
        grant := 3;
      endif;
    endif;
    land_step := land_write_back | (land_valid & !land_have & land_all) | (grant = 2 & land_none);

    -- X1 lookup and stalls
    x1_done := false;
    full := false;
    partial := false;
    match := false;
    busy_miss := false;
    missing := false;
    resident := false;
    victim_dirty := false;
    x1_hit := false;
    x1_clean := false;
    x1_swap_free := false;
    x1_swap := false;
    x1_pending := false;
    write_held := false;
    undefine x1_entry;
    undefine x1_waiting_slot;
    undefine x1_newest;
    undefine x1_set;
    undefine stored;
    undefine n;
    undefine wait_slot;
    if x1_valid then
      i := x1_id;
      b := request[i].beat;
      k := line_of(b);
      x1_set := set_of(k);
      full := request[i].operation = WRITE_FULL;
      partial := request[i].operation = WRITE_PART;
      stored := tag_seen();
      match := slot_match(x1_set);
      if match then
        n := slot_of_set(x1_set);
        resident := slot[n].line = k & slot[n].landed[0] & slot[n].landed[1];
        busy_miss := slot[n].line != k;
        wait_slot := n;
      else
        resident := line_valid[x1_set] & stored = k;
        missing := !resident;
        if free_slot_exists() then wait_slot := free_slot(); endif;
      endif;
      victim_dirty := line_valid[x1_set] & line_dirty[x1_set];

      allocate_ok := free_slot_exists() & !buffer_valid;
      if STALL_SET_BUSY & (queue_set_used(x1_set) | merge_set_used(x1_set)) then allocate_ok := false; endif;
      if STALL_MISS_ON_UNISSUED_READ & set_read_in_buffer(x1_set) then allocate_ok := false; endif;
      if order_count > 0 then merge_ok := merge_free() >= 2; else merge_ok := merge_free() >= 1; endif;
      x1_hit := merge_hit(x1_set, cb_of(b), quarter_of(b));
      x1_reads := read_in_pipeline(b);
      if x1_hit then
        x1_entry := merge_hit_index(x1_set, cb_of(b), quarter_of(b));
        x1_pending := merge_table[x1_entry].pending;
        if x1_pending then x1_newest := waiting_newest(x1_entry); endif;
        -- no read has found a held or pending quarter since its last write, so every read in flight
        -- is ahead of the write that kept it
        x1_clean := CLEAN_JOIN & (merge_table[x1_entry].held | x1_pending) & !merge_table[x1_entry].read;
        x1_swap_free := SWAP_BEHIND_READS & merge_table[x1_entry].read & waiting_free_exists();
        if x1_swap_free then x1_waiting_slot := waiting_free(); endif;
      endif;
      -- a full write to a line cached with no busy slot passes earlier reads with its quarter held,
      -- and a full write replaces the check bytes of the entry that holds its quarter
      x1_hold := HOLD_QUARTERS_BEHIND_READS & full & x1_reads & ((resident & !match) | !HOLD_ONLY_CACHED_LINES);
      write_held := x1_hold & !x1_hit;
      x1_swap := full & x1_reads & x1_hit & !x1_clean;
      if HOLD_QUARTERS_BEHIND_READS & full & x1_hit then merge_ok := true; endif;
      -- with the set-busy stall off a miss on a busy set allocates like any other miss
      if busy_miss & STALL_SET_BUSY then
        line_ok := false;
      elsif full then
        line_ok := merge_ok & (!(missing | busy_miss) | allocate_ok);
      else
        line_ok := (!(missing | busy_miss) | allocate_ok) & (resident | !STALL_HOLD_FULL | hold_used < HOLD_SLOTS);
      endif;

      x1_done := data_count < DATA_DEPTH & !queue_hit(b) & (!partial | queue_free()) & line_ok & !(full & m_valid);
      if STALL_ON_RELEASE & full & x1_hit & swap_release then
        if release_entry = x1_entry then x1_done := false; endif;
      endif;
      if HOLD_QUARTERS_BEHIND_READS then
        -- a resident read takes the check bytes of the entry at S0
        if x1_hit & (partial | (request[i].operation = READ & !resident)) then x1_done := false; endif;
        if x1_hit & full & x1_reads & !x1_clean & !x1_swap_free then x1_done := false; endif;
      elsif x1_hit then
        x1_done := false;
      endif;
      if STALL_READ_IN_FLIGHT & request[i].operation != READ then
        if read_in_mask(b) | (x1_reads & !x1_hold) then x1_done := false; endif;
      endif;
      if x1_done & busy_miss then
        -- only with the set-busy stall off: the lookup takes the line as missing
        missing := true;
        resident := false;
        if free_slot_exists() then wait_slot := free_slot(); else x1_done := false; endif;
      endif;
    endif;

    -- a read that finds the entry of its quarter marks it
    if x1_done & x1_hit & request[x1_id].operation = READ & MARK_READ_QUARTERS then
      merge_table[x1_entry].read := true;
    endif;
    x1_join := x1_done & full & x1_hit;

    -- job to the sequencer, an allocation with nothing queued goes straight there
    job_direct := job_count = 0;
    job_valid := !job_direct | (x1_done & missing);
    undefine job_slot;
    if !job_direct then
      job_slot := jobs[0];
    elsif job_valid then
      job_slot := wait_slot;
    endif;
    take_job := seq_state = SEQ_IDLE & job_valid;

    -- tag port
    reuse := false;
    x0_needs_read := false;
    undefine x0_set;
    if input_count > 0 then
      x0_set := beat_set(request[input_buffer[0]].beat);
      if x1_valid then reuse := x0_set = x1_set; endif;
      x0_needs_read := !reuse;
    endif;
    do_buffer_write := buffer_valid & (!x0_needs_read | buffer_waited);
    do_x0_read := x0_needs_read & !do_buffer_write;
    x0_move := input_count > 0 & (!x0_needs_read | do_x0_read) & (!x1_valid | x1_done);
    undefine x0_tag;
    if do_x0_read then x0_tag := tag_sram[x0_set]; endif;

    -- interleaver
    tracked := command.valid & command.kind != CHECK_WRITE;
    tracker_space := tracker_count + (tracked ? 1 : 0) < TRACKER_DEPTH;
    data_space := tracker_space;
    -- two more entries stay free for the check reads of a slot allocated in this cycle
    if RESERVE_CHECK_READS then
      data_space := tracker_count + (tracked ? 1 : 0) + unissued_check_reads() < TRACKER_DEPTH - CHECK_BEATS;
    endif;
    offer_write := seq_state = SEQ_WRITE;
    offer_valid := (offer_write & save_ready) | seq_state = SEQ_FILL;
    check_ok := offer_valid & gap & (offer_write | tracker_space);
    head_blocked := false;
    buffer_ok := false;
    undefine head;
    if data_count > 0 then
      head := data_buffer[0];
      if request[head].operation = WRITE_FULL then
        buffer_ok := data_space;
      else
        if request[head].wait then
          head_blocked := !slot[request[head].slot].issued[cb_of(request[head].beat)] & check_ok;
        endif;
        buffer_ok := !head_blocked & data_space;
      endif;
    endif;
    -- a released write and M share the entries' input, so M waits while one is at the head of S0
    merged_ok := merge_ready & data_space & !release_head;
    data_ok := merged_ok | buffer_ok;
    choose_check := check_ok & (!data_ok | waited_data >= THRESHOLD);
    load := (!command.valid | accepted) & (choose_check | data_ok);

    -- link takes the command register
    if accepted then
      switch taken.kind
      case DATA_READ:
        undefine d;
        d.check := false;
        d.write := false;
        d.id := taken.id;
        d.data := memory[request[taken.id].beat];
        push_tracker(d);
      case DATA_WRITE:
        b := request[taken.id].beat;
        assert taken.id > last_write[b] "writes to one beat out of serial order";
        last_write[b] := taken.id;
        memory[b] := taken.id;
        undefine d;
        d.check := false;
        d.write := true;
        d.id := taken.id;
        d.data := 0;
        push_tracker(d);
      case CHECK_WRITE:
        check_memory[taken.line][taken.cb] := taken.fill;
      case CHECK_READ:
        assert !write_back_pending(taken.line) "fill read ahead of a write-back of its line";
        undefine d;
        d.check := true;
        d.write := false;
        d.slot := taken.slot;
        d.cb := taken.cb;
        d.fill := check_memory[taken.line][taken.cb];
        push_tracker(d);
      endswitch;
      undefine command;
      command.valid := false;
    endif;

    -- M writes the merged beat back into its queue entry and joins the merge order
    if m_valid then
      assert order_count < QUEUE_DEPTH "merge order overflow";
      order[order_count] := m_id;
      order_count := order_count + 1;
      m_valid := false;
      undefine m_id;
    endif;

    -- S1 decodes and answers, or passes the old beat of a partial write to M
    if s1_leave then
      i := s1.id;
      if s1.write then
        answer(i, 0, 0);
      else
        q := quarter_of(request[i].beat);
        if s1.bypass then
          check := s1.bypass_check;
        elsif decode_q then
          check := sram_out[q];
        else
          check := row_buffer[q];
        endif;
        if request[i].operation = READ then
          answer(i, s1.data, check);
        else
          assert check = s1.data "old beat decoded with check bytes of other data";
          assert s1.data = request[i].expect_data "old beat differs from serial order";
          m_valid := true;
          m_id := i;
        endif;
      endif;
      undefine s1;
      s1.valid := false;
    endif;

    -- S0 dispatch
    if s0_land then
      assert slot[s0.slot].busy & slot[s0.slot].issued[s0.cb] & !slot[s0.slot].landed[s0.cb] "fill beat not expected";
    endif;
    if s0_advance then
      s1.valid := true;
      s1.write := s0_write;
      s1.id := s0.id;
      s1.data := s0.data;
      s1.bypass := s0_bypass | s0_merge_bypass;
      if s0_bypass & s0_land_match then
        s1.bypass_check := land_data[s0_quarter];
      elsif s0_bypass then
        s1.bypass_check := land_wait_data[s0_quarter];
      elsif s0_merge_bypass then
        s1.bypass_check := s0_merge_check;
      else
        undefine s1.bypass_check;
      endif;
    endif;
    if s0_hold_write then
      assert hold_count < HOLD_SLOTS "hold buffer overflow";
      hold[hold_count].valid := true;
      hold[hold_count].id := s0.id;
      hold[hold_count].data := s0.data;
      hold_count := hold_count + 1;
    endif;
    if s0_pop then
      for e: 0..READ_BUFFER_DEPTH-2 do
        if e + 1 < read_count then read_buffer[e] := read_buffer[e+1]; endif;
      endfor;
      read_count := read_count - 1;
      undefine read_buffer[read_count];
    endif;

    -- HS0 into S1, ahead of S0
    if hs0_advance then
      s1.valid := true;
      s1.write := false;
      s1.id := hs0.id;
      s1.data := hs0.data;
      s1.bypass := false;
      undefine s1.bypass_check;
      undefine hs0;
      hs0.valid := false;
    endif;
    if hold_read then
      hs0 := hold[0];
      for e: 0..HOLD_SLOTS-1 do
        if e + 1 < hold_count then hold[e] := hold[e+1]; endif;
      endfor;
      hold_count := hold_count - 1;
      undefine hold[hold_count];
    endif;
    hold_turn := turn_next;

    -- check-data SRAM access of this cycle
    next_out_valid := false;
    undefine next_out;
    row_written := false;
    undefine written_set;
    undefine written_cb;
    if decode_read then
      next_out_valid := true;
      next_out := rows[read_set][read_cb];
    endif;
    if land_write_back then
      for x: quarter_t do
        if land_written[x] then new_row[x] := sram_out[x]; else new_row[x] := land_data[x]; endif;
      endfor;
      rows[land_set][land_cb] := new_row;
    endif;
    if land_have | (land_request & land_none) then
      row_written := true;
      written_set := land_set;
      written_cb := land_cb;
    endif;
    switch grant
    case 1:
      next_out_valid := true;
      next_out := rows[save_set][save_step];
    case 2:
      if land_none then
        rows[land_set][land_cb] := land_data;
      else
        next_out_valid := true;
        next_out := rows[land_set][land_cb];
      endif;
    case 3:
      if !merge_write_request then
        s := merge_table[merge_pick()].set;
        c := merge_table[merge_pick()].cb;
        next_out_valid := true;
        next_out := rows[s][c];
      endif;
    else
    endswitch;
    -- merge engine write, and every write request to the loaded row clears the row buffer
    if grant = 3 & merge_write_request then
      s := engine_set[engine_head];
      c := engine_cb[engine_head];
      for x: quarter_t do
        if !isundefined(engine_data[engine_head][x]) then new_row[x] := engine_data[engine_head][x]; else undefine new_row[x]; endif;
      endfor;
      -- a pending quarter is written with the bytes of its entry, since a full row may have
      -- started before the quarter began to wait and skipped the read
      for e: merge_index_t do
        if (WRITE_PENDING_QUARTERS ? merge_visible(e) : merge_open(e)) & merge_table[e].set = s & merge_table[e].cb = c then
          assert line_valid[s] & effective_tag(s) = merge_table[e].line
            "merge into a row that no longer holds its line";
          new_row[merge_table[e].quarter] := merge_table[e].check;
        endif;
      endfor;
      for x: quarter_t do
        assert !isundefined(new_row[x]) "merge writes a quarter it never read";
      endfor;
      rows[s][c] := new_row;
      -- held and pending entries stay, and so does the entry that X1 joins in this cycle
      for e: merge_index_t do
        if (KEEP_PENDING_QUARTERS ? merge_open(e) : merge_visible(e)) & merge_table[e].set = s & merge_table[e].cb = c &
           !(x1_join & e = x1_entry) then
          undefine merge_table[e];
          merge_table[e].valid := false;
        endif;
      endfor;
    endif;

    -- row buffer load and clear
    if decode_q | row_buffer_valid then
      if decode_q then
        s := decode_set;
        c := decode_cb;
      else
        s := row_buffer_set;
        c := row_buffer_cb;
      endif;
      if merge_write_request & engine_set[engine_head] = s & engine_cb[engine_head] = c then
        row_written := true;
        written_set := s;
        written_cb := c;
      endif;
      release := false;
      if row_written then
        release := written_set = s & written_cb = c;
      endif;
      -- without the protection the load wins over a write in the same cycle
      if WRITE_BLOCKED_WHILE_LOADING | !decode_q then
        row_buffer_valid := !release;
      else
        row_buffer_valid := true;
      endif;
    endif;
    if decode_q then
      row_buffer := sram_out;
      row_buffer_set := decode_set;
      row_buffer_cb := decode_cb;
    endif;
    -- S1 keeps reading the row buffer while it stalls, valid or not
    if !row_buffer_valid & !(s1.valid & !s1.bypass) then
      undefine row_buffer;
      undefine row_buffer_set;
      undefine row_buffer_cb;
    endif;

    -- engine rows: capture, write of the older row, start of a row in the free one
    for j: engine_slot_t do
      if engine_state[j] = ENGINE_READ then
        engine_state[j] := ENGINE_HAVE;
        engine_data[j] := sram_out;
      endif;
    endfor;
    if grant = 3 & merge_write_request then
      engine_state[engine_head] := ENGINE_IDLE;
      undefine engine_set[engine_head];
      undefine engine_cb[engine_head];
      undefine engine_data[engine_head];
      engine_head := 1 - engine_head;
    endif;
    if grant = 3 & !merge_write_request then
      engine_set[tail] := merge_table[merge_pick()].set;
      engine_cb[tail] := merge_table[merge_pick()].cb;
      engine_state[tail] := ENGINE_READ;
    elsif pick_ok then
      engine_state[tail] := ENGINE_HAVE;
      engine_set[tail] := pick_set;
      engine_cb[tail] := pick_cb;
      undefine engine_data[tail];
    endif;
    if engine_state[engine_head] = ENGINE_IDLE then engine_head := 0; endif;

    -- save reader
    if save_capture then
      save_buffer[save_part] := sram_out;
      if save_part = CHECK_BEATS - 1 then
        slot[seq_slot].saved := true;
        save_ready := true;
      endif;
    endif;
    save_capture := grant = 1;
    if grant = 1 then
      save_part := save_step;
      if save_step = CHECK_BEATS - 1 then
        save_active := false;
        undefine save_step;
      else
        save_step := save_step + 1;
      endif;
    else
      undefine save_part;
    endif;

    -- landing register
    if land_step then
      slot[land_slot].landed[land_cb] := true;
      land_valid := false;
      undefine land_slot;
      undefine land_cb;
      undefine land_data;
    endif;
    land_have := grant = 2 & !land_none;
    -- the waiting entry moves up in the cycle after L empties
    if land_take & land_wait_valid then
      land_valid := true;
      land_slot := land_wait_slot;
      land_cb := land_wait_cb;
      land_data := land_wait_data;
    elsif land_take then
      land_valid := true;
      land_slot := s0.slot;
      land_cb := s0.cb;
      land_data := s0.fill;
    endif;
    if land_queue then
      land_wait_slot := s0.slot;
      land_wait_cb := s0.cb;
      land_wait_data := s0.fill;
    endif;
    land_wait_valid := land_was & (land_wait_valid | s0_land);
    if !land_wait_valid then
      undefine land_wait_slot;
      undefine land_wait_cb;
      undefine land_wait_data;
    endif;

    -- SRAM output register
    if next_out_valid then
      sram_out := next_out;
    else
      undefine sram_out;
    endif;
    decode_q := decode_read;
    if decode_read then
      decode_set := read_set;
      decode_cb := read_cb;
    else
      undefine decode_set;
      undefine decode_cb;
    endif;

    -- a held quarter goes into the rows once its write has left S0
    if s0_advance & s0_write then
      for e: merge_index_t do
        if merge_table[e].valid & merge_table[e].held & merge_table[e].holder = s0.id then
          merge_table[e].held := false;
          merge_table[e].holder := 0;
        endif;
      endfor;
    endif;

    -- the released bytes replace the entry's, and the quarter waits while another slot of it is full
    if swap_release then
      if merge_table[release_entry].valid then
        if RELEASE_WAITING_BYTES then merge_table[release_entry].check := release_check; endif;
        if release_last then merge_table[release_entry].pending := false; endif;
      endif;
      undefine waiting[release_slot];
      waiting[release_slot].valid := false;
      for k: waiting_index_t do
        if waiting[k].valid then waiting[k].older[release_slot] := false; endif;
      endfor;
    endif;

    -- registered pick of the merge engine
    pick_index := merge_pick();
    if exists e: merge_index_t do merge_startable(e) endexists then
      pick_set := merge_table[merge_pick()].set;
      pick_cb := merge_table[merge_pick()].cb;
      pick_full := merge_covers(pick_set, pick_cb);
    else
      undefine pick_set;
      undefine pick_cb;
      pick_full := false;
    endif;

    -- written mark of a merged write loaded in the previous cycle
    if merged_late.valid then
      for j: slot_t do
        if slot[j].busy & slot[j].set = merged_late.set then
          slot[j].written[merged_late.cb][merged_late.quarter] := true;
        endif;
      endfor;
      undefine merged_late;
      merged_late.valid := false;
    endif;

    -- interleaver loads the command register
    if load then
      undefine command;
      command.valid := true;
      if choose_check then
        command.slot := seq_slot;
        command.cb := seq_beat;
        if offer_write then
          command.kind := CHECK_WRITE;
          command.line := slot[seq_slot].victim;
          command.fill := save_buffer[seq_beat];
          if seq_beat = 1 then
            save_ready := false;
            undefine save_buffer;
          endif;
        else
          command.kind := CHECK_READ;
          command.line := slot[seq_slot].line;
          slot[seq_slot].issued[seq_beat] := true;
        endif;
        if seq_beat = 1 then
          if !offer_write & slot[seq_slot].victim_dirty then
            seq_state := SEQ_WRITE;
            seq_beat := 0;
          else
            slot[seq_slot].finished := true;
            seq_state := SEQ_IDLE;
            undefine seq_beat;
            undefine seq_slot;
          endif;
        else
          seq_beat := 1;
        endif;
      elsif merged_ok then
        -- the merged write enters its check bytes at the highest free merge entry
        i := order[0];
        command.kind := DATA_WRITE;
        command.id := i;
        for e: 0..QUEUE_DEPTH-1 do
          if e + 1 < order_count then order[e] := order[e+1]; endif;
        endfor;
        order_count := order_count - 1;
        undefine order[order_count];
        for e: 0..QUEUE_DEPTH-1 do
          if queue[e] = i then queue[e] := 0; endif;
        endfor;
        b := request[i].beat;
        assert !merge_hit(beat_set(b), cb_of(b), quarter_of(b)) "two merge entries for one quarter";
        free_index := 0;
        for e: merge_index_t do
          if !merge_table[e].valid then free_index := e; endif;
        endfor;
        merge_table[free_index].valid := true;
        merge_table[free_index].set := beat_set(b);
        merge_table[free_index].cb := cb_of(b);
        merge_table[free_index].quarter := quarter_of(b);
        merge_table[free_index].line := line_of(b);
        merge_table[free_index].check := i;
        merge_table[free_index].held := false;
        merge_table[free_index].holder := 0;
        merge_table[free_index].read := false;
        merge_table[free_index].pending := false;
        merged_late.valid := true;
        merged_late.set := beat_set(b);
        merged_late.cb := cb_of(b);
        merged_late.quarter := quarter_of(b);
      else
        command.id := head;
        if request[head].operation = WRITE_FULL then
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
    if !offer_valid then
      waited_data := 0;
    elsif load & !choose_check & check_ok & waited_data < 1 then
      waited_data := waited_data + 1;
    endif;

    -- slot updates one cycle late
    if add_late.valid then
      slot[add_late.slot].waiters := slot[add_late.slot].waiters + 1;
      slot[add_late.slot].read[add_late.cb][add_late.quarter] := true;
    endif;
    if written_late.valid then
      slot[written_late.slot].written[written_late.cb][written_late.quarter] := true;
    endif;
    if remove_late.valid then
      slot[remove_late.slot].waiters := slot[remove_late.slot].waiters - 1;
    endif;
    clear_late(add_late);
    clear_late(written_late);
    clear_late(remove_late);
    if waiter_leave then
      remove_late.valid := true;
      remove_late.slot := leave_slot;
      hold_used := hold_used - 1;
    endif;

    -- X1 completes: serial order, cache state, issue
    if x1_done then
      i := x1_id;
      b := request[i].beat;
      k := line_of(b);
      s := x1_set;
      c := cb_of(b);
      q := quarter_of(b);

      request[i].expect_data := reference[b];
      if request[i].operation != READ then
        reference[b] := i;
      endif;

      if missing then
        assert !(exists j: slot_t do slot[j].busy & slot[j].line = k endexists) "line allocated twice";
        n := wait_slot;
        undefine slot[n];
        slot[n].busy := true;
        slot[n].set := s;
        slot[n].line := k;
        slot[n].victim_dirty := victim_dirty;
        if victim_dirty then slot[n].victim := stored; endif;
        slot[n].saved := !victim_dirty;
        slot[n].finished := false;
        slot[n].waiters := 0;
        for x: cb_t do
          slot[n].issued[x] := false;
          slot[n].landed[x] := false;
          for y: quarter_t do
            slot[n].written[x][y] := false;
            slot[n].read[x][y] := false;
          endfor;
        endfor;
        if !(job_direct & take_job) then
          assert job_count < JOB_DEPTH "job FIFO overflow";
          jobs[job_count] := n;
          job_count := job_count + 1;
        endif;
        buffer_valid := true;
        buffer_waited := false;
        buffer_set := s;
        buffer_tag := k;
        line_valid[s] := true;
        line_dirty[s] := false;
      endif;
      if request[i].operation != READ then
        line_dirty[s] := true;
      endif;

      request[i].wait := false;
      if request[i].operation != WRITE_FULL & !resident then
        request[i].wait := true;
        request[i].slot := wait_slot;
        add_late.valid := true;
        add_late.slot := wait_slot;
        add_late.cb := c;
        add_late.quarter := q;
        hold_used := hold_used + 1;
      endif;
      if full then
        if !resident then
          written_late.valid := true;
          written_late.slot := wait_slot;
          written_late.cb := c;
          written_late.quarter := q;
        endif;
        -- a write that finds its quarter in an entry never holds it
        if merge_hit(s, c, q) then
          free_index := merge_hit_index(s, c, q);
          merge_table[free_index].read := false;
          if x1_swap then
            for k: waiting_index_t do
              waiting[x1_waiting_slot].older[k] := k != x1_waiting_slot & waiting[k].valid;
            endfor;
            waiting[x1_waiting_slot].valid := true;
            waiting[x1_waiting_slot].entry := free_index;
            waiting[x1_waiting_slot].check := i;
            merge_table[free_index].pending := true;
            request[i].swap := true;
            request[i].swap_slot := x1_waiting_slot;
          elsif x1_pending & JOIN_NEWEST_SLOT then
            -- bytes written to a slot that is released in this cycle are lost
            if waiting[x1_newest].valid then waiting[x1_newest].check := i; endif;
          else
            merge_table[free_index].check := i;
          endif;
        else
          placed := false;
          free_index := 0;
          for e: merge_index_t do
            if !merge_table[e].valid & !placed then
              free_index := e;
              placed := true;
            endif;
          endfor;
          assert placed "merge table overflow";
          merge_table[free_index].valid := true;
          merge_table[free_index].set := s;
          merge_table[free_index].cb := c;
          merge_table[free_index].quarter := q;
          merge_table[free_index].line := k;
          merge_table[free_index].check := i;
          merge_table[free_index].held := write_held & KEEP_HELD_QUARTERS;
          merge_table[free_index].holder := write_held ? i : 0;
          merge_table[free_index].read := false;
          merge_table[free_index].pending := false;
        endif;
      endif;
      if partial then
        placed := false;
        for e: 0..QUEUE_DEPTH-1 do
          if queue[e] = 0 & !placed then
            queue[e] := i;
            placed := true;
          endif;
        endfor;
      endif;
      assert data_count < DATA_DEPTH "data command buffer overflow";
      data_buffer[data_count] := i;
      data_count := data_count + 1;
    endif;

    -- sequencer takes the next job
    if take_job then
      seq_state := SEQ_FILL;
      seq_beat := 0;
      seq_slot := job_slot;
      if !job_direct then
        for e: 0..JOB_DEPTH-2 do
          if e + 1 < job_count then jobs[e] := jobs[e+1]; endif;
        endfor;
        job_count := job_count - 1;
        undefine jobs[job_count];
      endif;
      if slot[job_slot].victim_dirty then
        assert !save_active & !save_ready "save buffer in use";
        save_active := true;
        save_step := 0;
        save_set := slot[job_slot].set;
      endif;
    endif;

    -- tag SRAM port and the stored tag of X1
    if x1_valid then
      if x1_done & missing then known_tag := line_of(request[x1_id].beat); else known_tag := stored; endif;
    endif;
    if do_buffer_write then
      tag_sram[buffer_set] := buffer_tag;
      buffer_valid := false;
      buffer_waited := false;
      undefine buffer_set;
      undefine buffer_tag;
    elsif buffer_valid & !(x1_done & missing) then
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

    -- link returns one beat, or a write at the tracker head takes the return slot
    -- the head's write flag is a register, so a write pushed into an empty tracker leaves one cycle later
    write_leave := rd_slot & head_was_write;
    if rd_valid | write_leave then
      assert read_count < READ_BUFFER_DEPTH "link read buffer overflow";
      read_buffer[read_count] := tracker[0];
      read_count := read_count + 1;
      for e: 0..TRACKER_DEPTH-1 do
        if e + 1 < tracker_count then tracker[e] := tracker[e+1]; endif;
      endfor;
      tracker_count := tracker_count - 1;
      undefine tracker[tracker_count];
    endif;
    rd_slot := read_count <= READ_BUFFER_DEPTH - 1 & !turn_next;
    rd_check_hold := false;
    if tracker_count > 0 & check_ahead then rd_check_hold := tracker[0].check; endif;

    -- a request arrives from the crossbar
    if arrive then
      arrived := arrived + 1;
      input_buffer[input_count] := arrived;
      input_count := input_count + 1;
    endif;

    for j: slot_t do
      if releasing[j] then slot[j].busy := false; endif;
    endfor;
  end;
end;

-- start: channel idle

startstate
begin
  restart();
end;

-- properties

invariant "a line is held by one fill slot at most"
  forall i: slot_t do forall j: slot_t do
    (i != j & slot[i].busy & slot[j].busy) -> slot[i].line != slot[j].line
  endforall endforall;

invariant "a clean cached line equals memory"
  forall s: set_t do
    (line_valid[s] & !line_dirty[s] & !slot_match(s) & !merge_set_used(s)) ->
      forall c: cb_t do forall q: quarter_t do
        rows[s][c][q] = check_memory[effective_tag(s)][c][q]
      endforall endforall
  endforall;

invariant "hold slots covered the held beats"
  hold_count + (hs0.valid ? 1 : 0) <= hold_used;

invariant "waiting bytes belong to a pending quarter"
  forall k: waiting_index_t do
    waiting[k].valid -> (merge_table[waiting[k].entry].valid & merge_table[waiting[k].entry].pending)
  endforall;

invariant "a pending quarter has waiting bytes"
  forall e: merge_index_t do
    (merge_table[e].valid & merge_table[e].pending) -> exists k: waiting_index_t do waiting_match(k, e) endexists
  endforall;
