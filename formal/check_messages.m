-- one channel, two ports, lines K0 and K2 share set 0, K1 sits in set 1
-- beats: 0 and 1 are the two beats of K0, 2 belongs to K2, 3 to K1

const
  REQUESTS: 3;
  PORTS: 2;
  BEATS: 4;
  LINES: 3;
  SETS: 2;
  HOLD_SLOTS: 1;
  QUEUE_DEPTH: 2;
  DATA_DEPTH: 3;
  CHECK_DEPTH: 8;
  RETURN_DEPTH: 9;
  BAD: 4;

  -- design switches, each true in the chosen design
  WAIT_ON_ANY_BEAT: true;
  STALL_PENDING_SET: true;
  STALL_LINE_IN_USE: true;
  HOLD_UNTIL_MERGED: true;

type
  id_t: 1..REQUESTS;
  count_t: 0..REQUESTS;
  port_t: 0..PORTS-1;
  beat_t: 0..BEATS-1;
  line_t: 0..LINES-1;
  set_t: 0..SETS-1;
  half_t: 0..1;
  value_t: 0..REQUESTS;
  check_t: 0..BAD;
  operation_t: enum { READ, WRITE_FULL, WRITE_PART };
  status_t: enum { CLEAN, UNCORRECTABLE, WRONG };
  phase_t: enum { IDLE, SENT, READING, HELD, WAIT_LINE, RMW_READ, RMW_LINE, WRITING, DONE };

  request_t: record
    port: port_t;
    operation: operation_t;
    beat: beat_t;
    phase: phase_t;
    order: count_t;
    held: boolean;
    responded: boolean;
    merge_due: boolean;
    entry: boolean;
    bad_seen: boolean;
    data: value_t;
    expect_data: value_t;
    expect_bad: boolean;
  end;

  set_state_t: record
    valid: boolean;
    tag: line_t;
    dirty: boolean;
    pending: boolean;
    landed: 0..2;
    row: array [half_t] of check_t;
  end;

  check_command_t: record
    write: boolean;
    line: line_t;
    half: half_t;
    check: check_t;
  end;

  return_t: record
    fill: boolean;
    id: id_t;
    line: line_t;
    half: half_t;
    value: check_t;
  end;

var
  request: array [id_t] of request_t;
  sent: count_t;
  ordered: count_t;

  memory: array [beat_t] of value_t;
  check_memory: array [line_t] of array [half_t] of check_t;
  last_write: array [beat_t] of count_t;

  cache: array [set_t] of set_state_t;
  hold_used: 0..HOLD_SLOTS;
  queue_used: 0..QUEUE_DEPTH;

  data_queue: array [0..DATA_DEPTH-1] of id_t;
  data_count: 0..DATA_DEPTH;
  check_queue: array [0..CHECK_DEPTH-1] of check_command_t;
  check_count: 0..CHECK_DEPTH;
  returns: array [0..RETURN_DEPTH-1] of return_t;
  return_count: 0..RETURN_DEPTH;

  reference: array [beat_t] of value_t;
  reference_bad: array [beat_t] of boolean;

-- address map

function line_of(b: beat_t): line_t;
begin
  switch b
  case 0, 1: return 0;
  case 2: return 2;
  else return 1;
  endswitch;
end;

function half_of(b: beat_t): half_t;
begin
  if b = 1 then return 1; else return 0; endif;
end;

function set_of(k: line_t): set_t;
begin
  if k = 1 then return 1; else return 0; endif;
end;

-- cache state

function resident(k: line_t): boolean;
begin
  return cache[set_of(k)].valid & cache[set_of(k)].tag = k;
end;

function usable(k: line_t): boolean;
begin
  return resident(k) & !cache[set_of(k)].pending;
end;

function filled(k: line_t): boolean;
begin
  return resident(k) & cache[set_of(k)].landed = 2;
end;

function write_back_queued(k: line_t): boolean;
begin
  for i: 0..CHECK_DEPTH-1 do
    if i < check_count & check_queue[i].write & check_queue[i].line = k then
      return true;
    endif;
  endfor;
  return false;
end;

function decode(value: value_t; check: check_t): status_t;
begin
  if check = BAD then return UNCORRECTABLE; endif;
  if check = value then return CLEAN; endif;
  return WRONG;
end;

function active(i: id_t): boolean;
begin
  return request[i].phase != IDLE & request[i].phase != SENT & request[i].phase != DONE;
end;

-- a request still reads or writes the row of its line
function needs_line(i: id_t): boolean;
begin
  switch request[i].phase
  case READING, HELD, WAIT_LINE, RMW_READ, RMW_LINE: return true;
  case WRITING: return request[i].merge_due;
  else return false;
  endswitch;
end;

function line_in_use(s: set_t): boolean;
begin
  if !cache[s].valid then return false; endif;
  for i: id_t do
    if needs_line(i) & line_of(request[i].beat) = cache[s].tag then
      return true;
    endif;
  endfor;
  return false;
end;

function beat_busy(b: beat_t): boolean;
begin
  for i: id_t do
    if active(i) & request[i].beat = b then
      if WAIT_ON_ANY_BEAT | request[i].entry then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function held_count(): 0..REQUESTS;
var n: 0..REQUESTS;
begin
  n := 0;
  for i: id_t do
    if (request[i].phase = READING & request[i].held) | request[i].phase = HELD then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

-- link queues

procedure push_data(i: id_t);
begin
  assert data_count < DATA_DEPTH "data queue overflow";
  data_queue[data_count] := i;
  data_count := data_count + 1;
end;

procedure push_check(write: boolean; k: line_t; h: half_t; c: check_t);
begin
  assert check_count < CHECK_DEPTH "check queue overflow";
  check_queue[check_count].write := write;
  check_queue[check_count].line := k;
  check_queue[check_count].half := h;
  if write then
    check_queue[check_count].check := c;
  else
    undefine check_queue[check_count].check;
  endif;
  check_count := check_count + 1;
end;

procedure push_return(r: return_t);
begin
  assert return_count < RETURN_DEPTH "return queue overflow";
  returns[return_count] := r;
  return_count := return_count + 1;
end;

-- response to the port

procedure respond(i: id_t; value: value_t; status: status_t);
begin
  assert !request[i].responded "second response to one request";
  assert status != WRONG "decoded with check bytes of other data";
  if request[i].operation = READ then
    assert value = request[i].expect_data "read data differs from serial order";
  endif;
  assert (status = UNCORRECTABLE) = request[i].expect_bad "status differs from serial order";
  request[i].responded := true;
end;

procedure retire(i: id_t);
begin
  if request[i].entry then
    queue_used := queue_used - 1;
  endif;
  undefine request[i];
  request[i].phase := DONE;
end;

-- merge of new check bytes into the cached row

procedure merge(k: line_t; h: half_t; c: check_t);
begin
  assert filled(k) "merge into a row that does not hold its line";
  cache[set_of(k)].row[h] := c;
  cache[set_of(k)].dirty := true;
end;

-- read-modify-write once old data and check line are both present
procedure modify(i: id_t);
var k: line_t; h: half_t; status: status_t;
begin
  k := line_of(request[i].beat);
  h := half_of(request[i].beat);
  status := decode(request[i].data, cache[set_of(k)].row[h]);
  assert status != WRONG "old beat decoded with check bytes of other data";
  assert request[i].data = request[i].expect_data "old beat differs from serial order";
  request[i].expect_data := i;
  request[i].bad_seen := status = UNCORRECTABLE;
  if status = UNCORRECTABLE then
    merge(k, h, BAD);
  else
    merge(k, h, i);
  endif;
  request[i].data := i;
  request[i].phase := WRITING;
  push_data(i);
end;

-- requests from the ports

ruleset p: port_t; o: operation_t; b: beat_t do
  rule "send"
    sent < REQUESTS & ordered = 0 & (sent > 0 | p = 0)
  ==>
  begin
    sent := sent + 1;
    request[sent].port := p;
    request[sent].operation := o;
    request[sent].beat := b;
    request[sent].phase := SENT;
    request[sent].held := false;
    request[sent].responded := false;
    request[sent].merge_due := false;
    request[sent].entry := false;
    request[sent].bad_seen := false;
  end;
end;

-- lookup, one request taken in serial order

function stalls(i: id_t): boolean;
var b: beat_t; k: line_t; s: set_t; hit: boolean; match: boolean;
begin
  b := request[i].beat;
  k := line_of(b);
  s := set_of(k);
  match := resident(k);
  hit := match & !cache[s].pending;
  if beat_busy(b) then return true; endif;
  if STALL_PENDING_SET & !match & cache[s].pending then return true; endif;
  if STALL_LINE_IN_USE & !match & line_in_use(s) then return true; endif;
  if request[i].operation = READ & !hit & hold_used = HOLD_SLOTS then return true; endif;
  if (request[i].operation = WRITE_PART | (request[i].operation = WRITE_FULL & !hit)) & queue_used = QUEUE_DEPTH then
    return true;
  endif;
  return false;
end;

ruleset i: id_t do
  rule "lookup"
    sent = REQUESTS & request[i].phase = SENT &
    !(exists j: id_t do j < i & request[j].phase = SENT & request[j].port = request[i].port endexists) &
    !stalls(i)
  ==>
  var b: beat_t; k: line_t; s: set_t; h: half_t; hit: boolean; match: boolean; needs_entry: boolean;
  begin
    b := request[i].beat;
    k := line_of(b);
    s := set_of(k);
    h := half_of(b);
    match := resident(k);
    hit := match & !cache[s].pending;
    needs_entry := request[i].operation = WRITE_PART | (request[i].operation = WRITE_FULL & !hit);

    -- serial order
    ordered := ordered + 1;
    request[i].order := ordered;
    request[i].expect_data := reference[b];
    request[i].expect_bad := reference_bad[b];
    if request[i].operation = WRITE_FULL then
      reference[b] := i;
      reference_bad[b] := false;
      request[i].expect_bad := false;
    elsif request[i].operation = WRITE_PART then
      reference[b] := i;
    endif;

    -- miss: write back a dirty victim, then fill
    if !match then
      if cache[s].valid & cache[s].dirty then
        push_check(true, cache[s].tag, 0, cache[s].row[0]);
        push_check(true, cache[s].tag, 1, cache[s].row[1]);
      endif;
      cache[s].valid := true;
      cache[s].tag := k;
      cache[s].dirty := false;
      cache[s].pending := true;
      cache[s].landed := 0;
      push_check(false, k, 0, 0);
      push_check(false, k, 1, 0);
    endif;

    if needs_entry then
      queue_used := queue_used + 1;
      request[i].entry := true;
    endif;

    switch request[i].operation
    case READ:
      request[i].phase := READING;
      request[i].held := !hit;
      if !hit then hold_used := hold_used + 1; endif;
      push_data(i);
    case WRITE_FULL:
      request[i].data := i;
      request[i].phase := WRITING;
      if hit then
        merge(k, h, i);
      else
        request[i].merge_due := true;
      endif;
      push_data(i);
    case WRITE_PART:
      request[i].phase := RMW_READ;
      push_data(i);
    endswitch;
  end;
end;

-- link: commands from either queue, in the order of each queue

rule "link takes data command"
  data_count > 0
==>
var i: id_t; b: beat_t; r: return_t;
begin
  i := data_queue[0];
  data_count := data_count - 1;
  for j: 0..DATA_DEPTH-2 do
    if j < data_count then data_queue[j] := data_queue[j+1]; endif;
  endfor;
  undefine data_queue[data_count];
  b := request[i].beat;

  switch request[i].phase
  case READING, RMW_READ:
    undefine r;
    r.fill := false;
    r.id := i;
    r.value := memory[b];
    push_return(r);
  case WRITING:
    assert request[i].order > last_write[b] "writes to one beat out of serial order";
    last_write[b] := request[i].order;
    memory[b] := request[i].data;
    if request[i].bad_seen then
      respond(i, 0, UNCORRECTABLE);
    else
      respond(i, 0, CLEAN);
    endif;
    if request[i].merge_due then
      request[i].phase := WAIT_LINE;
    else
      retire(i);
    endif;
  else
    error "data command of a request that has none";
  endswitch;
end;

rule "link takes check command"
  check_count > 0
==>
var c: check_command_t; r: return_t;
begin
  c := check_queue[0];
  check_count := check_count - 1;
  for j: 0..CHECK_DEPTH-2 do
    if j < check_count then check_queue[j] := check_queue[j+1]; endif;
  endfor;
  undefine check_queue[check_count];

  if c.write then
    check_memory[c.line][c.half] := c.check;
  else
    assert !write_back_queued(c.line) "fill read ahead of a write-back of its line";
    undefine r;
    r.fill := true;
    r.line := c.line;
    r.half := c.half;
    r.value := check_memory[c.line][c.half];
    push_return(r);
  endif;
end;

-- link returns, in command order

rule "link return"
  return_count > 0
==>
var r: return_t; s: set_t; i: id_t; k: line_t;
begin
  r := returns[0];
  return_count := return_count - 1;
  for j: 0..RETURN_DEPTH-2 do
    if j < return_count then returns[j] := returns[j+1]; endif;
  endfor;
  undefine returns[return_count];

  if r.fill then
    s := set_of(r.line);
    assert cache[s].valid & cache[s].tag = r.line & cache[s].pending & cache[s].landed = r.half "fill data not expected";
    cache[s].row[r.half] := r.value;
    cache[s].landed := cache[s].landed + 1;
  else
    i := r.id;
    k := line_of(request[i].beat);
    request[i].data := r.value;
    switch request[i].phase
    case READING:
      if request[i].held then
        request[i].phase := HELD;
      else
        assert usable(k) "read return for a line that is no longer cached";
        respond(i, r.value, decode(r.value, cache[set_of(k)].row[half_of(request[i].beat)]));
        retire(i);
      endif;
    case RMW_READ:
      if usable(k) then
        modify(i);
      else
        request[i].phase := RMW_LINE;
      endif;
    else
      error "read return not expected";
    endswitch;
  endif;
end;

-- fill landed: queued writes merge, held reads decode

ruleset i: id_t do
  rule "merge queued write"
    (request[i].phase = WAIT_LINE | (request[i].phase = WRITING & request[i].merge_due)) &
    filled(line_of(request[i].beat))
  ==>
  begin
    merge(line_of(request[i].beat), half_of(request[i].beat), request[i].data);
    request[i].merge_due := false;
    if request[i].phase = WAIT_LINE then
      retire(i);
    endif;
  end;

  rule "merge queued partial write"
    request[i].phase = RMW_LINE & filled(line_of(request[i].beat))
  ==>
  begin
    modify(i);
  end;

  rule "decode held read"
    request[i].phase = HELD &
    filled(line_of(request[i].beat)) &
    (!HOLD_UNTIL_MERGED | usable(line_of(request[i].beat)))
  ==>
  var k: line_t;
  begin
    k := line_of(request[i].beat);
    respond(i, request[i].data, decode(request[i].data, cache[set_of(k)].row[half_of(request[i].beat)]));
    hold_used := hold_used - 1;
    retire(i);
  end;
end;

ruleset s: set_t do
  rule "fill complete"
    cache[s].valid & cache[s].pending & cache[s].landed = 2 &
    !(exists i: id_t do
        (request[i].phase = WAIT_LINE | request[i].phase = RMW_LINE | (request[i].phase = WRITING & request[i].merge_due)) &
        line_of(request[i].beat) = cache[s].tag
      endexists)
  ==>
  begin
    cache[s].pending := false;
  end;
end;

-- start: every line written with ECC on, beat 0 optionally holding a double-bit error

ruleset bad: boolean do
  startstate
  begin
    for i: id_t do
      undefine request[i];
      request[i].phase := IDLE;
    endfor;
    sent := 0;
    ordered := 0;
    for b: beat_t do
      memory[b] := 0;
      reference[b] := 0;
      reference_bad[b] := false;
      last_write[b] := 0;
    endfor;
    for k: line_t do
      for h: half_t do check_memory[k][h] := 0; endfor;
    endfor;
    if bad then
      check_memory[0][0] := BAD;
      reference_bad[0] := true;
    endif;
    for s: set_t do
      undefine cache[s];
      cache[s].valid := false;
      cache[s].pending := false;
      cache[s].dirty := false;
      cache[s].landed := 0;
    endfor;
    hold_used := 0;
    queue_used := 0;
    undefine data_queue;
    data_count := 0;
    undefine check_queue;
    check_count := 0;
    undefine returns;
    return_count := 0;
  end;
end;

-- properties

invariant "a cached line has no write-back outstanding"
  forall k: line_t do !(resident(k) & write_back_queued(k)) endforall;

invariant "a clean cached line equals memory"
  forall s: set_t do
    (cache[s].valid & !cache[s].pending & !cache[s].dirty) ->
      (cache[s].row[0] = check_memory[cache[s].tag][0] & cache[s].row[1] = check_memory[cache[s].tag][1])
  endforall;

invariant "hold slots match held reads"
  hold_used = held_count();

function drained(): boolean;
begin
  return sent = REQUESTS &
    (forall i: id_t do request[i].phase = DONE endforall) &
    hold_used = 0 & queue_used = 0 & data_count = 0 & check_count = 0 & return_count = 0;
end;

-- every rule above makes progress, so a state without successors other than
-- this one is a deadlock
rule "drained"
  drained()
==>
begin
end;
