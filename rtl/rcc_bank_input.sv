// Bank input with one ring write a cycle, the tail check, the acceptance masks and the update skids.
module rcc_bank_input
  import rcc_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst_n,
  input  logic                                        scan_en,

  // ITEM FROM THE CROSSBAR
  input  logic                                        in_valid,
  input  logic [PLANE_W-1:0]                          in_plane,
  input  logic [LOCAL_QUEUE_W-1:0]                    in_queue,
  input  logic [SEQ_W-1:0]                            in_seq,
  input  logic [CODE_W-1:0]                           in_code,
  input  logic                                        in_upd_valid,
  input  logic [SEQ_W-1:0]                            in_upd_base,
  input  logic [SLOTS-1:0]                            in_upd_bitmap,
  output logic [UPDATE_SKIDS-1:0]                     in_free,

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
  output logic [UPDATE_SKIDS-1:0]                     upd_ready,
  output logic [UPDATE_SKIDS-1:0][LOCAL_QUEUE_W-1:0]  upd_queue,
  output logic [UPDATE_SKIDS-1:0][SLOTS-1:0]          upd_slots,
  output logic [UPDATE_SKIDS-1:0][SLOT_W:0]           upd_arrivals,
  output logic [UPDATE_SKIDS-1:0][SLOT_W-1:0]         upd_base_low,
  output logic [UPDATE_SKIDS-1:0][SEQ_W-SLOT_W-1:0]   upd_base_high,
  input  logic [UPDATE_SKIDS-1:0]                     upd_take,

  // COUNTS
  output logic                                        stat_ring_drop,
  output logic                                        stat_read_collision
);

  localparam int HIGH_W = SEQ_W - SLOT_W;
  localparam int GROUPS = 4;
  localparam int GROUP_QUEUES = LOCAL_QUEUES / GROUPS;

  // ARRIVAL
  logic [SLOTS-1:0]                     arrivals_d;
  logic [SLOT_W:0]                      arrival_count_d;
  logic [SEQ_W-1:0]                     next_tail;
  logic [PLANES-1:0]                    last_had_update_q;  // the plane's last item here carried an update

  // WRITE STAGE
  logic                                 write_valid_q;
  logic [PLANE_W-1:0]                   write_plane_q;
  logic [LOCAL_QUEUE_W-1:0]             write_queue_q;
  logic [SEQ_W-1:0]                     write_seq_q;
  logic [SEQ_W-1:0]                     write_tail_q;
  logic                                 write_group_start_q;
  logic [SEQ_W-1:0]                     tail_offset;
  logic                                 in_tail_window;
  logic                                 read_collision;
  logic                                 write_stored;

  // UPDATE STAGE
  logic                                 stage_clk;
  logic                                 stage_valid_q;
  logic [SLOTS-1:0]                     stage_arrivals_q;
  logic [SLOT_W:0]                      stage_count_q;
  logic [SLOT_W-1:0]                    stage_base_low_q;
  logic [HIGH_W-1:0]                    stage_base_high_q;

  // ACCEPTANCE MASKS
  logic [PLANES-1:0][SLOTS-1:0]         accept_q;
  logic [SLOTS-1:0]                     write_slot;
  logic [SLOTS-1:0]                     group_mask;

  // UPDATE SKIDS
  logic [UPDATE_SKIDS-1:0]              skid_valid_q;
  logic [UPDATE_SKIDS-1:0]              skid_free;
  logic [UPDATE_SKIDS-1:0]              push;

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
    arrival_count_d = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      arrivals_d[slot] = in_upd_bitmap[SLOT_W'(slot) - in_upd_base[SLOT_W-1:0]];
      arrival_count_d = arrival_count_d + (SLOT_W+1)'(in_upd_bitmap[slot]);
    end
  end

  // NEXT TAIL
  // The tail flops take a read one cycle late, so that their clock gates are enabled from flops.
  // The write of the next cycle must see every read up to this one, so both are bypassed.
  always_comb begin
    if (read_valid && (read_queue == in_queue)) begin
      next_tail = read_seq_next;
    end else if (tail_write_q && (tail_queue_q == in_queue)) begin
      next_tail = tail_value_q;
    end else begin
      next_tail = tail_q[in_queue];
    end
  end

  // WRITE STAGE
  // Every item that arrives is written in the next cycle, stored or dropped, so the crossbar needs
  // no credit for the ring.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid_q <= 1'b0;
      write_plane_q <= '0;
      write_queue_q <= '0;
      write_seq_q <= '0;
      write_tail_q <= '0;
      write_group_start_q <= 1'b1;
      last_had_update_q <= '1;
    end else begin
      write_valid_q <= in_valid;
      write_plane_q <= in_plane;
      write_queue_q <= in_queue;
      write_seq_q <= in_seq;
      write_tail_q <= next_tail;
      write_group_start_q <= last_had_update_q[in_plane];
      if (in_valid) begin
        last_had_update_q[in_plane] <= in_upd_valid;
      end
    end
  end

  // TAIL CHECK
  assign tail_offset = write_seq_q - write_tail_q;
  assign in_tail_window = tail_offset < SEQ_W'(SLOTS);

  // READ COLLISION
  // A write to the entry that the post engine reads in this cycle is dropped, so that the read
  // returns the stored copy rather than an undefined word.
  assign read_collision = read_valid & (read_queue == write_queue_q) & (read_seq == write_seq_q);
  assign write_stored = write_valid_q & in_tail_window & ~read_collision;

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
  // cycle that the item arrives.
  assign ring_write_code = in_code;
  assign ring_write_inject = inject_word_q;

  // ACCEPTANCE MASKS
  // Each plane records which ring writes of its current group were stored, by slot. The first
  // write after an update opens a new group. An update bit whose write was dropped stays clear,
  // however far the head has moved since.
  always_comb begin
    write_slot = '0;
    write_slot[write_seq_q[SLOT_W-1:0]] = write_stored;
  end

  assign group_mask = (write_group_start_q ? '0 : accept_q[write_plane_q]) | write_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_q <= '0;
    end else if (write_valid_q) begin
      accept_q[write_plane_q] <= group_mask;
    end
  end

  // UPDATE STAGE
  // An update rides on the last ring write of its group and waits here for that write's outcome.
  rcc_clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (in_valid & in_upd_valid),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_arrivals_q <= arrivals_d;
    stage_count_q <= arrival_count_d;
    stage_base_low_q <= in_upd_base[SLOT_W-1:0];
    stage_base_high_q <= in_upd_base[SEQ_W-1:SLOT_W];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid_q <= 1'b0;
    end else begin
      stage_valid_q <= in_valid & in_upd_valid;
    end
  end

  // UPDATE SKIDS
  // The crossbar sends an update only with a skid credit in hand, so a skid is always free here.
  // Skid and stage registers have no reset, since nothing reads them before they are written.
  assign skid_free = ~skid_valid_q;
  assign push = stage_valid_q ? (skid_free & (~skid_free + 1'b1)) : '0;

  for (genvar skid = 0; skid < UPDATE_SKIDS; skid++) begin : g_skid
    logic                     skid_clk;
    logic [LOCAL_QUEUE_W-1:0] queue_r;
    logic [SLOTS-1:0]         slots_r;
    logic [SLOT_W:0]          count_r;
    logic [SLOT_W-1:0]        base_low_r;
    logic [HIGH_W-1:0]        base_high_r;

    rcc_clock_gate u_skid_gate (
      .clk       (clk),
      .enable    (push[skid]),
      .scan_en   (scan_en),
      .gated_clk (skid_clk)
    );

    always_ff @(posedge skid_clk) begin
      queue_r <= write_queue_q;
      slots_r <= stage_arrivals_q & group_mask;
      count_r <= stage_count_q;
      base_low_r <= stage_base_low_q;
      base_high_r <= stage_base_high_q;
    end

    assign upd_queue[skid] = queue_r;
    assign upd_slots[skid] = slots_r;
    assign upd_arrivals[skid] = count_r;
    assign upd_base_low[skid] = base_low_r;
    assign upd_base_high[skid] = base_high_r;
  end

  assign upd_ready = skid_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid_q <= '0;
      in_free <= '0;
    end else begin
      skid_valid_q <= (skid_valid_q & ~upd_take) | push;
      in_free <= upd_take;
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

  // COUNTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_ring_drop <= 1'b0;
      stat_read_collision <= 1'b0;
    end else begin
      stat_ring_drop <= write_valid_q & ~in_tail_window;
      stat_read_collision <= write_valid_q & in_tail_window & read_collision;
    end
  end

endmodule
