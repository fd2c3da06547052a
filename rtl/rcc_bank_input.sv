// Bank input queues with one ring write a cycle, the tail check, the acceptance masks and the held updates.
module rcc_bank_input
  import rcc_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst_n,
  input  logic                                        scan_en,

  // PLANE ITEMS
  input  logic [PLANES-1:0]                           in_valid,
  input  logic [PLANES-1:0][LOCAL_QUEUE_W-1:0]        in_queue,
  input  logic [PLANES-1:0][SEQ_W-1:0]                in_seq,
  input  logic [PLANES-1:0][CODE_W-1:0]               in_code,
  input  logic [PLANES-1:0]                           in_upd_valid,
  input  logic [PLANES-1:0][SEQ_W-1:0]                in_upd_base,
  input  logic [PLANES-1:0][SLOTS-1:0]                in_upd_bitmap,
  output logic [PLANES-1:0]                           in_free,

  // RING READ OF THIS CYCLE
  input  logic                                        read_valid,
  input  logic [LOCAL_QUEUE_W-1:0]                    read_queue,
  input  logic [SEQ_W-1:0]                            read_seq,
  input  logic [SEQ_W-1:0]                            read_seq_next,

  // ERROR INJECTION
  input  logic                                        inject_valid,
  input  logic [CODE_W-1:0]                           inject_mask,
  output logic                                        inject_done,

  // RING WRITE PORT
  output logic [3:0]                                  ring_write_enable,
  output logic [6:0]                                  ring_write_addr,
  output logic [CODE_W-1:0]                           ring_write_code,    // code word of the next write
  output logic [CODE_W-1:0]                           ring_write_inject,  // injection mask, zero unless armed

  // UPDATES TO THE QUEUE SELECT
  output logic [PLANES-1:0]                           upd_ready,
  output logic [PLANES-1:0][LOCAL_QUEUE_W-1:0]        upd_queue,
  output logic [PLANES-1:0][SLOTS-1:0]                upd_slots,
  output logic [PLANES-1:0][SLOT_W:0]                 upd_arrivals,
  output logic [PLANES-1:0][SLOT_W-1:0]               upd_base_low,
  output logic [PLANES-1:0][SEQ_W-SLOT_W-1:0]         upd_base_high,
  input  logic [PLANES-1:0]                           upd_take,

  // COUNTS
  output logic                                        stat_ring_drop,
  output logic                                        stat_read_collision
);

  localparam int HIGH_W = SEQ_W - SLOT_W;
  localparam int GROUPS = 4;
  localparam int GROUP_QUEUES = LOCAL_QUEUES / GROUPS;
  localparam int ENTRY_W = $clog2(INPUT_DEPTH);

  // RING WRITE CANDIDATES
  logic [PLANES-1:0]                    ring_left;          // a ring write still to select after this cycle
  logic [PLANES-1:0]                    candidate_valid;
  logic [PLANES-1:0]                    candidate_arriving;
  logic [PLANES-1:0][ENTRY_W-1:0]       candidate_entry;
  logic [PLANES-1:0][LOCAL_QUEUE_W-1:0] candidate_queue;
  logic [PLANES-1:0][SEQ_W-1:0]         candidate_seq;
  logic [PLANES-1:0][CODE_W-1:0]        stored_code;        // code word of the oldest entry still to write
  logic [PLANES-1:0][SLOTS-1:0]         write_mask;         // acceptance mask with this cycle's write

  // WRITE SELECT
  logic [PLANES-1:0]                    streaming;
  logic [PLANES-1:0]                    contenders;
  logic [PLANES-1:0]                    select_d;
  logic [1:0]                           select_index_d;
  logic [PLANES-1:0]                    select_q;           // one-hot, only for a pending write
  logic [PLANES-1:0][ENTRY_W-1:0]       select_entry_q;
  logic [1:0]                           pointer_q;
  logic [LOCAL_QUEUE_W-1:0]             next_queue;
  logic [SEQ_W-1:0]                     next_seq;
  logic [SEQ_W-1:0]                     next_tail;

  // SELECTED WRITE
  logic                                 write_pending;
  logic [LOCAL_QUEUE_W-1:0]             write_queue_q;
  logic [SEQ_W-1:0]                     write_seq_q;
  logic [SEQ_W-1:0]                     write_tail_q;
  logic [CODE_W-1:0]                    next_code;
  logic [SEQ_W-1:0]                     tail_offset;
  logic                                 in_tail_window;
  logic                                 read_collision;
  logic                                 write_stored;
  logic [SLOTS-1:0]                     write_slot;

  // TAILS
  logic [LOCAL_QUEUES-1:0][SEQ_W-1:0]   tail_q;
  logic                                 tail_write_q;
  logic [LOCAL_QUEUE_W-1:0]             tail_queue_q;
  logic [SEQ_W-1:0]                     tail_value_q;
  logic [GROUPS-1:0]                    group_clk;
  logic [GROUPS-1:0]                    group_enable;

  // INJECTION
  logic                                 inject_armed_q;
  logic [CODE_W-1:0]                    inject_word_q;      // the armed mask, else zero
  logic                                 inject_spent;

  // PLANE QUEUES
  // Each plane has INPUT_DEPTH entries, one per crossbar credit, kept in arrival order. An entry
  // leaves once its ring write is done and its update has been taken or moved to the plane's held
  // update register. The acceptance mask is applied at the ring write, so a held update no longer
  // depends on later writes.
  for (genvar plane = 0; plane < PLANES; plane++) begin : g_plane

    // ENTRIES
    logic [INPUT_DEPTH-1:0]                    valid_q;
    logic [INPUT_DEPTH-1:0]                    ring_pending_q;
    logic [INPUT_DEPTH-1:0]                    upd_pending_q;
    logic [INPUT_DEPTH-1:0]                    released_q;
    logic [ENTRY_W-1:0]                        oldest_q;
    logic [ENTRY_W-1:0]                        arrival_entry;
    logic [ENTRY_W:0]                          count_q;
    logic [INPUT_DEPTH-1:0][LOCAL_QUEUE_W-1:0] queue_q;
    logic [INPUT_DEPTH-1:0][SEQ_W-1:0]         seq_q;
    logic [INPUT_DEPTH-1:0][CODE_W-1:0]        code_q;
    logic [INPUT_DEPTH-1:0][SLOTS-1:0]         arrivals_q;      // update bitmap turned to slots
    logic [INPUT_DEPTH-1:0][SLOT_W:0]          arrival_count_q;
    logic [INPUT_DEPTH-1:0][SLOT_W-1:0]        base_low_q;
    logic [INPUT_DEPTH-1:0][HIGH_W-1:0]        base_high_q;
    logic [INPUT_DEPTH-1:0]                    group_start_q;
    logic                                      last_had_update_q;
    logic [SLOTS-1:0]                          arrivals_d;
    logic [SLOT_W:0]                           arrival_count_d;

    // HEAD
    logic                                      head_writing;
    logic                                      head_ready;
    logic [SLOTS-1:0]                          head_slots;
    logic                                      offer_held;
    logic                                      offer_head;
    logic                                      take_held;
    logic                                      take_head;
    logic                                      move_head;
    logic                                      leave;
    logic                                      arrive;
    logic [ENTRY_W-1:0]                        next_head;
    logic                                      next_arriving;
    logic                                      next_present;
    logic                                      next_ring_done;
    logic                                      next_written;
    logic                                      next_update;
    logic                                      next_released;
    logic                                      release_now;
    logic                                      release_early;
    logic [1:0]                                release_owed_q;
    logic [2:0]                                release_need;
    logic                                      free_q;
    logic [SLOTS-1:0]                          accept_q;

    // HELD UPDATE
    logic                                      held_valid_q;
    logic [LOCAL_QUEUE_W-1:0]                  held_queue_q;
    logic [SLOTS-1:0]                          held_slots_q;
    logic [SLOT_W:0]                           held_count_q;
    logic [SLOT_W-1:0]                         held_base_low_q;
    logic [HIGH_W-1:0]                         held_base_high_q;
    logic                                      held_free_next;
    logic                                      held_clk;

    // ARRIVALS TO SLOTS
    // Bit i of an update marks sequence base+i, which sits in slot (base+i) mod 16.
    always_comb begin
      arrival_count_d = '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        arrivals_d[slot] = in_upd_bitmap[plane][SLOT_W'(slot) - in_upd_base[plane][SLOT_W-1:0]];
        arrival_count_d = arrival_count_d + (SLOT_W+1)'(in_upd_bitmap[plane][slot]);
      end
    end

    assign arrive = in_valid[plane];
    assign arrival_entry = oldest_q + ENTRY_W'(count_q);

    // ENTRY REGISTERS
    // The payload loads on arrival. The slots load again at the entry's ring write, with the
    // acceptance mask applied.
    for (genvar entry = 0; entry < INPUT_DEPTH; entry++) begin : g_entry
      logic                     payload_clk;
      logic                     slots_clk;
      logic                     load;
      logic                     written;
      logic [LOCAL_QUEUE_W-1:0] queue_r;
      logic [SEQ_W-1:0]         seq_r;
      logic [CODE_W-1:0]        code_r;
      logic [SLOTS-1:0]         arrivals_r;
      logic [SLOT_W:0]          arrival_count_r;
      logic [SLOT_W-1:0]        base_low_r;
      logic [HIGH_W-1:0]        base_high_r;
      logic                     group_start_r;

      assign load = arrive & (arrival_entry == ENTRY_W'(entry));
      assign written = select_q[plane] & (select_entry_q[plane] == ENTRY_W'(entry));

      rcc_clock_gate u_payload_gate (
        .clk       (clk),
        .enable    (load | ~rst_n),
        .scan_en   (scan_en),
        .gated_clk (payload_clk)
      );

      rcc_clock_gate u_slots_gate (
        .clk       (clk),
        .enable    (load | written | ~rst_n),
        .scan_en   (scan_en),
        .gated_clk (slots_clk)
      );

      always_ff @(posedge payload_clk) begin
        if (!rst_n) begin
          queue_r <= '0;
          seq_r <= '0;
          code_r <= '0;
          arrival_count_r <= '0;
          base_low_r <= '0;
          base_high_r <= '0;
          group_start_r <= 1'b1;
        end else begin
          queue_r <= in_queue[plane];
          seq_r <= in_seq[plane];
          code_r <= in_code[plane];
          arrival_count_r <= in_upd_valid[plane] ? arrival_count_d : '0;
          base_low_r <= in_upd_base[plane][SLOT_W-1:0];
          base_high_r <= in_upd_base[plane][SEQ_W-1:SLOT_W];
          group_start_r <= last_had_update_q;
        end
      end

      always_ff @(posedge slots_clk) begin
        if (!rst_n) begin
          arrivals_r <= '0;
        end else if (load) begin
          arrivals_r <= in_upd_valid[plane] ? arrivals_d : '0;
        end else begin
          arrivals_r <= arrivals_r & write_mask[plane];
        end
      end

      assign queue_q[entry] = queue_r;
      assign seq_q[entry] = seq_r;
      assign code_q[entry] = code_r;
      assign arrivals_q[entry] = arrivals_r;
      assign arrival_count_q[entry] = arrival_count_r;
      assign base_low_q[entry] = base_low_r;
      assign base_high_q[entry] = base_high_r;
      assign group_start_q[entry] = group_start_r;
    end

    // RING WRITE CANDIDATE
    // The oldest entry whose ring write is still to select, else the arriving item.
    always_comb begin
      logic [INPUT_DEPTH-1:0] left;
      for (int entry = 0; entry < INPUT_DEPTH; entry++) begin
        left[entry] = valid_q[entry] & ring_pending_q[entry]
                    & ~(select_q[plane] & (select_entry_q[plane] == ENTRY_W'(entry)));
      end
      candidate_entry[plane] = arrival_entry;
      for (int age = INPUT_DEPTH - 1; age >= 0; age--) begin
        if (left[oldest_q + ENTRY_W'(age)]) begin
          candidate_entry[plane] = oldest_q + ENTRY_W'(age);
        end
      end
      ring_left[plane] = |left;
    end

    assign candidate_arriving[plane] = ~ring_left[plane] & arrive;
    assign candidate_valid[plane] = ring_left[plane] | arrive;
    assign candidate_queue[plane] = candidate_arriving[plane] ? in_queue[plane] : queue_q[candidate_entry[plane]];
    assign candidate_seq[plane] = candidate_arriving[plane] ? in_seq[plane] : seq_q[candidate_entry[plane]];
    assign stored_code[plane] = code_q[candidate_entry[plane]];

    // ACCEPTANCE MASK
    // Between two updates from one plane, every ring write of that plane belongs to the next
    // update's group. The first write after an update opens a new mask.
    assign write_mask[plane] = (group_start_q[select_entry_q[plane]] ? '0 : accept_q) | write_slot;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        accept_q <= '0;
      end else if (select_q[plane]) begin
        accept_q <= write_mask[plane];
      end
    end

    // HEAD AND UPDATE OFFER
    // The held update goes first. The head's own update is offered from its ring write on, so an
    // uncontended update is taken in the cycle of its write. One that is not taken moves to the
    // held register when it is free or being taken, which lets the head leave.
    assign head_writing = select_q[plane] & (select_entry_q[plane] == oldest_q);
    assign head_ready = valid_q[oldest_q] & (~ring_pending_q[oldest_q] | head_writing);
    assign head_slots = head_writing ? arrivals_q[oldest_q] & write_mask[plane] : arrivals_q[oldest_q];

    assign offer_held = held_valid_q;
    assign offer_head = ~held_valid_q & head_ready & upd_pending_q[oldest_q];
    assign take_held = offer_held & upd_take[plane];
    assign take_head = offer_head & upd_take[plane];
    assign move_head = head_ready & upd_pending_q[oldest_q] & ~take_head & (~held_valid_q | take_held);
    assign leave = head_ready & (~upd_pending_q[oldest_q] | take_head | move_head);
    assign held_free_next = (~held_valid_q | take_held) & ~move_head;

    assign upd_ready[plane] = offer_held | offer_head;
    assign upd_queue[plane] = offer_held ? held_queue_q : queue_q[oldest_q];
    assign upd_slots[plane] = offer_held ? held_slots_q : head_slots;
    assign upd_arrivals[plane] = offer_held ? held_count_q : arrival_count_q[oldest_q];
    assign upd_base_low[plane] = offer_held ? held_base_low_q : base_low_q[oldest_q];
    assign upd_base_high[plane] = offer_held ? held_base_high_q : base_high_q[oldest_q];

    // HELD UPDATE
    rcc_clock_gate u_held_gate (
      .clk       (clk),
      .enable    (move_head | ~rst_n),
      .scan_en   (scan_en),
      .gated_clk (held_clk)
    );

    always_ff @(posedge held_clk) begin
      if (!rst_n) begin
        held_queue_q <= '0;
        held_slots_q <= '0;
        held_count_q <= '0;
        held_base_low_q <= '0;
        held_base_high_q <= '0;
      end else begin
        held_queue_q <= queue_q[oldest_q];
        held_slots_q <= head_slots;
        held_count_q <= arrival_count_q[oldest_q];
        held_base_low_q <= base_low_q[oldest_q];
        held_base_high_q <= base_high_q[oldest_q];
      end
    end

    // CREDITS
    // The item at the head in the next cycle returns its credit a cycle early when it is sure to
    // leave then: its ring write done or selected, and the held register free for its update.
    // The crossbar lands another item two cycles later at the earliest. At most one credit leaves
    // a cycle, so one that meets another waits in the owed count.
    assign next_head = oldest_q + ENTRY_W'(leave);
    assign next_arriving = count_q == (ENTRY_W+1)'(leave);
    assign next_present = ~next_arriving | arrive;
    assign next_ring_done = ~next_arriving & (~ring_pending_q[next_head]
                          | (select_q[plane] & (select_entry_q[plane] == next_head)));
    assign next_written = select_d[plane] & (candidate_entry[plane] == next_head);
    assign next_update = next_arriving ? in_upd_valid[plane] : upd_pending_q[next_head];
    assign next_released = ~next_arriving & released_q[next_head];

    assign release_now = leave & ~released_q[oldest_q];
    assign release_early = next_present & ~next_released & (next_ring_done | next_written)
                         & (~next_update | held_free_next);
    assign release_need = 3'(release_owed_q) + 3'(release_now) + 3'(release_early);

    // ENTRY STATE
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q <= '0;
        ring_pending_q <= '0;
        upd_pending_q <= '0;
        released_q <= '0;
        oldest_q <= '0;
        count_q <= '0;
        last_had_update_q <= 1'b1;
        held_valid_q <= 1'b0;
        release_owed_q <= '0;
        free_q <= 1'b0;
      end else begin
        if (select_q[plane]) begin
          ring_pending_q[select_entry_q[plane]] <= 1'b0;
        end
        if (take_head || move_head) begin
          upd_pending_q[oldest_q] <= 1'b0;
        end
        if (leave) begin
          valid_q[oldest_q] <= 1'b0;
        end
        if (arrive) begin
          valid_q[arrival_entry] <= 1'b1;
          ring_pending_q[arrival_entry] <= 1'b1;
          upd_pending_q[arrival_entry] <= in_upd_valid[plane];
          released_q[arrival_entry] <= 1'b0;
          last_had_update_q <= in_upd_valid[plane];
        end
        if (release_early) begin
          released_q[next_head] <= 1'b1;
        end
        held_valid_q <= ~held_free_next;
        oldest_q <= oldest_q + ENTRY_W'(leave);
        count_q <= count_q + (ENTRY_W+1)'(arrive) - (ENTRY_W+1)'(leave);
        free_q <= release_need != '0;
        release_owed_q <= 2'(release_need - 3'(release_need != '0));
      end
    end

    assign in_free[plane] = free_q;

  end

  // WRITE SELECT
  // The next cycle's write is picked a cycle ahead, round robin over the planes that will
  // still hold a ring write, and its queue, sequence and tail are registered, so that the tail
  // check starts from flops. A selected write always finishes in its cycle, stored or dropped.
  // Planes with a credit on its way back go first. Such a plane is streaming and has its spare
  // credit in flight, so a write it loses would hold its next record at the top, while an
  // occasional plane still holds its spare credit at the crossbar.
  assign streaming = candidate_valid & in_free;
  assign contenders = (|streaming) ? streaming : candidate_valid;

  always_comb begin
    select_d = '0;
    select_index_d = '0;
    for (int offset = PLANES - 1; offset >= 0; offset--) begin
      if (contenders[2'(pointer_q + 2'(offset))]) begin
        select_d = '0;
        select_d[2'(pointer_q + 2'(offset))] = 1'b1;
        select_index_d = 2'(pointer_q + 2'(offset));
      end
    end
  end

  always_comb begin
    next_queue = '0;
    next_seq = '0;
    for (int plane = 0; plane < PLANES; plane++) begin
      if (select_d[plane]) begin
        next_queue = candidate_queue[plane];
        next_seq = candidate_seq[plane];
      end
    end
  end

  // The select is one-hot, so the code word is an AND-OR of the four planes.
  always_comb begin
    next_code = '0;
    for (int plane = 0; plane < PLANES; plane++) begin
      next_code = next_code | (select_d[plane] ? (candidate_arriving[plane] ? in_code[plane] : stored_code[plane]) : '0);
    end
  end

  // NEXT TAIL
  // The tail flops take a read one cycle late, so that their clock gates are enabled from flops.
  // The write of the next cycle must see every read up to this one, so both are bypassed.
  always_comb begin
    if (read_valid && (read_queue == next_queue)) begin
      next_tail = read_seq_next;
    end else if (tail_write_q && (tail_queue_q == next_queue)) begin
      next_tail = tail_value_q;
    end else begin
      next_tail = tail_q[next_queue];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_q <= '0;
      select_entry_q <= '0;
      pointer_q <= '0;
      write_queue_q <= '0;
      write_seq_q <= '0;
      write_tail_q <= '0;
    end else begin
      select_q <= select_d;
      for (int plane = 0; plane < PLANES; plane++) begin
        select_entry_q[plane] <= candidate_entry[plane];
      end
      if (|candidate_valid) begin
        pointer_q <= select_index_d + 1'b1;
      end
      write_queue_q <= next_queue;
      write_seq_q <= next_seq;
      write_tail_q <= next_tail;
    end
  end

  // SELECTED WRITE
  assign write_pending = |select_q;

  // TAIL CHECK
  assign tail_offset = write_seq_q - write_tail_q;
  assign in_tail_window = tail_offset < SEQ_W'(SLOTS);

  // READ COLLISION
  // A write to the entry that the post engine reads in this cycle is dropped, so that the read
  // returns the stored copy rather than an undefined word.
  assign read_collision = read_valid & (read_queue == write_queue_q) & (read_seq == write_seq_q);
  assign write_stored = write_pending & in_tail_window & ~read_collision;

  always_comb begin
    write_slot = '0;
    write_slot[write_seq_q[SLOT_W-1:0]] = write_stored;
  end

  // INJECTION
  // An armed mask is spent only on a write that is stored. The mask register is cleared with it, so that the
  // ring write data is an XOR of two registers.
  assign inject_spent = inject_armed_q & write_stored;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_armed_q <= 1'b0;
      inject_word_q <= '0;
      inject_done <= 1'b0;
    end else begin
      if (inject_valid) begin
        inject_armed_q <= 1'b1;
        inject_word_q <= inject_mask;
      end else if (inject_spent) begin
        inject_armed_q <= 1'b0;
        inject_word_q <= '0;
      end
      inject_done <= inject_spent;
    end
  end

  // RING WRITE PORT
  always_comb begin
    for (int ram = 0; ram < 4; ram++) begin
      ring_write_enable[ram] = write_stored & (write_seq_q[1:0] == 2'(ram));
    end
  end

  assign ring_write_addr = {write_queue_q, write_seq_q[3:2]};

  // The code word of the next write is registered beside each ring RAM column, in the post engine, in the
  // cycle that select_q is loaded.
  assign ring_write_code = next_code;
  assign ring_write_inject = inject_word_q;

  // TAILS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_write_q <= 1'b0;
      tail_queue_q <= '0;
      tail_value_q <= '0;
    end else begin
      tail_write_q <= read_valid;
      if (read_valid) begin
        tail_queue_q <= read_queue;
        tail_value_q <= read_seq_next;
      end
    end
  end

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      group_enable[group] = ~rst_n | (tail_write_q & (tail_queue_q[LOCAL_QUEUE_W-1:3] == 2'(group)));
    end
  end

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    rcc_clock_gate u_tail_gate (
      .clk       (clk),
      .enable    (group_enable[group]),
      .scan_en   (scan_en),
      .gated_clk (group_clk[group])
    );

    for (genvar member = 0; member < GROUP_QUEUES; member++) begin : g_queue
      localparam int QUEUE = group * GROUP_QUEUES + member;

      logic [SEQ_W-1:0] tail_r;

      always_ff @(posedge group_clk[group]) begin
        if (!rst_n) begin
          tail_r <= '0;
        end else if (tail_queue_q == LOCAL_QUEUE_W'(QUEUE)) begin
          tail_r <= tail_value_q;
        end
      end

      assign tail_q[QUEUE] = tail_r;
    end
  end

  // COUNTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_ring_drop <= 1'b0;
      stat_read_collision <= 1'b0;
    end else begin
      stat_ring_drop <= write_pending & ~in_tail_window;
      stat_read_collision <= write_pending & in_tail_window & read_collision;
    end
  end

endmodule
