// Bank queue select, state memory with its read register, and the one-cycle update loop with its write-back stage.
module rcc_bank_update
  import rcc_pkg::*;
#(
  parameter int JOB_INDEX_W = 2,
  parameter int EVENT_INDEX_W = 2
) (
  input  logic                                        clk,
  input  logic                                        rst_n,

  // SETTINGS
  input  logic [COUNT_W-1:0]                          cfg_threshold,
  input  logic [TIMER_W-1:0]                          cfg_timer,

  // UPDATES FROM THE INPUT REGISTERS
  input  logic [PLANES-1:0]                           upd_ready,
  input  logic [PLANES-1:0][LOCAL_QUEUE_W-1:0]        upd_queue,
  input  logic [PLANES-1:0][SLOTS-1:0]                upd_slots,
  input  logic [PLANES-1:0][SLOT_W:0]                 upd_arrivals,
  input  logic [PLANES-1:0][SLOT_W-1:0]               upd_base_low,
  input  logic [PLANES-1:0][SEQ_W-SLOT_W-1:0]         upd_base_high,
  output logic [PLANES-1:0]                           upd_take,

  // WALKER
  input  logic                                        visit_request,
  input  logic                                        visit_last,
  input  logic [LOCAL_QUEUE_W-1:0]                    visit_queue,
  input  logic                                        visit_lost,
  input  logic                                        visit_lost_first,
  input  logic                                        visit_force,
  output logic                                        visit_taken,
  output logic                                        visit_done,
  output logic [LOCAL_QUEUE_W-1:0]                    visit_done_queue,
  output logic                                        visit_waiting,
  output logic                                        visit_forced,
  output logic                                        head_advanced,

  // JOBS AND EVENTS
  input  logic [JOB_INDEX_W:0]                        job_level,
  output logic                                        job_push,
  output logic [LOCAL_QUEUE_W+SEQ_W+SLOT_W:0]         job_data,
  input  logic [EVENT_INDEX_W:0]                      event_level,
  output logic                                        event_push,
  output logic [LOCAL_QUEUE_W+TICKET_W:0]             event_data,
  input  logic                                        held_valid,
  input  logic [TICKET_W-1:0]                         held_ticket,

  // COUNTS
  input  logic                                        read_collision_count,
  output logic [6:0]                                  stat_duplicate,
  output logic [6:0]                                  stat_refused,

  output logic                                        init_done
);

  localparam int HIGH_W = SEQ_W - SLOT_W;
  localparam int JOB_DEPTH = 2 ** JOB_INDEX_W;
  localparam int EVENT_DEPTH = 2 ** EVENT_INDEX_W;
  localparam logic [COUNT_W-1:0] COUNT_MAX = '1;
  localparam logic [TIMER_W-1:0] TIMER_MAX = '1;
  localparam logic [TICKET_W-1:0] HOLD_DISTANCE = TICKET_W'(192);

  // INITIALIZATION
  logic                                 init_active_q;
  logic [LOCAL_QUEUE_W-1:0]             init_index_q;
  logic                                 init_done_q;

  // STATE MEMORY PORTS
  logic                                 read_enable;
  logic [LOCAL_QUEUE_W-1:0]             read_addr;
  logic [STATE_W-1:0]                   read_data;
  logic                                 write_enable;
  logic [LOCAL_QUEUE_W-1:0]             write_addr;
  logic [STATE_W-1:0]                   write_data;
  logic [STATE_W-1:0]                   read_word_q;        // beside the macro
  logic [STATE_W-1:0]                   last_write_q;
  logic [STATE_W-1:0]                   prior_write_q;

  // QUEUE SELECT
  logic [1:0]                           lead_pointer_q;
  logic [1:0]                           lead_index;
  logic [LOCAL_QUEUE_W-1:0]             lead_queue;
  logic [PLANES-1:0]                    same_queue;
  logic [PLANES-1:0]                    issue_match;
  logic [PLANES-1:0]                    loop_match;
  logic [PLANES-1:0]                    write_match;
  logic                                 near_issue;
  logic                                 near_loop;
  logic                                 near_write;
  logic [2:0]                           bypass_next;
  logic [JOB_INDEX_W+1:0]               job_reserved;
  logic [EVENT_INDEX_W+1:0]             event_reserved;
  logic                                 update_room;
  logic                                 visit_room;
  logic                                 select_update;
  logic                                 select_visit;
  logic                                 ticket_hold_q;
  logic [TICKET_W-1:0]                  held_distance;
  logic                                 moved_at_select;
  logic                                 moved_at_issue;

  // READ STAGE REGISTERS
  logic                                 issue_valid_q;
  logic                                 issue_visit_q;
  logic [LOCAL_QUEUE_W-1:0]             issue_queue_q;
  logic [2:0]                           issue_bypass_q;
  logic                                 issue_lost_q;
  logic                                 issue_lost_first_q;
  logic                                 issue_force_q;
  logic [PLANES-1:0][SLOTS-1:0]         issue_slots_q;
  logic [PLANES-1:0][SLOT_W:0]          issue_arrivals_q;
  logic [PLANES-1:0][SLOT_W-1:0]        issue_base_low_q;
  logic [PLANES-1:0][HIGH_W-1:0]        issue_base_high_q;

  // LOOP STAGE REGISTERS
  logic                                 sel_valid_q;
  logic                                 sel_visit_q;
  logic [LOCAL_QUEUE_W-1:0]             sel_queue_q;
  logic [2:0]                           sel_bypass_q;       // write-back, last write, prior write
  logic                                 sel_lost_q;
  logic                                 sel_force_q;
  logic [PLANES-1:0][SLOTS-1:0]         sel_slots_q;
  logic [PLANES-1:0][SLOT_W:0]          sel_arrivals_q;
  logic [PLANES-1:0][SLOT_W-1:0]        sel_base_low_q;
  logic [PLANES-1:0][HIGH_W-1:0]        sel_base_high_q;
  logic [PLANES-1:0][HIGH_W-1:0]        sel_base_high_inc_q;
  logic [PLANES-1:0][HIGH_W-1:0]        sel_base_high_dec_q;

  // UPDATE LOOP
  logic [STATE_W-1:0]                   state_word;
  logic [SEQ_W-1:0]                     head;
  logic [SLOTS-1:0]                     bitmap;
  logic [PLANES-1:0][SLOTS-1:0]         head_window;
  logic [PLANES-1:0][SLOTS-1:0]         kept;
  logic [SLOTS-1:0]                     merged;
  logic [SLOTS-1:0]                     head_slot;
  logic [SLOTS-1:0]                     from_head;
  logic                                 waiting;
  logic                                 lost_post;
  logic [SLOTS-1:0]                     marked;
  logic [SLOTS-1:0]                     run_before;
  logic [SLOTS-1:0]                     in_run;
  logic [SLOTS-1:0]                     first_clear;
  logic                                 ring_full;
  logic [SLOT_W-1:0]                    first_clear_index;
  logic [SLOT_W-1:0]                    new_low;
  logic [HIGH_W-1:0]                    new_high;
  logic [SLOTS-1:0]                     new_bitmap;

  // LOOP REGISTERS
  logic                                 loop_valid_q;
  logic                                 loop_visit_q;
  logic [LOCAL_QUEUE_W-1:0]             loop_queue_q;
  logic [SEQ_W-1:0]                     loop_head_q;
  logic [SLOTS-1:0]                     loop_bitmap_q;
  logic [COUNT_W-1:0]                   loop_count_q;
  logic [TIMER_W-1:0]                   loop_timer_q;
  logic [SLOT_W-1:0]                    loop_start_low_q;
  logic                                 loop_full_q;
  logic [PLANES-1:0][SLOTS-1:0]         loop_stored_q;
  logic [SLOTS-1:0]                     loop_new_q;
  logic [PLANES-1:0][SLOT_W:0]          loop_arrivals_q;

  // WRITE-BACK STAGE
  logic [SLOT_W:0]                      run_length;
  logic [COUNT_W:0]                     count_sum;
  logic [COUNT_W-1:0]                   count_sat;
  logic [COUNT_W:0]                     count_need;
  logic                                 count_reached;
  logic [TIMER_W-1:0]                   timer_step;
  logic [TIMER_W:0]                     timer_limit;
  logic                                 timer_due;
  logic                                 count_nonzero;
  logic                                 count_event;
  logic                                 timer_event;
  logic [COUNT_W-1:0]                   final_count;
  logic [TIMER_W-1:0]                   final_timer;
  logic [STATE_W-1:0]                   writeback_word;
  logic [TICKET_W-1:0]                  ticket_q;
  logic [TICKET_W-1:0]                  ticket_next;
  logic [6:0]                           stored_total;
  logic [SLOT_W:0]                      new_total;
  logic [6:0]                           arrivals_total;

  // STATE MEMORY
  rcc_state_ram u_state_ram (
    .clk          (clk),
    .read_enable  (read_enable),
    .read_addr    (read_addr),
    .read_data    (read_data),
    .write_enable (write_enable),
    .write_addr   (write_addr),
    .write_data   (write_data)
  );

  // INITIALIZATION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_active_q <= 1'b1;
      init_index_q <= '0;
      init_done_q <= 1'b0;
    end else if (init_active_q) begin
      init_index_q <= init_index_q + 1'b1;
      if (init_index_q == LOCAL_QUEUE_W'(LOCAL_QUEUES - 1)) begin
        init_active_q <= 1'b0;
        init_done_q <= 1'b1;
      end
    end
  end

  assign init_done = init_done_q;

  // ROOM FOR JOBS AND EVENTS
  // Every selection in flight may still make one job and one event. Updates leave one entry of
  // each buffer free, so that the walker's visit in the last cycle of its window always fits.
  assign job_reserved = (JOB_INDEX_W+2)'(job_level) + (JOB_INDEX_W+2)'(issue_valid_q)
                      + (JOB_INDEX_W+2)'(sel_valid_q);
  assign event_reserved = (EVENT_INDEX_W+2)'(event_level) + (EVENT_INDEX_W+2)'(issue_valid_q)
                        + (EVENT_INDEX_W+2)'(sel_valid_q) + (EVENT_INDEX_W+2)'(loop_valid_q);
  assign update_room = (job_reserved <= (JOB_INDEX_W+2)'(JOB_DEPTH - 2))
                     & (event_reserved <= (EVENT_INDEX_W+2)'(EVENT_DEPTH - 2));
  assign visit_room = (job_reserved <= (JOB_INDEX_W+2)'(JOB_DEPTH - 1))
                    & (event_reserved <= (EVENT_INDEX_W+2)'(EVENT_DEPTH - 1));

  // QUEUE SELECT
  always_comb begin
    lead_index = '0;
    for (int offset = PLANES - 1; offset >= 0; offset--) begin
      if (upd_ready[2'(lead_pointer_q + 2'(offset))]) begin
        lead_index = 2'(lead_pointer_q + 2'(offset));
      end
    end
  end

  assign lead_queue = upd_queue[lead_index];
  assign select_update = init_done_q & (|upd_ready) & ~visit_last & update_room & ~ticket_hold_q;
  assign select_visit = init_done_q & visit_request & ~select_update & visit_room
                      & ~(ticket_hold_q & (visit_lost | visit_force));
  assign visit_taken = select_visit;

  always_comb begin
    for (int plane = 0; plane < PLANES; plane++) begin
      same_queue[plane] = upd_ready[plane] & (upd_queue[plane] == lead_queue);
      upd_take[plane] = select_update & same_queue[plane];
    end
  end

  assign read_enable = select_update | select_visit;
  assign read_addr = select_update ? lead_queue : visit_queue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lead_pointer_q <= '0;
    end else if (select_update) begin
      lead_pointer_q <= lead_index + 1'b1;
    end
  end

  // TICKET HOLD
  // The event arbiter compares tickets modulo 1024, so an unsent event must never fall far behind
  // the completions made after it. Selections that can post stop once 192 completions have passed
  // the oldest unsent event; with up to four passes of 16 in flight, no more than 256 pass it.
  assign held_distance = ticket_next - held_ticket;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ticket_hold_q <= 1'b0;
    end else begin
      ticket_hold_q <= held_valid & (held_distance >= HOLD_DISTANCE);
    end
  end

  // BYPASS CHOICE
  // A selection's word is taken from the nearest pass of the same queue still in flight. The pass
  // in the read stage will be in write-back during this selection's loop cycle, the pass in the loop
  // stage will just have written, and the pass in write-back writes on the read's own edge, where the
  // memory returns an undefined word. The choice is made here, two cycles ahead, so that the loop
  // sees registered selects only. Each candidate queue is compared before the select picks one, to
  // keep the compare off the select.
  always_comb begin
    for (int plane = 0; plane < PLANES; plane++) begin
      issue_match[plane] = upd_queue[plane] == issue_queue_q;
      loop_match[plane] = upd_queue[plane] == sel_queue_q;
      write_match[plane] = upd_queue[plane] == write_addr;
    end
  end

  assign near_issue = issue_valid_q
                    & (select_update ? issue_match[lead_index] : (visit_queue == issue_queue_q));
  assign near_loop = sel_valid_q
                   & (select_update ? loop_match[lead_index] : (visit_queue == sel_queue_q));
  assign near_write = write_enable
                    & (select_update ? write_match[lead_index] : (visit_queue == write_addr));
  assign bypass_next = {near_write & ~near_loop & ~near_issue, near_loop & ~near_issue, near_issue};

  // READ STAGE REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid_q <= 1'b0;
      issue_visit_q <= 1'b0;
      issue_queue_q <= '0;
      issue_bypass_q <= '0;
      issue_lost_q <= 1'b0;
      issue_lost_first_q <= 1'b0;
      issue_force_q <= 1'b0;
      issue_slots_q <= '0;
      issue_arrivals_q <= '0;
      issue_base_low_q <= '0;
      issue_base_high_q <= '0;
    end else begin
      issue_valid_q <= read_enable;
      issue_visit_q <= select_visit;
      issue_queue_q <= read_addr;
      issue_bypass_q <= read_enable ? bypass_next : '0;
      issue_lost_q <= select_visit & visit_lost & (~moved_at_select | visit_lost_first);
      issue_lost_first_q <= visit_lost_first;
      issue_force_q <= select_visit & visit_force;
      for (int plane = 0; plane < PLANES; plane++) begin
        issue_slots_q[plane] <= upd_take[plane] ? upd_slots[plane] : '0;
        issue_arrivals_q[plane] <= upd_take[plane] ? upd_arrivals[plane] : '0;
      end
      issue_base_low_q <= upd_base_low;
      issue_base_high_q <= upd_base_high;
    end
  end

  // STATE READ REGISTER
  always_ff @(posedge clk) begin
    read_word_q <= read_data;
  end

  // LOOP STAGE REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sel_valid_q <= 1'b0;
      sel_visit_q <= 1'b0;
      sel_queue_q <= '0;
      sel_bypass_q <= '0;
      sel_lost_q <= 1'b0;
      sel_force_q <= 1'b0;
      sel_slots_q <= '0;
      sel_arrivals_q <= '0;
      sel_base_low_q <= '0;
      sel_base_high_q <= '0;
      sel_base_high_inc_q <= '0;
      sel_base_high_dec_q <= '0;
    end else begin
      sel_valid_q <= issue_valid_q;
      sel_visit_q <= issue_visit_q;
      sel_queue_q <= issue_queue_q;
      sel_bypass_q <= issue_bypass_q;
      sel_lost_q <= issue_lost_q & (~moved_at_issue | issue_lost_first_q);
      sel_force_q <= issue_force_q;
      sel_slots_q <= issue_slots_q;
      sel_arrivals_q <= issue_arrivals_q;
      sel_base_low_q <= issue_base_low_q;
      for (int plane = 0; plane < PLANES; plane++) begin
        sel_base_high_q[plane] <= issue_base_high_q[plane];
        sel_base_high_inc_q[plane] <= issue_base_high_q[plane] + 1'b1;
        sel_base_high_dec_q[plane] <= issue_base_high_q[plane] - 1'b1;
      end
    end
  end

  // STATE BYPASS
  always_comb begin
    case (sel_bypass_q)
      3'b001:  state_word = writeback_word;
      3'b010:  state_word = last_write_q;
      3'b100:  state_word = prior_write_q;
      default: state_word = read_word_q;
    endcase
  end

  assign head = state_word[SEQ_W-1:0];
  assign bitmap = state_word[SEQ_W+SLOTS-1:SEQ_W];

  // HEAD WINDOW
  for (genvar plane = 0; plane < PLANES; plane++) begin : g_head_window
    rcc_bank_window u_head_window (
      .base_low      (sel_base_low_q[plane]),
      .base_high     (sel_base_high_q[plane]),
      .base_high_inc (sel_base_high_inc_q[plane]),
      .base_high_dec (sel_base_high_dec_q[plane]),
      .reference     (state_word[SEQ_W-1:0]),
      .in_window     (head_window[plane])
    );
  end

  // MERGE
  always_comb begin
    merged = '0;
    for (int plane = 0; plane < PLANES; plane++) begin
      kept[plane] = sel_slots_q[plane] & head_window[plane];
      merged = merged | kept[plane];
    end
  end

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      head_slot[slot] = head[SLOT_W-1:0] == SLOT_W'(slot);
      from_head[slot] = head[SLOT_W-1:0] <= SLOT_W'(slot);
    end
  end

  // LOST POST
  // The head slot is always clear after a pass of the loop, so any set bit means a later arrival.
  assign waiting = |bitmap;
  assign lost_post = sel_visit_q & (sel_force_q | (sel_lost_q & waiting));
  assign marked = bitmap | merged | (lost_post ? head_slot : '0);

  // RUN FROM THE HEAD
  // run_before[s] says that every slot from the head up to s, wrapping past slot 15, is marked.
  // Which slots lie in that span depends on the head alone, so the marks meet one wide AND.
  always_comb begin
    for (int last = 0; last < SLOTS; last++) begin
      run_before[last] = 1'b1;
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (slot < last) begin
          run_before[last] = run_before[last] & (marked[slot] | ~(from_head[slot] | ~from_head[last]));
        end else if (slot > last) begin
          run_before[last] = run_before[last] & (marked[slot] | ~(from_head[slot] & ~from_head[last]));
        end
      end
    end
  end

  assign in_run = run_before & marked;
  assign first_clear = run_before & ~marked;

  always_comb begin
    first_clear_index = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      first_clear_index = first_clear_index | (first_clear[slot] ? SLOT_W'(slot) : '0);
    end
  end

  // NEW HEAD
  // A run that contains slot 15 carries into the upper head bits.
  assign ring_full = &marked;
  assign new_low = ring_full ? head[SLOT_W-1:0] : first_clear_index;
  assign new_high = head[SEQ_W-1:SLOT_W] + HIGH_W'(in_run[SLOTS-1]);
  assign new_bitmap = marked & ~run_before;

  // POST JOB
  assign job_push = sel_valid_q & (|(marked & head_slot));
  assign job_data = {sel_queue_q, head, new_low, lost_post};

  // WALKER RESULT
  assign visit_done = sel_valid_q & sel_visit_q;
  assign visit_done_queue = sel_queue_q;
  assign visit_waiting = waiting;
  assign visit_forced = sel_force_q;
  assign head_advanced = job_push;

  // LOST DECISION AFTER A HEAD MOVE
  // The walker judges a visit by its count at the select, but a pass of the same queue that is one
  // or two stages ahead can still move the head and so start the count again. Such a visit keeps its
  // lost decision only when a limit of one would take it from a count of zero.
  assign moved_at_select = job_push & (sel_queue_q == visit_queue);
  assign moved_at_issue = job_push & (sel_queue_q == issue_queue_q);

  // LOOP REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loop_valid_q <= 1'b0;
      loop_visit_q <= 1'b0;
      loop_queue_q <= '0;
      loop_head_q <= '0;
      loop_bitmap_q <= '0;
      loop_count_q <= '0;
      loop_timer_q <= '0;
      loop_start_low_q <= '0;
      loop_full_q <= 1'b0;
      loop_stored_q <= '0;
      loop_new_q <= '0;
      loop_arrivals_q <= '0;
    end else begin
      loop_valid_q <= sel_valid_q;
      loop_visit_q <= sel_visit_q;
      loop_queue_q <= sel_queue_q;
      loop_head_q <= {new_high, new_low};
      loop_bitmap_q <= new_bitmap;
      loop_count_q <= state_word[SEQ_W+SLOTS+COUNT_W-1:SEQ_W+SLOTS];
      loop_timer_q <= state_word[STATE_W-1:SEQ_W+SLOTS+COUNT_W];
      loop_start_low_q <= head[SLOT_W-1:0];
      loop_full_q <= ring_full;
      loop_stored_q <= sel_slots_q;
      loop_new_q <= merged & ~bitmap;
      loop_arrivals_q <= sel_arrivals_q;
    end
  end

  // MODERATION COUNT
  // The run is the distance the head moved. The event compares the run with what the count still
  // needs to reach the threshold, which does not wait for the sum.
  always_comb begin
    if (!loop_valid_q) begin
      run_length = '0;
    end else if (loop_full_q) begin
      run_length = (SLOT_W+1)'(SLOTS);
    end else begin
      run_length = {1'b0, loop_head_q[SLOT_W-1:0] - loop_start_low_q};
    end
  end

  assign count_sum = (COUNT_W+1)'(loop_count_q) + (COUNT_W+1)'(run_length);
  assign count_sat = count_sum[COUNT_W] ? COUNT_MAX : count_sum[COUNT_W-1:0];
  assign count_need = (COUNT_W+1)'(cfg_threshold) - (COUNT_W+1)'(loop_count_q);
  assign count_reached = count_need[COUNT_W]
                       | ((count_need[COUNT_W-1:SLOT_W+1] == '0) & (run_length >= count_need[SLOT_W:0]));
  assign count_event = (run_length != '0) & (cfg_threshold != '0) & count_reached;

  // MODERATION TIMER
  // The timer saturates, and expiry is a compare at or above the limit, so that lowering the
  // limit below a running timer still raises the event at the next visit. The old timer is
  // compared with the limit less one, to keep the increment off the event path.
  assign timer_step = (loop_timer_q == TIMER_MAX) ? TIMER_MAX : loop_timer_q + 1'b1;
  assign timer_limit = (TIMER_W+1)'(cfg_timer) - 1'b1;
  assign timer_due = (TIMER_W+1)'(loop_timer_q) >= timer_limit;
  assign count_nonzero = (loop_count_q != '0) | (run_length != '0);
  assign timer_event = loop_valid_q & loop_visit_q & ~count_event & (cfg_timer != '0)
                     & count_nonzero & timer_due;

  always_comb begin
    if (count_event || timer_event) begin
      final_count = '0;
      final_timer = '0;
    end else if (!loop_visit_q) begin
      final_count = count_sat;
      final_timer = loop_timer_q;
    end else if (!count_nonzero) begin
      final_count = '0;
      final_timer = '0;
    end else begin
      final_count = count_sat;
      final_timer = timer_step;
    end
  end

  assign writeback_word = {final_timer, final_count, loop_bitmap_q, loop_head_q};

  // TICKETS AND EVENTS
  assign ticket_next = ticket_q + TICKET_W'(run_length);
  assign event_push = count_event | timer_event;
  assign event_data = {loop_queue_q, timer_event, ticket_next};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ticket_q <= '0;
    end else if (loop_valid_q) begin
      ticket_q <= ticket_next;
    end
  end

  // STATE WRITE PORT
  assign write_enable = init_active_q | loop_valid_q;
  assign write_addr = init_active_q ? init_index_q : loop_queue_q;
  assign write_data = init_active_q ? '0 : writeback_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_write_q <= '0;
      prior_write_q <= '0;
    end else begin
      last_write_q <= write_data;
      prior_write_q <= last_write_q;
    end
  end

  // COUNTS
  // A stored arrival that sets no new bit is a second copy, whether its bit was still set or its
  // sequence had already been made ready. An arrival whose ring write was not stored is refused.
  always_comb begin
    stored_total = '0;
    arrivals_total = '0;
    for (int plane = 0; plane < PLANES; plane++) begin
      arrivals_total = arrivals_total + 7'(loop_arrivals_q[plane]);
      for (int slot = 0; slot < SLOTS; slot++) begin
        stored_total = stored_total + 7'(loop_stored_q[plane][slot]);
      end
    end
    new_total = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      new_total = new_total + (SLOT_W+1)'(loop_new_q[slot]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_duplicate <= '0;
      stat_refused <= '0;
    end else begin
      stat_duplicate <= stored_total - 7'(new_total) + 7'(read_collision_count);
      stat_refused <= arrivals_total - stored_total;
    end
  end

endmodule
