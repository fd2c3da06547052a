// Bank input registers with ring-write arbitration, the tail check and the live mask.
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

  // ERROR INJECTION
  input  logic                                        inject_valid,
  input  logic [CODE_W-1:0]                           inject_mask,
  output logic                                        inject_done,

  // RING WRITE PORTS
  output logic [3:0]                                  ring_write_enable,
  output logic [3:0][6:0]                             ring_write_addr,
  output logic [3:0][CODE_W-1:0]                      ring_write_data,

  // UPDATES TO THE QUEUE SELECT
  output logic [PLANES-1:0]                           upd_ready,
  output logic [PLANES-1:0][LOCAL_QUEUE_W-1:0]        upd_queue,
  output logic [PLANES-1:0][SLOTS-1:0]                upd_slots,
  output logic [PLANES-1:0][SLOT_W:0]                 upd_arrivals,
  output logic [PLANES-1:0][SLOT_W-1:0]               upd_base_low,
  output logic [PLANES-1:0][SEQ_W-SLOT_W-1:0]         upd_base_high,
  output logic [PLANES-1:0][SEQ_W-SLOT_W-1:0]         upd_base_high_inc,
  output logic [PLANES-1:0][SEQ_W-SLOT_W-1:0]         upd_base_high_dec,
  input  logic [PLANES-1:0]                           upd_take,

  // COUNTS
  output logic [2:0]                                  stat_ring_drop,
  output logic [2:0]                                  stat_read_collision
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
  logic [PLANES-1:0][HIGH_W-1:0]        base_high_inc_q;
  logic [PLANES-1:0][HIGH_W-1:0]        base_high_dec_q;
  logic [PLANES-1:0]                    payload_clk;

  logic [PLANES-1:0][SLOTS-1:0]         arrivals_d;
  logic [PLANES-1:0][SLOT_W:0]          arrival_count_d;

  // QUEUE FLOPS
  logic [LOCAL_QUEUES-1:0][SEQ_W-1:0]   tail_q;
  logic [LOCAL_QUEUES-1:0][SLOTS-1:0]   live_q;
  logic [GROUPS-1:0]                    group_clk;
  logic [GROUPS-1:0]                    group_enable;

  // RING WRITE DECISION
  logic [PLANES-1:0][SEQ_W-1:0]         tail;
  logic [PLANES-1:0][SLOTS-1:0]         live;
  logic [PLANES-1:0][SEQ_W-1:0]         tail_offset;
  logic [PLANES-1:0]                    in_tail_window;
  logic [PLANES-1:0]                    read_collision;
  logic [PLANES-1:0]                    write_request;
  logic [PLANES-1:0]                    write_refused;
  logic [PLANES-1:0]                    write_granted;
  logic [PLANES-1:0]                    write_stored;
  logic [PLANES-1:0]                    ring_finish;
  logic [PLANES-1:0]                    free_now;
  logic [PLANES-1:0][SLOTS-1:0]         tail_window;

  // RING ARBITERS
  logic [3:0][1:0]                      ring_pointer_q;
  logic [3:0][PLANES-1:0]               ring_want;
  logic [3:0][PLANES-1:0]               ring_grant;
  logic [3:0][1:0]                      ring_grant_index;

  // INJECTION
  logic                                 inject_armed_q;
  logic [CODE_W-1:0]                    inject_mask_q;
  logic [PLANES-1:0]                    inject_apply;
  logic [PLANES-1:0]                    inject_spent;
  logic [PLANES-1:0][CODE_W-1:0]        write_code;

  // DROP COUNTS
  logic [PLANES-1:0]                    window_drop;
  logic [PLANES-1:0]                    collision_drop;
  logic [2:0]                           window_drop_count;
  logic [2:0]                           collision_drop_count;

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
    logic [HIGH_W-1:0]        base_high_inc_r;
    logic [HIGH_W-1:0]        base_high_dec_r;

    always_ff @(posedge payload_clk[plane]) begin
      if (!rst_n) begin
        queue_r <= '0;
        seq_r <= '0;
        code_r <= '0;
        arrivals_r <= '0;
        arrival_count_r <= '0;
        base_low_r <= '0;
        base_high_r <= '0;
        base_high_inc_r <= '0;
        base_high_dec_r <= '0;
      end else begin
        queue_r <= in_queue[plane];
        seq_r <= in_seq[plane];
        code_r <= in_code[plane];
        arrivals_r <= in_upd_valid[plane] ? arrivals_d[plane] : '0;
        arrival_count_r <= in_upd_valid[plane] ? arrival_count_d[plane] : '0;
        base_low_r <= in_upd_base[plane][SLOT_W-1:0];
        base_high_r <= in_upd_base[plane][SEQ_W-1:SLOT_W];
        base_high_inc_r <= in_upd_base[plane][SEQ_W-1:SLOT_W] + 1'b1;
        base_high_dec_r <= in_upd_base[plane][SEQ_W-1:SLOT_W] - 1'b1;
      end
    end

    assign queue_q[plane] = queue_r;
    assign seq_q[plane] = seq_r;
    assign code_q[plane] = code_r;
    assign arrivals_q[plane] = arrivals_r;
    assign arrival_count_q[plane] = arrival_count_r;
    assign base_low_q[plane] = base_low_r;
    assign base_high_q[plane] = base_high_r;
    assign base_high_inc_q[plane] = base_high_inc_r;
    assign base_high_dec_q[plane] = base_high_dec_r;
  end

  // TAIL CHECK
  always_comb begin
    for (int plane = 0; plane < PLANES; plane++) begin
      tail[plane] = tail_q[queue_q[plane]];
      live[plane] = live_q[queue_q[plane]];
      tail_offset[plane] = seq_q[plane] - tail[plane];
      in_tail_window[plane] = tail_offset[plane][SEQ_W-1:SLOT_W] == '0;
    end
  end

  // READ COLLISION
  // A write to the entry that the post engine reads in this cycle is dropped, so that the read
  // returns the stored copy rather than an undefined word.
  always_comb begin
    for (int plane = 0; plane < PLANES; plane++) begin
      read_collision[plane] = read_valid & (read_queue == queue_q[plane]) & (read_seq == seq_q[plane]);
      write_request[plane] = ring_pending_q[plane] & in_tail_window[plane] & ~read_collision[plane];
      write_refused[plane] = ring_pending_q[plane] & ~write_request[plane];
    end
  end

  // RING ARBITERS
  // The arbiters look only at pending writes, so that the write address and data come from
  // shallow logic; the tail check gates the write enable alone. A refused winner finishes in its
  // cycle, and the others try again in the next one.
  always_comb begin
    for (int ram = 0; ram < 4; ram++) begin
      for (int plane = 0; plane < PLANES; plane++) begin
        ring_want[ram][plane] = ring_pending_q[plane] & (seq_q[plane][1:0] == 2'(ram));
      end
    end
  end

  always_comb begin
    for (int ram = 0; ram < 4; ram++) begin
      ring_grant[ram] = '0;
      ring_grant_index[ram] = '0;
      for (int offset = PLANES - 1; offset >= 0; offset--) begin
        if (ring_want[ram][2'(ring_pointer_q[ram] + 2'(offset))]) begin
          ring_grant[ram] = '0;
          ring_grant[ram][2'(ring_pointer_q[ram] + 2'(offset))] = 1'b1;
          ring_grant_index[ram] = 2'(ring_pointer_q[ram] + 2'(offset));
        end
      end
    end
  end

  always_comb begin
    for (int plane = 0; plane < PLANES; plane++) begin
      write_granted[plane] = 1'b0;
      for (int ram = 0; ram < 4; ram++) begin
        write_granted[plane] = write_granted[plane] | ring_grant[ram][plane];
      end
      write_stored[plane] = write_granted[plane] & write_request[plane];
      ring_finish[plane] = write_stored[plane] | write_refused[plane];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_pointer_q <= '0;
    end else begin
      for (int ram = 0; ram < 4; ram++) begin
        if (|ring_grant[ram]) begin
          ring_pointer_q[ram] <= ring_grant_index[ram] + 1'b1;
        end
      end
    end
  end

  // INJECTION
  // An armed mask goes into the granted write of the lowest plane, and is spent only when that
  // write is stored.
  always_comb begin
    for (int plane = 0; plane < PLANES; plane++) begin
      inject_apply[plane] = inject_armed_q & write_granted[plane];
      for (int lower = 0; lower < plane; lower++) begin
        inject_apply[plane] = inject_apply[plane] & ~write_granted[lower];
      end
      inject_spent[plane] = inject_apply[plane] & write_request[plane];
      write_code[plane] = code_q[plane] ^ (inject_apply[plane] ? inject_mask_q : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_armed_q <= 1'b0;
      inject_mask_q <= '0;
      inject_done <= 1'b0;
    end else begin
      if (inject_valid) begin
        inject_armed_q <= 1'b1;
        inject_mask_q <= inject_mask;
      end else if (|inject_spent) begin
        inject_armed_q <= 1'b0;
      end
      inject_done <= |inject_spent;
    end
  end

  // RING WRITE PORTS
  always_comb begin
    for (int ram = 0; ram < 4; ram++) begin
      ring_write_enable[ram] = |(ring_grant[ram] & write_request);
      ring_write_addr[ram] = {queue_q[ring_grant_index[ram]], seq_q[ring_grant_index[ram]][3:2]};
      ring_write_data[ram] = write_code[ring_grant_index[ram]];
    end
  end

  // REGISTER STATE
  always_comb begin
    for (int plane = 0; plane < PLANES; plane++) begin
      free_now[plane] = (ring_pending_q[plane] | upd_pending_q[plane])
                      & (~ring_pending_q[plane] | ring_finish[plane])
                      & (~upd_pending_q[plane] | upd_take[plane]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_pending_q <= '0;
      upd_pending_q <= '0;
      in_free <= '0;
    end else begin
      for (int plane = 0; plane < PLANES; plane++) begin
        if (in_valid[plane]) begin
          ring_pending_q[plane] <= 1'b1;
          upd_pending_q[plane] <= in_upd_valid[plane];
        end else begin
          if (ring_finish[plane]) begin
            ring_pending_q[plane] <= 1'b0;
          end
          if (upd_take[plane]) begin
            upd_pending_q[plane] <= 1'b0;
          end
        end
      end
      in_free <= free_now;
    end
  end

  // TAILS AND LIVE MASKS
  // Each group of eight queues has its own gate, opened by a granted write or a read in the group.
  // A grant rather than a store keeps the tail check off the gate's enable path.
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      group_enable[group] = ~rst_n | (read_valid & (read_queue[LOCAL_QUEUE_W-1:3] == 2'(group)));
      for (int plane = 0; plane < PLANES; plane++) begin
        group_enable[group] = group_enable[group]
                            | (write_granted[plane] & (queue_q[plane][LOCAL_QUEUE_W-1:3] == 2'(group)));
      end
    end
  end

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    rcc_clock_gate u_queue_gate (
      .clk       (clk),
      .enable    (group_enable[group]),
      .scan_en   (scan_en),
      .gated_clk (group_clk[group])
    );

    for (genvar member = 0; member < GROUP_QUEUES; member++) begin : g_queue
      localparam int QUEUE = group * GROUP_QUEUES + member;

      logic [SLOTS-1:0] live_set;
      logic [SLOTS-1:0] live_clear;
      logic             read_here;

      always_comb begin
        live_set = '0;
        for (int plane = 0; plane < PLANES; plane++) begin
          if (write_stored[plane] && (queue_q[plane] == LOCAL_QUEUE_W'(QUEUE))) begin
            live_set[seq_q[plane][SLOT_W-1:0]] = 1'b1;
          end
        end
        read_here = read_valid & (read_queue == LOCAL_QUEUE_W'(QUEUE));
        live_clear = '0;
        live_clear[read_seq[SLOT_W-1:0]] = read_here;
      end

      logic [SEQ_W-1:0] tail_r;
      logic [SLOTS-1:0] live_r;

      always_ff @(posedge group_clk[group]) begin
        if (!rst_n) begin
          tail_r <= '0;
          live_r <= '0;
        end else begin
          if (read_here) begin
            tail_r <= read_seq + 1'b1;
          end
          live_r <= (live_r | live_set) & ~live_clear;
        end
      end

      assign tail_q[QUEUE] = tail_r;
      assign live_q[QUEUE] = live_r;
    end
  end

  // UPDATES TO THE QUEUE SELECT
  for (genvar plane = 0; plane < PLANES; plane++) begin : g_tail_window
    rcc_bank_window u_tail_window (
      .base_low      (base_low_q[plane]),
      .base_high     (base_high_q[plane]),
      .base_high_inc (base_high_inc_q[plane]),
      .base_high_dec (base_high_dec_q[plane]),
      .reference     (tail[plane]),
      .in_window     (tail_window[plane])
    );
  end

  always_comb begin
    for (int plane = 0; plane < PLANES; plane++) begin
      upd_ready[plane] = upd_pending_q[plane] & ~ring_pending_q[plane];
      upd_queue[plane] = queue_q[plane];
      upd_slots[plane] = arrivals_q[plane] & tail_window[plane] & live[plane];
      upd_arrivals[plane] = arrival_count_q[plane];
      upd_base_low[plane] = base_low_q[plane];
      upd_base_high[plane] = base_high_q[plane];
      upd_base_high_inc[plane] = base_high_inc_q[plane];
      upd_base_high_dec[plane] = base_high_dec_q[plane];
    end
  end

  // COUNTS
  always_comb begin
    for (int plane = 0; plane < PLANES; plane++) begin
      window_drop[plane] = ring_pending_q[plane] & ~in_tail_window[plane];
      collision_drop[plane] = ring_pending_q[plane] & in_tail_window[plane] & read_collision[plane];
    end
  end

  always_comb begin
    window_drop_count = '0;
    collision_drop_count = '0;
    for (int plane = 0; plane < PLANES; plane++) begin
      window_drop_count = window_drop_count + 3'(window_drop[plane]);
      collision_drop_count = collision_drop_count + 3'(collision_drop[plane]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_ring_drop <= '0;
      stat_read_collision <= '0;
    end else begin
      stat_ring_drop <= window_drop_count;
      stat_read_collision <= collision_drop_count;
    end
  end

endmodule
