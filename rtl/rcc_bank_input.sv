// Bank input registers with one ring write a cycle, the tail check and the acceptance masks.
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

  // INPUT REGISTERS
  logic [PLANES-1:0]                    ring_pending_q;
  logic [PLANES-1:0]                    upd_pending_q;
  logic [PLANES-1:0][LOCAL_QUEUE_W-1:0] queue_q;
  logic [PLANES-1:0][SEQ_W-1:0]         seq_q;
  logic [PLANES-1:0][CODE_W-1:0]        code_q;
  logic [PLANES-1:0][SLOTS-1:0]         arrivals_q;         // update bitmap turned to slots
  logic [PLANES-1:0][SLOT_W:0]          arrival_count_q;
  logic [PLANES-1:0][SLOT_W-1:0]        base_low_q;
  logic [PLANES-1:0][HIGH_W-1:0]        base_high_q;
  logic [PLANES-1:0]                    payload_clk;

  logic [PLANES-1:0][SLOTS-1:0]         arrivals_d;
  logic [PLANES-1:0][SLOT_W:0]          arrival_count_d;

  // WRITE SELECT
  logic [PLANES-1:0]                    ring_pending_next;
  logic [PLANES-1:0]                    select_d;
  logic [1:0]                           select_index_d;
  logic [PLANES-1:0]                    select_q;           // one-hot, only for a pending write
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
  logic [PLANES-1:0]                    free_now;

  // TAILS
  logic [LOCAL_QUEUES-1:0][SEQ_W-1:0]   tail_q;
  logic                                 tail_write_q;
  logic [LOCAL_QUEUE_W-1:0]             tail_queue_q;
  logic [SEQ_W-1:0]                     tail_value_q;
  logic [GROUPS-1:0]                    group_clk;
  logic [GROUPS-1:0]                    group_enable;

  // ACCEPTANCE MASKS
  logic [PLANES-1:0]                    group_start_q;
  logic [PLANES-1:0][SLOTS-1:0]         accept_q;
  logic [SLOTS-1:0]                     write_slot;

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

  // PAYLOAD REGISTERS
  for (genvar plane = 0; plane < PLANES; plane++) begin : g_payload
    rcc_clock_gate u_payload_gate (
      .clk       (clk),
      .enable    (in_valid[plane] | ~rst_n),
      .scan_en   (scan_en),
      .gated_clk (payload_clk[plane])
    );

    logic [LOCAL_QUEUE_W-1:0] queue_r;
    logic [SEQ_W-1:0]         seq_r;
    logic [CODE_W-1:0]        code_r;
    logic [SLOTS-1:0]         arrivals_r;
    logic [SLOT_W:0]          arrival_count_r;
    logic [SLOT_W-1:0]        base_low_r;
    logic [HIGH_W-1:0]        base_high_r;
    logic                     last_had_update_r;
    logic                     group_start_r;

    always_ff @(posedge payload_clk[plane]) begin
      if (!rst_n) begin
        queue_r <= '0;
        seq_r <= '0;
        code_r <= '0;
        arrivals_r <= '0;
        arrival_count_r <= '0;
        base_low_r <= '0;
        base_high_r <= '0;
        last_had_update_r <= 1'b1;
        group_start_r <= 1'b1;
      end else begin
        queue_r <= in_queue[plane];
        seq_r <= in_seq[plane];
        code_r <= in_code[plane];
        arrivals_r <= in_upd_valid[plane] ? arrivals_d[plane] : '0;
        arrival_count_r <= in_upd_valid[plane] ? arrival_count_d[plane] : '0;
        base_low_r <= in_upd_base[plane][SLOT_W-1:0];
        base_high_r <= in_upd_base[plane][SEQ_W-1:SLOT_W];
        last_had_update_r <= in_upd_valid[plane];
        group_start_r <= last_had_update_r;
      end
    end

    assign queue_q[plane] = queue_r;
    assign seq_q[plane] = seq_r;
    assign code_q[plane] = code_r;
    assign arrivals_q[plane] = arrivals_r;
    assign arrival_count_q[plane] = arrival_count_r;
    assign base_low_q[plane] = base_low_r;
    assign base_high_q[plane] = base_high_r;
    assign group_start_q[plane] = group_start_r;
  end

  // WRITE SELECT
  // The next cycle's write is picked a cycle ahead, round robin over the registers that will
  // still hold a ring write, and its queue, sequence and tail are registered, so that the tail
  // check starts from flops. A selected write always finishes in its cycle, stored or dropped.
  assign ring_pending_next = in_valid | (ring_pending_q & ~select_q);

  always_comb begin
    select_d = '0;
    select_index_d = '0;
    for (int offset = PLANES - 1; offset >= 0; offset--) begin
      if (ring_pending_next[2'(pointer_q + 2'(offset))]) begin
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
        next_queue = in_valid[plane] ? in_queue[plane] : queue_q[plane];
        next_seq = in_valid[plane] ? in_seq[plane] : seq_q[plane];
      end
    end
  end

  // The select is one-hot, so the code word is an AND-OR of the four planes.
  always_comb begin
    next_code = '0;
    for (int plane = 0; plane < PLANES; plane++) begin
      next_code = next_code | (select_d[plane] ? (in_valid[plane] ? in_code[plane] : code_q[plane]) : '0);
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
      if (|ring_pending_next) begin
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

  // REGISTER STATE
  always_comb begin
    for (int plane = 0; plane < PLANES; plane++) begin
      free_now[plane] = (ring_pending_q[plane] | upd_pending_q[plane])
                      & (~ring_pending_q[plane] | select_q[plane])
                      & (~upd_pending_q[plane] | upd_take[plane]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_pending_q <= '0;
      upd_pending_q <= '0;
      in_free <= '0;
    end else begin
      ring_pending_q <= ring_pending_next;
      for (int plane = 0; plane < PLANES; plane++) begin
        if (in_valid[plane]) begin
          upd_pending_q[plane] <= in_upd_valid[plane];
        end else if (upd_take[plane]) begin
          upd_pending_q[plane] <= 1'b0;
        end
      end
      in_free <= free_now;
    end
  end

  // ACCEPTANCE MASKS
  // Each plane records which ring writes of its current group were stored, by slot. The first
  // write after an update opens a new group. An update bit whose write was dropped stays clear,
  // however far the head has moved since.
  always_comb begin
    write_slot = '0;
    write_slot[write_seq_q[SLOT_W-1:0]] = write_stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_q <= '0;
    end else begin
      for (int plane = 0; plane < PLANES; plane++) begin
        if (select_q[plane]) begin
          accept_q[plane] <= (group_start_q[plane] ? '0 : accept_q[plane]) | write_slot;
        end
      end
    end
  end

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

  // UPDATES TO THE QUEUE SELECT
  always_comb begin
    for (int plane = 0; plane < PLANES; plane++) begin
      upd_ready[plane] = upd_pending_q[plane] & ~ring_pending_q[plane];
      upd_queue[plane] = queue_q[plane];
      upd_slots[plane] = arrivals_q[plane] & accept_q[plane];
      upd_arrivals[plane] = arrival_count_q[plane];
      upd_base_low[plane] = base_low_q[plane];
      upd_base_high[plane] = base_high_q[plane];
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
