-- ============================================================================
-- messages.m : scheduler, sweep, lock client and bridge messages
-- ============================================================================

-- ============================================================================
-- Fix switches and sizes
-- ============================================================================

const
  FIX_RELEASE_AFTER_WATERMARK : true;
  FIX_DRAIN_IN_CLIENT_ORDER   : true;
  FIX_LOCK_CHECK_ONCE         : true;
  FIX_ADMIT_IN_ARRIVAL_ORDER  : true;
  FIX_SRAM_WRITEBACK          : true;
  FIX_SESSION                 : true;
  FIX_HALT_RELEASE_AFTER_ACK  : true;
  FIX_HALT_WATERMARK_HOLD     : true;
  FIX_VOLUME_REFUSAL          : true;
  FIX_RESUME_REFUSAL          : true;
  FIX_RESTORE_REFUSAL         : true;
  FIX_REFUSAL_KEEPS_STATE     : true;
  FIX_FEWER_SLOTS             : true;
  FIX_WRITEBACK_BOTH          : true;
  FIX_RELEASE_BY_VOLUME       : true;
  FIX_LIMIT_RESTART           : true;
  DROP_UNKNOWN_RESPONSES      : false;

  EVENT_CORE_RESET : true;
  EVENT_SRAM_RESET : true;
  EVENT_LINK_LOSS  : true;
  EVENT_HALT       : true;
  EVENT_START_SAME : false;
  STALE_RECORD     : false;
  CHECK_LIVENESS   : true;

  EVENT_MEDIA_LIMIT    : false;
  LIMIT_HOST           : true;
  LIMIT_SWEEP          : true;
  LIMIT_READS          : true;
  LIMIT_WRITES         : true;
  BRIDGE_HOLDS_READS   : false;
  REUSE_READ_TAG       : false;
  CHECK_BRIDGE_OVERLAP : true;

  NUM_CONTEXTS   : 1;
  NUM_CMDS       : 2;
  CMD_VOLUMES    : NUM_CONTEXTS;
  NUM_LBAS       : 4;
  STRIPE_SECTORS : 2;
  NUM_STRIPES    : NUM_LBAS / STRIPE_SECTORS;
  LAST_END       : NUM_LBAS;
  NUM_SLOTS      : 2;
  NUM_WAYS       : 2;
  MAX_COUNT      : 2;
  MAX_EVENTS     : 0;
  QUEUE_DEPTH    : 8;
  BRIDGE_DEPTH   : 6;
  UNKNOWN        : NUM_CMDS + 1;
  MENU_LAST_LBA  : 2;
  MENU_SPAN      : true;

-- ============================================================================
-- Types
-- ============================================================================

type
  tag_t       : 0..NUM_CMDS-1;
  ctx_t       : 0..NUM_CONTEXTS-1;
  vol_t       : 0..NUM_CONTEXTS-1;
  lba_t       : 0..NUM_LBAS-1;
  stripe_t    : 0..NUM_STRIPES-1;
  sslot_t     : 0..NUM_SLOTS-1;
  way_t       : 0..NUM_WAYS-1;
  index_t     : 0..MAX_COUNT-1;
  slot_t      : 0..STRIPE_SECTORS-1;
  count_t     : 1..MAX_COUNT;
  data_t      : 0..UNKNOWN;
  epoch_t     : 0..MAX_EVENTS;
  watermark_t : 0..NUM_LBAS;
  events_t    : 0..MAX_EVENTS;
  key_t       : enum { OLD_KEY, NEW_KEY };
  src_t       : enum { SRC_HOST, SRC_SWEEP };
  opcode_t    : enum { RD, WR };
  status_t    : enum { ST_OK, ST_LINK_LOST };

  op_t : enum {
    COMPLETION,
    LOOKUP, INSERT, RELEASE, WB_LOCK, WB_END,
    LOOKUP_RSP, INSERT_RSP, RESTARTED,
    SESSION_OPEN, READ_REQ, MEDIA_WRITE,
    SESSION_READY, WRITE_ACK, MEDIA_READ
  };

  -- Sweep messages name their stripe slot, as the request ids do. The
  -- volume and stripe ride along only so that the checks can compare them.
  msg_t : record
    op        : op_t;
    src       : src_t;
    tag       : tag_t;
    slot      : sslot_t;
    ctx       : ctx_t;
    vol       : vol_t;
    stripe    : stripe_t;
    lba       : lba_t;
    first     : index_t;
    last      : index_t;
    key       : array [index_t] of key_t;
    data      : array [index_t] of data_t;
    status    : status_t;
    ack       : 0..2;
    epoch     : epoch_t;
    locked    : boolean;
    watermark : watermark_t;
    instance  : 0..1;
  end;

  queue_t : record
    n : 0..QUEUE_DEPTH;
    m : array [0..QUEUE_DEPTH-1] of msg_t;
  end;

  host_state_t   : enum { H_IDLE, H_SENT, H_DONE };
  adm_t          : enum { A_NONE, A_LOOKING, A_LOCKED, A_PASSED };
  access_t       : enum { O_WAIT, O_ISSUED, O_DONE };
  phase_t        : enum { S_FREE, S_INSERTING, S_DRAINING, S_READING, S_ACTIVE };
  sweep_sector_t : enum { X_REQ, X_OLD, X_ISSUED, X_ACKED };
  client_state_t : enum { C_READY, C_RESTARTING, C_WRITEBACK };

  cmd_t : record
    op     : opcode_t;
    vol    : vol_t;
    lba    : lba_t;
    count  : count_t;
    second : boolean;
  end;

  entry_t : record
    admit     : array [index_t] of adm_t;
    access    : array [index_t] of access_t;
    read_data : array [index_t] of data_t;
    lost      : boolean;
  end;

  stripe_slot_t : record
    phase  : phase_t;
    ctx    : ctx_t;
    vol    : vol_t;
    stripe : stripe_t;
    drain  : array [tag_t] of boolean;
  end;

  context_t : record
    active      : boolean;
    halted      : boolean;
    vol         : vol_t;
    last        : watermark_t;
    next_stripe : 0..NUM_STRIPES;
    watermark   : watermark_t;
  end;

  sector_t : record
    key : key_t;
    val : data_t;
  end;

  lock_t : record
    valid : boolean;
    vol   : vol_t;
  end;

  pending_t : record
    src   : src_t;
    tag   : tag_t;
    slot  : sslot_t;
    vol   : vol_t;
    lba   : lba_t;
    idx   : index_t;
    key   : key_t;
    val   : data_t;
    epoch : epoch_t;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  -- host
  host     : array [tag_t] of host_state_t;
  cmd      : array [tag_t] of cmd_t;
  expect   : array [tag_t] of array [index_t] of data_t;
  shadow   : array [vol_t] of array [lba_t] of data_t;
  next_tag : 0..NUM_CMDS;
  reused   : boolean;

  -- channels
  client_requests   : queue_t;
  client_responses  : queue_t;
  to_bridge_control : queue_t;
  to_bridge_data    : queue_t;
  from_bridge       : queue_t;

  -- scheduler
  live         : array [tag_t] of boolean;
  entry        : array [tag_t] of entry_t;
  awaiting     : queue_t;
  client_ready : boolean;
  session_open : boolean;
  restarting   : boolean;
  epoch        : epoch_t;

  -- sweep contexts and the shared stripe slots
  context      : array [ctx_t] of context_t;
  stripe_slot  : array [sslot_t] of stripe_slot_t;
  last_taker   : ctx_t;
  sweep_sector : array [ctx_t] of array [lba_t] of sweep_sector_t;
  sweep_data   : array [ctx_t] of array [lba_t] of data_t;

  -- lock client and SRAM, stripe s of every volume in bucket s
  client_state     : client_state_t;
  table            : array [stripe_t] of array [way_t] of lock_t;
  record_valid     : array [ctx_t] of boolean;
  record_vol       : array [ctx_t] of vol_t;
  record_watermark : array [ctx_t] of watermark_t;
  record_halted    : array [ctx_t] of boolean;

  -- bridge
  bridge_epoch    : epoch_t;
  bridge_settling : boolean;
  bridge_count    : 0..BRIDGE_DEPTH;
  bridge_writes   : array [0..BRIDGE_DEPTH-1] of pending_t;
  bridge_reads    : 0..BRIDGE_DEPTH;
  held_reads      : array [0..BRIDGE_DEPTH-1] of msg_t;
  media           : array [vol_t] of array [lba_t] of sector_t;

  -- environment and reference
  events_left : events_t;
  ref_held    : array [sslot_t] of boolean;
  ref_drain   : array [sslot_t] of array [tag_t] of boolean;

-- ============================================================================
-- Queues
-- ============================================================================

procedure push(var q : queue_t; m : msg_t);
begin
  if q.n = QUEUE_DEPTH then
    error "queue overflow";
  endif;
  q.m[q.n] := m;
  q.n := q.n + 1;
end;

procedure pop(var q : queue_t);
begin
  for i := 0 to QUEUE_DEPTH - 2 do
    if i + 1 < q.n then
      q.m[i] := q.m[i + 1];
    endif;
  endfor;
  q.n := q.n - 1;
  undefine q.m[q.n];
end;

function room(q : queue_t; k : 0..QUEUE_DEPTH) : boolean;
begin
  return q.n + k <= QUEUE_DEPTH;
end;

procedure flush(var q : queue_t);
begin
  q.n := 0;
  undefine q.m;
end;

function blank(op : op_t) : msg_t;
var m : msg_t;
begin
  undefine m;
  m.op := op;
  return m;
end;

function host_message(op : op_t; t : tag_t) : msg_t;
var m : msg_t;
begin
  m := blank(op);
  m.tag := t;
  return m;
end;

function slot_message(op : op_t; n : sslot_t) : msg_t;
var m : msg_t;
begin
  m := blank(op);
  m.slot := n;
  m.vol := stripe_slot[n].vol;
  m.stripe := stripe_slot[n].stripe;
  return m;
end;

-- ============================================================================
-- Command functions
-- ============================================================================

function stripe_of(l : lba_t) : stripe_t;
begin
  return l / STRIPE_SECTORS;
end;

function covers(t : tag_t; j : index_t) : boolean;
begin
  return j < cmd[t].count;
end;

function overlaps(t : tag_t; v : vol_t; s : stripe_t) : boolean;
begin
  return cmd[t].vol = v &
    exists j : index_t do
      covers(t, j) & stripe_of(cmd[t].lba + j) = s
    endexists;
end;

function media_done(t : tag_t) : boolean;
begin
  return forall j : index_t do
    !covers(t, j) | entry[t].access[j] = O_DONE
  endforall;
end;

function issued_any(t : tag_t) : boolean;
begin
  return exists j : index_t do
    covers(t, j) & entry[t].access[j] != O_WAIT
  endexists;
end;

function looking(t : tag_t) : boolean;
begin
  return exists j : index_t do
    covers(t, j) & entry[t].admit[j] = A_LOOKING
  endexists;
end;

function passed_any(t : tag_t) : boolean;
begin
  return exists j : index_t do
    covers(t, j) & entry[t].admit[j] = A_PASSED
  endexists;
end;

function waiting(t : tag_t) : boolean;
begin
  return exists j : index_t do
    covers(t, j) & (entry[t].admit[j] = A_LOCKED | entry[t].admit[j] = A_LOOKING)
  endexists;
end;

-- Two commands are ordered on a sector they share when either writes.
function ordered(u : tag_t; t : tag_t) : boolean;
begin
  return cmd[u].vol = cmd[t].vol & (cmd[u].op = WR | cmd[t].op = WR) &
    exists j : index_t do
      exists k : index_t do
        covers(t, j) & covers(u, k) & cmd[u].lba + k = cmd[t].lba + j
      endexists
    endexists;
end;

function conflict(t : tag_t; j : index_t) : boolean;
begin
  return exists u : tag_t do
    u < t & live[u] & cmd[u].vol = cmd[t].vol &
    exists k : index_t do
      covers(u, k) & cmd[u].lba + k = cmd[t].lba + j &
      entry[u].access[k] != O_DONE &
      (cmd[u].op = WR | cmd[t].op = WR)
    endexists
  endexists;
end;

function behind_waiter(t : tag_t) : boolean;
begin
  return exists u : tag_t do
    u < t & live[u] & ordered(u, t) & waiting(u)
  endexists;
end;

function stripe_held(v : vol_t; s : stripe_t) : boolean;
begin
  return exists n : sslot_t do
    stripe_slot[n].phase != S_FREE & stripe_slot[n].vol = v & stripe_slot[n].stripe = s
  endexists;
end;

-- Each volume's sweep ends at its size, LAST_END for the last volume.
function volume_last(v : vol_t) : watermark_t;
begin
  return (v = NUM_CONTEXTS - 1 ? LAST_END : NUM_LBAS);
end;

-- The scheduler's watermark of a volume is that of the context sweeping it.
function volume_watermark(v : vol_t) : watermark_t;
begin
  for c : ctx_t do
    if context[c].active & context[c].vol = v then
      return context[c].watermark;
    endif;
  endfor;
  return 0;
end;

-- A write whose outcome the host cannot know leaves its sectors undecided
-- for every later read, so those reads are not compared.
procedure forget_write(t : tag_t);
var v : vol_t;
begin
  v := cmd[t].vol;
  for l : lba_t do
    if shadow[v][l] = t + 1 then
      shadow[v][l] := UNKNOWN;
    endif;
  endfor;
  for r : tag_t do
    if host[r] = H_SENT & cmd[r].op = RD then
      for j : index_t do
        if covers(r, j) & expect[r][j] = t + 1 then
          expect[r][j] := UNKNOWN;
        endif;
      endfor;
    endif;
  endfor;
end;

procedure host_finish(t : tag_t);
begin
  host[t] := H_DONE;
  undefine expect[t];
end;

procedure retire(t : tag_t);
begin
  live[t] := false;
  undefine entry[t];
  for n : sslot_t do
    ref_drain[n][t] := false;
    stripe_slot[n].drain[t] := false;
  endfor;
end;

-- Completions reach the host at once, because the host link has no
-- ordering of its own to check.
procedure host_complete(m : msg_t);
var t : tag_t;
begin
  t := m.tag;
  if m.op != COMPLETION | host[t] != H_SENT then
    error "unexpected message at host";
  endif;
  if m.status = ST_OK then
    if cmd[t].op = RD then
      for j : index_t do
        if covers(t, j) & expect[t][j] != UNKNOWN then
          assert m.data[j] = expect[t][j]
            "read returns the last write in arrival order";
        endif;
      endfor;
    endif;
  elsif cmd[t].op = WR then
    forget_write(t);
  endif;
  host_finish(t);
end;

procedure check_complete(t : tag_t);
var m : msg_t;
begin
  if media_done(t) then
    m := host_message(COMPLETION, t);
    m.status := ST_OK;
    if cmd[t].op = RD then
      for j : index_t do
        if covers(t, j) then
          m.data[j] := entry[t].read_data[j];
        endif;
      endfor;
    endif;
    host_complete(m);
    retire(t);
  endif;
end;

procedure complete_lost(t : tag_t);
var m : msg_t;
begin
  m := host_message(COMPLETION, t);
  m.status := ST_LINK_LOST;
  host_complete(m);
  retire(t);
end;

-- ============================================================================
-- Lock client requests
-- ============================================================================

procedure send_request(m : msg_t);
begin
  push(client_requests, m);
  if m.op = LOOKUP | m.op = INSERT then
    push(awaiting, m);
  endif;
end;

procedure send_lookup(t : tag_t; first : index_t; last : index_t);
var m : msg_t;
begin
  m := host_message(LOOKUP, t);
  m.vol := cmd[t].vol;
  m.first := first;
  m.last := last;
  send_request(m);
  for j := first to last do
    entry[t].admit[j] := A_LOOKING;
  endfor;
end;

-- ============================================================================
-- Watermark and release
-- ============================================================================

function is_sector(c : ctx_t; l : lba_t; x : sweep_sector_t) : boolean;
begin
  return !isundefined(sweep_sector[c][l]) & sweep_sector[c][l] = x;
end;

function sector_done(c : ctx_t; l : lba_t) : boolean;
begin
  return l < context[c].watermark | is_sector(c, l, X_ACKED);
end;

function slot_has(n : sslot_t; x : sweep_sector_t) : boolean;
begin
  return exists j : slot_t do
    is_sector(stripe_slot[n].ctx, stripe_slot[n].stripe * STRIPE_SECTORS + j, x)
  endexists;
end;

function releasable(n : sslot_t) : boolean;
var c : ctx_t; s : stripe_t;
begin
  if stripe_slot[n].phase != S_ACTIVE then
    return false;
  endif;
  c := stripe_slot[n].ctx;
  s := stripe_slot[n].stripe;
  return !context[c].halted & client_ready & room(client_requests, 1) &
    (FIX_RELEASE_AFTER_WATERMARK
       ? context[c].watermark >= (s + 1) * STRIPE_SECTORS
       : forall j : slot_t do sector_done(c, s * STRIPE_SECTORS + j) endforall);
end;

procedure release_stripe(n : sslot_t);
var m : msg_t;
begin
  m := slot_message(RELEASE, n);
  m.ctx := stripe_slot[n].ctx;
  m.watermark := context[stripe_slot[n].ctx].watermark;
  send_request(m);
  stripe_slot[n].phase := S_FREE;
  undefine stripe_slot[n].ctx;
  undefine stripe_slot[n].vol;
  undefine stripe_slot[n].stripe;
  for t : tag_t do
    stripe_slot[n].drain[t] := false;
    ref_drain[n][t] := false;
  endfor;
  ref_held[n] := false;
end;

procedure advance_watermark(c : ctx_t);
var w : watermark_t;
begin
  if !(context[c].halted & FIX_HALT_WATERMARK_HOLD) then
    w := context[c].watermark;
    while w < context[c].last & is_sector(c, w, X_ACKED) do
      undefine sweep_sector[c][w];
      undefine sweep_data[c][w];
      w := w + 1;
    endwhile;
    context[c].watermark := w;
  endif;
  for n : sslot_t do
    if releasable(n) then
      release_stripe(n);
    endif;
  endfor;
end;

-- ============================================================================
-- Stripe-slot hand-off
-- ============================================================================

function wants_slot(c : ctx_t) : boolean;
begin
  return context[c].active & !context[c].halted &
    context[c].next_stripe * STRIPE_SECTORS < context[c].last &
    context[c].watermark < context[c].last;
end;

function slots_held(c : ctx_t) : 0..NUM_SLOTS;
var k : 0..NUM_SLOTS;
begin
  k := 0;
  for n : sslot_t do
    if stripe_slot[n].phase != S_FREE & stripe_slot[n].ctx = c then
      k := k + 1;
    endif;
  endfor;
  return k;
end;

function free_slot_exists() : boolean;
begin
  return exists n : sslot_t do stripe_slot[n].phase = S_FREE endexists;
end;

-- One context keeps stripe s in slot s mod 2. With two stripes the slot
-- number changes no outcome, and the runs keep their earlier sizes.
function slot_for(s : stripe_t) : sslot_t;
var n : sslot_t; found : boolean;
begin
  if NUM_CONTEXTS = 1 then
    return s % NUM_SLOTS;
  endif;
  found := false;
  for k : sslot_t do
    if !found & stripe_slot[k].phase = S_FREE then
      n := k;
      found := true;
    endif;
  endfor;
  return n;
end;

function other(c : ctx_t) : ctx_t;
begin
  return NUM_CONTEXTS - 1 - c;
end;

-- Without the fix a tie rule alone decides between two contexts with work.
function hand_off_to(c : ctx_t) : boolean;
var o : ctx_t;
begin
  o := other(c);
  if o = c | !wants_slot(o) then
    return true;
  elsif FIX_FEWER_SLOTS then
    return slots_held(c) < slots_held(o) |
           (slots_held(c) = slots_held(o) & last_taker != c);
  else
    return last_taker != c;
  endif;
end;

-- ============================================================================
-- Bridge functions
-- ============================================================================

function pending_rank(p : pending_t) : 0..127;
var r : 0..127;
begin
  r := p.epoch * 32 + p.idx;
  if p.src = SRC_SWEEP then
    r := r + 16 + p.slot * 2;
  else
    r := r + p.tag * 2;
  endif;
  return r;
end;

-- The bridge holds a set of writes, kept sorted so that one set is one state.
procedure bridge_insert(p : pending_t);
var i : 0..BRIDGE_DEPTH;
begin
  if bridge_count = BRIDGE_DEPTH then
    error "bridge overflow";
  endif;
  i := bridge_count;
  while i > 0 & pending_rank(bridge_writes[i - 1]) > pending_rank(p) do
    bridge_writes[i] := bridge_writes[i - 1];
    i := i - 1;
  endwhile;
  bridge_writes[i] := p;
  bridge_count := bridge_count + 1;
end;

procedure bridge_remove(k : 0..BRIDGE_DEPTH-1);
begin
  for i := 0 to BRIDGE_DEPTH - 2 do
    if i >= k & i + 1 < bridge_count then
      bridge_writes[i] := bridge_writes[i + 1];
    endif;
  endfor;
  bridge_count := bridge_count - 1;
  undefine bridge_writes[bridge_count];
end;

function write_ack(p : pending_t; code : 0..2) : msg_t;
var m : msg_t;
begin
  m := blank(WRITE_ACK);
  m.src := p.src;
  if p.src = SRC_HOST then
    m.tag := p.tag;
  else
    m.slot := p.slot;
    m.vol := p.vol;
    m.lba := p.lba;
  endif;
  m.first := p.idx;
  m.ack := code;
  m.epoch := p.epoch;
  return m;
end;

-- A read request carries its volume and LBA, because a held read can
-- outlive its command and its tag can be given to the next one.
function read_answer(m : msg_t) : msg_t;
var r : msg_t; l : lba_t;
begin
  if m.src = SRC_HOST then
    r := host_message(MEDIA_READ, m.tag);
    r.first := m.first;
    r.key[0] := media[m.vol][m.lba].key;
    r.data[0] := media[m.vol][m.lba].val;
    r.instance := m.instance;
  else
    r := blank(MEDIA_READ);
    r.slot := m.slot;
    r.vol := m.vol;
    r.stripe := m.stripe;
    for j : slot_t do
      l := m.stripe * STRIPE_SECTORS + j;
      r.key[j] := media[m.vol][l].key;
      r.data[j] := media[m.vol][l].val;
    endfor;
  endif;
  r.src := m.src;
  r.epoch := m.epoch;
  return r;
end;

function read_rank(m : msg_t) : 0..127;
begin
  if m.src = SRC_SWEEP then
    return 64 + m.slot;
  endif;
  return (m.tag * MAX_COUNT + m.first) * 2 + m.instance;
end;

-- Held reads are kept sorted, as the held writes are.
procedure hold_read(m : msg_t);
var i : 0..BRIDGE_DEPTH;
begin
  if bridge_reads = BRIDGE_DEPTH then
    error "bridge read overflow";
  endif;
  i := bridge_reads;
  while i > 0 & read_rank(held_reads[i - 1]) > read_rank(m) do
    held_reads[i] := held_reads[i - 1];
    i := i - 1;
  endwhile;
  held_reads[i] := m;
  bridge_reads := bridge_reads + 1;
end;

procedure unhold_read(k : 0..BRIDGE_DEPTH-1);
begin
  for i := 0 to BRIDGE_DEPTH - 2 do
    if i >= k & i + 1 < bridge_reads then
      held_reads[i] := held_reads[i + 1];
    endif;
  endfor;
  bridge_reads := bridge_reads - 1;
  undefine held_reads[bridge_reads];
end;

-- A write can still reach the media if the bridge holds it, or if it is in
-- transit and not older than the bridge's session.
function landable(src : src_t; v : vol_t; l : lba_t; k : key_t; any_key : boolean) : boolean;
begin
  return
    (exists i : 0..BRIDGE_DEPTH-1 do
       i < bridge_count & bridge_writes[i].src = src &
       bridge_writes[i].vol = v & bridge_writes[i].lba = l &
       (any_key | bridge_writes[i].key = k)
     endexists)
  |
    (exists i : 0..QUEUE_DEPTH-1 do
       i < to_bridge_data.n & to_bridge_data.m[i].src = src &
       to_bridge_data.m[i].epoch >= bridge_epoch &
       to_bridge_data.m[i].vol = v & to_bridge_data.m[i].lba = l &
       (any_key | to_bridge_data.m[i].key[0] = k)
     endexists);
end;

-- ============================================================================
-- Resets
-- ============================================================================

procedure client_restart();
begin
  undefine table;
  for s : stripe_t do
    for w : way_t do
      table[s][w].valid := false;
    endfor;
  endfor;
  flush(client_requests);
  flush(client_responses);
  client_state := C_RESTARTING;
  client_ready := false;
end;

procedure open_session();
var m : msg_t;
begin
  if FIX_SESSION then
    epoch := epoch + 1;
    m := blank(SESSION_OPEN);
    m.epoch := epoch;
    push(to_bridge_control, m);
    session_open := false;
  endif;
end;

procedure free_slots();
begin
  for n : sslot_t do
    stripe_slot[n].phase := S_FREE;
    undefine stripe_slot[n].ctx;
    undefine stripe_slot[n].vol;
    undefine stripe_slot[n].stripe;
    ref_held[n] := false;
    for t : tag_t do
      stripe_slot[n].drain[t] := false;
      ref_drain[n][t] := false;
    endfor;
  endfor;
  last_taker := NUM_CONTEXTS - 1;
end;

-- A stripe keeps its lock, and its sectors without an acknowledgement are
-- read again.
procedure requeue_stripe(n : sslot_t);
var l : lba_t; c : ctx_t;
begin
  stripe_slot[n].phase := S_DRAINING;
  c := stripe_slot[n].ctx;
  for j : slot_t do
    l := stripe_slot[n].stripe * STRIPE_SECTORS + j;
    if !isundefined(sweep_sector[c][l]) & sweep_sector[c][l] != X_ACKED then
      undefine sweep_sector[c][l];
      undefine sweep_data[c][l];
    endif;
  endfor;
end;

procedure requeue_stripes();
begin
  for n : sslot_t do
    if stripe_slot[n].phase = S_READING | stripe_slot[n].phase = S_ACTIVE then
      requeue_stripe(n);
    endif;
  endfor;
end;

-- ============================================================================
-- Start state
-- ============================================================================

ruleset e : events_t do
  startstate "start"
  begin
    for t : tag_t do
      host[t] := H_IDLE;
      undefine cmd[t];
      undefine expect[t];
      live[t] := false;
      undefine entry[t];
    endfor;
    for v : vol_t do
      for l : lba_t do
        shadow[v][l] := 0;
        media[v][l].key := OLD_KEY;
        media[v][l].val := 0;
      endfor;
    endfor;
    undefine sweep_sector;
    undefine sweep_data;
    next_tag := 0;
    reused := false;

    flush(client_requests);
    flush(client_responses);
    flush(to_bridge_control);
    flush(to_bridge_data);
    flush(from_bridge);
    flush(awaiting);

    client_ready := true;
    session_open := true;
    restarting := false;
    epoch := 0;

    -- With EVENT_START_SAME or STALE_RECORD the last context starts idle.
    -- A stale record of it names volume 0 as running, as the SRAM can hold
    -- after a power loss, and a core reset restores it.
    for c : ctx_t do
      context[c].active := !((EVENT_START_SAME | STALE_RECORD) & c = NUM_CONTEXTS - 1);
      context[c].halted := false;
      context[c].vol := c;
      context[c].last := volume_last(c);
      context[c].next_stripe := 0;
      context[c].watermark := 0;
      record_valid[c] := context[c].active | STALE_RECORD;
      record_vol[c] := (context[c].active ? c : 0);
      record_watermark[c] := 0;
      record_halted[c] := false;
    endfor;
    free_slots();

    for s : stripe_t do
      for w : way_t do
        table[s][w].valid := false;
        undefine table[s][w].vol;
      endfor;
    endfor;
    client_state := C_READY;

    bridge_epoch := 0;
    bridge_settling := false;
    bridge_count := 0;
    undefine bridge_writes;
    bridge_reads := 0;
    undefine held_reads;

    events_left := e;
  end;
endruleset;

-- ============================================================================
-- Host
-- ============================================================================

-- Single sectors and one command across the stripe boundary, inside the
-- range that the volume's sweep covers.
function in_menu(v : vol_t; l : lba_t; c : count_t) : boolean;
begin
  return ((c = 1 & l <= MENU_LAST_LBA) | (MENU_SPAN & c = 2 & l = STRIPE_SECTORS - 1)) &
         l + c <= volume_last(v);
end;

-- Arrival at the scheduler is the host's send, because the command channel
-- has no ordering of its own to check. Tag t goes to volume t mod
-- CMD_VOLUMES, so every volume meets a command.
procedure arrive(t : tag_t; o : opcode_t; l : lba_t; c : count_t; second : boolean);
var v : vol_t;
begin
  v := t % CMD_VOLUMES;
  cmd[t].op := o;
  cmd[t].vol := v;
  cmd[t].lba := l;
  cmd[t].count := c;
  cmd[t].second := second;
  for j : index_t do
    if j < c then
      if o = RD then
        expect[t][j] := shadow[v][l + j];
      else
        shadow[v][l + j] := t + 1;
      endif;
    endif;
  endfor;
  host[t] := H_SENT;

  live[t] := true;
  for j : index_t do
    if j < c then
      entry[t].admit[j] := A_NONE;
      entry[t].access[j] := O_WAIT;
    endif;
  endfor;
  entry[t].lost := false;
  if FIX_LOCK_CHECK_ONCE then
    send_lookup(t, 0, c - 1);
  endif;
end;

ruleset o : opcode_t; l : lba_t; c : count_t do
  rule "command arrives"
    next_tag < NUM_CMDS & in_menu(next_tag % CMD_VOLUMES, l, c) &
    (!FIX_LOCK_CHECK_ONCE | (client_ready & room(client_requests, 1)))
  ==>
  begin
    next_tag := next_tag + 1;
    arrive(next_tag - 1, o, l, c, false);
  end;
endruleset;

-- The host sends one more read under the tag of a finished read. No later
-- tag may be in flight, so that tag order stays arrival order.
ruleset t : tag_t; l : lba_t do
  rule "host reuses read tag"
    REUSE_READ_TAG & !reused & host[t] = H_DONE & !live[t] & cmd[t].op = RD &
    in_menu(t % CMD_VOLUMES, l, 1) &
    (forall u : tag_t do u <= t | (host[u] != H_SENT & !live[u]) endforall) &
    (!FIX_LOCK_CHECK_ONCE | (client_ready & room(client_requests, 1)))
  ==>
  begin
    reused := true;
    arrive(t, RD, l, 1, true);
  end;
endruleset;

-- ============================================================================
-- Scheduler: lock check and issue
-- ============================================================================

-- Without the single lock check, each read sector is looked up once it is
-- clear of older operations, and a write once all its sectors are.
ruleset t : tag_t; j : index_t do
  rule "scheduler looks up read sector"
    !FIX_LOCK_CHECK_ONCE & client_ready & room(client_requests, 1) &
    live[t] & cmd[t].op = RD &
    covers(t, j) & entry[t].admit[j] = A_NONE & !conflict(t, j)
  ==>
  begin
    send_lookup(t, j, j);
  end;
endruleset;

ruleset t : tag_t do
  rule "scheduler looks up write"
    !FIX_LOCK_CHECK_ONCE & client_ready & room(client_requests, 1) &
    live[t] & cmd[t].op = WR &
    entry[t].admit[0] = A_NONE &
    forall j : index_t do !covers(t, j) | !conflict(t, j) endforall
  ==>
  begin
    send_lookup(t, 0, cmd[t].count - 1);
  end;
endruleset;

ruleset t : tag_t do
  rule "scheduler repeats lookup"
    client_ready & room(client_requests, 1) & live[t] &
    (exists j : index_t do covers(t, j) & entry[t].admit[j] = A_LOCKED endexists) &
    !(FIX_ADMIT_IN_ARRIVAL_ORDER & behind_waiter(t)) &
    !(exists j : index_t do
        covers(t, j) & entry[t].admit[j] = A_LOCKED &
        stripe_held(cmd[t].vol, stripe_of(cmd[t].lba + j))
      endexists)
  ==>
  var first : index_t; last : index_t; found : boolean;
  begin
    found := false;
    for j : index_t do
      if covers(t, j) & entry[t].admit[j] = A_LOCKED then
        if !found then
          first := j;
          found := true;
        endif;
        last := j;
      endif;
    endfor;
    send_lookup(t, first, last);
  end;
endruleset;

ruleset t : tag_t; j : index_t do
  rule "scheduler issues read sector"
    live[t] & cmd[t].op = RD & covers(t, j) &
    session_open & room(to_bridge_control, 1) &
    entry[t].admit[j] = A_PASSED & entry[t].access[j] = O_WAIT & !conflict(t, j)
  ==>
  var m : msg_t;
  begin
    m := host_message(READ_REQ, t);
    m.src := SRC_HOST;
    m.vol := cmd[t].vol;
    m.lba := cmd[t].lba + j;
    m.first := j;
    m.instance := (cmd[t].second ? 1 : 0);
    m.epoch := epoch;
    push(to_bridge_control, m);
    entry[t].access[j] := O_ISSUED;
  end;
endruleset;

-- The key is chosen from the watermark when the sector goes to the lane.
ruleset t : tag_t do
  rule "scheduler issues write"
    live[t] & cmd[t].op = WR & session_open & room(to_bridge_data, cmd[t].count) &
    entry[t].access[0] = O_WAIT &
    forall j : index_t do
      !covers(t, j) | (entry[t].admit[j] = A_PASSED & !conflict(t, j))
    endforall
  ==>
  var m : msg_t; l : lba_t; v : vol_t;
  begin
    v := cmd[t].vol;
    for j : index_t do
      if covers(t, j) then
        l := cmd[t].lba + j;
        m := host_message(MEDIA_WRITE, t);
        m.src := SRC_HOST;
        m.vol := v;
        m.lba := l;
        m.first := j;
        m.key[0] := (l < volume_watermark(v) ? NEW_KEY : OLD_KEY);
        m.data[0] := t + 1;
        m.epoch := epoch;
        push(to_bridge_data, m);
        entry[t].access[j] := O_ISSUED;
      endif;
    endfor;
  end;
endruleset;

-- ============================================================================
-- Scheduler: lock client responses
-- ============================================================================

procedure take_restart();
var m : msg_t;
begin
  if client_ready then
    error "unexpected RESTARTED";
  endif;
  client_ready := true;
  if FIX_SRAM_WRITEBACK then
    for n : sslot_t do
      if stripe_slot[n].phase != S_FREE & stripe_slot[n].phase != S_INSERTING &
         (FIX_WRITEBACK_BOTH | stripe_slot[n].ctx = 0) then
        push(client_requests, slot_message(WB_LOCK, n));
      endif;
    endfor;
    for c : ctx_t do
      m := blank(WB_END);
      m.ctx := c;
      if context[c].active then
        m.watermark := context[c].watermark;
      endif;
      push(client_requests, m);
    endfor;
  endif;
  for i := 0 to QUEUE_DEPTH - 1 do
    if i < awaiting.n then
      push(client_requests, awaiting.m[i]);
    endif;
  endfor;
end;

procedure take_lookup(m : msg_t; head : msg_t);
var t : tag_t; pass : boolean;
begin
  if head.op != LOOKUP | head.tag != m.tag | head.first != m.first |
     head.last != m.last then
    error "client response out of request order";
  endif;
  t := m.tag;
  if !live[t] then
    error "lookup response for a retired command";
  endif;
  -- A passing command still waits behind an older one that it is ordered
  -- after and that waits for a lock.
  pass := !m.locked & !(FIX_ADMIT_IN_ARRIVAL_ORDER & behind_waiter(t));
  for j := m.first to m.last do
    if entry[t].admit[j] != A_LOOKING then
      error "lookup response without lookup";
    endif;
    entry[t].admit[j] := (pass & !entry[t].lost ? A_PASSED : A_LOCKED);
  endfor;
  if entry[t].lost & !looking(t) then
    complete_lost(t);
  endif;
end;

procedure take_insert(m : msg_t; head : msg_t);
var n : sslot_t;
begin
  if head.op != INSERT | head.slot != m.slot then
    error "client response out of request order";
  endif;
  n := m.slot;
  if stripe_slot[n].phase != S_INSERTING then
    error "unexpected INSERT_RSP";
  endif;
  stripe_slot[n].phase := S_DRAINING;
  ref_held[n] := true;
  for u : tag_t do
    ref_drain[n][u] := live[u] & passed_any(u) &
      overlaps(u, stripe_slot[n].vol, stripe_slot[n].stripe) & !media_done(u);
    if FIX_DRAIN_IN_CLIENT_ORDER then
      stripe_slot[n].drain[u] := ref_drain[n][u];
    endif;
  endfor;
end;

rule "scheduler takes client response"
  client_responses.n > 0
==>
var m : msg_t; head : msg_t;
begin
  m := client_responses.m[0];
  pop(client_responses);
  if m.op = RESTARTED then
    take_restart();
  else
    if !client_ready | awaiting.n = 0 then
      error "client response with nothing outstanding";
    endif;
    head := awaiting.m[0];
    pop(awaiting);
    switch m.op
    case LOOKUP_RSP:
      take_lookup(m, head);
    case INSERT_RSP:
      take_insert(m, head);
    else
      error "unexpected client response";
    endswitch;
  endif;
end;

-- ============================================================================
-- Sweep
-- ============================================================================

-- A context takes the lowest free stripe slot when the hand-off rule gives
-- it the slot.
ruleset c : ctx_t do
  rule "sweep inserts lock"
    wants_slot(c) & free_slot_exists() & hand_off_to(c) &
    client_ready & room(client_requests, 1)
  ==>
  var n : sslot_t; s : stripe_t;
  begin
    if NUM_CONTEXTS = 2 & wants_slot(other(c)) & slots_held(other(c)) = 0 &
       slots_held(c) = NUM_SLOTS - 1 then
      error "context waits behind two stripes of the other";
    endif;
    s := context[c].next_stripe;
    context[c].next_stripe := context[c].next_stripe + 1;
    if exists k : sslot_t do
         stripe_slot[k].phase != S_FREE & stripe_slot[k].ctx = c & stripe_slot[k].stripe = s
       endexists then
      error "sweep stripe busy";
    endif;
    n := slot_for(s);
    if stripe_slot[n].phase != S_FREE then
      error "stripe slot taken twice";
    endif;
    stripe_slot[n].phase := S_INSERTING;
    stripe_slot[n].ctx := c;
    stripe_slot[n].vol := context[c].vol;
    stripe_slot[n].stripe := s;
    last_taker := c;
    send_request(slot_message(INSERT, n));
    -- Without the fix the drain set is what is at the media when the lock is sent.
    if !FIX_DRAIN_IN_CLIENT_ORDER then
      for u : tag_t do
        stripe_slot[n].drain[u] :=
          live[u] & issued_any(u) & overlaps(u, context[c].vol, s) & !media_done(u);
      endfor;
    endif;
  end;
endruleset;

ruleset n : sslot_t do
  rule "sweep reads stripe"
    stripe_slot[n].phase = S_DRAINING &
    !context[stripe_slot[n].ctx].halted & session_open & room(to_bridge_control, 1) &
    forall u : tag_t do
      !stripe_slot[n].drain[u] | (live[u] & media_done(u))
    endforall
  ==>
  var m : msg_t; l : lba_t; c : ctx_t;
  begin
    assert forall u : tag_t do
      !ref_drain[n][u] | (live[u] & media_done(u))
    endforall "drain set empty at sweep read";
    c := stripe_slot[n].ctx;
    m := slot_message(READ_REQ, n);
    m.src := SRC_SWEEP;
    m.epoch := epoch;
    push(to_bridge_control, m);
    stripe_slot[n].phase := S_READING;
    for j : slot_t do
      l := stripe_slot[n].stripe * STRIPE_SECTORS + j;
      if l >= context[c].watermark then
        sweep_sector[c][l] := X_REQ;
      endif;
    endfor;
  end;
endruleset;

ruleset n : sslot_t do
  rule "sweep writes stripe"
    stripe_slot[n].phase = S_ACTIVE &
    !context[stripe_slot[n].ctx].halted & session_open &
    room(to_bridge_data, STRIPE_SECTORS) & slot_has(n, X_OLD)
  ==>
  var m : msg_t; l : lba_t; c : ctx_t;
  begin
    c := stripe_slot[n].ctx;
    for j : slot_t do
      l := stripe_slot[n].stripe * STRIPE_SECTORS + j;
      if is_sector(c, l, X_OLD) then
        m := slot_message(MEDIA_WRITE, n);
        m.src := SRC_SWEEP;
        m.lba := l;
        m.first := j;
        m.key[0] := NEW_KEY;
        m.data[0] := sweep_data[c][l];
        m.epoch := epoch;
        push(to_bridge_data, m);
        sweep_sector[c][l] := X_ISSUED;
        undefine sweep_data[c][l];
      endif;
    endfor;
  end;
endruleset;

ruleset n : sslot_t do
  rule "sweep releases lock"
    releasable(n)
  ==>
  begin
    release_stripe(n);
  end;
endruleset;

-- After a halt a stripe is released once its issued writes are acknowledged.
ruleset n : sslot_t do
  rule "sweep releases lock on halt"
    (stripe_slot[n].phase = S_DRAINING | stripe_slot[n].phase = S_ACTIVE) &
    context[stripe_slot[n].ctx].halted & client_ready & room(client_requests, 1) &
    (!FIX_HALT_RELEASE_AFTER_ACK | !slot_has(n, X_ISSUED))
  ==>
  var l : lba_t; c : ctx_t; s : stripe_t;
  begin
    c := stripe_slot[n].ctx;
    s := stripe_slot[n].stripe;
    release_stripe(n);
    for j : slot_t do
      l := s * STRIPE_SECTORS + j;
      if !isundefined(sweep_sector[c][l]) & sweep_sector[c][l] != X_ISSUED &
         (FIX_HALT_WATERMARK_HOLD | sweep_sector[c][l] != X_ACKED) then
        undefine sweep_sector[c][l];
        undefine sweep_data[c][l];
      endif;
    endfor;
  end;
endruleset;

-- ============================================================================
-- Scheduler and sweep: media responses
-- ============================================================================

-- Without FIX_HALT_RELEASE_AFTER_ACK a slot can be freed with a sweep write
-- still out. Its WRITE_ACK is then taken by its sector, as the model with
-- one context did, so that the variant runs on to the write that it lets
-- land. The result is NUM_CONTEXTS when no context takes it.
function late_ack_context(m : msg_t) : 0..NUM_CONTEXTS;
begin
  if !FIX_HALT_RELEASE_AFTER_ACK then
    for c : ctx_t do
      if context[c].active & context[c].vol = m.vol & is_sector(c, m.lba, X_ISSUED) then
        return c;
      endif;
    endfor;
  endif;
  return NUM_CONTEXTS;
end;

-- A sweep response names its stripe slot only, so the slot must still hold
-- the stripe that the response belongs to.
function known_response(m : msg_t) : boolean;
var t : tag_t; n : sslot_t; c : ctx_t;
begin
  if m.src = SRC_HOST then
    t := m.tag;
    return live[t] & covers(t, m.first) &
      entry[t].access[m.first] = O_ISSUED &
      cmd[t].op = (m.op = WRITE_ACK ? WR : RD);
  endif;
  n := m.slot;
  if stripe_slot[n].phase = S_FREE then
    return m.op = WRITE_ACK & late_ack_context(m) < NUM_CONTEXTS;
  endif;
  c := stripe_slot[n].ctx;
  if m.op = WRITE_ACK then
    if !is_sector(c, stripe_slot[n].stripe * STRIPE_SECTORS + m.first, X_ISSUED) then
      return false;
    endif;
    if stripe_slot[n].vol != m.vol | stripe_slot[n].stripe * STRIPE_SECTORS + m.first != m.lba then
      error "sweep response taken for another stripe of its slot";
    endif;
    return true;
  endif;
  if stripe_slot[n].phase != S_READING |
     !(forall j : slot_t do
         stripe_slot[n].stripe * STRIPE_SECTORS + j < context[c].watermark |
         is_sector(c, stripe_slot[n].stripe * STRIPE_SECTORS + j, X_REQ)
       endforall) then
    return false;
  endif;
  if stripe_slot[n].vol != m.vol | stripe_slot[n].stripe != m.stripe then
    error "sweep response taken for another stripe of its slot";
  endif;
  return true;
end;

procedure take_write_ack(m : msg_t);
var t : tag_t; n : sslot_t; c : ctx_t;
begin
  if m.ack != 0 then
    error "unexpected discard in the current session";
  endif;
  if m.src = SRC_HOST then
    t := m.tag;
    entry[t].access[m.first] := O_DONE;
    check_complete(t);
  elsif stripe_slot[m.slot].phase = S_FREE then
    c := late_ack_context(m);
    sweep_sector[c][m.lba] := X_ACKED;
    advance_watermark(c);
  else
    n := m.slot;
    c := stripe_slot[n].ctx;
    sweep_sector[c][stripe_slot[n].stripe * STRIPE_SECTORS + m.first] := X_ACKED;
    advance_watermark(c);
  endif;
end;

procedure take_media_read(m : msg_t);
var t : tag_t; l : lba_t; n : sslot_t; c : ctx_t;
begin
  if m.src = SRC_HOST then
    t := m.tag;
    assert m.instance = (cmd[t].second ? 1 : 0) "read frame taken by the request that sent it";
    entry[t].access[m.first] := O_DONE;
    entry[t].read_data[m.first] := m.data[0];
    check_complete(t);
  else
    n := m.slot;
    c := stripe_slot[n].ctx;
    for j : slot_t do
      l := stripe_slot[n].stripe * STRIPE_SECTORS + j;
      -- A sector already under the new key is passed without a rewrite.
      if l >= context[c].watermark then
        if m.key[j] = NEW_KEY then
          sweep_sector[c][l] := X_ACKED;
        else
          sweep_sector[c][l] := X_OLD;
          sweep_data[c][l] := m.data[j];
        endif;
      endif;
    endfor;
    stripe_slot[n].phase := S_ACTIVE;
    advance_watermark(c);
  endif;
end;

rule "engine takes media message"
  from_bridge.n > 0
==>
var m : msg_t;
begin
  m := from_bridge.m[0];
  pop(from_bridge);
  if FIX_SESSION & m.epoch != epoch then
    -- older session, dropped
  elsif !session_open then
    if m.op != SESSION_READY then
      error "media message before SESSION_READY";
    endif;
    session_open := true;
    if restarting then
      restarting := false;
      for t : tag_t do
        if live[t] & entry[t].lost & !looking(t) then
          complete_lost(t);
        endif;
      endfor;
      requeue_stripes();
    endif;
  elsif m.op != WRITE_ACK & m.op != MEDIA_READ then
    error "unexpected media message";
  elsif !known_response(m) then
    if !DROP_UNKNOWN_RESPONSES then
      error "media response for no outstanding request";
    endif;
  elsif m.op = WRITE_ACK then
    take_write_ack(m);
  else
    take_media_read(m);
  endif;
end;

-- ============================================================================
-- Lock client
-- ============================================================================

rule "client comes out of reset"
  client_state = C_RESTARTING & room(client_responses, 1)
==>
begin
  push(client_responses, blank(RESTARTED));
  client_state := (FIX_SRAM_WRITEBACK ? C_WRITEBACK : C_READY);
end;

function lock_found(v : vol_t; s : stripe_t) : boolean;
begin
  return exists w : way_t do table[s][w].valid & table[s][w].vol = v endexists;
end;

procedure insert_entry(v : vol_t; s : stripe_t);
var found : boolean;
begin
  if lock_found(v, s) then
    error "insert over a live lock";
  endif;
  found := false;
  for w : way_t do
    if !found & !table[s][w].valid then
      table[s][w].valid := true;
      table[s][w].vol := v;
      found := true;
    endif;
  endfor;
  if !found then
    error "insert finds no free way";
  endif;
end;

procedure serve_writeback(m : msg_t);
begin
  switch m.op
  case WB_LOCK:
    insert_entry(m.vol, m.stripe);
  case WB_END:
    if !isundefined(m.watermark) then
      record_watermark[m.ctx] := m.watermark;
    endif;
    if m.ctx = NUM_CONTEXTS - 1 then
      client_state := C_READY;
    endif;
  else
    error "request served before lock write-back";
  endswitch;
end;

procedure serve(m : msg_t);
var r : msg_t; t : tag_t; hit : boolean;
begin
  switch m.op
  case LOOKUP:
    t := m.tag;
    hit := false;
    for j := m.first to m.last do
      if lock_found(m.vol, stripe_of(cmd[t].lba + j)) then
        hit := true;
      endif;
    endfor;
    r := host_message(LOOKUP_RSP, t);
    r.first := m.first;
    r.last := m.last;
    r.locked := hit;
    push(client_responses, r);
  case INSERT:
    insert_entry(m.vol, m.stripe);
    r := blank(INSERT_RSP);
    r.slot := m.slot;
    push(client_responses, r);
  case RELEASE:
    -- Without the fix a release clears every entry of its bucket's stripe.
    for w : way_t do
      if table[m.stripe][w].valid & (table[m.stripe][w].vol = m.vol | !FIX_RELEASE_BY_VOLUME) then
        table[m.stripe][w].valid := false;
        undefine table[m.stripe][w].vol;
      endif;
    endfor;
    record_watermark[m.ctx] := m.watermark;
  else
    error "unexpected client request";
  endswitch;
end;

rule "client serves request"
  client_requests.n > 0 & client_state != C_RESTARTING & room(client_responses, 1)
==>
var m : msg_t;
begin
  m := client_requests.m[0];
  pop(client_requests);
  if client_state = C_WRITEBACK then
    serve_writeback(m);
  else
    serve(m);
  endif;
end;

-- ============================================================================
-- Bridge
-- ============================================================================

rule "bridge takes control"
  to_bridge_control.n > 0 & !bridge_settling & room(from_bridge, 1)
==>
var m : msg_t;
begin
  m := to_bridge_control.m[0];
  pop(to_bridge_control);
  switch m.op
  case SESSION_OPEN:
    if m.epoch <= bridge_epoch then
      error "stale SESSION_OPEN";
    endif;
    bridge_epoch := m.epoch;
    bridge_settling := true;
    bridge_reads := 0;
    undefine held_reads;
  case READ_REQ:
    if m.epoch != bridge_epoch then
      error "READ_REQ outside the session";
    endif;
    if BRIDGE_HOLDS_READS then
      hold_read(m);
    else
      push(from_bridge, read_answer(m));
    endif;
  else
    error "unexpected message at bridge";
  endswitch;
end;

rule "bridge takes write frame"
  to_bridge_data.n > 0 & room(from_bridge, 1)
==>
var m : msg_t; p : pending_t;
begin
  m := to_bridge_data.m[0];
  pop(to_bridge_data);
  if m.op != MEDIA_WRITE then
    error "unexpected frame at bridge";
  endif;
  undefine p;
  p.src := m.src;
  if m.src = SRC_HOST then
    p.tag := m.tag;
  else
    p.slot := m.slot;
  endif;
  p.vol := m.vol;
  p.lba := m.lba;
  p.idx := m.first;
  p.key := m.key[0];
  p.val := m.data[0];
  p.epoch := m.epoch;
  if m.epoch < bridge_epoch then
    push(from_bridge, write_ack(p, 2));
  elsif m.epoch = bridge_epoch & !bridge_settling then
    bridge_insert(p);
  else
    error "write frame outside the session";
  endif;
end;

ruleset k : 0..BRIDGE_DEPTH-1 do
  rule "bridge answers held read"
    k < bridge_reads & room(from_bridge, 1)
  ==>
  begin
    push(from_bridge, read_answer(held_reads[k]));
    unhold_read(k);
  end;
endruleset;

ruleset k : 0..BRIDGE_DEPTH-1 do
  rule "bridge stores write"
    k < bridge_count & room(from_bridge, 1)
  ==>
  var p : pending_t;
  begin
    p := bridge_writes[k];
    if p.src = SRC_SWEEP then
      assert !(media[p.vol][p.lba].key = NEW_KEY & media[p.vol][p.lba].val != p.val)
        "sweep write lands over a newer host write";
      -- A sweep write freed at its limit can land over its own rewrite, which
      -- leaves the sector as it was. That variant passes it, so that it runs
      -- on to the store over a host write.
      assert media[p.vol][p.lba].key = OLD_KEY | (!FIX_LIMIT_RESTART & media[p.vol][p.lba].val = p.val)
        "sweep rewrites only a sector under the old key";
      assert media[p.vol][p.lba].val = p.val "sweep write lands over the data it read";
    else
      assert media[p.vol][p.lba].val <= p.val "host write lands over a later host write";
    endif;
    media[p.vol][p.lba].key := p.key;
    media[p.vol][p.lba].val := p.val;
    push(from_bridge, write_ack(p, 0));
    bridge_remove(k);
  end;
endruleset;

ruleset k : 0..BRIDGE_DEPTH-1 do
  rule "bridge discards earlier write"
    k < bridge_count & bridge_settling & bridge_writes[k].epoch < bridge_epoch &
    room(from_bridge, 1)
  ==>
  begin
    push(from_bridge, write_ack(bridge_writes[k], 2));
    bridge_remove(k);
  end;
endruleset;

rule "bridge sends SESSION_READY"
  bridge_settling & room(from_bridge, 1) &
  !(exists k : 0..BRIDGE_DEPTH-1 do
      k < bridge_count & bridge_writes[k].epoch < bridge_epoch
    endexists)
==>
var m : msg_t;
begin
  m := blank(SESSION_READY);
  m.epoch := bridge_epoch;
  push(from_bridge, m);
  bridge_settling := false;
end;

-- ============================================================================
-- Environment: resets, link loss, halt, resume and start
-- ============================================================================

rule "core reset"
  EVENT_CORE_RESET & events_left > 0
==>
begin
  events_left := events_left - 1;

  for t : tag_t do
    if host[t] = H_SENT then
      if cmd[t].op = WR then
        forget_write(t);
      endif;
      host_finish(t);
    endif;
    if live[t] then
      retire(t);
    endif;
  endfor;
  flush(awaiting);

  -- Records are restored in context order. A record of context 1 that
  -- names the volume of a restored context 0 is refused and enters failed.
  for c : ctx_t do
    context[c].active := record_valid[c];
    if record_valid[c] then
      context[c].vol := record_vol[c];
      context[c].last := volume_last(record_vol[c]);
      context[c].watermark := record_watermark[c];
      context[c].halted := record_halted[c];
      context[c].next_stripe := record_watermark[c] / STRIPE_SECTORS;
      if FIX_RESTORE_REFUSAL & c != 0 & context[0].active & context[0].vol = record_vol[c] then
        context[c].halted := true;
      endif;
    endif;
  endfor;
  free_slots();
  undefine sweep_sector;
  undefine sweep_data;

  restarting := false;
  client_restart();
  open_session();
end;

rule "SRAM domain reset"
  EVENT_SRAM_RESET & events_left > 0
==>
begin
  events_left := events_left - 1;
  client_restart();
end;

rule "media link lost"
  EVENT_LINK_LOSS & events_left > 0
==>
begin
  events_left := events_left - 1;
  flush(to_bridge_control);
  flush(to_bridge_data);
  flush(from_bridge);

  -- A command whose lookup answer is still on its way stays, marked lost,
  -- until the answer arrives, because the answer must find its entry. The
  -- RTL keeps such an entry in PH_LOOKING the same way.
  for t : tag_t do
    if live[t] then
      if looking(t) then
        entry[t].lost := true;
      else
        complete_lost(t);
      endif;
    endif;
  endfor;

  requeue_stripes();
  open_session();
end;

-- ============================================================================
-- Environment: media wait limits
-- ============================================================================

function host_waits(t : tag_t; j : index_t) : boolean;
begin
  return LIMIT_HOST & live[t] & covers(t, j) & entry[t].access[j] = O_ISSUED &
    (cmd[t].op = RD ? LIMIT_READS : LIMIT_WRITES);
end;

function sweep_waits(n : sslot_t) : boolean;
begin
  return LIMIT_SWEEP & stripe_slot[n].phase != S_FREE &
    ((LIMIT_READS & stripe_slot[n].phase = S_READING) |
     (LIMIT_WRITES & slot_has(n, X_ISSUED)));
end;

-- A READ_REQ without its answer or a write without its WRITE_ACK restarts
-- the session with the link up. Nothing in transit is lost, and every
-- request keeps its place until SESSION_READY, when the commands complete
-- LINK_LOST and the stripes are read again.
rule "media wait reaches its limit"
  EVENT_MEDIA_LIMIT & FIX_LIMIT_RESTART & events_left > 0 & session_open &
  room(to_bridge_control, 1) &
  ((exists t : tag_t do exists j : index_t do host_waits(t, j) endexists endexists) |
   (exists n : sslot_t do sweep_waits(n) endexists))
==>
begin
  events_left := events_left - 1;
  for t : tag_t do
    if live[t] then
      entry[t].lost := true;
    endif;
  endfor;
  restarting := true;
  open_session();
end;

-- Without the restart a host command completes with an error status,
-- written LINK_LOST here, and gives up its tag, order and drain-set place.
ruleset t : tag_t; j : index_t do
  rule "host wait freed at its limit"
    EVENT_MEDIA_LIMIT & !FIX_LIMIT_RESTART & events_left > 0 & session_open &
    host_waits(t, j)
  ==>
  begin
    events_left := events_left - 1;
    complete_lost(t);
  end;
endruleset;

ruleset n : sslot_t do
  rule "sweep wait freed at its limit"
    EVENT_MEDIA_LIMIT & !FIX_LIMIT_RESTART & events_left > 0 & session_open &
    sweep_waits(n)
  ==>
  begin
    events_left := events_left - 1;
    requeue_stripe(n);
  end;
endruleset;

ruleset c : ctx_t do
  rule "host halts sweep"
    EVENT_HALT & events_left > 0 & context[c].active & !context[c].halted &
    context[c].watermark < context[c].last
  ==>
  begin
    events_left := events_left - 1;
    context[c].halted := true;
    record_halted[c] := true;
  end;
endruleset;

ruleset c : ctx_t do
  rule "host resumes sweep"
    context[c].halted &
    !(FIX_RESUME_REFUSAL & NUM_CONTEXTS = 2 & context[other(c)].active &
      context[other(c)].vol = context[c].vol) &
    forall n : sslot_t do stripe_slot[n].phase = S_FREE | stripe_slot[n].ctx != c endforall &
    forall l : lba_t do !is_sector(c, l, X_ISSUED) endforall
  ==>
  begin
    context[c].halted := false;
    record_halted[c] := false;
    context[c].next_stripe := context[c].watermark / STRIPE_SECTORS;
    undefine sweep_sector[c];
    undefine sweep_data[c];
  end;
endruleset;

-- The host starts the last context on volume 0, which context 0 sweeps.
rule "host starts context on a swept volume"
  EVENT_START_SAME & events_left > 0 & !context[NUM_CONTEXTS - 1].active
==>
var c : ctx_t;
begin
  events_left := events_left - 1;
  c := NUM_CONTEXTS - 1;
  if !(FIX_VOLUME_REFUSAL & context[0].active & context[0].vol = 0) then
    context[c].active := true;
    context[c].vol := 0;
    context[c].last := NUM_LBAS;
    context[c].watermark := volume_watermark(0);
    context[c].next_stripe := volume_watermark(0) / STRIPE_SECTORS;
    record_valid[c] := true;
    record_vol[c] := 0;
    record_watermark[c] := volume_watermark(0);
    record_halted[c] := false;
  elsif !FIX_REFUSAL_KEEPS_STATE then
    -- The refused start takes the volume and enters failed, which is halted
    -- here.
    context[c].active := true;
    context[c].halted := true;
    context[c].vol := 0;
    context[c].last := NUM_LBAS;
    context[c].watermark := volume_watermark(0);
    context[c].next_stripe := volume_watermark(0) / STRIPE_SECTORS;
  endif;
end;

-- ============================================================================
-- Properties
-- ============================================================================

function quiescent() : boolean;
begin
  return (forall t : tag_t do host[t] != H_SENT endforall) &
         (forall c : ctx_t do
            !context[c].active | context[c].watermark = context[c].last |
            context[c].halted
          endforall) &
         (forall n : sslot_t do stripe_slot[n].phase = S_FREE endforall);
end;

rule "idle when quiescent"
  quiescent()
==>
begin
end;

invariant "host and sweep never write one sector in the bridge together"
  !CHECK_BRIDGE_OVERLAP |
  forall v : vol_t do
    forall l : lba_t do
      !(landable(SRC_HOST, v, l, OLD_KEY, true) & landable(SRC_SWEEP, v, l, NEW_KEY, true))
    endforall
  endforall;

invariant "no host access to a locked stripe outside its drain set"
  forall n : sslot_t do
    forall t : tag_t do
      !(ref_held[n] & live[t] & cmd[t].vol = stripe_slot[n].vol &
        exists j : index_t do
          covers(t, j) & stripe_of(cmd[t].lba + j) = stripe_slot[n].stripe &
          entry[t].access[j] = O_ISSUED
        endexists)
      | ref_drain[n][t]
    endforall
  endforall;

invariant "sectors below the watermark are under the new key"
  forall c : ctx_t do
    !context[c].active |
    forall l : lba_t do
      l >= context[c].watermark |
      (media[context[c].vol][l].key = NEW_KEY &
       !landable(SRC_HOST, context[c].vol, l, OLD_KEY, false))
    endforall
  endforall;

invariant "record watermark never ahead of the sweep"
  forall c : ctx_t do
    record_watermark[c] <= context[c].watermark
  endforall;

liveness "every command completes and the sweep finishes or halts"
  !CHECK_LIVENESS | quiescent();
