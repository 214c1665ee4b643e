-- ============================================================================
-- scheduler_pipe.m : command scheduler action pipeline, cycle by cycle
-- ============================================================================

-- ============================================================================
-- Switches and sizes
-- ============================================================================

const
  FIX_ACTION_STALL   : true;
  FIX_CHECK_STABLE   : true;
  FIX_MESSAGE_ORDER  : true;
  FIX_SESSION_HOLD   : true;
  ASSUME_FRAME_TIME  : true;
  CHECK_LIVENESS     : true;
  STOP_ON_UNEXPECTED : true;

  NUM_CMDS           : 2;
  NUM_SECTORS        : 2;
  MAX_COUNT          : 2;
  HOST_SLOTS         : 2;
  NUM_LOCKS          : 0;
  HOST_ISSUES        : 2;
  ALLOW_WRITES       : true;
  HOST_LOSS          : false;
  MEDIA_LOSS         : false;
  MAX_EVENTS         : 0;
  LOCK_DEPTH         : 2;
  CLIENT_DEPTH       : 2;
  INBOX_DEPTH        : 2;

  PIPES              : 2;
  SWEEP_SLOT         : HOST_SLOTS;

-- ============================================================================
-- Types
-- ============================================================================

type
  tag_t     : 0..NUM_CMDS-1;
  rank_t    : 0..NUM_CMDS;
  sector_t  : 0..NUM_SECTORS-1;
  index_t   : 0..MAX_COUNT-1;
  slot_t    : 0..HOST_SLOTS-1;
  any_slot  : 0..HOST_SLOTS;
  lock_t    : 0..1;
  pipe_t    : 0..PIPES-1;
  events_t  : 0..MAX_EVENTS;
  bits_t    : array [index_t] of boolean;

  phase_t : enum {
    PH_FREE, PH_LOOKING, PH_LOCKED, PH_OVERLAP, PH_REQUEST, PH_READY,
    PH_RESERVE, PH_GRANT, PH_ACTIVE, PH_SEND, PH_SENDING, PH_COMPLETE
  };

  action_t : enum {
    ACT_NONE, ACT_ENTER, ACT_LOCKED, ACT_DECIDE, ACT_ISSUED, ACT_OUTCOME,
    ACT_CONTROL, ACT_RESULT, ACT_CHECKED, ACT_SENT, ACT_RESERVED,
    ACT_MESSAGE, ACT_SEND, ACT_DATA, ACT_SETTLE
  };

  step_t    : enum { STEP_SELECT, STEP_READ, STEP_DECODE, STEP_MERGE, STEP_SETTLE, STEP_APPLY };
  status_t  : enum { ST_OK, ST_LINK_LOST };
  purpose_t : enum { SCAN_RESPONSE, SCAN_DRAIN, SCAN_OVERLAP, SCAN_RELOOK };
  find_t    : enum { FIND_IDLE, FIND_WALK, FIND_TAIL, FIND_CHECK, FIND_DECIDE };
  issue_t   : enum { ISSUE_IDLE, ISSUE_FIRST, ISSUE_VOLUME, ISSUE_KEY, ISSUE_JOB, ISSUE_DONE };
  entry_t   : enum { ENTRY_IDLE, ENTRY_HOLD, ENTRY_ENTER };

  -- one table entry as the LUT RAM holds it
  record_t : record
    phase  : phase_t;
    write  : boolean;
    first  : sector_t;
    less   : index_t;
    stamp  : rank_t;
    a      : bits_t;
    b      : bits_t;
    c      : bits_t;
    d      : bits_t;
    fail   : boolean;
    findex : index_t;
    status : status_t;
    open   : bits_t;
  end;

  -- input stream heads
  data_head_t    : record valid : boolean; tag : tag_t; index : index_t; end;
  sent_head_t    : record valid : boolean; tag : tag_t; index : index_t; last : boolean; dropped : boolean; end;
  check_head_t   : record valid : boolean; slot : slot_t; end;
  outcome_head_t : record valid : boolean; tag : tag_t; index : index_t; slot : any_slot; cut : boolean; end;
  control_head_t : record valid : boolean; ack : boolean; tag : tag_t; index : index_t; end;
  result_head_t  : record valid : boolean; tag : tag_t; index : index_t; slot : slot_t; end;

  answer_t : record
    insert : boolean;
    tag    : tag_t;
    locked : boolean;
    lock   : lock_t;
    stripe : sector_t;
  end;

  answer_fifo_t : record
    n : 0..LOCK_DEPTH;
    q : array [0..LOCK_DEPTH-1] of answer_t;
  end;

  -- one action in the six-cycle pipe
  pipe_state_t : record
    step        : step_t;
    action      : action_t;
    tag         : tag_t;
    -- read
    old         : record_t;
    old_phase   : phase_t;
    gone        : boolean;
    lost        : boolean;
    building    : boolean;
    issuing     : boolean;
    sending     : boolean;
    ended       : boolean;
    check_owned : boolean;
    index       : index_t;
    -- decode
    set_a       : boolean;
    set_b       : boolean;
    set_c       : boolean;
    set_d       : boolean;
    link_fail   : boolean;
    new_phase   : phase_t;
    free_all    : boolean;
    free_one    : boolean;
    free_slot   : any_slot;
    free_pair   : boolean;
    free_index  : index_t;
    lookup      : boolean;
    check       : boolean;
    unexpected  : boolean;
    -- settle
    done        : record_t;
    done_free   : boolean;
    done_ended  : boolean;
    done_issue  : boolean;
  end;

  sched_t : record
    -- table
    entry         : array [tag_t] of record_t;
    abandoned     : array [tag_t] of boolean;
    lost          : array [tag_t] of boolean;
    media_ended   : array [tag_t] of boolean;
    issue_pending : array [tag_t] of boolean;
    stamp         : rank_t;

    -- staging slot owners of the host pool
    owned         : array [slot_t] of boolean;
    owner_tag     : array [slot_t] of tag_t;
    owner_index   : array [slot_t] of index_t;

    -- input heads
    data_head     : data_head_t;
    sent_head     : sent_head_t;
    check_head    : check_head_t;
    outcome_head  : outcome_head_t;
    control_head  : control_head_t;
    result_head   : result_head_t;
    lock_head     : answer_fifo_t;

    -- command entry
    entry_state   : entry_t;
    new_tag       : tag_t;
    new_write     : boolean;
    new_first     : sector_t;
    new_less      : index_t;
    enter_abandon : boolean;
    enter_lost    : boolean;

    -- actions
    pipe          : array [pipe_t] of pipe_state_t;
    settle_next   : tag_t;
    check_tag     : tag_t;
    check_stable  : boolean;
    vf_valid      : boolean;
    vf_slot       : slot_t;

    -- lock requests
    lk_valid      : boolean;
    lk_tag        : tag_t;
    lk_first      : sector_t;
    lk_last       : sector_t;

    -- scanner
    scan_busy       : boolean;
    scan_walk       : boolean;
    scan_done       : boolean;
    scan_purpose    : purpose_t;
    scan_subject    : tag_t;
    scan_index      : tag_t;
    scan_loaded     : boolean;
    subject_write   : boolean;
    subject_first   : sector_t;
    subject_last    : sector_t;
    subject_stamp   : rank_t;
    subject_stripe  : sector_t;
    subject_lock    : lock_t;
    found_conflict  : boolean;
    found_waiter    : boolean;
    found_drain     : array [tag_t] of boolean;
    background_next : tag_t;
    peer_valid      : boolean;
    peer_subject    : boolean;
    peer_final      : boolean;
    peer_tag        : tag_t;
    peer_live       : boolean;
    peer            : record_t;
    peer_waiting    : boolean;
    peer_admitted   : boolean;
    peer_ended      : boolean;
    compare_valid   : boolean;
    compare_final   : boolean;
    compare_tag     : tag_t;
    compare_older   : boolean;
    compare_overlap : boolean;
    compare_write   : boolean;
    compare_span    : boolean;
    compare_admitted: boolean;
    compare_waiting : boolean;
    compare_ended   : boolean;
    held_meet       : boolean;

    -- drain sets
    drain_mask    : array [lock_t] of array [tag_t] of boolean;
    drain_valid   : array [lock_t] of boolean;
    drain_empty   : array [lock_t] of boolean;

    -- reservation
    find_state      : find_t;
    find_index      : tag_t;
    find_have       : boolean;
    find_best       : tag_t;
    find_stamp      : rank_t;
    candidate_valid : boolean;
    candidate_tag   : tag_t;
    candidate_stamp : rank_t;
    best_ready      : boolean;
    best_less       : index_t;
    free_group      : any_slot;
    free_count      : any_slot;
    alloc_busy      : boolean;
    alloc_tag       : tag_t;
    alloc_index     : index_t;
    alloc_last      : index_t;
    reserved_valid  : boolean;

    -- encrypt issue
    issue_state   : issue_t;
    issue_sweep   : boolean;
    issue_tag     : tag_t;
    issue_index   : index_t;
    issue_lock    : lock_t;
    issue_slot    : any_slot;
    issue_found   : boolean;
    host_run      : 0..3;
    host_waiting  : boolean;
    issue_next    : tag_t;
    se_ready      : boolean;

    -- message builder
    build_busy      : boolean;
    build_tag       : tag_t;
    build_phase     : phase_t;
    build_next      : tag_t;
    build_loaded    : boolean;
    message_done    : boolean;
    hmsg_valid      : boolean;
    hmsg_grant      : boolean;
    hmsg_tag        : tag_t;
    hmsg_from_build : boolean;
    hmsg_held       : boolean;
    mmsg_held       : boolean;
    mmsg_valid      : boolean;
    mmsg_grant      : boolean;
    mmsg_tag        : tag_t;

    -- read data to the host
    send_next     : tag_t;
    send_hit      : boolean;
    send_hit_tag  : tag_t;
    send_accepted : boolean;
    rs_valid      : boolean;
    rs_tag        : tag_t;

    -- registered queries
    wd_tag_q      : tag_t;
    wd_index_q    : index_t;
    wd_ok         : boolean;
    wd_slot       : slot_t;
    hq_tag_q      : tag_t;
    hq_index_q    : index_t;
    hq_ok         : boolean;
    hq_slot       : slot_t;
    rs_tag_q      : tag_t;
    rs_index_q    : index_t;
    rs_found      : boolean;
    rs_slot       : slot_t;

    -- session and link flags
    session_open  : boolean;
    rx_drained    : boolean;
    lost_remain   : boolean;
  end;

  -- transports and partners
  inbox_item_t : record
    grant : boolean;
    tag   : tag_t;
  end;

  inbox_t : record
    n : 0..INBOX_DEPTH;
    q : array [0..INBOX_DEPTH-1] of inbox_item_t;
  end;

  query_t : record
    busy  : boolean;
    age   : 0..3;
    tag   : tag_t;
    index : index_t;
  end;

  frame_t : record
    valid : boolean;
    tag   : tag_t;
    index : index_t;
    slot  : slot_t;
  end;

  lane_job_t : record
    valid : boolean;
    stale : boolean;
    sweep : boolean;
    tag   : tag_t;
    index : index_t;
    lock  : lock_t;
    slot  : any_slot;
  end;

  request_op_t : enum { Q_LOOKUP, Q_INSERT, Q_RELEASE };

  request_t : record
    op    : request_op_t;
    tag   : tag_t;
    first : sector_t;
    last  : sector_t;
    lock  : lock_t;
  end;

  request_fifo_t : record
    n : 0..CLIENT_DEPTH;
    q : array [0..CLIENT_DEPTH-1] of request_t;
  end;

  sweep_phase_t : enum { SW_IDLE, SW_INSERT, SW_DRAIN, SW_READ, SW_PLAIN, SW_ISSUED, SW_WRITTEN, SW_DONE };

  host_cmd_t : enum { H_NONE, H_WAIT, H_GRANTED, H_DONE };

  ref_t : record
    arrived  : boolean;
    rank     : rank_t;
    write    : boolean;
    first    : sector_t;
    last     : sector_t;
    passed   : boolean;
    started  : boolean;
    out      : 0..MAX_COUNT;
    left     : 0..MAX_COUNT;
    ended    : boolean;
    dead     : boolean;
    given_up : boolean;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  S : sched_t;

  -- pulses sampled at the next clock
  host_link_lost : boolean;
  media_loss     : boolean;

  -- host and its transport
  host          : array [tag_t] of host_cmd_t;
  host_pending  : array [tag_t] of bits_t;
  host_inbox    : inbox_t;
  wd_query      : query_t;
  wd_store      : frame_t;
  send_state    : enum { SEND_IDLE, SEND_QUERY, SEND_FRAME };
  send_tag      : tag_t;
  send_index    : index_t;
  send_age      : 0..3;
  send_slot     : slot_t;

  -- bridge and media transport
  media_inbox   : inbox_t;
  bridge_ready  : array [tag_t] of boolean;
  bridge_frames : array [tag_t] of bits_t;
  bridge_acks   : array [tag_t] of bits_t;
  hq_query      : query_t;
  decrypting    : frame_t;
  check_pending : array [slot_t] of boolean;
  lane          : lane_job_t;

  -- lock client and sweep
  client        : request_fifo_t;
  client_locked : array [sector_t] of boolean;
  held          : array [lock_t] of boolean;
  sweep         : array [lock_t] of sweep_phase_t;
  se_valid      : boolean;
  se_lock       : lock_t;
  sweep_owner   : boolean;
  sweep_owner_lock : lock_t;
  sweep_drain   : array [lock_t] of array [tag_t] of boolean;

  -- reference
  ref           : array [tag_t] of ref_t;
  arrivals      : rank_t;
  events_left   : events_t;
  slot_user     : array [slot_t] of boolean;
  finished      : boolean;

-- ============================================================================
-- Table functions
-- ============================================================================

function live(x : sched_t; t : tag_t) : boolean;
begin
  return x.entry[t].phase != PH_FREE;
end;

function waiting_phase(p : phase_t) : boolean;
begin
  return p = PH_LOOKING | p = PH_LOCKED;
end;

function admitted_phase(p : phase_t) : boolean;
begin
  return p != PH_FREE & p != PH_LOOKING & p != PH_LOCKED;
end;

function notify_phase(p : phase_t) : boolean;
begin
  return p = PH_GRANT | p = PH_COMPLETE;
end;

function last_of(r : record_t) : sector_t;
begin
  return r.first + r.less;
end;

function no_bits() : bits_t;
var b : bits_t;
begin
  for i : index_t do b[i] := false; endfor;
  return b;
end;

function mask_of(less : index_t) : bits_t;
var b : bits_t;
begin
  for i : index_t do b[i] := i <= less; endfor;
  return b;
end;

function all_of(b : bits_t; less : index_t) : boolean;
begin
  return forall i : index_t do i > less | b[i] endforall;
end;

function any_of(b : bits_t) : boolean;
begin
  return exists i : index_t do b[i] endexists;
end;

-- A freed entry keeps only its write flag, which the message builder reads
-- without looking at the phase.
function free_record(w : boolean) : record_t;
var r : record_t;
begin
  undefine r;
  r.phase := PH_FREE;
  r.write := w;
  return r;
end;

-- The slot of a sector is the OR of every matching owner, as in the RTL.
function find_slot(x : sched_t; t : tag_t; i : index_t) : any_slot;
var hit : any_slot;
begin
  hit := HOST_SLOTS;
  for p : slot_t do
    if x.owned[p] & x.owner_tag[p] = t & x.owner_index[p] = i then
      if hit != HOST_SLOTS then
        error "two slots owned by one sector";
      endif;
      hit := p;
    endif;
  endfor;
  return hit;
end;

function write_open(x : sched_t; t : tag_t) : boolean;
begin
  return x.entry[t].phase = PH_ACTIVE & x.entry[t].write & !x.abandoned[t];
end;

function read_open(x : sched_t; t : tag_t) : boolean;
begin
  return x.entry[t].phase = PH_ACTIVE & !x.entry[t].write & !x.lost[t];
end;

function overlaps(f1 : sector_t; l1 : sector_t; f2 : sector_t; l2 : sector_t) : boolean;
begin
  return f1 <= l2 & f2 <= l1;
end;

function unchanged(now : record_t; was : record_t; was_phase : phase_t) : boolean;
begin
  if now.phase != was_phase then return false; endif;
  if was_phase = PH_FREE then return true; endif;
  for i : index_t do
    if now.a[i] != was.a[i] | now.b[i] != was.b[i] | now.c[i] != was.c[i] | now.d[i] != was.d[i] then
      return false;
    endif;
  endfor;
  return true;
end;

-- ============================================================================
-- Reference checks
-- ============================================================================

function ordered(u : tag_t; t : tag_t) : boolean;
begin
  return ref[u].arrived & ref[t].arrived & u != t &
    overlaps(ref[u].first, ref[u].last, ref[t].first, ref[t].last) &
    (ref[u].write | ref[t].write);
end;

function sweep_working(p : sweep_phase_t) : boolean;
begin
  return p = SW_READ | p = SW_PLAIN | p = SW_ISSUED | p = SW_WRITTEN;
end;

-- A command starts its media access. No older command that it is ordered
-- after may still have media accesses outstanding, and no younger one may
-- have started.
procedure media_start(t : tag_t);
begin
  for u : tag_t do
    if ordered(u, t) & ref[u].rank < ref[t].rank then
      assert ref[u].out = 0 & !(ref[u].started & !ref[u].ended & !ref[u].dead)
        "media access starts before an older ordered command has ended";
    endif;
    if ordered(u, t) & ref[u].rank > ref[t].rank then
      assert !ref[u].started "media access starts after a younger ordered command";
    endif;
  endfor;
  for g : lock_t do
    if g < NUM_LOCKS & sweep_working(sweep[g]) & ref[t].first <= g & g <= ref[t].last then
      error "host media access to a stripe that the sweep is rewriting";
    endif;
    if g < NUM_LOCKS & sweep[g] = SW_DRAIN & ref[t].first <= g & g <= ref[t].last then
      assert sweep_drain[g][t] "host media access to a locked stripe outside its drain set";
    endif;
    if g < NUM_LOCKS & sweep[g] = SW_INSERT & ref[t].first <= g & g <= ref[t].last then
      assert ref[t].passed "host media access without a passed lookup";
    endif;
  endfor;
  ref[t].started := true;
end;

procedure slot_use(p : any_slot; t : tag_t; i : index_t);
begin
  assert p != HOST_SLOTS "sector used with no slot";
  assert S.owned[p] & S.owner_tag[p] = t & S.owner_index[p] = i
    "slot used by a sector that does not own it";
  slot_user[p] := true;
end;

procedure slot_done(p : any_slot);
begin
  if p != HOST_SLOTS then
    slot_user[p] := false;
  endif;
end;

-- ============================================================================
-- Action decode, settle and apply
-- ============================================================================

procedure decode(var x : pipe_state_t; o : sched_t);
var sel : index_t; op : phase_t; w : boolean;
begin
  sel := x.index;
  op := x.old_phase;
  w := x.old.write;
  x.set_a := false; x.set_b := false; x.set_c := false; x.set_d := false;
  x.link_fail := false;
  x.new_phase := op;
  x.free_all := false;
  x.free_one := false;
  x.free_slot := HOST_SLOTS;
  x.free_pair := false;
  x.free_index := 0;
  x.lookup := false;
  x.check := false;
  x.unexpected := false;

  switch x.action
  case ACT_ENTER:
    x.new_phase := PH_LOOKING;
    x.lookup := true;

  case ACT_LOCKED:
    if op = PH_LOOKING then x.new_phase := PH_LOCKED; endif;

  case ACT_DECIDE:
    switch o.scan_purpose
    case SCAN_RESPONSE:
      if op = PH_LOOKING then
        if o.found_waiter then x.new_phase := PH_LOCKED;
        elsif o.found_conflict then x.new_phase := PH_OVERLAP;
        elsif w then x.new_phase := PH_RESERVE;
        else x.new_phase := PH_REQUEST;
        endif;
      endif;
    case SCAN_OVERLAP:
      if op = PH_OVERLAP & !o.found_conflict then
        x.new_phase := (w ? PH_RESERVE : PH_REQUEST);
      endif;
    else
      if op = PH_LOCKED & !o.found_waiter & !o.held_meet then
        x.new_phase := PH_LOOKING;
        x.lookup := true;
      endif;
    endswitch;

  case ACT_ISSUED:
    x.set_b := true;

  case ACT_OUTCOME:
    x.free_one := true;
    x.free_slot := o.outcome_head.slot;
    if op != PH_FREE & w & op = PH_ACTIVE & x.old.b[sel] & !x.old.c[sel] then
      x.set_c := true;
      if o.outcome_head.cut then x.set_d := true; endif;
    endif;

  case ACT_CONTROL:
    if !o.control_head.ack then
      if op = PH_READY & !w then x.new_phase := PH_RESERVE;
      else x.unexpected := !x.lost;
      endif;
    elsif op != PH_FREE & w & op = PH_ACTIVE & x.old.c[sel] & !x.old.d[sel] & sel <= x.old.less then
      x.set_d := true;
    else
      x.unexpected := !x.lost;
    endif;

  case ACT_RESULT:
    if op != PH_FREE & !w & op = PH_ACTIVE & !x.old.a[sel] then
      x.set_a := true;
      if !x.lost then
        x.check := true;
      else
        x.set_b := true;
      endif;
    endif;

  case ACT_CHECKED:
    if op != PH_FREE & !w & op = PH_ACTIVE & x.check_owned then
      x.set_b := true;
    endif;

  case ACT_SENT:
    if o.sent_head.dropped then
      x.free_all := true;
      x.new_phase := (x.gone ? PH_FREE : PH_COMPLETE);
      x.link_fail := !x.gone;
    else
      x.free_pair := true;
      x.free_index := o.sent_head.index;
      x.set_c := true;
      if o.sent_head.last then
        x.new_phase := (x.gone ? PH_FREE : PH_COMPLETE);
      endif;
    endif;

  case ACT_RESERVED:
    if op = PH_RESERVE then x.new_phase := PH_GRANT;
    else x.free_all := true;
    endif;

  case ACT_MESSAGE:
    if op = o.build_phase then
      switch op
      case PH_REQUEST:  x.new_phase := PH_READY;
      case PH_GRANT:    x.new_phase := PH_ACTIVE;
      case PH_COMPLETE: x.new_phase := PH_FREE;
      else
      endswitch;
    endif;

  case ACT_SEND:
    if op = PH_SEND then x.new_phase := PH_SENDING; endif;
    if op != PH_SEND & op != PH_FREE then
      error "send action on a command that is not waiting to send";
    endif;

  case ACT_DATA:
    x.set_a := true;

  else
  endswitch;

  -- a stale event on an entry that has left the table changes no bits
  if op = PH_FREE & x.action != ACT_ENTER then
    x.set_a := false; x.set_b := false; x.set_c := false; x.set_d := false;
    if x.new_phase != PH_FREE then
      error "action revives a freed entry";
    endif;
  endif;
end;

procedure settle(var x : pipe_state_t; o : sched_t);
var r : record_t; all_a, all_b, all_d, a_open, b_open, b_unacked : boolean;
    phase : phase_t; free_all : boolean; ended : boolean; i : index_t;
begin
  i := x.index;
  phase := x.new_phase;
  free_all := x.free_all;
  ended := x.action != ACT_ENTER & x.ended;

  if x.action = ACT_ENTER then
    r.phase := phase;
    r.write := o.new_write;
    r.first := o.new_first;
    r.less := o.new_less;
    r.stamp := o.stamp;
    r.a := no_bits(); r.b := no_bits(); r.c := no_bits(); r.d := no_bits();
    r.fail := false;
    r.findex := 0;
    r.status := ST_OK;
    r.open := mask_of(o.new_less);
  elsif x.old_phase = PH_FREE then
    r := free_record(x.old.write);
    r.phase := phase;
  else
    r := x.old;
    if x.set_a then r.a[i] := true; endif;
    if x.set_b then r.b[i] := true; endif;
    if x.set_c then r.c[i] := true; endif;
    if x.set_d then r.d[i] := true; endif;
    if x.link_fail then
      r.fail := true; r.findex := 0; r.status := ST_LINK_LOST;
    endif;

    all_a := all_of(r.a, r.less);
    all_b := all_of(r.b, r.less);
    all_d := all_of(r.d, r.less);
    a_open := exists k : index_t do r.a[k] & !r.b[k] endexists;
    b_open := exists k : index_t do r.b[k] & !r.c[k] endexists;
    b_unacked := exists k : index_t do k <= r.less & r.b[k] & !r.d[k] endexists;

    if phase != PH_FREE then
      if r.write then
        switch phase
        case PH_LOCKED, PH_OVERLAP, PH_RESERVE:
          if x.gone then phase := PH_FREE;
          elsif x.lost then phase := PH_COMPLETE;
          endif;
        case PH_GRANT:
          if x.gone | (x.lost & !x.building) then
            free_all := true;
            phase := (x.gone ? PH_FREE : PH_COMPLETE);
          endif;
        case PH_ACTIVE:
          if x.lost then
            if (x.gone | all_a) & !b_open & !x.issuing then
              free_all := true;
              phase := (x.gone ? PH_FREE : PH_COMPLETE);
            endif;
          elsif x.gone then
            if !b_unacked & !x.issuing then
              free_all := true;
              phase := PH_FREE;
            endif;
          elsif all_d then
            phase := PH_COMPLETE;
          endif;
          if all_d then ended := true; endif;
        else
        endswitch;
      else
        switch phase
        case PH_LOCKED, PH_OVERLAP:
          if x.gone then phase := PH_FREE;
          elsif x.lost then phase := PH_COMPLETE;
          endif;
        case PH_REQUEST:
          if x.gone & (x.lost | !x.building) then phase := PH_FREE;
          elsif x.lost then phase := PH_COMPLETE;
          endif;
        case PH_READY, PH_RESERVE:
          if x.lost then phase := (x.gone ? PH_FREE : PH_COMPLETE); endif;
        case PH_GRANT:
          if x.lost then
            free_all := true;
            phase := (x.gone ? PH_FREE : PH_COMPLETE);
          endif;
        case PH_ACTIVE:
          if all_a then ended := true; endif;
          if x.lost then
            if o.rx_drained & !a_open then
              free_all := true;
              phase := (x.gone ? PH_FREE : PH_COMPLETE);
            endif;
          elsif all_b then
            if r.fail | x.gone then
              free_all := true;
              phase := (x.gone ? PH_FREE : PH_COMPLETE);
            else
              phase := PH_SEND;
            endif;
          endif;
        case PH_SEND:
          if x.gone & !x.sending then
            free_all := true;
            phase := PH_FREE;
          endif;
        else
        endswitch;
      endif;

      if x.lost & !x.gone & phase = PH_COMPLETE & x.old_phase != PH_COMPLETE &
         x.old_phase != PH_SENDING then
        r.fail := true; r.findex := 0; r.status := ST_LINK_LOST;
      endif;
    endif;
    if phase = PH_COMPLETE & x.gone then phase := PH_FREE; endif;

    x.done_issue := r.write & phase = PH_ACTIVE & !x.gone & !x.lost &
                    (exists k : index_t do r.a[k] & !r.b[k] endexists);
    r.open := r.a;
    for k : index_t do r.open[k] := k <= r.less & !r.a[k]; endfor;
    r.phase := phase;
    if phase = PH_FREE then
      r := free_record(r.write);
    endif;
  endif;

  if x.action = ACT_ENTER then
    x.done_issue := false;
  elsif x.old_phase = PH_FREE then
    x.done_issue := false;
  endif;
  x.done := r;
  x.done_free := free_all;
  x.done_ended := ended & r.phase != PH_FREE;
end;

-- ============================================================================
-- Reference bookkeeping of the partners
-- ============================================================================

procedure inbox_push(var b : inbox_t; grant : boolean; t : tag_t);
begin
  if b.n = INBOX_DEPTH then error "inbox overflow"; endif;
  b.q[b.n].grant := grant;
  b.q[b.n].tag := t;
  b.n := b.n + 1;
end;

procedure inbox_pop(var b : inbox_t);
begin
  for k := 0 to INBOX_DEPTH-2 do
    b.q[k] := b.q[k+1];
  endfor;
  undefine b.q[INBOX_DEPTH-1];
  b.n := b.n - 1;
end;

procedure answer_push(var f : answer_fifo_t; a : answer_t);
begin
  if f.n = LOCK_DEPTH then error "lock answer overflow"; endif;
  f.q[f.n] := a;
  f.n := f.n + 1;
end;

procedure answer_pop(var f : answer_fifo_t);
begin
  if f.n = 0 then error "lock answer popped twice"; endif;
  for k := 0 to LOCK_DEPTH-2 do
    f.q[k] := f.q[k+1];
  endfor;
  undefine f.q[LOCK_DEPTH-1];
  f.n := f.n - 1;
end;

procedure client_push(r : request_t);
begin
  if client.n = CLIENT_DEPTH then error "client request overflow"; endif;
  client.q[client.n] := r;
  client.n := client.n + 1;
end;

-- ============================================================================
-- One core clock of the scheduler
-- ============================================================================

procedure clock();
var o : sched_t;
    hmsg_ready : boolean;
    mmsg_ready : boolean;
    rs_ready : boolean;
    lane_ready : boolean;
    want : array [action_t] of boolean;
    pick : action_t;
    pick_tag : tag_t;
    apply_x : pipe_state_t;
    applying : boolean;
    selecting : boolean;
    sel_pipe : pipe_t;
    apply_enter : boolean;
    drain_taken : boolean;
    scan_consumed : boolean;
    scan_idle : boolean;
    t : tag_t;
    p_found : any_slot;
    first_free : any_slot;
    free_now : any_slot;
    lookup_free : boolean;
    decide_ready : boolean;
    relook_blocked : boolean;
    pipe_busy : boolean;
    a : answer_t;
begin
  o := S;

  -- the transports take messages and read sends as soon as they are idle
  hmsg_ready := true;
  mmsg_ready := true;
  rs_ready := send_state = SEND_IDLE;
  lane_ready := !lane.valid;

  -- ------------------------------------------------------------------------
  -- select, at most one action at a time
  -- ------------------------------------------------------------------------
  lookup_free := !o.lk_valid;
  decide_ready := o.scan_done & o.scan_purpose != SCAN_DRAIN;
  relook_blocked := o.scan_done & o.scan_purpose = SCAN_RELOOK & !lookup_free;

  for act : action_t do want[act] := false; endfor;
  want[ACT_ENTER]    := o.entry_state = ENTRY_ENTER & lookup_free & !host_link_lost;
  want[ACT_LOCKED]   := o.lock_head.n > 0 & !o.lock_head.q[0].insert & o.lock_head.q[0].locked;
  want[ACT_DECIDE]   := decide_ready & !relook_blocked;
  want[ACT_ISSUED]   := o.issue_state = ISSUE_DONE;
  want[ACT_OUTCOME]  := o.outcome_head.valid;
  want[ACT_CONTROL]  := o.control_head.valid;
  want[ACT_RESULT]   := o.result_head.valid;
  want[ACT_CHECKED]  := o.check_head.valid & (o.check_stable | !FIX_CHECK_STABLE);
  want[ACT_SENT]     := o.sent_head.valid;
  want[ACT_RESERVED] := o.reserved_valid;
  want[ACT_MESSAGE]  := o.message_done;
  want[ACT_SEND]     := o.send_accepted;
  want[ACT_DATA]     := o.data_head.valid;

  -- Without the stall a source whose action is in flight is masked, so
  -- that only the read-after-write hazard is left.
  if !FIX_ACTION_STALL then
    for k : pipe_t do
      if o.pipe[k].step != STEP_SELECT then
        want[o.pipe[k].action] := false;
      endif;
    endfor;
  endif;

  pick := ACT_SETTLE;
  pick_tag := o.settle_next;
  for act : action_t do
    if pick = ACT_SETTLE & want[act] then
      pick := act;
      switch act
      case ACT_ENTER:    pick_tag := o.new_tag;
      case ACT_LOCKED:   pick_tag := o.lock_head.q[0].tag;
      case ACT_DECIDE:   pick_tag := o.scan_subject;
      case ACT_ISSUED:   pick_tag := o.issue_tag;
      case ACT_OUTCOME:  pick_tag := o.outcome_head.tag;
      case ACT_CONTROL:  pick_tag := o.control_head.tag;
      case ACT_RESULT:   pick_tag := o.result_head.tag;
      case ACT_CHECKED:
        if isundefined(o.check_tag) then
          error "check result taken before its owner is looked up";
        endif;
        pick_tag := o.check_tag;
      case ACT_SENT:     pick_tag := o.sent_head.tag;
      case ACT_RESERVED: pick_tag := o.alloc_tag;
      case ACT_MESSAGE:  pick_tag := o.build_tag;
      case ACT_SEND:     pick_tag := o.rs_tag;
      case ACT_DATA:     pick_tag := o.data_head.tag;
      else
      endswitch;
    endif;
  endfor;

  -- The RTL selects only in the cycle after an apply. Without the stall a
  -- second action is selected while the first is still in flight.
  selecting := false;
  sel_pipe := 0;
  for k : pipe_t do
    if !selecting & o.pipe[k].step = STEP_SELECT then
      pipe_busy := exists m : pipe_t do
        m != k & (o.pipe[m].step = STEP_READ | o.pipe[m].step = STEP_DECODE)
      endexists;
      if k = 0 | !FIX_ACTION_STALL then
        if !pipe_busy then
          selecting := true;
          sel_pipe := k;
        endif;
      endif;
    endif;
  endfor;

  applying := false;
  for k : pipe_t do
    if o.pipe[k].step = STEP_APPLY then
      applying := true;
      apply_x := o.pipe[k];
    endif;
  endfor;
  apply_enter := applying & apply_x.action = ACT_ENTER;

  -- ------------------------------------------------------------------------
  -- pipe steps
  -- ------------------------------------------------------------------------
  for k : pipe_t do
    switch o.pipe[k].step
    case STEP_SELECT:
      if selecting & sel_pipe = k then
        S.pipe[k].action := pick;
        S.pipe[k].tag := pick_tag;
        S.pipe[k].step := STEP_READ;
      endif;

    case STEP_READ:
      t := o.pipe[k].tag;
      S.pipe[k].old := o.entry[t];
      S.pipe[k].old_phase := o.entry[t].phase;
      S.pipe[k].gone := o.abandoned[t];
      S.pipe[k].lost := o.lost[t];
      S.pipe[k].ended := o.media_ended[t];
      S.pipe[k].building := false;
      if o.build_busy then S.pipe[k].building := o.build_tag = t; endif;
      S.pipe[k].sending := false;
      if o.send_accepted then S.pipe[k].sending := o.rs_tag = t; endif;
      S.pipe[k].issuing := false;
      if o.issue_state != ISSUE_IDLE then
        if !o.issue_sweep then S.pipe[k].issuing := o.issue_tag = t; endif;
      endif;
      if o.check_head.valid then
        S.pipe[k].check_owned := o.owned[o.check_head.slot];
      else
        S.pipe[k].check_owned := false;
      endif;
      switch o.pipe[k].action
      case ACT_ISSUED:  S.pipe[k].index := o.issue_index;
      case ACT_OUTCOME: S.pipe[k].index := o.outcome_head.index;
      case ACT_CONTROL: S.pipe[k].index := o.control_head.index;
      case ACT_RESULT:  S.pipe[k].index := o.result_head.index;
      case ACT_CHECKED:
        if o.check_head.valid then
          S.pipe[k].index := o.owner_index[o.check_head.slot];
        else
          error "check action without a check result";
        endif;
      case ACT_SENT:    S.pipe[k].index := o.sent_head.index;
      case ACT_DATA:    S.pipe[k].index := o.data_head.index;
      else              S.pipe[k].index := 0;
      endswitch;
      S.pipe[k].step := STEP_DECODE;

    case STEP_DECODE:
      decode(S.pipe[k], o);
      S.pipe[k].step := STEP_MERGE;

    case STEP_MERGE:
      S.pipe[k].step := STEP_SETTLE;

    case STEP_SETTLE:
      settle(S.pipe[k], o);
      S.pipe[k].step := STEP_APPLY;

    case STEP_APPLY:
      undefine S.pipe[k];
      S.pipe[k].step := STEP_SELECT;
      S.pipe[k].action := ACT_NONE;
    endswitch;
  endfor;

  -- the entry is not written between an action's read and its apply
  if applying & apply_x.action != ACT_ENTER then
    assert unchanged(o.entry[apply_x.tag], apply_x.old, apply_x.old_phase)
      "entry written between an action's read and its apply";
  endif;

  -- ------------------------------------------------------------------------
  -- apply
  -- ------------------------------------------------------------------------
  S.vf_valid := false;
  undefine S.vf_slot;
  if applying then
    t := apply_x.tag;
    S.entry[t] := apply_x.done;
    S.media_ended[t] := apply_x.done_ended;
    S.issue_pending[t] := apply_x.done_issue;
    if apply_x.action = ACT_SETTLE then
      S.settle_next := (o.settle_next + 1) % NUM_CMDS;
    endif;
    if apply_x.check then
      S.vf_valid := true;
      S.vf_slot := o.result_head.slot;
    endif;
    -- the RTL drops such a message and pulses media_error
    if apply_x.unexpected & STOP_ON_UNEXPECTED then
      error "unexpected media message";
    endif;

    switch apply_x.action
    case ACT_OUTCOME:
      if !o.outcome_head.valid then error "outcome popped twice"; endif;
      undefine S.outcome_head; S.outcome_head.valid := false;
    case ACT_CONTROL:
      if !o.control_head.valid then error "control message popped twice"; endif;
      undefine S.control_head; S.control_head.valid := false;
    case ACT_RESULT:
      if !o.result_head.valid then error "read result popped twice"; endif;
      undefine S.result_head; S.result_head.valid := false;
    case ACT_CHECKED:
      if !o.check_head.valid then error "check result popped twice"; endif;
      undefine S.check_head; S.check_head.valid := false;
    case ACT_SENT:
      if !o.sent_head.valid then error "sent event popped twice"; endif;
      undefine S.sent_head; S.sent_head.valid := false;
    case ACT_DATA:
      if !o.data_head.valid then error "write data event popped twice"; endif;
      undefine S.data_head; S.data_head.valid := false;
    case ACT_LOCKED:
      answer_pop(S.lock_head);
    case ACT_DECIDE:
      if o.scan_purpose = SCAN_RESPONSE then answer_pop(S.lock_head); endif;
    case ACT_RESERVED:
      S.reserved_valid := false;
    case ACT_MESSAGE:
      S.message_done := false;
      S.build_busy := false;
      -- a held message leaves once its action is applied
      if o.hmsg_held then
        S.hmsg_held := false;
        S.hmsg_valid := !o.abandoned[t] & !host_link_lost;
        if !S.hmsg_valid then
          undefine S.hmsg_grant; undefine S.hmsg_tag; undefine S.hmsg_from_build;
        endif;
      endif;
      if o.mmsg_held then
        S.mmsg_held := false;
        S.mmsg_valid := true;
      endif;
      undefine S.build_tag;
      undefine S.build_phase;
      undefine S.build_loaded;
    case ACT_SEND:
      S.send_accepted := false;
    case ACT_ISSUED:
      if o.issue_state != ISSUE_DONE then error "issue applied twice"; endif;
      S.issue_state := ISSUE_IDLE;
      S.issue_next := (o.issue_next + 1) % NUM_CMDS;
      undefine S.issue_tag; undefine S.issue_index; undefine S.issue_slot;
      undefine S.issue_found;
    case ACT_ENTER:
      S.entry_state := ENTRY_IDLE;
      S.stamp := o.stamp + 1;
      S.abandoned[t] := o.enter_abandon;
      S.lost[t] := o.enter_lost;
      undefine S.new_tag; undefine S.new_write; undefine S.new_first; undefine S.new_less;
    else
    endswitch;

    -- lookups go out at the apply
    if apply_enter then
      S.lk_valid := true;
      S.lk_tag := t;
      S.lk_first := o.new_first;
      S.lk_last := o.new_first + o.new_less;
    elsif apply_x.action = ACT_DECIDE & apply_x.lookup then
      S.lk_valid := true;
      S.lk_tag := o.scan_subject;
      S.lk_first := o.subject_first;
      S.lk_last := o.subject_last;
    endif;
  endif;

  -- losses mark the table
  if host_link_lost then
    for u : tag_t do
      if live(o, u) | (apply_enter & u = apply_x.tag) then S.abandoned[u] := true; endif;
    endfor;
  endif;
  if media_loss then
    for u : tag_t do
      if live(o, u) | (apply_enter & u = apply_x.tag) then S.lost[u] := true; endif;
    endfor;
  endif;
  -- the lost bit stays until the tag enters again, as in the RTL
  for u : tag_t do
    if S.entry[u].phase = PH_FREE then
      S.abandoned[u] := false;
      S.media_ended[u] := false;
      S.issue_pending[u] := false;
    endif;
  endfor;

  -- the session stays closed while a lost command is in the table
  S.lost_remain := media_loss | o.enter_lost |
                   exists u : tag_t do live(o, u) & o.lost[u] endexists;

  -- losses seen by an entering command
  if selecting then
    S.enter_abandon := false;
    S.enter_lost := media_loss & pick = ACT_ENTER;
  elsif !applying then
    S.enter_abandon := o.enter_abandon | host_link_lost;
    S.enter_lost := o.enter_lost | media_loss;
  endif;

  -- check result owner looked up a cycle ahead
  if o.check_head.valid then
    S.check_tag := o.owner_tag[o.check_head.slot];
  else
    undefine S.check_tag;
  endif;
  S.check_stable := o.check_head.valid & !(applying & apply_x.action = ACT_CHECKED);

  -- ------------------------------------------------------------------------
  -- command entry
  -- ------------------------------------------------------------------------
  if o.entry_state = ENTRY_HOLD & o.session_open then
    S.entry_state := ENTRY_ENTER;
  endif;
  if o.entry_state = ENTRY_HOLD & host_link_lost then
    S.entry_state := ENTRY_IDLE;
  endif;
  if o.entry_state = ENTRY_ENTER & host_link_lost &
     !(exists k : pipe_t do o.pipe[k].step != STEP_SELECT & o.pipe[k].action = ACT_ENTER endexists) then
    S.entry_state := ENTRY_IDLE;
  endif;
  if S.entry_state = ENTRY_IDLE then
    undefine S.new_tag; undefine S.new_write; undefine S.new_first; undefine S.new_less;
  endif;

  -- ------------------------------------------------------------------------
  -- scanner
  -- ------------------------------------------------------------------------
  drain_taken := o.scan_done & o.scan_purpose = SCAN_DRAIN;
  scan_consumed := (applying & apply_x.action = ACT_DECIDE) | drain_taken;
  scan_idle := !o.scan_busy & !o.scan_done;

  -- table read
  S.peer_valid := o.scan_walk;
  S.peer_subject := !o.scan_loaded;
  S.peer_final := o.scan_loaded & o.scan_index = NUM_CMDS-1;
  if o.scan_walk then
    t := (o.scan_loaded ? o.scan_index : o.scan_subject);
    S.peer_tag := t;
    S.peer_live := live(o, t);
    S.peer := o.entry[t];
    S.peer_waiting := waiting_phase(o.entry[t].phase);
    S.peer_admitted := admitted_phase(o.entry[t].phase);
    S.peer_ended := o.media_ended[t];
  else
    undefine S.peer_tag; undefine S.peer_live; undefine S.peer;
    undefine S.peer_waiting; undefine S.peer_admitted; undefine S.peer_ended;
  endif;

  -- compare
  S.compare_valid := o.peer_valid & !o.peer_subject;
  S.compare_final := o.peer_valid & o.peer_final;
  if o.peer_valid & !o.peer_subject then
    S.compare_tag := o.peer_tag;
    if o.peer_live then
      S.compare_older := false;
      if o.scan_purpose != SCAN_DRAIN then
        S.compare_older := o.peer_tag != o.scan_subject & o.peer.stamp < o.subject_stamp;
      endif;
      S.compare_overlap := o.scan_purpose != SCAN_DRAIN &
        overlaps(o.peer.first, last_of(o.peer), o.subject_first, o.subject_last);
      S.compare_write := o.scan_purpose != SCAN_DRAIN & (o.peer.write | o.subject_write);
      S.compare_span := o.scan_purpose = SCAN_DRAIN &
        o.peer.first <= o.subject_stripe & o.subject_stripe <= last_of(o.peer);
    else
      S.compare_older := false;
      S.compare_overlap := false;
      S.compare_write := false;
      S.compare_span := false;
    endif;
    S.compare_admitted := o.peer_live & o.peer_admitted;
    S.compare_waiting := o.peer_waiting;
    S.compare_ended := o.peer_ended;
  else
    undefine S.compare_tag; undefine S.compare_older; undefine S.compare_overlap;
    undefine S.compare_write; undefine S.compare_span; undefine S.compare_admitted;
    undefine S.compare_waiting; undefine S.compare_ended;
  endif;

  -- a subject that meets a held stripe may not look again yet
  S.held_meet := false;
  if o.scan_busy | o.scan_done then
    if o.scan_purpose != SCAN_DRAIN & !isundefined(o.subject_first) then
      for g : lock_t do
        if g < NUM_LOCKS & held[g] & (g = o.subject_first | g = o.subject_last) then
          S.held_meet := true;
        endif;
      endfor;
    endif;
  endif;

  if scan_consumed then
    S.scan_done := false;
  endif;

  if scan_idle then
    S.found_conflict := false;
    S.found_waiter := false;
    for u : tag_t do S.found_drain[u] := false; endfor;
    S.scan_index := 0;
    if o.lock_head.n > 0 & o.lock_head.q[0].insert then
      S.scan_busy := true;
      S.scan_walk := true;
      S.scan_purpose := SCAN_DRAIN;
      S.scan_loaded := true;
      S.subject_stripe := o.lock_head.q[0].stripe;
      S.subject_lock := o.lock_head.q[0].lock;
      S.scan_subject := 0;
      undefine S.subject_first; undefine S.subject_last;
      undefine S.subject_write; undefine S.subject_stamp;
    elsif o.lock_head.n > 0 & !o.lock_head.q[0].insert & !o.lock_head.q[0].locked then
      S.scan_busy := true;
      S.scan_walk := true;
      S.scan_purpose := SCAN_RESPONSE;
      S.scan_loaded := false;
      S.scan_subject := o.lock_head.q[0].tag;
    else
      S.background_next := (o.background_next + 1) % NUM_CMDS;
      t := o.background_next;
      if o.entry[t].phase = PH_OVERLAP | o.entry[t].phase = PH_LOCKED then
        S.scan_busy := true;
        S.scan_walk := true;
        S.scan_purpose := (o.entry[t].phase = PH_OVERLAP ? SCAN_OVERLAP : SCAN_RELOOK);
        S.scan_loaded := false;
        S.scan_subject := t;
      endif;
    endif;
  elsif o.scan_busy then
    if o.scan_walk then
      if !o.scan_loaded then
        S.scan_loaded := true;
      else
        if o.scan_index = NUM_CMDS-1 then
          S.scan_walk := false;
          S.scan_index := 0;
        else
          S.scan_index := o.scan_index + 1;
        endif;
      endif;
    endif;

    if o.peer_valid & o.peer_subject then
      S.subject_write := o.peer.write;
      S.subject_first := o.peer.first;
      S.subject_last := last_of(o.peer);
      S.subject_stamp := o.peer.stamp;
    endif;

    if o.compare_valid then
      if o.compare_older & o.compare_overlap & o.compare_write & !o.compare_ended then
        S.found_conflict := true;
      endif;
      if o.compare_older & o.compare_overlap & o.compare_write & o.compare_waiting then
        S.found_waiter := true;
      endif;
      for u : tag_t do
        S.found_drain[u] := (o.found_drain[u] |
          (o.compare_admitted & o.compare_span & !o.compare_ended & o.compare_tag = u)) &
          !(o.media_ended[u] | !live(o, u));
      endfor;
      if o.compare_final then
        S.scan_busy := false;
        S.scan_done := true;
      endif;
    endif;
  endif;

  if scan_consumed then
    -- the subject of a finished scan is not read again
    undefine S.subject_first; undefine S.subject_last;
    undefine S.subject_write; undefine S.subject_stamp;
    undefine S.subject_stripe; undefine S.subject_lock;
    undefine S.scan_purpose; undefine S.scan_subject;
  endif;

  -- drain sets
  for g : lock_t do
    if g < NUM_LOCKS then
      for u : tag_t do
        S.drain_mask[g][u] :=
          (drain_taken & o.subject_lock = g ? o.found_drain[u] : o.drain_mask[g][u]) &
          !(o.media_ended[u] | !live(o, u));
      endfor;
      S.drain_valid[g] := held[g] & ((drain_taken & o.subject_lock = g) | o.drain_valid[g]);
      S.drain_empty[g] := S.drain_valid[g] &
        forall u : tag_t do !S.drain_mask[g][u] endforall;
      if drain_taken & o.subject_lock = g then
        for u : tag_t do
          if sweep_drain[g][u] & !ref[u].ended & !ref[u].dead & live(o, u) then
            assert o.found_drain[u] "drain set misses a command admitted before the lock";
          endif;
        endfor;
      endif;
    endif;
  endfor;
  if drain_taken then
    answer_pop(S.lock_head);
  endif;

  -- ------------------------------------------------------------------------
  -- reservation of host slots, oldest command first
  -- ------------------------------------------------------------------------
  first_free := HOST_SLOTS;
  free_now := 0;
  for p : slot_t do
    if !o.owned[p] then
      free_now := free_now + 1;
      if first_free = HOST_SLOTS then first_free := p; endif;
    endif;
  endfor;
  S.free_group := free_now;
  S.free_count := o.free_group;

  S.candidate_valid := o.find_state = FIND_WALK & o.entry[o.find_index].phase = PH_RESERVE &
                       !o.lost[o.find_index];
  if S.candidate_valid then
    S.candidate_tag := o.find_index;
    S.candidate_stamp := o.entry[o.find_index].stamp;
  else
    undefine S.candidate_tag; undefine S.candidate_stamp;
  endif;

  if o.candidate_valid & (!o.find_have | o.candidate_stamp < o.find_stamp) then
    S.find_have := true;
    S.find_best := o.candidate_tag;
    S.find_stamp := o.candidate_stamp;
  endif;

  switch o.find_state
  case FIND_IDLE:
    if !o.alloc_busy & !o.reserved_valid then
      S.find_state := FIND_WALK;
      S.find_index := 0;
      S.find_have := false;
      undefine S.find_best; undefine S.find_stamp;
    endif;
  case FIND_WALK:
    S.find_index := (o.find_index + 1) % NUM_CMDS;
    if o.find_index = NUM_CMDS-1 then S.find_state := FIND_TAIL; endif;
  case FIND_TAIL:
    S.find_state := FIND_CHECK;
  case FIND_CHECK:
    S.best_ready := false;
    if o.find_have then
      if o.entry[o.find_best].phase = PH_RESERVE then
        S.best_ready := true;
        S.best_less := o.entry[o.find_best].less;
      endif;
    endif;
    S.find_state := FIND_DECIDE;
  case FIND_DECIDE:
    S.find_state := FIND_IDLE;
    if o.best_ready then if o.free_count > o.best_less then
      S.alloc_busy := true;
      S.alloc_tag := o.find_best;
      S.alloc_index := 0;
      S.alloc_last := o.best_less;
    endif; endif;
    undefine S.best_ready; undefine S.best_less;
    undefine S.find_have; undefine S.find_best; undefine S.find_stamp;
  endswitch;

  if o.alloc_busy then
    if o.alloc_index = o.alloc_last then
      S.alloc_busy := false;
      S.reserved_valid := true;
    else
      S.alloc_index := o.alloc_index + 1;
    endif;
  endif;

  -- slot owners: frees of the applied action, then the reservation
  if applying then
    for p : slot_t do
      if o.owned[p] & o.owner_tag[p] = apply_x.tag &
         (apply_x.done_free | (apply_x.free_pair & o.owner_index[p] = apply_x.free_index)) then
        S.owned[p] := false;
      endif;
      if apply_x.free_one & apply_x.free_slot = p then
        S.owned[p] := false;
      endif;
    endfor;
  endif;
  if o.alloc_busy then
    if first_free = HOST_SLOTS then
      error "reservation finds no free slot";
    endif;
    assert !slot_user[first_free] "slot reserved while a transfer still uses it";
    S.owned[first_free] := true;
    S.owner_tag[first_free] := o.alloc_tag;
    S.owner_index[first_free] := o.alloc_index;
  endif;
  for p : slot_t do
    if !S.owned[p] then
      undefine S.owner_tag[p];
      undefine S.owner_index[p];
    endif;
  endfor;
  if !S.alloc_busy then
    undefine S.alloc_index; undefine S.alloc_last;
    if !S.reserved_valid then undefine S.alloc_tag; endif;
  endif;

  -- ------------------------------------------------------------------------
  -- encrypt issue
  -- ------------------------------------------------------------------------
  S.se_ready := false;
  S.host_waiting := exists k : tag_t do o.issue_pending[k] & !o.abandoned[k] endexists;
  switch o.issue_state
  case ISSUE_IDLE:
    if o.session_open & lane_ready & !lane.valid & !o.se_ready then
      if se_valid & (!o.host_waiting | o.host_run >= HOST_ISSUES) then
        S.issue_sweep := true;
        S.issue_lock := se_lock;
        S.issue_slot := SWEEP_SLOT;
        S.host_run := 0;
        S.issue_state := ISSUE_KEY;
      elsif o.issue_pending[o.issue_next] & !o.abandoned[o.issue_next] then
        S.issue_sweep := false;
        S.issue_tag := o.issue_next;
        S.issue_state := ISSUE_FIRST;
        if se_valid & o.host_run != 3 then S.host_run := o.host_run + 1; endif;
      else
        S.issue_next := (o.issue_next + 1) % NUM_CMDS;
      endif;
    endif;
  case ISSUE_FIRST:
    -- read straight from the table, not through an action
    t := o.issue_tag;
    S.issue_index := 0;
    if o.entry[t].phase != PH_FREE then
      for k := MAX_COUNT-1 to 0 by -1 do
        if o.entry[t].a[k] & !o.entry[t].b[k] then S.issue_index := k; endif;
      endfor;
    endif;
    S.issue_state := ISSUE_VOLUME;
  case ISSUE_VOLUME:
    p_found := find_slot(o, o.issue_tag, o.issue_index);
    S.issue_slot := p_found;
    S.issue_state := ISSUE_KEY;
  case ISSUE_KEY:
    S.issue_state := ISSUE_JOB;
  case ISSUE_JOB:
    if lane_ready & !lane.valid then
      lane.valid := true;
      lane.stale := !o.session_open | media_loss;
      lane.sweep := o.issue_sweep;
      if o.issue_sweep then
        lane.lock := o.issue_lock;
        lane.slot := SWEEP_SLOT;
        assert sweep_owner & sweep_owner_lock = o.issue_lock
          "sweep job on a slot that its stripe does not own";
        sweep[o.issue_lock] := SW_ISSUED;
        se_valid := false;
        undefine se_lock;
        S.se_ready := true;
        S.issue_state := ISSUE_IDLE;
        undefine S.issue_lock; undefine S.issue_slot; undefine S.issue_sweep;
      else
        t := o.issue_tag;
        lane.tag := t;
        lane.index := o.issue_index;
        lane.slot := o.issue_slot;
        slot_use(o.issue_slot, t, o.issue_index);
        if o.entry[t].phase != PH_ACTIVE then
          error "write job for a command that is no longer active";
        endif;
        assert o.entry[t].a[o.issue_index] & !o.entry[t].b[o.issue_index]
          "write job for a sector that is not waiting to be issued";
        -- A job that the issue sequence held across a media link loss is
        -- cut before it reaches the bridge, so it starts no media access.
        if o.session_open & !media_loss then
          if !ref[t].started then media_start(t); endif;
          ref[t].out := ref[t].out + 1;
        endif;
        S.issue_state := ISSUE_DONE;
      endif;
    endif;
  else
  endswitch;
  if S.issue_state = ISSUE_IDLE & o.issue_state != ISSUE_IDLE then
    undefine S.issue_sweep;
  endif;

  -- ------------------------------------------------------------------------
  -- message builder
  -- ------------------------------------------------------------------------
  if !o.build_busy then
    S.build_next := (o.build_next + 1) % NUM_CMDS;
    t := o.build_next;
    -- an abandoned read is still granted, a lost write is not
    if (notify_phase(o.entry[t].phase) | (o.session_open & o.entry[t].phase = PH_REQUEST)) &
       (o.abandoned[t] -> (o.entry[t].phase = PH_GRANT & !o.entry[t].write)) &
       (!o.abandoned[t] & o.lost[t] -> !(o.entry[t].phase = PH_GRANT & o.entry[t].write)) then
      S.build_busy := true;
      S.build_tag := t;
      S.build_phase := o.entry[t].phase;
      S.build_loaded := false;
    endif;
  endif;

  if o.hmsg_valid then
    if hmsg_ready | host_link_lost then
      S.hmsg_valid := false;
      if o.hmsg_from_build & !FIX_MESSAGE_ORDER then S.message_done := true; endif;
      if hmsg_ready & !host_link_lost & !FIX_MESSAGE_ORDER then
        if o.hmsg_grant then
          assert o.entry[o.hmsg_tag].phase = PH_GRANT "write grant leaves for a command that is no longer granted";
        else
          assert o.entry[o.hmsg_tag].phase = PH_COMPLETE "completion leaves for a command that has not completed";
        endif;
      endif;
      if hmsg_ready & !host_link_lost & o.hmsg_from_build & FIX_MESSAGE_ORDER then
        assert o.entry[o.hmsg_tag].phase != (o.hmsg_grant ? PH_GRANT : PH_COMPLETE)
          "host message leaves before its action is applied";
      endif;
      if hmsg_ready & !host_link_lost then
        inbox_push(host_inbox, o.hmsg_grant, o.hmsg_tag);
      endif;
      undefine S.hmsg_grant; undefine S.hmsg_tag; undefine S.hmsg_from_build;
    endif;
  elsif o.build_busy & !o.build_loaded & !o.message_done & !o.hmsg_held &
        (o.build_phase = PH_COMPLETE | (o.build_phase = PH_GRANT & o.entry[o.build_tag].write)) then
    S.build_loaded := true;
    if FIX_MESSAGE_ORDER then
      S.hmsg_held := true;
      S.message_done := true;
    else
      S.hmsg_valid := true;
    endif;
    S.hmsg_from_build := true;
    S.hmsg_grant := o.build_phase = PH_GRANT;
    S.hmsg_tag := o.build_tag;
  endif;

  if o.mmsg_valid then
    if mmsg_ready then
      S.mmsg_valid := false;
      if !FIX_MESSAGE_ORDER then S.message_done := true; endif;
      -- a message into a closed session is dropped by the transport
      if FIX_MESSAGE_ORDER then
        if o.session_open & !media_loss then
          assert o.entry[o.mmsg_tag].phase != (o.mmsg_grant ? PH_GRANT : PH_REQUEST)
            "media message leaves before its action is applied";
        endif;
      elsif o.session_open & !media_loss & o.mmsg_grant then
        assert o.entry[o.mmsg_tag].phase = PH_GRANT "read grant leaves for a command that is no longer granted";
      elsif o.session_open & !media_loss then
        assert o.entry[o.mmsg_tag].phase = PH_REQUEST "read request leaves for a command that is no longer requesting";
      endif;
      if !o.session_open | media_loss then
        -- dropped by the closed session
      elsif !o.mmsg_grant then
        media_start(o.mmsg_tag);
        ref[o.mmsg_tag].out := ref[o.mmsg_tag].last - ref[o.mmsg_tag].first + 1;
      endif;
      if o.session_open & !media_loss then
        inbox_push(media_inbox, o.mmsg_grant, o.mmsg_tag);
      endif;
      undefine S.mmsg_grant; undefine S.mmsg_tag;
    endif;
  elsif o.build_busy & !o.build_loaded & !o.message_done & !o.mmsg_held &
        !(o.build_phase = PH_COMPLETE | (o.build_phase = PH_GRANT & o.entry[o.build_tag].write)) then
    S.build_loaded := true;
    if FIX_MESSAGE_ORDER then
      S.mmsg_held := true;
      S.message_done := true;
    else
      S.mmsg_valid := true;
    endif;
    S.mmsg_grant := o.build_phase = PH_GRANT;
    S.mmsg_tag := o.build_tag;
  endif;

  -- ------------------------------------------------------------------------
  -- read data to the host
  -- ------------------------------------------------------------------------
  S.send_hit := !o.rs_valid & !o.send_accepted & o.entry[o.send_next].phase = PH_SEND &
                !o.abandoned[o.send_next] & !host_link_lost;
  S.send_hit_tag := o.send_next;
  if !o.rs_valid & !o.send_accepted then
    S.send_next := (o.send_next + 1) % NUM_CMDS;
  endif;
  if o.rs_valid then
    if rs_ready then
      S.rs_valid := false;
      S.send_accepted := true;
      send_state := SEND_QUERY;
      send_tag := o.rs_tag;
      send_index := 0;
      send_age := 0;
    elsif host_link_lost then
      S.rs_valid := false;
      undefine S.rs_tag;
    endif;
  elsif !o.send_accepted & o.send_hit & !host_link_lost then
    S.rs_valid := true;
    S.rs_tag := o.send_hit_tag;
  endif;

  -- ------------------------------------------------------------------------
  -- registered queries of the transports
  -- ------------------------------------------------------------------------
  if wd_query.busy then
    S.wd_tag_q := wd_query.tag;
    S.wd_index_q := wd_query.index;
  else
    undefine S.wd_tag_q; undefine S.wd_index_q;
  endif;
  if !isundefined(o.wd_tag_q) then
    p_found := find_slot(o, o.wd_tag_q, o.wd_index_q);
    S.wd_ok := false;
    if write_open(o, o.wd_tag_q) then
      S.wd_ok := o.entry[o.wd_tag_q].open[o.wd_index_q] & p_found != HOST_SLOTS &
                 !(o.data_head.valid & o.data_head.tag = o.wd_tag_q & o.data_head.index = o.wd_index_q);
    endif;
    if p_found != HOST_SLOTS then S.wd_slot := p_found; else S.wd_slot := 0; endif;
  else
    undefine S.wd_ok; undefine S.wd_slot;
  endif;

  if hq_query.busy then
    S.hq_tag_q := hq_query.tag;
    S.hq_index_q := hq_query.index;
  else
    undefine S.hq_tag_q; undefine S.hq_index_q;
  endif;
  if !isundefined(o.hq_tag_q) then
    p_found := find_slot(o, o.hq_tag_q, o.hq_index_q);
    S.hq_ok := false;
    if read_open(o, o.hq_tag_q) then
      S.hq_ok := o.entry[o.hq_tag_q].open[o.hq_index_q] & p_found != HOST_SLOTS;
    endif;
    if p_found != HOST_SLOTS then S.hq_slot := p_found; else S.hq_slot := 0; endif;
  else
    undefine S.hq_ok; undefine S.hq_slot;
  endif;

  if send_state = SEND_QUERY then
    S.rs_tag_q := send_tag;
    S.rs_index_q := send_index;
  else
    undefine S.rs_tag_q; undefine S.rs_index_q;
  endif;
  if !isundefined(o.rs_tag_q) then
    p_found := find_slot(o, o.rs_tag_q, o.rs_index_q);
    S.rs_found := p_found != HOST_SLOTS;
    if p_found != HOST_SLOTS then S.rs_slot := p_found; else S.rs_slot := 0; endif;
  else
    undefine S.rs_found; undefine S.rs_slot;
  endif;

  -- transports take each answer in the third cycle of the request
  if wd_query.busy then
    if wd_query.age = 3 then
      if o.wd_ok then
        slot_use(o.wd_slot, wd_query.tag, wd_query.index);
        wd_store.valid := true;
        wd_store.tag := wd_query.tag;
        wd_store.index := wd_query.index;
        wd_store.slot := o.wd_slot;
      else
        assert S.abandoned[wd_query.tag] "write data refused for a granted sector";
      endif;
      undefine wd_query;
      wd_query.busy := false;
    else
      wd_query.age := wd_query.age + 1;
    endif;
  endif;

  if hq_query.busy then
    if hq_query.age = 3 then
      if o.hq_ok then
        slot_use(o.hq_slot, hq_query.tag, hq_query.index);
        decrypting.valid := true;
        decrypting.tag := hq_query.tag;
        decrypting.index := hq_query.index;
        decrypting.slot := o.hq_slot;
      else
        assert S.lost[hq_query.tag] "read frame refused for a granted sector";
        if ref[hq_query.tag].out > 0 then ref[hq_query.tag].out := ref[hq_query.tag].out - 1; endif;
      endif;
      undefine hq_query;
      hq_query.busy := false;
    else
      hq_query.age := hq_query.age + 1;
    endif;
  endif;

  if send_state = SEND_QUERY then
    if send_age = 3 then
      if o.rs_found then
        slot_use(o.rs_slot, send_tag, send_index);
        send_slot := o.rs_slot;
        send_state := SEND_FRAME;
      else
        error "read data sent from a slot that the sector does not own";
      endif;
      send_age := 0;
    else
      send_age := send_age + 1;
    endif;
  endif;

  -- ------------------------------------------------------------------------
  -- links and checks
  -- ------------------------------------------------------------------------
  if o.vf_valid then
    check_pending[o.vf_slot] := true;
  endif;

  if media_loss then
    S.session_open := false;
    S.rx_drained := false;
  endif;

  -- losses are one-cycle pulses
  host_link_lost := false;
  media_loss := false;
end;

-- ============================================================================
-- Clock
-- ============================================================================

function quiescent() : boolean;
begin
  return arrivals = NUM_CMDS &
    (forall t : tag_t do
       S.entry[t].phase = PH_FREE & (host[t] = H_DONE | ref[t].given_up)
     endforall) &
    (forall g : lock_t do g >= NUM_LOCKS | sweep[g] = SW_DONE endforall) &
    S.entry_state = ENTRY_IDLE & client.n = 0 & S.lock_head.n = 0 & !S.lk_valid &
    !lane.valid & !S.outcome_head.valid & !S.control_head.valid & S.session_open;
end;

-- Every register moves on each clock, so the clock runs until the work is
-- done and a deadlock shows as a cycle that liveness finds.
rule "core clock"
  !quiescent()
==>
begin
  clock();
end;

-- ============================================================================
-- Host and host transport
-- ============================================================================

ruleset w : boolean; first : sector_t; less : index_t do
  rule "host sends command"
    arrivals < NUM_CMDS & first + less < NUM_SECTORS & S.entry_state = ENTRY_IDLE & (ALLOW_WRITES | !w) &
    !(exists t : tag_t do live(S, t) & S.abandoned[t] endexists) & !host_link_lost
  ==>
  var t : tag_t;
  begin
    t := arrivals;
    S.new_tag := t;
    S.new_write := w;
    S.new_first := first;
    S.new_less := less;
    S.entry_state := (S.session_open ? ENTRY_ENTER : ENTRY_HOLD);
    ref[t].arrived := true;
    ref[t].rank := arrivals;
    ref[t].write := w;
    ref[t].first := first;
    ref[t].last := first + less;
    ref[t].passed := false;
    ref[t].started := false;
    ref[t].out := 0;
    ref[t].left := less + 1;
    ref[t].ended := false;
    ref[t].dead := false;
    ref[t].given_up := false;
    host[t] := H_WAIT;
    arrivals := arrivals + 1;
  end;
endruleset;

-- Partners may answer a message in the step after it leaves.
rule "host takes message"
  host_inbox.n > 0
==>
var t : tag_t;
begin
  t := host_inbox.q[0].tag;
  if host_inbox.q[0].grant then
    assert host[t] = H_WAIT & ref[t].write "write grant the host does not expect";
    host[t] := H_GRANTED;
    for i : index_t do host_pending[t][i] := i + ref[t].first <= ref[t].last; endfor;
  else
    assert host[t] != H_DONE "second completion";
    assert !ref[t].write | !(exists i : index_t do host_pending[t][i] endexists)
      "completion before the host has sent its write data";
    host[t] := H_DONE;
    for i : index_t do host_pending[t][i] := false; endfor;
  endif;
  inbox_pop(host_inbox);
end;

ruleset t : tag_t; i : index_t do
  rule "host sends write data"
    host[t] = H_GRANTED & host_pending[t][i] & !wd_query.busy & !wd_store.valid & !ref[t].given_up
  ==>
  begin
    wd_query.busy := true;
    wd_query.age := 0;
    wd_query.tag := t;
    wd_query.index := i;
    host_pending[t][i] := false;
  end;
endruleset;

rule "host transport stores write data"
  wd_store.valid & !S.data_head.valid
==>
begin
  S.data_head.valid := true;
  S.data_head.tag := wd_store.tag;
  S.data_head.index := wd_store.index;
  slot_done(wd_store.slot);
  undefine wd_store;
  wd_store.valid := false;
end;

-- A read frame takes longer on the link than the send action waits, so
-- the first sent event follows the action that marks the command sending.
rule "host transport sends read frame"
  send_state = SEND_FRAME & !S.sent_head.valid &
  (!ASSUME_FRAME_TIME | send_index > 0 |
   !S.send_accepted &
   forall k : pipe_t do S.pipe[k].step = STEP_SELECT | S.pipe[k].action != ACT_SEND endforall)
==>
var last : boolean;
begin
  last := ref[send_tag].first + send_index = ref[send_tag].last;
  S.sent_head.valid := true;
  S.sent_head.tag := send_tag;
  S.sent_head.index := send_index;
  S.sent_head.last := last;
  S.sent_head.dropped := false;
  slot_done(send_slot);
  undefine send_slot;
  if last then
    send_state := SEND_IDLE;
    undefine send_tag; undefine send_index;
  else
    send_index := send_index + 1;
    send_state := SEND_QUERY;
    send_age := 0;
  endif;
end;

rule "host link lost"
  HOST_LOSS & events_left > 0 & !host_link_lost & !media_loss
==>
begin
  host_link_lost := true;
  events_left := events_left - 1;
  for t : tag_t do
    if ref[t].arrived & host[t] != H_DONE then ref[t].given_up := true; endif;
    for i : index_t do host_pending[t][i] := false; endfor;
  endfor;
  undefine host_inbox;
  host_inbox.n := 0;
  undefine wd_query;
  wd_query.busy := false;
  if wd_store.valid then slot_done(wd_store.slot); endif;
  undefine wd_store;
  wd_store.valid := false;
  if send_state = SEND_FRAME & !S.sent_head.valid then
    slot_done(send_slot);
    S.sent_head.valid := true;
    S.sent_head.tag := send_tag;
    S.sent_head.index := send_index;
    S.sent_head.last := true;
    S.sent_head.dropped := true;
    send_state := SEND_IDLE;
    undefine send_tag; undefine send_index; undefine send_slot;
  endif;
end;

-- ============================================================================
-- Bridge, media transport and lane
-- ============================================================================

rule "bridge takes message"
  media_inbox.n > 0
==>
var t : tag_t;
begin
  t := media_inbox.q[0].tag;
  if media_inbox.q[0].grant then
    for i : index_t do bridge_frames[t][i] := i + ref[t].first <= ref[t].last; endfor;
  else
    bridge_ready[t] := true;
  endif;
  inbox_pop(media_inbox);
end;

ruleset t : tag_t do
  rule "bridge answers READ_READY"
    bridge_ready[t] & !S.control_head.valid
  ==>
  begin
    S.control_head.valid := true;
    S.control_head.ack := false;
    S.control_head.tag := t;
    S.control_head.index := 0;
    bridge_ready[t] := false;
  end;
endruleset;

-- frames of one read come in index order
ruleset t : tag_t; i : index_t do
  rule "bridge sends read frame"
    bridge_frames[t][i] & !hq_query.busy & !decrypting.valid &
    forall k : index_t do k >= i | !bridge_frames[t][k] endforall
  ==>
  begin
    hq_query.busy := true;
    hq_query.age := 0;
    hq_query.tag := t;
    hq_query.index := i;
    bridge_frames[t][i] := false;
  end;
endruleset;

rule "decrypt lane writes read sector"
  decrypting.valid & !S.result_head.valid
==>
var t : tag_t;
begin
  t := decrypting.tag;
  S.result_head.valid := true;
  S.result_head.tag := t;
  S.result_head.index := decrypting.index;
  S.result_head.slot := decrypting.slot;
  slot_done(decrypting.slot);
  if ref[t].out > 0 then ref[t].out := ref[t].out - 1; endif;
  ref[t].left := ref[t].left - 1;
  if ref[t].left = 0 then ref[t].ended := true; endif;
  undefine decrypting;
  decrypting.valid := false;
end;

ruleset p : slot_t do
  rule "staging check of read sector"
    check_pending[p] & !S.check_head.valid
  ==>
  begin
    S.check_head.valid := true;
    S.check_head.slot := p;
    check_pending[p] := false;
  end;
endruleset;

rule "lane passes frame to the link"
  lane.valid & (lane.sweep | !S.outcome_head.valid)
==>
var g : lock_t;
begin
  if lane.sweep then
    g := lane.lock;
    sweep_owner := false;
    undefine sweep_owner_lock;
    sweep[g] := SW_WRITTEN;
  else
    S.outcome_head.valid := true;
    S.outcome_head.tag := lane.tag;
    S.outcome_head.index := lane.index;
    S.outcome_head.slot := lane.slot;
    S.outcome_head.cut := lane.stale | !S.session_open | media_loss;
    slot_done(lane.slot);
    if !lane.stale & S.session_open & !media_loss then
      bridge_acks[lane.tag][lane.index] := true;
    endif;
  endif;
  undefine lane;
  lane.valid := false;
end;

ruleset t : tag_t; i : index_t do
  rule "bridge acknowledges write"
    bridge_acks[t][i] & !S.control_head.valid
  ==>
  begin
    S.control_head.valid := true;
    S.control_head.ack := true;
    S.control_head.tag := t;
    S.control_head.index := i;
    bridge_acks[t][i] := false;
    ref[t].out := ref[t].out - 1;
    ref[t].left := ref[t].left - 1;
    if ref[t].left = 0 then ref[t].ended := true; endif;
  end;
endruleset;

rule "media link lost"
  MEDIA_LOSS & events_left > 0 & S.session_open & !media_loss & !host_link_lost
==>
begin
  media_loss := true;
  events_left := events_left - 1;
  undefine media_inbox;
  media_inbox.n := 0;
  for t : tag_t do
    bridge_ready[t] := false;
    for i : index_t do
      bridge_frames[t][i] := false;
      bridge_acks[t][i] := false;
    endfor;
    if ref[t].arrived then
      ref[t].out := 0;
      if ref[t].started & !ref[t].ended then ref[t].dead := true; endif;
    endif;
  endfor;
  undefine hq_query;
  hq_query.busy := false;
  if lane.valid then lane.stale := true; endif;
end;

rule "media transport idle after loss"
  !S.rx_drained & !media_loss & !decrypting.valid & !hq_query.busy
==>
begin
  S.rx_drained := true;
end;

-- The session opens at any time after the loss once the scheduler lets it
-- leave CLOSED. SESSION_OPEN takes the media message register, so a held
-- or waiting message leaves first.
rule "media session opens"
  !S.session_open & !media_loss & !S.mmsg_valid & !S.mmsg_held & (FIX_SESSION_HOLD -> !S.lost_remain)
==>
begin
  S.session_open := true;
end;

-- ============================================================================
-- Lock client and sweep
-- ============================================================================

rule "client takes lookup"
  S.lk_valid & client.n < CLIENT_DEPTH
==>
var r : request_t;
begin
  undefine r;
  r.op := Q_LOOKUP;
  r.tag := S.lk_tag;
  r.first := S.lk_first;
  r.last := S.lk_last;
  client_push(r);
  S.lk_valid := false;
  undefine S.lk_tag; undefine S.lk_first; undefine S.lk_last;
end;

rule "client serves request"
  client.n > 0 & (client.q[0].op = Q_RELEASE | S.lock_head.n < LOCK_DEPTH)
==>
var r : request_t; a : answer_t;
begin
  r := client.q[0];
  undefine a;
  switch r.op
  case Q_LOOKUP:
    a.insert := false;
    a.tag := r.tag;
    a.locked := exists s : sector_t do r.first <= s & s <= r.last & client_locked[s] endexists;
    answer_push(S.lock_head, a);
    ref[r.tag].passed := !a.locked;
  case Q_INSERT:
    a.insert := true;
    a.lock := r.lock;
    a.stripe := r.lock;
    a.locked := false;
    client_locked[r.lock] := true;
    answer_push(S.lock_head, a);
    sweep[r.lock] := SW_DRAIN;
    -- the reference drain set, in client order
    for t : tag_t do
      sweep_drain[r.lock][t] := ref[t].arrived & ref[t].passed & !ref[t].ended & !ref[t].dead &
        ref[t].first <= r.lock & r.lock <= ref[t].last;
    endfor;
  case Q_RELEASE:
    client_locked[r.lock] := false;
  endswitch;
  for k := 0 to CLIENT_DEPTH-2 do
    client.q[k] := client.q[k+1];
  endfor;
  undefine client.q[CLIENT_DEPTH-1];
  client.n := client.n - 1;
end;

ruleset g : lock_t do
  rule "sweep inserts lock"
    g < NUM_LOCKS & sweep[g] = SW_IDLE & client.n < CLIENT_DEPTH &
    (g = 0 | sweep[0] != SW_IDLE)
  ==>
  var r : request_t;
  begin
    undefine r;
    r.op := Q_INSERT;
    r.lock := g;
    client_push(r);
    held[g] := true;
    sweep[g] := SW_INSERT;
  end;

  rule "sweep reads stripe"
    g < NUM_LOCKS & sweep[g] = SW_DRAIN & S.drain_empty[g] & !sweep_owner & S.session_open
  ==>
  begin
    for t : tag_t do
      if ref[t].arrived & ref[t].first <= g & g <= ref[t].last then
        assert ref[t].out = 0 & !(ref[t].started & !ref[t].ended & !ref[t].dead)
          "sweep reads a stripe with host media access outstanding";
        if sweep_drain[g][t] then
          assert ref[t].ended | ref[t].dead | !ref[t].started & !live(S, t)
            "sweep reads a stripe before its drain set has ended";
        endif;
      endif;
    endfor;
    sweep_owner := true;
    sweep_owner_lock := g;
    sweep[g] := SW_READ;
  end;

  rule "sweep read data arrives"
    g < NUM_LOCKS & sweep[g] = SW_READ & !se_valid
  ==>
  begin
    sweep[g] := SW_PLAIN;
    se_valid := true;
    se_lock := g;
  end;

  rule "sweep write acknowledged and lock released"
    g < NUM_LOCKS & sweep[g] = SW_WRITTEN & client.n < CLIENT_DEPTH
  ==>
  var r : request_t;
  begin
    undefine r;
    r.op := Q_RELEASE;
    r.lock := g;
    client_push(r);
    held[g] := false;
    sweep[g] := SW_DONE;
    for t : tag_t do sweep_drain[g][t] := false; endfor;
  end;
endruleset;

-- ============================================================================
-- Start
-- ============================================================================

startstate "reset"
begin
  undefine S;
  for t : tag_t do
    S.entry[t] := free_record(false);
    S.abandoned[t] := false;
    S.lost[t] := false;
    S.media_ended[t] := false;
    S.issue_pending[t] := false;
    S.found_drain[t] := false;
  endfor;
  S.stamp := 0;
  for p : slot_t do S.owned[p] := false; endfor;
  S.data_head.valid := false;
  S.sent_head.valid := false;
  S.check_head.valid := false;
  S.outcome_head.valid := false;
  S.control_head.valid := false;
  S.result_head.valid := false;
  S.lock_head.n := 0;
  S.entry_state := ENTRY_IDLE;
  S.enter_abandon := false;
  S.enter_lost := false;
  for k : pipe_t do
    S.pipe[k].step := STEP_SELECT;
    S.pipe[k].action := ACT_NONE;
  endfor;
  S.settle_next := 0;
  S.check_stable := false;
  S.vf_valid := false;
  S.lk_valid := false;
  S.scan_busy := false;
  S.scan_walk := false;
  S.scan_done := false;
  S.scan_index := 0;
  S.scan_loaded := false;
  S.found_conflict := false;
  S.found_waiter := false;
  S.background_next := 0;
  S.peer_valid := false;
  S.peer_subject := false;
  S.peer_final := false;
  S.compare_valid := false;
  S.compare_final := false;
  S.held_meet := false;
  for g : lock_t do
    for t : tag_t do S.drain_mask[g][t] := false; endfor;
    S.drain_valid[g] := false;
    S.drain_empty[g] := false;
  endfor;
  S.find_state := FIND_IDLE;
  S.find_index := 0;
  S.find_have := false;
  S.candidate_valid := false;
  S.free_group := 0;
  S.free_count := 0;
  S.alloc_busy := false;
  S.reserved_valid := false;
  S.issue_state := ISSUE_IDLE;
  S.host_run := 0;
  S.host_waiting := false;
  S.issue_next := 0;
  S.se_ready := false;
  S.build_busy := false;
  S.build_next := 0;
  S.message_done := false;
  S.hmsg_valid := false;
  S.mmsg_valid := false;
  S.hmsg_held := false;
  S.mmsg_held := false;
  S.send_next := 0;
  S.send_hit := false;
  S.send_hit_tag := 0;
  S.send_accepted := false;
  S.rs_valid := false;
  S.session_open := true;
  S.rx_drained := true;
  S.lost_remain := false;

  host_link_lost := false;
  media_loss := false;

  undefine host_pending;
  undefine ref;
  undefine bridge_frames;
  undefine bridge_acks;
  for t : tag_t do
    host[t] := H_NONE;
    ref[t].arrived := false;
    bridge_ready[t] := false;
    for i : index_t do
      host_pending[t][i] := false;
      bridge_frames[t][i] := false;
      bridge_acks[t][i] := false;
    endfor;
  endfor;
  undefine host_inbox; host_inbox.n := 0;
  undefine media_inbox; media_inbox.n := 0;
  undefine wd_query; wd_query.busy := false;
  undefine wd_store; wd_store.valid := false;
  send_state := SEND_IDLE;
  undefine send_tag; undefine send_index; undefine send_age; undefine send_slot;
  undefine hq_query; hq_query.busy := false;
  undefine decrypting; decrypting.valid := false;
  for p : slot_t do
    check_pending[p] := false;
    slot_user[p] := false;
  endfor;
  undefine lane; lane.valid := false;
  undefine client; client.n := 0;
  for s : sector_t do client_locked[s] := false; endfor;
  for g : lock_t do
    held[g] := false;
    sweep[g] := (g < NUM_LOCKS ? SW_IDLE : SW_DONE);
    for t : tag_t do sweep_drain[g][t] := false; endfor;
  endfor;
  se_valid := false;
  undefine se_lock;
  sweep_owner := false;
  undefine sweep_owner_lock;
  arrivals := 0;
  events_left := MAX_EVENTS;
  finished := false;
end;

-- ============================================================================
-- Properties
-- ============================================================================

-- Rumur counts a state whose only moves return to itself as a deadlock,
-- so the finished state is given a move of its own.
rule "finished"
  quiescent()
==>
begin
  finished := !finished;
end;

invariant "a staging slot has at most one owner and a sector at most one slot"
  forall p : slot_t do
    forall q : slot_t do
      p = q | !S.owned[p] | !S.owned[q] |
      S.owner_tag[p] != S.owner_tag[q] | S.owner_index[p] != S.owner_index[q]
    endforall
  endforall;

invariant "an owned slot belongs to a live command"
  forall p : slot_t do
    !S.owned[p] | live(S, S.owner_tag[p]) | S.alloc_busy | S.reserved_valid
  endforall;

liveness "every command completes and the sweep finishes"
  !CHECK_LIVENESS | quiescent();
