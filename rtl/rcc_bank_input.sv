// Bank input registers, one per plane, with one ring write a cycle, the tail check and the acceptance masks.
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

  // RING WRITE CANDIDATES
  logic [PLANES-1:0]                    ring_left;          // the register's ring write is still to select after this cycle
  logic [PLANES-1:0]                    candidate_valid;
  logic [PLANES-1:0][LOCAL_QUEUE_W-1:0] candidate_queue;
  logic [PLANES-1:0][SEQ_W-1:0]         candidate_seq;
  logic [PLANES-1:0][CODE_W-1:0]        stored_code;        // code word of the plane's register
  logic [PLANES-1:0][SLOTS-1:0]         write_mask;         // acceptance mask with this cycle's write

  // WRITE SELECT
  logic [PLANES-1:0]                    streaming;
  logic [PLANES-1:0]                    contenders;
  logic [PLANES-1:0][2:0]               recent_q;           // arrivals of the last three cycles
  logic [PLANES-1:0]                    select_d;
  logic [1:0]                           select_index_d;
  logic [PLANES-1:0]                    select_q;           // one-hot, only for a pending write
  logic [1:0]                           pointer_q;
  logic [LOCAL_QUEUE_W-1:0]             next_queue;
  logic [SEQ_W-1:0]                     next_seq;
  logic [SEQ_W-1:0]                     next_tail;

  // PLANE ARRIVALS
  logic [PLANES-1:0][SLOTS-1:0]         arrivals_d;         // update bitmap turned to slots
  logic [PLANES-1:0][SLOT_W:0]          arrival_count_d;
  logic [PLANES-1:0]                    last_had_update_q;

  // HELD UPDATE
  logic                                 held_valid_q;
  logic [1:0]                           held_plane_q;
  logic [LOCAL_QUEUE_W-1:0]             held_queue_q;
  logic [SLOTS-1:0]                     held_slots_q;
  logic [SLOT_W:0]                      held_count_q;
  logic [SLOT_W-1:0]                    held_base_low_q;
  logic [HIGH_W-1:0]                    held_base_high_q;
  logic [PLANES-1:0]                    held_mine;
  logic [PLANES-1:0]                    held_wanted;        // the next item leaves for sure only with the held register
  logic [PLANES-1:0]                    hold_grant_d;
  logic [PLANES-1:0]                    hold_grant_q;       // one-hot, the plane that may move its update there
  logic [PLANES-1:0]                    move_head;
  logic                                 held_take;
  logic                                 held_free_next;
  logic                                 held_clk;
  logic [PLANES-1:0][LOCAL_QUEUE_W-1:0] head_queue;
  logic [PLANES-1:0][SLOTS-1:0]         head_slots;
  logic [PLANES-1:0][SLOT_W:0]          head_count;
  logic [PLANES-1:0][SLOT_W-1:0]        head_base_low;
  logic [PLANES-1:0][HIGH_W-1:0]        head_base_high;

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

  // ARRIVALS TO SLOTS
  // Bit i of an update marks sequence base+i, which sits in slot (base+i) mod 16.
  always_comb begin
    for (int plane = 0; plane < PLANES; plane++) begin
      arrival_count_d[plane] = '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        arrivals_d[plane][slot] = in_upd_bitmap[plane][SLOT_W'(slot) - in_upd_base[plane][SLOT_W-1:0]];
        arrival_count_d[plane] = arrival_count_d[plane] + (SLOT_W+1)'(in_upd_bitmap[plane][slot]);
      end
    end
  end

  // PLANE REGISTERS
  // Each plane owns one register. The crossbar holds one credit for it, so an item lands only
  // in a cycle in which the register is empty or its item leaves.
  for (genvar plane = 0; plane < PLANES; plane++) begin : g_plane

    // REGISTER
    logic                     valid_q;
    logic                     ring_pending_q;
    logic                     upd_pending_q;
    logic                     released_q;       // its credit has gone back already
    logic [LOCAL_QUEUE_W-1:0] queue_q;
    logic [SEQ_W-1:0]         seq_q;
    logic [CODE_W-1:0]        code_q;
    logic [SLOTS-1:0]         arrivals_q;
    logic [SLOT_W:0]          arrival_count_q;
    logic [SLOT_W-1:0]        base_low_q;
    logic [HIGH_W-1:0]        base_high_q;
    logic                     group_start_q;
    logic                     payload_clk;
    logic                     slots_clk;

    // HEAD
    logic                     arrive;
    logic                     written;
    logic                     head_ready;
    logic                     offer_held;
    logic                     offer_head;
    logic                     take_head;
    logic                     leave;
    logic                     stays;

    // NEXT ITEM IN THE REGISTER
    logic                     next_present;
    logic                     next_ring_done;
    logic                     next_written;
    logic                     next_update;
    logic                     release_now;
    logic                     release_early;
    logic                     free_q;
    logic [SLOTS-1:0]         accept_q;

    assign arrive = in_valid[plane];
    assign written = select_q[plane];

    // The held update goes first. The head's own update is offered from its ring write on, with the
    // acceptance mask of that write. One that is not taken moves to the held register when the
    // plane was granted it, which lets the register empty.
    assign head_ready = valid_q & (~ring_pending_q | written);
    assign head_slots[plane] = written ? arrivals_q & write_mask[plane] : arrivals_q;
    assign offer_held = held_mine[plane];
    assign offer_head = ~held_mine[plane] & head_ready & upd_pending_q;
    assign take_head = offer_head & upd_take[plane];
    assign move_head[plane] = hold_grant_q[plane] & offer_head & ~upd_take[plane];
    assign leave = head_ready & (~upd_pending_q | take_head | move_head[plane]);
    assign stays = valid_q & ~leave;

    rcc_clock_gate u_payload_gate (
      .clk       (clk),
      .enable    (arrive | ~rst_n),
      .scan_en   (scan_en),
      .gated_clk (payload_clk)
    );

    rcc_clock_gate u_slots_gate (
      .clk       (clk),
      .enable    (arrive | written | ~rst_n),
      .scan_en   (scan_en),
      .gated_clk (slots_clk)
    );

    always_ff @(posedge payload_clk) begin
      if (!rst_n) begin
        queue_q <= '0;
        seq_q <= '0;
        code_q <= '0;
        arrival_count_q <= '0;
        base_low_q <= '0;
        base_high_q <= '0;
        group_start_q <= 1'b1;
      end else begin
        queue_q <= in_queue[plane];
        seq_q <= in_seq[plane];
        code_q <= in_code[plane];
        arrival_count_q <= in_upd_valid[plane] ? arrival_count_d[plane] : '0;
        base_low_q <= in_upd_base[plane][SLOT_W-1:0];
        base_high_q <= in_upd_base[plane][SEQ_W-1:SLOT_W];
        group_start_q <= last_had_update_q[plane];
      end
    end

    always_ff @(posedge slots_clk) begin
      if (!rst_n) begin
        arrivals_q <= '0;
      end else if (arrive) begin
        arrivals_q <= in_upd_valid[plane] ? arrivals_d[plane] : '0;
      end else begin
        arrivals_q <= arrivals_q & write_mask[plane];
      end
    end

    // RING WRITE CANDIDATE
    // The register while its ring write is still to select, else the arriving item.
    assign ring_left[plane] = valid_q & ring_pending_q & ~written;
    assign candidate_valid[plane] = ring_left[plane] | arrive;
    assign candidate_queue[plane] = arrive ? in_queue[plane] : queue_q;
    assign candidate_seq[plane] = arrive ? in_seq[plane] : seq_q;
    assign stored_code[plane] = code_q;

    // ACCEPTANCE MASK
    // Between two updates from one plane, every ring write of that plane belongs to the next
    // update's group. The first write after an update opens a new mask.
    assign write_mask[plane] = (group_start_q ? '0 : accept_q) | write_slot;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        accept_q <= '0;
      end else if (select_q[plane]) begin
        accept_q <= write_mask[plane];
      end
    end

    // UPDATE OFFER
    assign head_queue[plane] = queue_q;
    assign head_count[plane] = arrival_count_q;
    assign head_base_low[plane] = base_low_q;
    assign head_base_high[plane] = base_high_q;
    assign upd_ready[plane] = offer_held | offer_head;
    assign upd_queue[plane] = offer_held ? held_queue_q : queue_q;
    assign upd_slots[plane] = offer_held ? held_slots_q : head_slots[plane];
    assign upd_arrivals[plane] = offer_held ? held_count_q : arrival_count_q;
    assign upd_base_low[plane] = offer_held ? held_base_low_q : base_low_q;
    assign upd_base_high[plane] = offer_held ? held_base_high_q : base_high_q;

    // CREDIT
    // The item in the register in the next cycle returns the credit a cycle early when it is sure
    // to leave then: its ring write done or selected, and no update or the held register granted
    // for it. The crossbar lands the next item two cycles later at the earliest, after it left.
    // An item lands only on a returned credit, so an early and a normal return never meet.
    assign next_present = stays | arrive;
    assign next_ring_done = stays & (~ring_pending_q | written);
    assign next_written = select_d[plane] & (stays ? ring_left[plane] : arrive);
    assign next_update = stays ? upd_pending_q : in_upd_valid[plane];

    assign release_now = leave & ~released_q;
    assign held_wanted[plane] = next_present & ~(stays & released_q) & (next_ring_done | next_written) & next_update;
    assign release_early = next_present & ~(stays & released_q) & (next_ring_done | next_written)
                         & (~next_update | hold_grant_d[plane]);

    // REGISTER STATE
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
        ring_pending_q <= 1'b0;
        upd_pending_q <= 1'b0;
        released_q <= 1'b0;
        last_had_update_q[plane] <= 1'b1;
        free_q <= 1'b0;
        recent_q[plane] <= '0;
      end else begin
        recent_q[plane] <= {recent_q[plane][1:0], arrive};
        if (arrive) begin
          valid_q <= 1'b1;
          ring_pending_q <= 1'b1;
          upd_pending_q <= in_upd_valid[plane];
          last_had_update_q[plane] <= in_upd_valid[plane];
        end else begin
          if (leave) begin
            valid_q <= 1'b0;
          end
          if (written) begin
            ring_pending_q <= 1'b0;
          end
        end
        released_q <= release_early | (released_q & ~leave);
        free_q <= release_now | release_early;
      end
    end

    assign in_free[plane] = free_q;

  end

  // HELD UPDATE
  // One register per bank. It is granted a cycle ahead to one plane whose next head would then be
  // sure to leave, the plane of the next ring write first, and only when it will be free.
  always_comb begin
    for (int plane = 0; plane < PLANES; plane++) begin
      held_mine[plane] = held_valid_q & (held_plane_q == 2'(plane));
    end
  end

  assign held_take = |(held_mine & upd_take);
  assign held_free_next = (~held_valid_q | held_take) & ~(|move_head);

  always_comb begin
    hold_grant_d = '0;
    if (held_free_next) begin
      if (|(held_wanted & select_d)) begin
        hold_grant_d = held_wanted & select_d;
      end else begin
        for (int plane = PLANES - 1; plane >= 0; plane--) begin
          if (held_wanted[plane]) begin
            hold_grant_d = '0;
            hold_grant_d[plane] = 1'b1;
          end
        end
      end
    end
  end

  rcc_clock_gate u_held_gate (
    .clk       (clk),
    .enable    ((|move_head) | ~rst_n),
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
      held_queue_q <= '0;
      held_slots_q <= '0;
      held_count_q <= '0;
      held_base_low_q <= '0;
      held_base_high_q <= '0;
      for (int plane = 0; plane < PLANES; plane++) begin
        if (hold_grant_q[plane]) begin
          held_queue_q <= head_queue[plane];
          held_slots_q <= head_slots[plane];
          held_count_q <= head_count[plane];
          held_base_low_q <= head_base_low[plane];
          held_base_high_q <= head_base_high[plane];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid_q <= 1'b0;
      held_plane_q <= '0;
      hold_grant_q <= '0;
    end else begin
      held_valid_q <= ~held_free_next;
      for (int plane = 0; plane < PLANES; plane++) begin
        if (move_head[plane]) begin
          held_plane_q <= 2'(plane);
        end
      end
      hold_grant_q <= hold_grant_d;
    end
  end

  // WRITE SELECT
  // The next cycle's write is picked a cycle ahead, round robin over the registers that will
  // still hold a ring write, and its queue, sequence and tail are registered, so that the tail
  // check starts from flops. A selected write always finishes in its cycle, stored or dropped.
  // Planes that sent an item in the last three cycles go first. A write such a plane loses keeps
  // its credit out a cycle longer and halves its rate, while an occasional item can wait a cycle.
  always_comb begin
    for (int plane = 0; plane < PLANES; plane++) begin
      streaming[plane] = candidate_valid[plane] & (|recent_q[plane]);
    end
  end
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
      next_code = next_code | (select_d[plane] ? (in_valid[plane] ? in_code[plane] : stored_code[plane]) : '0);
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
      pointer_q <= '0;
      write_queue_q <= '0;
      write_seq_q <= '0;
      write_tail_q <= '0;
    end else begin
      select_q <= select_d;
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
