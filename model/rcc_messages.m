-- SIZES
const
  PLANES : 2;
  SLOTS : 2;
  SEQS : 8;
  START : 6;                -- first sequence, so the run wraps
  FIFO_DEPTH : 2;
  WINDOW_ENTRIES : 2;
  JOB_DEPTH : 1;
  ARB_DEPTH : 1;
  EVT_DEPTH : 1;
  TICKETS : 8;
  MESSAGES : 4;
  DUPLICATES : 1;
  PARITY_DROPS : 1;
  FORCED_POSTS : 1;
  HOL_LIMIT : 2;
  THRESHOLD : 2;
  TIMER_LIMIT : 2;
  MAX_INFLIGHT : 8;

-- RULE SWITCHES
const
  MASK_UPDATE : true;
  DROP_ON_READ : true;
  STALL_RULE : true;
  FORCED_POST : true;
  STICKY_TICKET : true;

-- TYPES
type
  plane_t : 0..PLANES-1;
  seq_t : 0..SEQS-1;
  slot_t : 0..SLOTS-1;
  ticket_t : 0..TICKETS-1;

  record_t : record
    seq : seq_t;
    copy : 0..1;
    bad : boolean;
    old : boolean;
  end;

  item_t : record
    seq : seq_t;
    copy : 0..1;
    upd : boolean;
    base : seq_t;
    bits : array [slot_t] of boolean;
    old : boolean;
  end;

  entry_t : record
    seq : seq_t;
    copy : 0..1;
  end;

  job_t : record
    first : seq_t;
    count : 1..SLOTS;
    lost : boolean;
  end;

  completion_t : record
    seq : seq_t;
    lost : boolean;
    garbage : boolean;
    data : entry_t;
    old : boolean;
  end;

  event_t : record
    cause : 0..1;
    ticket : ticket_t;
    released : boolean;
    need : 0..MAX_INFLIGHT;
  end;

-- STATE
var
  -- NIC side
  issued : seq_t;
  sent : 0..MESSAGES;
  duplicates : 0..DUPLICATES;
  drops : 0..PARITY_DROPS;
  forces : 0..FORCED_POSTS;
  dropped : seq_t;
  east : seq_t;

  -- partitions
  credits : array [plane_t] of 0..FIFO_DEPTH;
  fifo : array [plane_t] of array [0..FIFO_DEPTH-1] of record_t;
  fifo_count : array [plane_t] of 0..FIFO_DEPTH;
  window : array [plane_t] of array [0..WINDOW_ENTRIES-1] of record_t;
  window_count : array [plane_t] of 0..WINDOW_ENTRIES;
  group_open : array [plane_t] of boolean;
  group_base : array [plane_t] of seq_t;

  -- top skids and bank inputs
  skid : array [plane_t] of item_t;
  skid_full : array [plane_t] of boolean;
  bank_credit : array [plane_t] of boolean;
  input : array [plane_t] of item_t;
  input_full : array [plane_t] of boolean;
  input_stored : array [plane_t] of boolean;

  -- bank
  tail : seq_t;
  live : array [slot_t] of boolean;
  ring : array [slot_t] of entry_t;
  head : seq_t;
  bitmap : array [slot_t] of boolean;
  hol : 0..HOL_LIMIT;
  count : 0..THRESHOLD;
  timer : 0..TIMER_LIMIT;
  force_pending : boolean;
  jobs : array [0..JOB_DEPTH-1] of job_t;
  job_count : 0..JOB_DEPTH;
  job_done : 0..SLOTS;
  read_busy : boolean;
  read_seq : seq_t;
  read_lost : boolean;
  read_hit : boolean;
  cpl_credits : 0..ARB_DEPTH;
  made : ticket_t;
  bank_event : event_t;
  bank_event_full : boolean;
  evt_credits : 0..EVT_DEPTH;

  -- arbiters
  arb : array [0..ARB_DEPTH-1] of completion_t;
  arb_count : 0..ARB_DEPTH;
  out : completion_t;
  out_full : boolean;
  handed : ticket_t;
  evts : array [0..EVT_DEPTH-1] of event_t;
  evt_count : 0..EVT_DEPTH;
  inflight : 0..MAX_INFLIGHT;

-- HELPERS
function distance(a : seq_t; b : seq_t) : seq_t;
begin
  return (a + SEQS - b) % SEQS;
end;

function slot_of(s : seq_t) : slot_t;
begin
  return s % SLOTS;
end;

function next_seq(s : seq_t; n : 0..2*SEQS) : seq_t;
begin
  return (s + n) % SEQS;
end;

-- A record or an item of sequence s that has sat in flight across a whole visit.
function held_in_flight(s : seq_t) : boolean;
begin
  for p : plane_t do
    for i := 0 to FIFO_DEPTH-1 do
      if i < fifo_count[p] then
        if fifo[p][i].seq = s & !fifo[p][i].bad & fifo[p][i].old then
          return true;
        end;
      end;
    end;
    for i := 0 to WINDOW_ENTRIES-1 do
      if i < window_count[p] then
        if window[p][i].seq = s & window[p][i].old then
          return true;
        end;
      end;
    end;
    if skid_full[p] then
      if skid[p].old & (skid[p].seq = s | (skid[p].upd & skid[p].bits[distance(s, skid[p].base) % SLOTS] & distance(s, skid[p].base) < SLOTS)) then
        return true;
      end;
    end;
    if input_full[p] then
      if input[p].old & ((input[p].seq = s & !input_stored[p]) | (input[p].upd & distance(s, input[p].base) < SLOTS & input[p].bits[distance(s, input[p].base) % SLOTS])) then
        return true;
      end;
    end;
  end;
  return false;
end;

-- Something has stayed in flight across a whole visit, which only a stall allows.
function stalled() : boolean;
begin
  for p : plane_t do
    for i := 0 to FIFO_DEPTH-1 do
      if i < fifo_count[p] then
        if fifo[p][i].old then return true; end;
      end;
    end;
    for i := 0 to WINDOW_ENTRIES-1 do
      if i < window_count[p] then
        if window[p][i].old then return true; end;
      end;
    end;
    if skid_full[p] then
      if skid[p].old then return true; end;
    end;
    if input_full[p] then
      if input[p].old then return true; end;
    end;
  end;
  if out_full then
    if out.old then return true; end;
  end;
  return false;
end;

procedure age_all();
begin
  for p : plane_t do
    for i := 0 to FIFO_DEPTH-1 do
      if i < fifo_count[p] then fifo[p][i].old := true; end;
    end;
    for i := 0 to WINDOW_ENTRIES-1 do
      if i < window_count[p] then window[p][i].old := true; end;
    end;
    if skid_full[p] then skid[p].old := true; end;
    if input_full[p] then input[p].old := true; end;
  end;
  if out_full then out.old := true; end;
end;

procedure push_fifo(p : plane_t; s : seq_t; copy : 0..1; bad : boolean);
begin
  if fifo_count[p] = FIFO_DEPTH then
    error "record sent into a full plane FIFO";
  end;
  fifo[p][fifo_count[p]].seq := s;
  fifo[p][fifo_count[p]].copy := copy;
  fifo[p][fifo_count[p]].bad := bad;
  fifo[p][fifo_count[p]].old := false;
  fifo_count[p] := fifo_count[p] + 1;
end;

procedure release_check();
begin
  if bank_event_full & bank_event.ticket = handed then
    bank_event.released := true;
  end;
  for i := 0 to EVT_DEPTH-1 do
    if i < evt_count then
      if evts[i].ticket = handed then
        evts[i].released := true;
      end;
    end;
  end;
end;

procedure raise_event(cause : 0..1);
begin
  if bank_event_full then
    error "event raised with the bank event register full";
  end;
  bank_event_full := true;
  bank_event.cause := cause;
  bank_event.ticket := made;
  bank_event.need := inflight;
  bank_event.released := (made = handed);
end;

-- Post job of a run, with moderation count and ticket.
procedure make_job(first : seq_t; n : 1..SLOTS; lost : boolean);
begin
  if job_count = JOB_DEPTH then
    error "post job into a full job FIFO";
  end;
  jobs[job_count].first := first;
  jobs[job_count].count := n;
  jobs[job_count].lost := lost;
  job_count := job_count + 1;
  made := (made + n) % TICKETS;
  inflight := inflight + n;

  if count + n >= THRESHOLD then
    count := THRESHOLD;
  else
    count := count + n;
  end;
  if THRESHOLD > 0 & count >= THRESHOLD then
    raise_event(0);
    count := 0;
    timer := 0;
  end;
end;

-- Clear the run of set slots from the head and advance past it.
function run_length() : 0..SLOTS;
var n : 0..SLOTS;
begin
  n := 0;
  while n < SLOTS & bitmap[slot_of(next_seq(head, n))] do
    n := n + 1;
  end;
  return n;
end;

procedure clear_run(n : 0..SLOTS);
begin
  for i := 0 to SLOTS-1 do
    if i < n then
      bitmap[slot_of(next_seq(head, i))] := false;
    end;
  end;
  head := next_seq(head, n);
end;

procedure empty_input(p : plane_t);
begin
  input_full[p] := false;
  input_stored[p] := false;
  undefine input[p];
  bank_credit[p] := true;
end;

-- START STATE
startstate "reset"
begin
  issued := START;
  sent := 0;
  duplicates := 0;
  drops := 0;
  forces := 0;
  undefine dropped;
  east := START;

  for p : plane_t do
    credits[p] := FIFO_DEPTH;
    undefine fifo[p];
    fifo_count[p] := 0;
    undefine window[p];
    window_count[p] := 0;
    group_open[p] := false;
    undefine group_base[p];
    undefine skid[p];
    skid_full[p] := false;
    bank_credit[p] := true;
    undefine input[p];
    input_full[p] := false;
    input_stored[p] := false;
  end;

  tail := START;
  head := START;
  for i : slot_t do
    live[i] := false;
    bitmap[i] := false;
  end;
  undefine ring;
  hol := 0;
  count := 0;
  timer := 0;
  force_pending := false;
  undefine jobs;
  job_count := 0;
  job_done := 0;
  read_busy := false;
  undefine read_seq;
  undefine read_lost;
  read_hit := false;
  cpl_credits := ARB_DEPTH;
  made := 0;
  undefine bank_event;
  bank_event_full := false;
  evt_credits := EVT_DEPTH;

  undefine arb;
  arb_count := 0;
  undefine out;
  out_full := false;
  handed := 0;
  undefine evts;
  evt_count := 0;
  inflight := 0;
end;

-- NIC
ruleset p : plane_t do
  rule "send a new record"
    sent < MESSAGES & distance(issued, east) < SLOTS & credits[p] > 0
  ==>
  begin
    push_fifo(p, issued, 0, false);
    credits[p] := credits[p] - 1;
    issued := next_seq(issued, 1);
    sent := sent + 1;
  end;

  rule "send a new record with bad parity"
    sent < MESSAGES & drops < PARITY_DROPS & distance(issued, east) < SLOTS & credits[p] > 0
  ==>
  begin
    push_fifo(p, issued, 0, true);
    dropped := issued;
    credits[p] := credits[p] - 1;
    issued := next_seq(issued, 1);
    sent := sent + 1;
    drops := drops + 1;
  end;

  -- A second copy of an issued sequence, from the last one posted to the newest.
  ruleset back : 0..SLOTS do
    rule "send a duplicate"
      duplicates < DUPLICATES & credits[p] > 0
      & distance(next_seq(east, SEQS - 1 + back), START) < distance(issued, START)
      & distance(issued, next_seq(east, SEQS - 1 + back)) >= 1
      & distance(issued, next_seq(east, SEQS - 1 + back)) <= SLOTS + 1
    ==>
    begin
      push_fifo(p, next_seq(east, SEQS - 1 + back), 1, false);
      credits[p] := credits[p] - 1;
      duplicates := duplicates + 1;
    end;
  end;
end;

-- PARTITION
ruleset p : plane_t do
  rule "FIFO read into the merge window"
    fifo_count[p] > 0 & (fifo[p][0].bad | window_count[p] < WINDOW_ENTRIES)
  ==>
  begin
    if !fifo[p][0].bad then
      if window_count[p] = WINDOW_ENTRIES then
        error "merge window overflow";
      end;
      window[p][window_count[p]] := fifo[p][0];
      window_count[p] := window_count[p] + 1;
    end;
    for i := 0 to FIFO_DEPTH-1 do
      if i + 1 < FIFO_DEPTH then
        fifo[p][i] := fifo[p][i+1];
      end;
    end;
    undefine fifo[p][FIFO_DEPTH-1];
    fifo_count[p] := fifo_count[p] - 1;
    if credits[p] = FIFO_DEPTH then
      error "credit returned beyond the FIFO depth";
    end;
    credits[p] := credits[p] + 1;
  end;

  rule "merge window emit"
    window_count[p] > 0 & !skid_full[p]
  ==>
  var emitted : item_t;
  begin
    emitted.seq := window[p][0].seq;
    emitted.copy := window[p][0].copy;
    emitted.old := window[p][0].old;
    for i : slot_t do
      emitted.bits[i] := false;
    end;

    if group_open[p] then
      -- closing member carries the group update
      emitted.upd := true;
      emitted.base := group_base[p];
      emitted.bits[0] := true;
      emitted.bits[distance(emitted.seq, group_base[p])] := true;
      group_open[p] := false;
      undefine group_base[p];
    elsif window_count[p] = 2 & distance(window[p][1].seq, window[p][0].seq) >= 1
          & distance(window[p][1].seq, window[p][0].seq) < SLOTS then
      emitted.upd := false;
      undefine emitted.base;
      undefine emitted.bits;
      group_open[p] := true;
      group_base[p] := emitted.seq;
    else
      emitted.upd := true;
      emitted.base := emitted.seq;
      emitted.bits[0] := true;
    end;

    skid[p] := emitted;
    skid_full[p] := true;
    for i := 0 to WINDOW_ENTRIES-1 do
      if i + 1 < WINDOW_ENTRIES then
        window[p][i] := window[p][i+1];
      end;
    end;
    undefine window[p][WINDOW_ENTRIES-1];
    window_count[p] := window_count[p] - 1;
  end;
end;

-- CROSSBAR
ruleset p : plane_t do
  rule "skid to bank input register"
    skid_full[p] & bank_credit[p]
  ==>
  begin
    if input_full[p] then
      error "item into an occupied bank input register";
    end;
    input[p] := skid[p];
    input_full[p] := true;
    input_stored[p] := false;
    bank_credit[p] := false;
    skid_full[p] := false;
    undefine skid[p];
  end;
end;

-- BANK RING WRITE
ruleset p : plane_t do
  rule "ring write and tail check"
    input_full[p] & !input_stored[p]
  ==>
  var s : seq_t;
  var accept : boolean;
  begin
    s := input[p].seq;
    accept := distance(s, tail) < SLOTS;
    if DROP_ON_READ & read_busy then
      if read_seq = s then
        accept := false;
      end;
    end;

    if accept then
      if live[slot_of(s)] then
        assert ring[slot_of(s)].seq = s "ring slot overwritten by another sequence";
      end;
      if read_busy then
        if slot_of(read_seq) = slot_of(s) then
          read_hit := true;
        end;
      end;
      ring[slot_of(s)].seq := s;
      ring[slot_of(s)].copy := input[p].copy;
      live[slot_of(s)] := true;
    end;

    if input[p].upd then
      input_stored[p] := true;
    else
      empty_input(p);
    end;
  end;
end;

-- BANK UPDATE LOOP
rule "queue select and update"
  (exists p : plane_t do input_full[p] & input_stored[p] & input[p].upd end)
  & job_count < JOB_DEPTH & !bank_event_full
==>
var s : seq_t;
var keep : boolean;
var n : 0..SLOTS;
begin
  for p : plane_t do
    if input_full[p] & input_stored[p] & input[p].upd then
      for i : slot_t do
        if input[p].bits[i] then
          s := next_seq(input[p].base, i);
          keep := distance(s, head) < SLOTS & distance(s, tail) < SLOTS & live[slot_of(s)];
          if keep | !MASK_UPDATE then
            bitmap[slot_of(s)] := true;
          end;
        end;
      end;
      empty_input(p);
    end;
  end;

  n := run_length();
  if n > 0 then
    hol := 0;
    clear_run(n);
    make_job(next_seq(head, SEQS - n), n, false);
  end;
end;

-- POST ENGINE
rule "ring read issue"
  job_count > 0 & !read_busy & cpl_credits > 0
==>
begin
  read_busy := true;
  read_seq := next_seq(jobs[0].first, job_done);
  read_lost := jobs[0].lost & job_done = 0;
  read_hit := false;
  cpl_credits := cpl_credits - 1;
end;

-- The tail, live bit and read data change on the edge after the issue.
rule "ring read data"
  read_busy
==>
var c : completion_t;
begin
  assert read_seq = tail "post engine read out of tail order";
  c.seq := read_seq;
  c.lost := read_lost;
  c.old := false;
  if read_lost then
    c.garbage := false;
    undefine c.data;
  elsif read_hit | isundefined(ring[slot_of(read_seq)].seq) then
    c.garbage := true;
    undefine c.data;
  else
    c.garbage := false;
    c.data := ring[slot_of(read_seq)];
  end;

  live[slot_of(read_seq)] := false;
  undefine ring[slot_of(read_seq)];
  tail := next_seq(tail, 1);
  read_busy := false;
  undefine read_seq;
  undefine read_lost;
  read_hit := false;

  job_done := job_done + 1;
  if job_done = jobs[0].count then
    for i := 0 to JOB_DEPTH-1 do
      if i + 1 < JOB_DEPTH then
        jobs[i] := jobs[i+1];
      end;
    end;
    undefine jobs[JOB_DEPTH-1];
    job_count := job_count - 1;
    job_done := 0;
  end;

  if arb_count = ARB_DEPTH then
    error "completion into a full arbiter buffer";
  end;
  arb[arb_count] := c;
  arb_count := arb_count + 1;
end;

-- POST ARBITER
rule "arbiter to output skid"
  arb_count > 0 & !out_full
==>
begin
  out := arb[0];
  out.old := false;
  out_full := true;
  for i := 0 to ARB_DEPTH-1 do
    if i + 1 < ARB_DEPTH then
      arb[i] := arb[i+1];
    end;
  end;
  undefine arb[ARB_DEPTH-1];
  arb_count := arb_count - 1;
  cpl_credits := cpl_credits + 1;
end;

rule "completion handshake"
  out_full
==>
begin
  assert out.seq = east "posted sequence out of order";
  if !out.lost then
    assert !out.garbage "posted summary is not from a stored record";
    assert out.data.seq = out.seq "posted summary belongs to another sequence";
  end;
  east := next_seq(east, 1);
  handed := (handed + 1) % TICKETS;
  assert inflight > 0 "handshake with nothing made ready";
  inflight := inflight - 1;

  if bank_event_full & bank_event.need > 0 then
    bank_event.need := bank_event.need - 1;
  end;
  for i := 0 to EVT_DEPTH-1 do
    if i < evt_count then
      if evts[i].need > 0 then
        evts[i].need := evts[i].need - 1;
      end;
    end;
  end;
  if STICKY_TICKET then
    release_check();
  end;

  out_full := false;
  undefine out;
end;

-- EVENT ARBITER
rule "event to arbiter"
  bank_event_full & evt_credits > 0
==>
begin
  if evt_count = EVT_DEPTH then
    error "event into a full event buffer";
  end;
  evts[evt_count] := bank_event;
  evt_count := evt_count + 1;
  evt_credits := evt_credits - 1;
  bank_event_full := false;
  undefine bank_event;
end;

rule "event handshake"
  evt_count > 0 & (evts[0].released | evts[0].ticket = handed)
==>
begin
  assert evts[0].need = 0 "event left before a completion that it counts";
  for i := 0 to EVT_DEPTH-1 do
    if i + 1 < EVT_DEPTH then
      evts[i] := evts[i+1];
    end;
  end;
  undefine evts[EVT_DEPTH-1];
  evt_count := evt_count - 1;
  evt_credits := evt_credits + 1;
end;

-- WALKER
-- Software forces a post only after a timeout on a queue stuck at a dropped record.
rule "software forced post"
  FORCED_POST & forces < FORCED_POSTS & !force_pending & drops > 0 & head = dropped
==>
begin
  force_pending := true;
  forces := forces + 1;
end;

rule "walker visit"
  true
==>
var was_stalled : boolean;
var later : boolean;
var n : 0..SLOTS;
begin
  was_stalled := stalled();

  -- a visit that cannot make a job or an event leaves the queue for the next tick
  if job_count < JOB_DEPTH & !bank_event_full then
    later := false;
    for i : slot_t do
      if i != slot_of(head) & bitmap[i] then
        later := true;
      end;
    end;

    if force_pending then
      force_pending := false;
      hol := 0;
      if head = issued then
        issued := next_seq(issued, 1);
      end;
      bitmap[slot_of(head)] := true;
      n := run_length();
      clear_run(n);
      make_job(next_seq(head, SEQS - n), n, true);
    elsif !bitmap[slot_of(head)] & later & !(STALL_RULE & was_stalled) then
      if hol + 1 = HOL_LIMIT then
        assert !held_in_flight(head) "received completion declared lost";
        hol := 0;
        bitmap[slot_of(head)] := true;
        n := run_length();
        clear_run(n);
        make_job(next_seq(head, SEQS - n), n, true);
      else
        hol := hol + 1;
      end;
    else
      hol := 0;
    end;

    if count > 0 & !bank_event_full then
      if timer + 1 = TIMER_LIMIT then
        raise_event(1);
        count := 0;
        timer := 0;
      else
        timer := timer + 1;
      end;
    end;
  end;

  age_all();
end;

-- PROPERTIES
invariant "queue pointers in order"
  distance(tail, east) <= distance(head, east)
  & distance(head, east) <= distance(issued, east)
  & distance(issued, east) <= SLOTS + 1;

liveness "every message is posted and every event issued"
  east = issued & inflight = 0 & !bank_event_full & evt_count = 0
  & (forall p : plane_t do fifo_count[p] = 0 & window_count[p] = 0 & !skid_full[p] & !input_full[p] end);
