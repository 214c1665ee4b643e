-- ============================================================================
-- lock_client.m : SRAM lock-table client pipeline, cycle by cycle
-- ============================================================================

-- ============================================================================
-- Fix switches and sizes
-- ============================================================================

const
  FIX_RELEASE_AFTER_WATERMARK : true;
  FIX_DRAIN_IN_CLIENT_ORDER   : true;
  FIX_LOCK_CHECK_ONCE         : true;
  FIX_SRAM_WRITEBACK          : true;
  FIX_PENDING_STALL           : true;
  FIX_STAMP                   : true;
  FIX_STAMP_AFTER_CLEAR       : true;
  CHECK_LIVENESS              : true;

  NUM_CMDS          : 2;
  NUM_STRIPES       : 3;
  NUM_SWEPT         : 2;
  NUM_BUCKETS       : 2;
  WAYS              : 4;
  TABLE_WORDS       : NUM_BUCKETS * WAYS;
  STAMP_WORD        : TABLE_WORDS;
  STAMP_MAX         : 1;
  MAX_PARTS         : 2;
  MAX_WORDS         : MAX_PARTS * WAYS;
  READ_DEPTH        : 6;
  WRITE_DEPTH       : 3;
  REQUEST_DEPTH     : 3;
  RESPONSE_DEPTH    : 2;
  OUTSTANDING_DEPTH : 6;
  MAX_EVENTS        : 2;

-- ============================================================================
-- Types
-- ============================================================================

type
  command_t   : 0..NUM_CMDS-1;
  stripe_t    : 0..NUM_STRIPES-1;
  swept_t     : 0..NUM_SWEPT-1;
  bucket_t    : 0..NUM_BUCKETS-1;
  way_t       : 0..WAYS-1;
  addr_t      : 0..STAMP_WORD;
  stamp_t     : 0..STAMP_MAX;
  part_t      : 0..MAX_PARTS-1;
  count_t     : 1..MAX_PARTS;
  watermark_t : 0..NUM_SWEPT;
  events_t    : 0..MAX_EVENTS;
  key_t       : enum { OLD_KEY, NEW_KEY };

  word_t : record
    valid  : boolean;
    stripe : stripe_t;
    stamp  : stamp_t;
  end;

  request_op_t  : enum { Q_LOOKUP, Q_INSERT, Q_RELEASE, Q_WB_LOCK, Q_WB_END };
  response_op_t : enum { P_LOOKUP, P_INSERT, P_RESTARTED };

  request_t : record
    op     : request_op_t;
    cmd    : command_t;
    first  : part_t;
    last   : part_t;
    stripe : stripe_t;
    expect : boolean;
  end;

  response_t : record
    op     : response_op_t;
    cmd    : command_t;
    first  : part_t;
    last   : part_t;
    stripe : stripe_t;
    locked : boolean;
  end;

  request_fifo_t : record
    n : 0..REQUEST_DEPTH;
    q : array [0..REQUEST_DEPTH-1] of request_t;
  end;

  response_fifo_t : record
    n : 0..RESPONSE_DEPTH;
    q : array [0..RESPONSE_DEPTH-1] of response_t;
  end;

  outstanding_t : record
    n : 0..OUTSTANDING_DEPTH;
    q : array [0..OUTSTANDING_DEPTH-1] of request_t;
  end;

  stage_t : record
    valid : boolean;
    addr  : addr_t;
    word  : word_t;
  end;

  client_state_t : enum {
    C_STAMP_READ, C_STAMP_WAIT, C_STAMP_WRITE, C_CLEAR, C_SETTLE,
    C_WRITEBACK, C_READY
  };

  admit_t         : enum { A_NONE, A_LOOKING, A_LOCKED, A_PASSED };
  command_state_t : enum { K_NONE, K_WAIT, K_ISSUED, K_DONE };
  phase_t         : enum { S_FREE, S_INSERTING, S_DRAINING, S_WRITING, S_ACKED };

  command_record_t : record
    state  : command_state_t;
    count  : count_t;
    stripe : array [part_t] of stripe_t;
    admit  : array [part_t] of admit_t;
    key    : array [part_t] of key_t;
  end;

  sweep_t : record
    phase : phase_t;
    acked : boolean;
    drain : array [command_t] of boolean;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  -- SRAM
  sram       : array [0..TABLE_WORDS-1] of word_t;
  sram_stamp : stamp_t;

  -- client pipeline
  client_state : client_state_t;
  stamp        : stamp_t;
  clear_next   : 0..TABLE_WORDS;
  read_pipe    : array [0..READ_DEPTH-1] of stage_t;
  write_pipe   : array [0..WRITE_DEPTH-1] of stage_t;
  current      : request_t;
  busy         : boolean;
  issue_next   : 0..MAX_WORDS;
  words_in     : 0..MAX_WORDS;
  hit          : boolean;
  free_way     : 0..WAYS;
  match_way    : 0..WAYS;

  -- clock crossing
  request_fifo  : request_fifo_t;
  response_fifo : response_fifo_t;
  client_ready  : boolean;

  -- core side
  cmd         : array [command_t] of command_record_t;
  next_cmd    : 0..NUM_CMDS;
  awaiting    : outstanding_t;
  replaying   : boolean;
  replay_next : 0..OUTSTANDING_DEPTH;
  sweep       : array [swept_t] of sweep_t;
  next_stripe : 0..NUM_SWEPT;
  watermark   : watermark_t;
  media_key   : array [swept_t] of key_t;
  events_left : events_t;
  finished    : boolean;

  -- reference
  ref_locked : array [stripe_t] of boolean;
  ref_passed : array [command_t] of boolean;
  ref_held   : array [swept_t] of boolean;
  ref_drain  : array [swept_t] of array [command_t] of boolean;

-- ============================================================================
-- Table and pipeline functions
-- ============================================================================

function bucket_of(s : stripe_t) : bucket_t;
begin
  return s % NUM_BUCKETS;
end;

function bucket_of_addr(a : addr_t) : bucket_t;
begin
  return a / WAYS;
end;

function live(w : word_t) : boolean;
begin
  return w.valid & (!FIX_STAMP | w.stamp = stamp);
end;

function empty_stage() : stage_t;
var s : stage_t;
begin
  undefine s;
  s.valid := false;
  return s;
end;

function words_needed(r : request_t) : 0..MAX_WORDS;
begin
  switch r.op
  case Q_LOOKUP:
    return (r.last - r.first + 1) * WAYS;
  case Q_WB_END:
    return 0;
  else
    return WAYS;
  endswitch;
end;

-- Word k of a request: ways in order, one bucket after the other.
function word_addr(r : request_t; k : 0..MAX_WORDS-1) : addr_t;
var s : stripe_t;
begin
  if r.op = Q_LOOKUP then
    s := cmd[r.cmd].stripe[r.first + k / WAYS];
  else
    s := r.stripe;
  endif;
  return bucket_of(s) * WAYS + k % WAYS;
end;

function word_stripe(r : request_t; k : 0..MAX_WORDS-1) : stripe_t;
begin
  if r.op = Q_LOOKUP then
    return cmd[r.cmd].stripe[r.first + k / WAYS];
  else
    return r.stripe;
  endif;
end;

function write_pending(b : bucket_t) : boolean;
begin
  return exists i : 0..WRITE_DEPTH-1 do
    write_pipe[i].valid & write_pipe[i].addr != STAMP_WORD &
    bucket_of_addr(write_pipe[i].addr) = b
  endexists;
end;

function write_pipe_empty() : boolean;
begin
  return forall i : 0..WRITE_DEPTH-1 do !write_pipe[i].valid endforall;
end;

function covers(c : command_t; s : stripe_t) : boolean;
begin
  return exists p : part_t do
    p < cmd[c].count & cmd[c].stripe[p] = s
  endexists;
end;

function held(s : swept_t) : boolean;
begin
  return sweep[s].phase != S_FREE & sweep[s].phase != S_INSERTING;
end;

function is_swept(s : stripe_t) : boolean;
begin
  return s < NUM_SWEPT;
end;

function passed_any(c : command_t) : boolean;
begin
  return cmd[c].state = K_WAIT &
    exists p : part_t do p < cmd[c].count & cmd[c].admit[p] = A_PASSED endexists;
end;

function in_drain(c : command_t) : boolean;
begin
  return passed_any(c) | cmd[c].state = K_ISSUED;
end;

-- ============================================================================
-- Request and response FIFOs
-- ============================================================================

procedure push_request(r : request_t);
begin
  if request_fifo.n = REQUEST_DEPTH then
    error "request FIFO overflow";
  endif;
  request_fifo.q[request_fifo.n] := r;
  request_fifo.n := request_fifo.n + 1;
end;

procedure pop_request();
begin
  for i := 0 to REQUEST_DEPTH - 2 do
    if i + 1 < request_fifo.n then
      request_fifo.q[i] := request_fifo.q[i + 1];
    endif;
  endfor;
  request_fifo.n := request_fifo.n - 1;
  undefine request_fifo.q[request_fifo.n];
end;

procedure push_response(r : response_t);
begin
  if response_fifo.n = RESPONSE_DEPTH then
    error "response FIFO overflow";
  endif;
  response_fifo.q[response_fifo.n] := r;
  response_fifo.n := response_fifo.n + 1;
end;

procedure pop_response();
begin
  for i := 0 to RESPONSE_DEPTH - 2 do
    if i + 1 < response_fifo.n then
      response_fifo.q[i] := response_fifo.q[i + 1];
    endif;
  endfor;
  response_fifo.n := response_fifo.n - 1;
  undefine response_fifo.q[response_fifo.n];
end;

procedure push_outstanding(r : request_t);
begin
  if awaiting.n = OUTSTANDING_DEPTH then
    error "outstanding list overflow";
  endif;
  awaiting.q[awaiting.n] := r;
  awaiting.n := awaiting.n + 1;
end;

procedure pop_outstanding();
begin
  for i := 0 to OUTSTANDING_DEPTH - 2 do
    if i + 1 < awaiting.n then
      awaiting.q[i] := awaiting.q[i + 1];
    endif;
  endfor;
  awaiting.n := awaiting.n - 1;
  undefine awaiting.q[awaiting.n];
end;

function blank_request(op : request_op_t) : request_t;
var r : request_t;
begin
  undefine r;
  r.op := op;
  return r;
end;

function blank_response(op : response_op_t) : response_t;
var r : response_t;
begin
  undefine r;
  r.op := op;
  return r;
end;

-- ============================================================================
-- Client: evaluate stage
-- ============================================================================

procedure issue_write(a : addr_t; w : word_t);
begin
  write_pipe[0].valid := true;
  write_pipe[0].addr := a;
  write_pipe[0].word := w;
end;

procedure evaluate();
var r : response_t; w : word_t; b : bucket_t;
begin
  switch current.op
  case Q_LOOKUP:
    assert hit = current.expect "lookup sees the table as the request order leaves it";
    if !hit then
      ref_passed[current.cmd] := true;
    endif;
    r := blank_response(P_LOOKUP);
    r.cmd := current.cmd;
    r.first := current.first;
    r.last := current.last;
    r.locked := hit;
    push_response(r);

  case Q_INSERT, Q_WB_LOCK:
    if match_way != WAYS then
      error "insert over a live lock";
    endif;
    if free_way = WAYS then
      error "bucket full";
    endif;
    b := bucket_of(current.stripe);
    w.valid := true;
    w.stripe := current.stripe;
    w.stamp := stamp;
    issue_write(b * WAYS + free_way, w);
    if current.op = Q_INSERT then
      ref_held[current.stripe] := true;
      for c : command_t do
        ref_drain[current.stripe][c] :=
          ref_passed[c] & covers(c, current.stripe) & cmd[c].state != K_DONE;
      endfor;
      r := blank_response(P_INSERT);
      r.stripe := current.stripe;
      push_response(r);
    endif;

  case Q_RELEASE:
    if match_way != WAYS then
      b := bucket_of(current.stripe);
      undefine w;
      w.valid := false;
      issue_write(b * WAYS + match_way, w);
    endif;

  else
    error "evaluate without a request";
  endswitch;

  undefine current;
  busy := false;
  issue_next := 0;
  words_in := 0;
  hit := false;
  free_way := WAYS;
  match_way := WAYS;
end;

procedure take_word(s : stage_t);
var k : 0..MAX_WORDS-1; target : stripe_t; way : way_t;
begin
  if client_state = C_STAMP_WAIT then
    if s.addr != STAMP_WORD then
      error "table word during stamp read";
    endif;
    stamp := (s.word.stamp = STAMP_MAX ? 0 : s.word.stamp + 1);
    -- On a wrap the table is cleared before the new stamp is written, so a
    -- reset during the clear finds the old stamp and clears again.
    if FIX_STAMP_AFTER_CLEAR & stamp = 0 then
      clear_next := 0;
      client_state := C_CLEAR;
    else
      client_state := C_STAMP_WRITE;
    endif;
    return;
  endif;

  if !busy then
    error "read data with no request";
  endif;
  k := words_in;
  if s.addr != word_addr(current, k) then
    error "read data out of order";
  endif;
  target := word_stripe(current, k);
  way := k % WAYS;
  if live(s.word) & s.word.stripe = target then
    hit := true;
    match_way := way;
  endif;
  if !live(s.word) & free_way = WAYS then
    free_way := way;
  endif;
  words_in := words_in + 1;
  if words_in = words_needed(current) then
    evaluate();
  endif;
end;

-- ============================================================================
-- Client: fetch
-- ============================================================================

procedure fetch();
var r : request_t;
begin
  r := request_fifo.q[0];
  pop_request();

  if client_state = C_WRITEBACK & r.op != Q_WB_LOCK & r.op != Q_WB_END then
    error "request served before lock write-back";
  endif;
  if client_state = C_READY & (r.op = Q_WB_LOCK | r.op = Q_WB_END) then
    error "write-back outside a restart";
  endif;

  switch r.op
  case Q_LOOKUP:
    r.expect := exists p : part_t do
      p >= r.first & p <= r.last & ref_locked[cmd[r.cmd].stripe[p]]
    endexists;
  case Q_INSERT:
    ref_locked[r.stripe] := true;
  case Q_RELEASE:
    ref_locked[r.stripe] := false;
  else
    -- write-back entries leave the reference set as the reset left it
  endswitch;

  if r.op = Q_WB_END then
    client_state := C_READY;
  else
    current := r;
    busy := true;
    issue_next := 0;
    words_in := 0;
    hit := false;
    free_way := WAYS;
    match_way := WAYS;
  endif;
end;

-- ============================================================================
-- Client: one SRAM clock
-- ============================================================================

procedure sram_clock();
var arrived : stage_t; w : word_t; port_busy : boolean;
begin
  -- clock edge
  -- A write lands before a read sampled at the same edge, so only reads
  -- sampled earlier can see a stale word.
  if write_pipe[WRITE_DEPTH - 1].valid then
    if write_pipe[WRITE_DEPTH - 1].addr = STAMP_WORD then
      sram_stamp := write_pipe[WRITE_DEPTH - 1].word.stamp;
    else
      sram[write_pipe[WRITE_DEPTH - 1].addr] := write_pipe[WRITE_DEPTH - 1].word;
    endif;
  endif;
  if read_pipe[0].valid then
    if read_pipe[0].addr = STAMP_WORD then
      undefine read_pipe[0].word;
      read_pipe[0].word.valid := false;
      read_pipe[0].word.stamp := sram_stamp;
    else
      read_pipe[0].word := sram[read_pipe[0].addr];
    endif;
  endif;

  -- shift
  arrived := read_pipe[READ_DEPTH - 1];
  for i := READ_DEPTH - 1 to 1 by -1 do
    read_pipe[i] := read_pipe[i - 1];
  endfor;
  read_pipe[0] := empty_stage();
  for i := WRITE_DEPTH - 1 to 1 by -1 do
    write_pipe[i] := write_pipe[i - 1];
  endfor;
  write_pipe[0] := empty_stage();

  -- evaluate stage
  if arrived.valid then
    take_word(arrived);
  endif;
  port_busy := write_pipe[0].valid;

  -- restart sequence
  switch client_state
  case C_STAMP_READ:
    read_pipe[0].valid := true;
    read_pipe[0].addr := STAMP_WORD;
    client_state := C_STAMP_WAIT;
  case C_STAMP_WRITE:
    undefine w;
    w.valid := false;
    w.stamp := stamp;
    issue_write(STAMP_WORD, w);
    if !FIX_STAMP_AFTER_CLEAR & stamp = 0 then
      clear_next := 0;
      client_state := C_CLEAR;
    else
      client_state := C_SETTLE;
    endif;
  case C_CLEAR:
    undefine w;
    w.valid := false;
    issue_write(clear_next, w);
    if clear_next = TABLE_WORDS - 1 then
      client_state := (FIX_STAMP_AFTER_CLEAR ? C_STAMP_WRITE : C_SETTLE);
    else
      clear_next := clear_next + 1;
    endif;
  case C_STAMP_WAIT:
    -- stamp read in flight
  case C_SETTLE:
    -- Requests wait until the stamp and clear writes have reached the SRAM.
    if write_pipe_empty() & response_fifo.n < RESPONSE_DEPTH then
      push_response(blank_response(P_RESTARTED));
      client_state := (FIX_SRAM_WRITEBACK ? C_WRITEBACK : C_READY);
    endif;
  else
    -- issue stage
    if busy & !port_busy & issue_next < words_needed(current) then
      if !(FIX_PENDING_STALL &
           write_pending(bucket_of_addr(word_addr(current, issue_next)))) then
        read_pipe[0].valid := true;
        read_pipe[0].addr := word_addr(current, issue_next);
        issue_next := issue_next + 1;
      endif;
    endif;

    -- fetch stage
    -- A request is taken only when its answer has room in the response FIFO.
    if !busy & request_fifo.n > 0 & response_fifo.n < RESPONSE_DEPTH then
      fetch();
    endif;
  endswitch;
end;

function client_idle() : boolean;
begin
  return !busy & request_fifo.n = 0 & write_pipe_empty() &
    (client_state = C_READY | client_state = C_WRITEBACK) &
    forall i : 0..READ_DEPTH-1 do !read_pipe[i].valid endforall;
end;

-- Idle clocks change nothing, so the clock runs only while there is work.
rule "SRAM clock"
  !client_idle()
==>
begin
  sram_clock();
end;

-- ============================================================================
-- Core: requests
-- ============================================================================

procedure send(r : request_t);
begin
  push_request(r);
  if r.op = Q_LOOKUP | r.op = Q_INSERT then
    push_outstanding(r);
  endif;
end;

procedure send_lookup(c : command_t; first : part_t; last : part_t);
var r : request_t;
begin
  r := blank_request(Q_LOOKUP);
  r.cmd := c;
  r.first := first;
  r.last := last;
  send(r);
  for p := first to last do
    cmd[c].admit[p] := A_LOOKING;
  endfor;
end;

function can_send() : boolean;
begin
  return client_ready & !replaying & request_fifo.n < REQUEST_DEPTH;
end;

-- ============================================================================
-- Core: host commands
-- ============================================================================

ruleset first : stripe_t; count : count_t do
  rule "command arrives"
    next_cmd < NUM_CMDS & (can_send() | !FIX_LOCK_CHECK_ONCE) &
    (count = 1 | (first = 0 & NUM_SWEPT > 1))
  ==>
  var c : command_t;
  begin
    c := next_cmd;
    next_cmd := next_cmd + 1;
    cmd[c].state := K_WAIT;
    cmd[c].count := count;
    for p : part_t do
      if p < count then
        cmd[c].stripe[p] := first + p;
        cmd[c].admit[p] := A_NONE;
      endif;
    endfor;
    if FIX_LOCK_CHECK_ONCE then
      send_lookup(c, 0, count - 1);
    endif;
  end;
endruleset;

-- Without the single lock check each stripe of a command is looked up on
-- its own, when that part is clear of older operations.
ruleset c : command_t; p : part_t do
  rule "command looks up one stripe"
    !FIX_LOCK_CHECK_ONCE & can_send() & cmd[c].state = K_WAIT &
    p < cmd[c].count & cmd[c].admit[p] = A_NONE
  ==>
  begin
    send_lookup(c, p, p);
  end;
endruleset;

ruleset c : command_t do
  rule "command looks up again"
    can_send() & cmd[c].state = K_WAIT &
    (exists p : part_t do p < cmd[c].count & cmd[c].admit[p] = A_LOCKED endexists) &
    !(exists p : part_t do
        p < cmd[c].count & cmd[c].admit[p] = A_LOCKED &
        is_swept(cmd[c].stripe[p]) & sweep[cmd[c].stripe[p]].phase != S_FREE
      endexists)
  ==>
  var first : part_t; last : part_t; found : boolean;
  begin
    found := false;
    for p : part_t do
      if p < cmd[c].count & cmd[c].admit[p] = A_LOCKED then
        if !found then
          first := p;
          found := true;
        endif;
        last := p;
      endif;
    endfor;
    send_lookup(c, first, last);
  end;
endruleset;

-- The key is chosen from the watermark when the write is issued.
ruleset c : command_t do
  rule "command issues write"
    cmd[c].state = K_WAIT &
    forall p : part_t do p >= cmd[c].count | cmd[c].admit[p] = A_PASSED endforall
  ==>
  begin
    cmd[c].state := K_ISSUED;
    for p : part_t do
      if p < cmd[c].count then
        cmd[c].key[p] := (cmd[c].stripe[p] < watermark ? NEW_KEY : OLD_KEY);
      endif;
    endfor;
  end;
endruleset;

ruleset c : command_t do
  rule "command write acknowledged"
    cmd[c].state = K_ISSUED
  ==>
  var s : stripe_t;
  begin
    for p : part_t do
      if p < cmd[c].count then
        s := cmd[c].stripe[p];
        if is_swept(s) then
          media_key[s] := cmd[c].key[p];
        endif;
      endif;
    endfor;
    cmd[c].state := K_DONE;
    undefine cmd[c].admit;
    undefine cmd[c].key;
    ref_passed[c] := false;
    for s : swept_t do
      sweep[s].drain[c] := false;
      ref_drain[s][c] := false;
    endfor;
  end;
endruleset;

-- ============================================================================
-- Core: sweep
-- ============================================================================

rule "sweep inserts lock"
  next_stripe < NUM_SWEPT & can_send()
==>
var r : request_t; s : swept_t;
begin
  s := next_stripe;
  next_stripe := next_stripe + 1;
  r := blank_request(Q_INSERT);
  r.stripe := s;
  send(r);
  sweep[s].phase := S_INSERTING;
  -- Without the fix the drain set is what the core knows when it sends the lock.
  if !FIX_DRAIN_IN_CLIENT_ORDER then
    for c : command_t do
      sweep[s].drain[c] := in_drain(c) & covers(c, s);
    endfor;
  endif;
end;

ruleset s : swept_t do
  rule "sweep rewrites stripe"
    sweep[s].phase = S_DRAINING &
    forall c : command_t do !sweep[s].drain[c] | cmd[c].state = K_DONE endforall
  ==>
  begin
    assert forall c : command_t do
      !ref_drain[s][c] | cmd[c].state = K_DONE
    endforall "drain set empty at sweep read";
    sweep[s].phase := S_WRITING;
  end;
endruleset;

ruleset s : swept_t do
  rule "sweep write acknowledged"
    sweep[s].phase = S_WRITING
  ==>
  begin
    assert media_key[s] = OLD_KEY "sweep rewrites only a stripe under the old key";
    media_key[s] := NEW_KEY;
    sweep[s].phase := S_ACKED;
    sweep[s].acked := true;
    while watermark < NUM_SWEPT & sweep[watermark].acked do
      sweep[watermark].acked := false;
      watermark := watermark + 1;
    endwhile;
  end;
endruleset;

ruleset s : swept_t do
  rule "sweep releases lock"
    sweep[s].phase = S_ACKED & can_send() &
    (!FIX_RELEASE_AFTER_WATERMARK | watermark > s)
  ==>
  var r : request_t;
  begin
    r := blank_request(Q_RELEASE);
    r.stripe := s;
    send(r);
    sweep[s].phase := S_FREE;
    ref_held[s] := false;
    for c : command_t do
      sweep[s].drain[c] := false;
      ref_drain[s][c] := false;
    endfor;
  end;
endruleset;

-- ============================================================================
-- Core: responses
-- ============================================================================

procedure take_restart();
var r : request_t;
begin
  if client_ready then
    error "unexpected RESTARTED";
  endif;
  client_ready := true;
  if FIX_SRAM_WRITEBACK then
    for s : swept_t do
      if held(s) then
        r := blank_request(Q_WB_LOCK);
        r.stripe := s;
        push_request(r);
      endif;
    endfor;
    push_request(blank_request(Q_WB_END));
  endif;
  replaying := awaiting.n > 0;
  replay_next := 0;
end;

-- The crossing FIFO is short, so unanswered requests are sent again as room
-- appears, oldest first and ahead of anything new.
rule "core replays request"
  client_ready & replaying & request_fifo.n < REQUEST_DEPTH
==>
begin
  push_request(awaiting.q[replay_next]);
  replay_next := replay_next + 1;
  if replay_next = awaiting.n then
    replaying := false;
    replay_next := 0;
  endif;
end;

procedure take_answer(m : response_t; head : request_t);
var s : stripe_t;
begin
  switch m.op
  case P_LOOKUP:
    if head.op != Q_LOOKUP | head.cmd != m.cmd | head.first != m.first |
       head.last != m.last then
      error "client answers out of request order";
    endif;
    for p := m.first to m.last do
      if cmd[m.cmd].admit[p] != A_LOOKING then
        error "lookup answer without lookup";
      endif;
      cmd[m.cmd].admit[p] := (m.locked ? A_LOCKED : A_PASSED);
    endfor;
  case P_INSERT:
    if head.op != Q_INSERT | head.stripe != m.stripe then
      error "client answers out of request order";
    endif;
    s := m.stripe;
    if sweep[s].phase != S_INSERTING then
      error "unexpected insert answer";
    endif;
    sweep[s].phase := S_DRAINING;
    if FIX_DRAIN_IN_CLIENT_ORDER then
      for c : command_t do
        sweep[s].drain[c] := in_drain(c) & covers(c, s);
      endfor;
    endif;
  else
    error "unexpected response";
  endswitch;
end;

rule "core takes response"
  response_fifo.n > 0
==>
var m : response_t; head : request_t;
begin
  m := response_fifo.q[0];
  pop_response();
  if m.op = P_RESTARTED then
    take_restart();
  else
    if !client_ready | awaiting.n = 0 then
      error "response with nothing outstanding";
    endif;
    head := awaiting.q[0];
    pop_outstanding();
    if replaying then
      replay_next := replay_next - 1;
    endif;
    take_answer(m, head);
  endif;
end;

-- ============================================================================
-- SRAM domain reset
-- ============================================================================

rule "SRAM domain reset"
  events_left > 0
==>
begin
  events_left := events_left - 1;
  for i : 0..READ_DEPTH-1 do
    read_pipe[i] := empty_stage();
  endfor;
  for i : 0..WRITE_DEPTH-1 do
    write_pipe[i] := empty_stage();
  endfor;
  undefine current;
  busy := false;
  issue_next := 0;
  words_in := 0;
  hit := false;
  free_way := WAYS;
  match_way := WAYS;
  clear_next := 0;
  request_fifo.n := 0;
  undefine request_fifo.q;
  response_fifo.n := 0;
  undefine response_fifo.q;
  client_ready := false;
  replaying := false;
  replay_next := 0;
  client_state := C_STAMP_READ;

  -- After the restart the table must again hold exactly the sweep's locks,
  -- and a request whose answer was lost counts only when it is sent again.
  for s : stripe_t do
    ref_locked[s] := is_swept(s) & held(s);
  endfor;
  for c : command_t do
    ref_passed[c] := in_drain(c);
  endfor;
  for s : swept_t do
    if !held(s) then
      ref_held[s] := false;
      for c : command_t do
        ref_drain[s][c] := false;
      endfor;
    endif;
  endfor;
end;

-- ============================================================================
-- Start state
-- ============================================================================

ruleset start_stamp : stamp_t; e : events_t do
  startstate "start"
  begin
    for a : 0..TABLE_WORDS-1 do
      undefine sram[a];
      sram[a].valid := false;
    endfor;
    sram_stamp := start_stamp;
    stamp := start_stamp;
    client_state := C_READY;
    clear_next := 0;
    for i : 0..READ_DEPTH-1 do
      read_pipe[i] := empty_stage();
    endfor;
    for i : 0..WRITE_DEPTH-1 do
      write_pipe[i] := empty_stage();
    endfor;
    undefine current;
    busy := false;
    issue_next := 0;
    words_in := 0;
    hit := false;
    free_way := WAYS;
    match_way := WAYS;

    request_fifo.n := 0;
    undefine request_fifo.q;
    response_fifo.n := 0;
    undefine response_fifo.q;
    client_ready := true;

    for c : command_t do
      undefine cmd[c];
      cmd[c].state := K_NONE;
      ref_passed[c] := false;
    endfor;
    next_cmd := 0;
    awaiting.n := 0;
    undefine awaiting.q;
    replaying := false;
    replay_next := 0;
    for s : swept_t do
      sweep[s].phase := S_FREE;
      sweep[s].acked := false;
      media_key[s] := OLD_KEY;
      ref_held[s] := false;
      for c : command_t do
        sweep[s].drain[c] := false;
        ref_drain[s][c] := false;
      endfor;
    endfor;
    next_stripe := 0;
    watermark := 0;
    events_left := e;
    finished := false;
    for s : stripe_t do
      ref_locked[s] := false;
    endfor;
  end;
endruleset;

-- ============================================================================
-- Properties
-- ============================================================================

function quiescent() : boolean;
begin
  return next_cmd = NUM_CMDS &
    (forall c : command_t do cmd[c].state = K_DONE endforall) &
    watermark = NUM_SWEPT &
    (forall s : swept_t do sweep[s].phase = S_FREE endforall) &
    client_idle() & response_fifo.n = 0;
end;

-- Rumur counts a state whose only moves return to itself as a deadlock,
-- so the finished state is given a move of its own.
rule "finished"
  quiescent()
==>
begin
  finished := !finished;
end;

invariant "no host write to a locked stripe outside its drain set"
  forall s : swept_t do
    forall c : command_t do
      !(ref_held[s] & cmd[c].state = K_ISSUED & covers(c, s)) | ref_drain[s][c]
    endforall
  endforall;

invariant "stripes below the watermark are under the new key"
  forall s : swept_t do
    s >= watermark |
    (media_key[s] = NEW_KEY &
     !(exists c : command_t do
         cmd[c].state = K_ISSUED &
         exists p : part_t do
           p < cmd[c].count & cmd[c].stripe[p] = s & cmd[c].key[p] = OLD_KEY
         endexists
       endexists))
  endforall;

liveness "every command completes and the sweep finishes"
  !CHECK_LIVENESS | quiescent();
