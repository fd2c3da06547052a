-- SIZES
const
  PLANES : 2;
  QUEUES : 2;
  SLOTS : 2;
  SEQS : 8;
  START : 6;                -- first sequence, so the run wraps
  MESSAGES : 2;             -- queue 0
  MESSAGES_SECOND : 0;      -- queue 1, visits alone unless the wide run sets 1
  DUPLICATES : 1;
  DROPS : 1;                -- queue 0 records lost before the bank
  JOB_DEPTH : 4;            -- buffer behind the post engine's own register
  ARB_DEPTH : 1;
  UPDATE_SKIDS : 3;

-- RULE SWITCHES
const
  BYPASS_DEPTH : 3;
  NEAREST_FIRST : true;
  MASK_UPDATE : true;
  DROP_ON_READ : true;
  SPEND_CREDIT : true;

-- INPUT CHOICES PER PLANE
const
  IDLE : 0;
  SEND_Q0 : 1;              -- new record, or the closing member of an open group
  SEND_Q1 : 2;
  GROUP_Q0 : 3;             -- first member of a group, no update
  GROUP_Q1 : 4;
  DUP_STALE : 5;            -- queue 0, sequence before the oldest unposted one
  DUP_OLDEST : 6;
  DUP_NEXT : 7;
  DROP_Q0 : 8;              -- queue 0 record lost before the bank
  CHOICES : 8;

-- WALKER CHOICES
const
  NO_VISIT : 0;
  FORCE_Q0 : 3;

-- TYPES
type
  plane_t : 0..PLANES-1;
  queue_t : 0..QUEUES-1;
  seq_t : 0..SEQS-1;
  slot_t : 0..SLOTS-1;
  skid_t : 0..UPDATE_SKIDS-1;
  bypass_t : enum { FROM_READ, FROM_WRITE_BACK, FROM_LAST_WRITE, FROM_PRIOR_WRITE };

  word_t : record
    head : seq_t;
    bits : array [slot_t] of boolean;
    timer : 0..1;
  end;

  item_t : record
    queue : queue_t;
    seq : seq_t;
    copy : 0..1;
    upd : boolean;
    base : seq_t;
    bits : array [slot_t] of boolean;
  end;

  -- An update holds its arrivals by sequence, which is all the loop's window check needs.
  update_t : record
    queue : queue_t;
    arrived : array [seq_t] of boolean;
  end;

  entry_t : record
    seq : seq_t;
    copy : 0..1;
  end;

  pass_t : record
    valid : boolean;
    queue : queue_t;
    visit : boolean;
    force : boolean;
    arrived : array [seq_t] of boolean;  -- merged updates of the pass
    bypass : bypass_t;
  end;

  job_t : record
    queue : queue_t;
    first : seq_t;
    count : 1..SLOTS;
    lost : boolean;
  end;

  completion_t : record
    queue : queue_t;
    seq : seq_t;
    lost : boolean;
    garbage : boolean;
    data : entry_t;
  end;

-- STATE
var
  -- NIC side
  issued : array [queue_t] of seq_t;
  sent : array [queue_t] of 0..MESSAGES;
  duplicates : 0..DUPLICATES;
  dropped : seq_t;
  dropped_valid : boolean;
  forced : boolean;
  east : array [queue_t] of seq_t;
  group_open : array [plane_t] of boolean;
  group_queue : array [plane_t] of queue_t;
  group_base : array [plane_t] of seq_t;

  -- input registers and send select at the crossbar
  input : array [plane_t] of item_t;
  input_full : array [plane_t] of boolean;
  input_waited : array [plane_t] of boolean;   -- held its item through the last cycle
  send_turn : plane_t;
  credits : 0..UPDATE_SKIDS;
  returning : 0..UPDATE_SKIDS;          -- skids taken in the last cycle

  -- ring write stage and acceptance masks
  write_valid : boolean;
  write_item : item_t;
  write_plane : plane_t;
  write_group_start : boolean;
  last_update : array [plane_t] of boolean;
  accept : array [plane_t] of array [slot_t] of boolean;

  -- update skids
  skid : array [skid_t] of update_t;
  skid_full : array [skid_t] of boolean;
  lead_turn : skid_t;

  -- read stage, state RAM read in flight
  issue : pass_t;
  read_data : word_t;
  read_data_x : boolean;

  -- loop stage and the state read register
  sel : pass_t;
  read_word : word_t;
  read_word_x : boolean;

  -- write-back stage, state RAM and write registers
  loop_valid : boolean;
  loop_queue : queue_t;
  loop_visit : boolean;
  loop_word : word_t;
  state_ram : array [queue_t] of word_t;
  last_write : word_t;
  prior_write : word_t;
  shadow : array [queue_t] of word_t;

  -- tails, live bits, ring
  tail : array [queue_t] of seq_t;
  live : array [queue_t] of array [slot_t] of boolean;
  ring : array [queue_t] of array [slot_t] of entry_t;

  -- post path
  jobs : array [0..JOB_DEPTH] of job_t;  -- entry 0 is the job being read
  job_count : 0..JOB_DEPTH+1;
  job_done : 0..SLOTS;
  read_valid : boolean;
  read_out : completion_t;
  cpl_credits : 0..ARB_DEPTH;
  arb : array [0..ARB_DEPTH-1] of completion_t;
  arb_count : 0..ARB_DEPTH;

-- HELPERS
function budget(q : queue_t) : 0..MESSAGES;
begin
  if q = 0 then return MESSAGES; end;
  return MESSAGES_SECOND;
end;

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

-- Sequence of a duplicate choice, counted back from the oldest unposted one.
function dup_seq(choice : 0..CHOICES) : seq_t;
begin
  return next_seq(east[0], SEQS - 1 + choice - DUP_STALE);
end;

function dup_allowed(choice : 0..CHOICES) : boolean;
begin
  return duplicates < DUPLICATES
         & distance(dup_seq(choice), START) < distance(issued[0], START);
end;

-- Whether plane p may take this choice in the current cycle.
-- New sequences that a choice takes from queue q.
function takes(p : plane_t; choice : 0..CHOICES; q : queue_t) : 0..2;
begin
  if group_open[p] then
    return 0;
  end;
  if (q = 0 & (choice = SEND_Q0 | choice = DROP_Q0)) | (q = 1 & choice = SEND_Q1) then
    return 1;
  end;
  if (q = 0 & choice = GROUP_Q0) | (q = 1 & choice = GROUP_Q1) then
    return 2;
  end;
  return 0;
end;

function is_duplicate(choice : 0..CHOICES) : boolean;
begin
  return choice >= DUP_STALE & choice <= DUP_NEXT;
end;

function choices_fit(a0 : 0..CHOICES; a1 : 0..CHOICES) : boolean;
begin
  for q : queue_t do
    -- A forced post can take a number past the window, which must not stop an idle cycle.
    if sent[q] + takes(0, a0, q) + takes(1, a1, q) > budget(q)
       | (takes(0, a0, q) + takes(1, a1, q) > 0
          & distance(issued[q], east[q]) + takes(0, a0, q) + takes(1, a1, q) > SLOTS) then
      return false;
    end;
  end;
  return !(is_duplicate(a0) & is_duplicate(a1));
end;

-- Input register that the crossbar sends to the bank in this cycle, PLANES for none. A register
-- that has waited a cycle goes first.
function send_pick() : 0..PLANES;
var p : plane_t;
begin
  for k := 0 to PLANES-1 do
    p := (send_turn + k) % PLANES;
    if input_full[p] & input_waited[p] & (!input[p].upd | credits > 0) then
      return p;
    end;
  end;
  for k := 0 to PLANES-1 do
    p := (send_turn + k) % PLANES;
    if input_full[p] & (!input[p].upd | credits > 0) then
      return p;
    end;
  end;
  return PLANES;
end;

function skids_full() : 0..UPDATE_SKIDS;
var n : 0..UPDATE_SKIDS;
begin
  n := 0;
  for k : skid_t do
    if skid_full[k] then
      n := n + 1;
    end;
  end;
  return n;
end;

function choice_allowed(p : plane_t; choice : 0..CHOICES) : boolean;
var q : queue_t;
begin
  if choice = IDLE then
    return true;
  end;
  -- the register takes a new item while empty or sending
  if choice != DROP_Q0 & input_full[p] & send_pick() != p then
    return false;
  end;
  if group_open[p] then
    -- only the closing member may follow an open group
    return (choice = SEND_Q0 & group_queue[p] = 0) | (choice = SEND_Q1 & group_queue[p] = 1);
  end;
  if choice = SEND_Q0 | choice = SEND_Q1 | choice = GROUP_Q0 | choice = GROUP_Q1 then
    if choice = SEND_Q0 | choice = GROUP_Q0 then q := 0; else q := 1; end;
    if choice = GROUP_Q0 | choice = GROUP_Q1 then
      return sent[q] + 2 <= budget(q) & distance(issued[q], east[q]) + 2 <= SLOTS;
    end;
    return sent[q] < budget(q) & distance(issued[q], east[q]) < SLOTS;
  end;
  if choice = DROP_Q0 then
    return p = 0 & DROPS > 0 & !dropped_valid & sent[0] < budget(0) & distance(issued[0], east[0]) < SLOTS;
  end;
  return dup_allowed(choice);
end;

-- Jobs buffered and yet to come from the passes in the read and loop stages.
function reserved_jobs() : 0..JOB_DEPTH+3;
var level : 0..JOB_DEPTH;
begin
  if job_count = 0 then level := 0; else level := job_count - 1; end;
  return level + (issue.valid ? 1 : 0) + (sel.valid ? 1 : 0);
end;

-- Room for a visit. The walker visits a queue once a tick, so never while its last visit
-- is still in the read, loop or write-back stage.
function visit_fits(walk : 0..3) : boolean;
var q : queue_t;
begin
  if walk = NO_VISIT then
    return true;
  end;
  if walk = FORCE_Q0 then q := 0; else q := walk - 1; end;
  return reserved_jobs() <= JOB_DEPTH - 1
         & !(issue.valid & issue.visit & issue.queue = q)
         & !(sel.valid & sel.visit & sel.queue = q)
         & !(loop_valid & loop_visit & loop_queue = q);
end;

procedure clear_item(var it : item_t);
begin
  for i : slot_t do
    it.bits[i] := false;
  end;
end;

-- Run of set slots from the head, cleared and passed.
procedure take_run(var w : word_t; var n : 0..SLOTS);
begin
  n := 0;
  while n < SLOTS & w.bits[slot_of(next_seq(w.head, n))] do
    n := n + 1;
  end;
  for i := 0 to SLOTS-1 do
    if i < n then
      w.bits[slot_of(next_seq(w.head, i))] := false;
    end;
  end;
  w.head := next_seq(w.head, n);
end;

-- START STATE
startstate "reset"
begin
  for q : queue_t do
    issued[q] := START;
    sent[q] := 0;
    east[q] := START;
    tail[q] := START;
    state_ram[q].head := START;
    state_ram[q].timer := 0;
    for i : slot_t do
      state_ram[q].bits[i] := false;
      live[q][i] := false;
    end;
    shadow[q] := state_ram[q];
  end;
  undefine ring;
  duplicates := 0;
  undefine dropped;
  dropped_valid := false;
  forced := false;

  for p : plane_t do
    group_open[p] := false;
    undefine group_queue[p];
    undefine group_base[p];
    undefine input[p];
    input_full[p] := false;
    input_waited[p] := false;
    last_update[p] := true;
    undefine accept[p];
  end;
  send_turn := 0;
  credits := UPDATE_SKIDS;
  returning := 0;
  write_valid := false;
  undefine write_item;
  undefine write_plane;
  undefine write_group_start;
  undefine skid;
  for k : skid_t do
    skid_full[k] := false;
  end;
  lead_turn := 0;

  undefine issue;
  issue.valid := false;
  undefine read_data;
  read_data_x := false;

  undefine sel;
  sel.valid := false;
  undefine read_word;
  read_word_x := false;

  loop_valid := false;
  undefine loop_queue;
  undefine loop_visit;
  undefine loop_word;
  undefine last_write;
  undefine prior_write;

  undefine jobs;
  job_count := 0;
  job_done := 0;
  read_valid := false;
  undefine read_out;
  cpl_credits := ARB_DEPTH;
  undefine arb;
  arb_count := 0;
end;

-- CLOCK
-- Every stage works on the values at the start of the cycle, so the stages run from
-- the output back to the inputs.
ruleset a0 : 0..CHOICES; a1 : 0..CHOICES; walk : 0..3; ready : boolean do
rule "core clock"
  choice_allowed(0, a0) & choice_allowed(1, a1) & choices_fit(a0, a1)
  & visit_fits(walk)
  & (walk != FORCE_Q0 | (!forced & dropped_valid & shadow[0].head = dropped))
==>
var choice : array [plane_t] of 0..CHOICES;
var old_tail : array [queue_t] of seq_t;
var old_live : array [queue_t] of array [slot_t] of boolean;
var reading : boolean;
var read_queue : queue_t;
var read_seq : seq_t;
var read_next : completion_t;
var slot : slot_t;
var mask : array [slot_t] of boolean;
var lead : skid_t;
var taken : array [skid_t] of boolean;
var merged : 0..UPDATE_SKIDS;
var push : skid_t;
var pushed : boolean;
var returned : 0..UPDATE_SKIDS;
var sending : 0..PLANES;
var waiting : boolean;
var word : word_t;
var n : 0..SLOTS;
var s : seq_t;
var keep : boolean;
var lost_post : boolean;
var reserved : 0..JOB_DEPTH+3;
var at_read : boolean;
var at_read_queue : queue_t;
var at_loop : boolean;
var at_loop_queue : queue_t;
var at_read_visit : boolean;
var at_loop_visit : boolean;
var state_write_visit : boolean;
var formed_valid : boolean;
var formed_queue : queue_t;
var formed_visit : boolean;
var formed_word : word_t;
var state_write : boolean;
var state_write_queue : queue_t;
var state_write_word : word_t;
var near_read : boolean;
var near_loop : boolean;
var near_write : boolean;
var pick : plane_t;
var found : boolean;
var it : item_t;
var q : queue_t;
var duplicate : array [plane_t] of seq_t;
begin
  choice[0] := a0;
  choice[1] := a1;
  for p : plane_t do
    if is_duplicate(choice[p]) then
      duplicate[p] := dup_seq(choice[p]);
    else
      undefine duplicate[p];
    end;
  end;
  for q2 : queue_t do
    old_tail[q2] := tail[q2];
    old_live[q2] := live[q2];
  end;
  sending := send_pick();
  returned := returning;

  -- PASSES IN FLIGHT AT THE START OF THE CYCLE
  reserved := reserved_jobs();
  at_read := issue.valid;
  at_loop := sel.valid;
  if at_read then
    at_read_queue := issue.queue;
    at_read_visit := issue.visit;
  else
    undefine at_read_queue;
    undefine at_read_visit;
  end;
  if at_loop then
    at_loop_queue := sel.queue;
    at_loop_visit := sel.visit;
  else
    undefine at_loop_queue;
    undefine at_loop_visit;
  end;

  -- COMPLETION PORT
  if ready & arb_count > 0 then
    assert arb[0].seq = east[arb[0].queue] "posted sequence out of order";
    if !arb[0].lost then
      assert !arb[0].garbage "posted summary is not from a stored record";
      assert arb[0].data.seq = arb[0].seq "posted summary belongs to another sequence";
    end;
    east[arb[0].queue] := next_seq(east[arb[0].queue], 1);
    for i := 0 to ARB_DEPTH-1 do
      if i + 1 < ARB_DEPTH then
        arb[i] := arb[i+1];
      end;
    end;
    undefine arb[ARB_DEPTH-1];
    arb_count := arb_count - 1;
    cpl_credits := cpl_credits + 1;
  end;

  -- RING DATA TO THE ARBITER
  if read_valid then
    if arb_count = ARB_DEPTH then
      error "completion into a full arbiter buffer";
    end;
    arb[arb_count] := read_out;
    arb_count := arb_count + 1;
    read_valid := false;
    undefine read_out;
  end;

  -- POST ENGINE READ
  reading := false;
  undefine read_queue;
  undefine read_seq;
  if job_count > 0 & cpl_credits > 0 then
    reading := true;
    read_queue := jobs[0].queue;
    read_seq := next_seq(jobs[0].first, job_done);
    assert read_seq = old_tail[read_queue] "post engine read out of tail order";
    read_next.queue := read_queue;
    read_next.seq := read_seq;
    read_next.lost := jobs[0].lost & job_done = 0;
    if read_next.lost then
      read_next.garbage := false;
      undefine read_next.data;
    elsif isundefined(ring[read_queue][slot_of(read_seq)].seq) then
      read_next.garbage := true;
      undefine read_next.data;
    else
      read_next.garbage := false;
      read_next.data := ring[read_queue][slot_of(read_seq)];
    end;
    cpl_credits := cpl_credits - 1;
    tail[read_queue] := next_seq(read_seq, 1);
    live[read_queue][slot_of(read_seq)] := false;
    undefine ring[read_queue][slot_of(read_seq)];
    job_done := job_done + 1;
    if job_done = jobs[0].count then
      for i := 0 to JOB_DEPTH do
        if i < JOB_DEPTH then
          jobs[i] := jobs[i+1];
        end;
      end;
      undefine jobs[JOB_DEPTH];
      job_count := job_count - 1;
      job_done := 0;
    end;
  end;

  -- UPDATE LOOP
  formed_valid := false;
  undefine formed_queue;
  undefine formed_visit;
  undefine formed_word;
  if sel.valid then
    q := sel.queue;
    if sel.bypass = FROM_WRITE_BACK then
      word := loop_word;
    elsif sel.bypass = FROM_LAST_WRITE then
      word := last_write;
    elsif sel.bypass = FROM_PRIOR_WRITE then
      word := prior_write;
    else
      assert !read_word_x "state RAM X reached the update loop";
      word := read_word;
    end;
    assert word = shadow[q] "bypassed state word differs from a sequential read";

    lost_post := false;
    if sel.visit then
      word.timer := 1 - word.timer;
      if sel.force then
        -- a forced post that finds the head already passed takes the next number
        lost_post := true;
        word.bits[slot_of(word.head)] := true;
        if word.head = issued[q] then
          issued[q] := next_seq(issued[q], 1);
        end;
      else
        keep := false;
        for i : slot_t do
          if i != slot_of(word.head) & word.bits[i] then
            keep := true;
          end;
        end;
        -- lost-completion rule with a limit of one visit
        if keep & !word.bits[slot_of(word.head)] then
          word.bits[slot_of(word.head)] := true;
          lost_post := true;
        end;
      end;
    else
      for s2 : seq_t do
        if sel.arrived[s2] then
          if distance(s2, word.head) < SLOTS | !MASK_UPDATE then
            word.bits[slot_of(s2)] := true;
          end;
        end;
      end;
    end;

    s := word.head;
    take_run(word, n);
    if n > 0 then
      if job_count = JOB_DEPTH + 1 then
        error "post job into a full job FIFO";
      end;
      jobs[job_count].queue := q;
      jobs[job_count].first := s;
      jobs[job_count].count := n;
      jobs[job_count].lost := lost_post;
      job_count := job_count + 1;
    end;
    shadow[q] := word;
    formed_valid := true;
    formed_queue := q;
    formed_visit := sel.visit;
    formed_word := word;
  end;

  -- WRITE-BACK STAGE AND WRITE REGISTERS
  -- The RAM write itself is applied after the read below, which samples on the same edge.
  state_write := loop_valid;
  if state_write then
    state_write_queue := loop_queue;
    state_write_visit := loop_visit;
    state_write_word := loop_word;
  else
    undefine state_write_queue;
    undefine state_write_visit;
    undefine state_write_word;
  end;
  prior_write := last_write;
  last_write := state_write_word;

  loop_valid := formed_valid;
  if formed_valid then
    loop_queue := formed_queue;
    loop_visit := formed_visit;
    loop_word := formed_word;
  else
    undefine loop_queue;
    undefine loop_visit;
    undefine loop_word;
  end;

  -- READ REGISTER AND LOOP STAGE REGISTERS
  sel := issue;
  read_word := read_data;
  read_word_x := read_data_x;

  -- QUEUE SELECT
  -- The lead is the next full skid round robin, and every skid of its queue joins the pass.
  found := false;
  undefine lead;
  for k : skid_t do
    taken[k] := false;
  end;
  cover "every update skid full" skids_full() = UPDATE_SKIDS;
  if walk != NO_VISIT then
    -- the window's last cycle, updates wait
    issue.valid := true;
    issue.visit := true;
    issue.force := walk = FORCE_Q0;
    if issue.force then
      forced := true;
    end;
    if walk = FORCE_Q0 then issue.queue := 0; else issue.queue := walk - 1; end;
    undefine issue.arrived;
  elsif reserved <= JOB_DEPTH - 2 then
    for k := 0 to UPDATE_SKIDS-1 do
      if !found then
        lead := (lead_turn + k) % UPDATE_SKIDS;
        if skid_full[lead] then
          found := true;
        end;
      end;
    end;
  end;

  if walk = NO_VISIT then
    if found then
      issue.valid := true;
      issue.visit := false;
      issue.force := false;
      issue.queue := skid[lead].queue;
      lead_turn := (lead + 1) % UPDATE_SKIDS;
      merged := 0;
      for s2 : seq_t do
        issue.arrived[s2] := false;
      end;
      for k : skid_t do
        if skid_full[k] & skid[k].queue = issue.queue then
          for s2 : seq_t do
            if skid[k].arrived[s2] then
              issue.arrived[s2] := true;
            end;
          end;
          taken[k] := true;
          merged := merged + 1;
        end;
      end;
      cover "updates of two skids merged in one pass" merged >= 2;
      cover "pass led by a later skid" lead != 0;
    else
      undefine issue;
      issue.valid := false;
    end;
  end;

  -- BYPASS CHOICE AND STATE RAM READ
  if issue.valid then
    q := issue.queue;
    near_read := at_read & at_read_queue = q;
    near_loop := at_loop & at_loop_queue = q;
    near_write := state_write & state_write_queue = q;

    cover "same queue at distance 1 alone" near_read & !near_loop & !near_write;
    cover "same queue at distance 2 alone" !near_read & near_loop & !near_write;
    cover "same queue at distance 3 alone" !near_read & !near_loop & near_write;
    cover "same queue at distances 1 and 2" near_read & near_loop & !near_write;
    cover "same queue at distances 1 and 3" near_read & !near_loop & near_write;
    cover "same queue at distances 2 and 3" !near_read & near_loop & near_write;
    cover "same queue at distances 1, 2 and 3" near_read & near_loop & near_write;
    cover "update of a queue at distances 1, 2 and 3" !issue.visit & near_read & near_loop & near_write;
    cover "visit word bypassed at distance 1" near_read & at_read_visit;
    cover "visit word bypassed at distance 2" !near_read & near_loop & at_loop_visit;
    cover "visit word bypassed at distance 3" !near_read & !near_loop & near_write & state_write_visit;

    near_loop := near_loop & BYPASS_DEPTH >= 2;
    near_write := near_write & BYPASS_DEPTH >= 3;
    if NEAREST_FIRST then
      if near_read then
        issue.bypass := FROM_WRITE_BACK;
      elsif near_loop then
        issue.bypass := FROM_LAST_WRITE;
      elsif near_write then
        issue.bypass := FROM_PRIOR_WRITE;
      else
        issue.bypass := FROM_READ;
      end;
    else
      if near_write then
        issue.bypass := FROM_PRIOR_WRITE;
      elsif near_loop then
        issue.bypass := FROM_LAST_WRITE;
      elsif near_read then
        issue.bypass := FROM_WRITE_BACK;
      else
        issue.bypass := FROM_READ;
      end;
    end;

    -- A word that the bypass replaces is left undefined, which keeps the state count down.
    if issue.bypass != FROM_READ then
      undefine read_data;
      read_data_x := false;
    elsif state_write & state_write_queue = q then
      undefine read_data;
      read_data_x := true;
    else
      read_data := state_ram[q];
      read_data_x := false;
    end;
  else
    undefine issue.bypass;
    undefine read_data;
    read_data_x := false;
  end;
  if state_write then
    state_ram[state_write_queue] := state_write_word;
  end;

  -- The write registers are undefined while no pass will take them.
  if !(sel.valid & sel.bypass = FROM_LAST_WRITE) & !(issue.valid & issue.bypass = FROM_PRIOR_WRITE) then
    undefine last_write;
  end;
  if !(sel.valid & sel.bypass = FROM_PRIOR_WRITE) then
    undefine prior_write;
  end;

  -- RING WRITE AND TAIL CHECK
  -- Every item that reached the bank in the last cycle is written now, stored or dropped.
  pushed := false;
  undefine push;
  if write_valid then
    it := write_item;
    pick := write_plane;
    slot := slot_of(it.seq);
    keep := distance(it.seq, old_tail[it.queue]) < SLOTS;
    if DROP_ON_READ & reading then
      if read_queue = it.queue & read_seq = it.seq then
        keep := false;
      end;
    end;
    if keep then
      -- the slot may already be cleared by this cycle's read
      if old_live[it.queue][slot] & !isundefined(ring[it.queue][slot].seq) then
        assert ring[it.queue][slot].seq = it.seq "ring slot overwritten by another sequence";
      end;
      if reading then
        if read_queue = it.queue & slot_of(read_seq) = slot then
          read_next.garbage := true;
          undefine read_next.data;
        end;
      end;
      ring[it.queue][slot].seq := it.seq;
      ring[it.queue][slot].copy := it.copy;
      live[it.queue][slot] := true;
    end;

    cover "ring write of a record outside the tail window" distance(it.seq, old_tail[it.queue]) >= SLOTS;
    cover "ring write dropped on the read of its sequence" !keep & distance(it.seq, old_tail[it.queue]) < SLOTS;

    -- ACCEPTANCE MASK
    for i : slot_t do
      mask[i] := (!write_group_start & accept[pick][i]) | (keep & i = slot);
    end;

    -- UPDATE INTO A FREE SKID
    -- The lowest free skid at the start of the cycle takes it. A skid taken by this cycle's
    -- select is free only in the next.
    if it.upd then
      for k : skid_t do
        if !pushed & !skid_full[k] then
          pushed := true;
          push := k;
        end;
      end;
      if !pushed then
        error "update into a full update skid";
      end;
      skid[push].queue := it.queue;
      for s2 : seq_t do
        skid[push].arrived[s2] := false;
      end;
      for i : slot_t do
        if it.bits[i] & (mask[slot_of(next_seq(it.base, i))] | !MASK_UPDATE) then
          skid[push].arrived[next_seq(it.base, i)] := true;
        end;
      end;
      -- the next write of this plane opens a new mask
      undefine accept[pick];
    else
      accept[pick] := mask;
    end;
  end;

  -- SKIDS TAKEN BY THE SELECT
  returning := 0;
  for k : skid_t do
    if taken[k] then
      skid_full[k] := false;
      undefine skid[k];
      returning := returning + 1;
    end;
  end;
  if pushed then
    skid_full[push] := true;
    cover "update pushed while the select takes a skid" returning > 0;
  end;

  if reading then
    read_valid := true;
    read_out := read_next;
  end;

  -- SEND TO THE BANK AND SKID CREDITS
  -- One register a cycle, round robin. An item with an update goes only with a skid credit.
  waiting := false;
  for p : plane_t do
    if input_full[p] & sending != p then
      if input[p].upd & credits = 0 then
        waiting := true;
      end;
    end;
  end;
  -- Only the wide run has a fourth update, so it alone turns this cover on.
  -- wide: cover "update waits for a skid credit" waiting;
  cover "a register that waited goes before a new one" sending != PLANES & input_waited[sending]
    & exists p : plane_t do p != sending & input_full[p] & !input_waited[p] endexists;
  for p : plane_t do
    input_waited[p] := input_full[p] & sending != p;
  end;

  write_valid := false;
  undefine write_item;
  undefine write_plane;
  undefine write_group_start;
  if sending != PLANES then
    pick := sending;
    write_valid := true;
    write_item := input[pick];
    write_plane := pick;
    write_group_start := last_update[pick];
    last_update[pick] := input[pick].upd;
    if input[pick].upd & SPEND_CREDIT then
      credits := credits - 1;
    end;
    send_turn := (pick + 1) % PLANES;
    input_full[pick] := false;
    undefine input[pick];
  end;
  credits := credits + returned;

  -- NEW ITEMS INTO FREE INPUT REGISTERS
  for p : plane_t do
    cover "register takes a new item as its item leaves" choice[p] != IDLE & choice[p] != DROP_Q0 & sending = p;
    if choice[p] != IDLE & choice[p] != DROP_Q0 then
      clear_item(it);
      if group_open[p] then
        q := group_queue[p];
        it.queue := q;
        it.seq := next_seq(group_base[p], 1);
        it.copy := 0;
        it.upd := true;
        it.base := group_base[p];
        it.bits[0] := true;
        it.bits[1] := true;
        group_open[p] := false;
        undefine group_queue[p];
        undefine group_base[p];
      elsif choice[p] <= GROUP_Q1 then
        if choice[p] = SEND_Q0 | choice[p] = GROUP_Q0 then q := 0; else q := 1; end;
        it.queue := q;
        it.seq := issued[q];
        it.copy := 0;
        issued[q] := next_seq(issued[q], 1);
        sent[q] := sent[q] + 1;
        if choice[p] = GROUP_Q0 | choice[p] = GROUP_Q1 then
          -- the closing member is counted as sent now
          it.upd := false;
          undefine it.base;
          undefine it.bits;
          group_open[p] := true;
          group_queue[p] := q;
          group_base[p] := it.seq;
          issued[q] := next_seq(issued[q], 1);
          sent[q] := sent[q] + 1;
        else
          it.upd := true;
          it.base := it.seq;
          it.bits[0] := true;
        end;
      else
        it.queue := 0;
        it.seq := duplicate[p];
        it.copy := 1;
        it.upd := true;
        it.base := it.seq;
        it.bits[0] := true;
        duplicates := duplicates + 1;
      end;
      if input_full[p] then
        error "item into an occupied input register";
      end;
      input[p] := it;
      input_full[p] := true;
    elsif choice[p] = DROP_Q0 then
      dropped := issued[0];
      dropped_valid := true;
      issued[0] := next_seq(issued[0], 1);
      sent[0] := sent[0] + 1;
    end;
  end;
end;
end;

-- PROPERTIES
invariant "queue pointers in order"
  forall q : queue_t do
    distance(tail[q], east[q]) <= distance(shadow[q].head, east[q])
    & distance(shadow[q].head, east[q]) <= distance(issued[q], east[q])
    & distance(issued[q], east[q]) <= SLOTS + 1
  end;

invariant "every skid credit accounted for"
  credits + returning + skids_full() + ((write_valid & write_item.upd) ? 1 : 0) = UPDATE_SKIDS;

liveness "every message is posted"
  (forall q : queue_t do east[q] = issued[q] & sent[q] = budget(q) end)
  & (forall p : plane_t do !input_full[p] & !group_open[p] end)
  & !write_valid & credits = UPDATE_SKIDS & skids_full() = 0
  & !issue.valid & !sel.valid & job_count = 0 & !read_valid & arb_count = 0;
