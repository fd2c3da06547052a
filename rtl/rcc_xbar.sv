// Boundary skids of the four plane streams, the banks' input registers and the crossbar that gives each bank one item a cycle.
module rcc_xbar
  import rcc_pkg::*;
(
  input  logic                                  core_clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  // PARTITION STREAMS
  input  logic [PLANES-1:0]                     ring_valid,
  input  logic [PLANES-1:0][QUEUE_W-1:0]        ring_queue,
  input  logic [PLANES-1:0][SEQ_W-1:0]          ring_seq,
  input  logic [PLANES-1:0][CODE_W-1:0]         ring_code,
  input  logic [PLANES-1:0]                     upd_valid,
  input  logic [PLANES-1:0][SEQ_W-1:0]          upd_base,
  input  logic [PLANES-1:0][SLOTS-1:0]          upd_bitmap,
  output logic [PLANES-1:0]                     ring_ready,

  // BANK INPUTS
  output logic [BANKS-1:0]                      bank_valid,
  output logic [BANKS-1:0][PLANE_W-1:0]         bank_plane,
  output logic [BANKS-1:0][LOCAL_QUEUE_W-1:0]   bank_queue,
  output logic [BANKS-1:0][SEQ_W-1:0]           bank_seq,
  output logic [BANKS-1:0][CODE_W-1:0]          bank_code,
  output logic [BANKS-1:0]                      bank_upd_valid,
  output logic [BANKS-1:0][SEQ_W-1:0]           bank_upd_base,
  output logic [BANKS-1:0][SLOTS-1:0]           bank_upd_bitmap,
  input  logic [BANKS-1:0][UPDATE_SKIDS-1:0]    bank_free,

  // STALL FOR THE LOST-COMPLETION RULE
  input  logic                                  cpl_stall,
  output logic                                  stall
);

  // Two items can still arrive after ring_ready falls, so ready is held high only while
  // three entries would be free after this cycle. Four entries keep a stream at full rate.
  // Entries and input registers have no reset, since nothing reads them before they are written.
  localparam int SKID_DEPTH = 4;
  localparam int POINTER_W = 2;
  localparam int OCCUPANCY_W = 3;
  localparam int CREDIT_W = 3;

  typedef struct packed {
    logic [QUEUE_W-1:0] queue_index;
    logic [SEQ_W-1:0]   seq;
    logic [CODE_W-1:0]  code;
    logic               upd_valid;
    logic [SEQ_W-1:0]   upd_base;
    logic [SLOTS-1:0]   upd_bitmap;
  } item_t;

  typedef struct packed {
    logic [LOCAL_QUEUE_W-1:0] queue;
    logic [SEQ_W-1:0]         seq;
    logic [CODE_W-1:0]        code;
    logic                     upd_valid;
    logic [SEQ_W-1:0]         upd_base;
    logic [SLOTS-1:0]         upd_bitmap;
  } bank_item_t;

  item_t                        head [PLANES];
  bank_item_t                   head_item [PLANES];
  logic [PLANES-1:0]            head_valid;
  logic [PLANES-1:0][1:0]       head_bank;
  logic [BANKS-1:0][PLANES-1:0] take;
  logic [PLANES-1:0]            transfer;
  logic [BANKS-1:0]             credit_left;
  logic                         stall_q;

  for (genvar plane = 0; plane < PLANES; plane++) begin : g_plane

    item_t                   arriving;
    item_t                   stored [SKID_DEPTH];
    logic [SKID_DEPTH-1:0]   entry_clk;
    logic [POINTER_W-1:0]    write_pointer_q;
    logic [POINTER_W-1:0]    read_pointer_q;
    logic [OCCUPANCY_W-1:0]  count_q;
    logic [OCCUPANCY_W-1:0]  count_next;
    logic                    ready_q;

    assign arriving.queue_index = ring_queue[plane];
    assign arriving.seq = ring_seq[plane];
    assign arriving.code = ring_code[plane];
    assign arriving.upd_valid = upd_valid[plane];
    assign arriving.upd_base = upd_base[plane];
    assign arriving.upd_bitmap = upd_bitmap[plane];

    // SKID ENTRIES
    for (genvar entry = 0; entry < SKID_DEPTH; entry++) begin : g_entry
      rcc_clock_gate u_gate (
        .clk       (core_clk),
        .enable    (ring_valid[plane] & (write_pointer_q == POINTER_W'(entry))),
        .scan_en   (scan_en),
        .gated_clk (entry_clk[entry])
      );

      item_t stored_q;

      always_ff @(posedge entry_clk[entry]) begin
        stored_q <= arriving;
      end

      assign stored[entry] = stored_q;
    end

    // HEAD
    assign head[plane] = stored[read_pointer_q];
    assign head_valid[plane] = (count_q != '0);
    assign head_bank[plane] = head[plane].queue_index[1:0];
    assign head_item[plane] = {head[plane].queue_index[QUEUE_W-1:2], head[plane].seq, head[plane].code,
                               head[plane].upd_valid, head[plane].upd_base, head[plane].upd_bitmap};

    assign transfer[plane] = take[0][plane] | take[1][plane] | take[2][plane] | take[3][plane];

    // POINTERS AND READY
    assign count_next = count_q + OCCUPANCY_W'(ring_valid[plane]) - OCCUPANCY_W'(transfer[plane]);

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        write_pointer_q <= '0;
        read_pointer_q <= '0;
        count_q <= '0;
        ready_q <= 1'b0;
      end else begin
        write_pointer_q <= write_pointer_q + POINTER_W'(ring_valid[plane]);
        read_pointer_q <= read_pointer_q + POINTER_W'(transfer[plane]);
        count_q <= count_next;
        ready_q <= (count_next <= OCCUPANCY_W'(SKID_DEPTH - 3));
      end
    end

    assign ring_ready[plane] = ready_q;

  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank

    logic [PLANE_W-1:0]  pointer_q;
    logic [CREDIT_W-1:0] credit_q;          // update skids free or on their way back
    logic [CREDIT_W-1:0] returned;
    logic [PLANES-1:0]   offer;
    logic [PLANES-1:0]   eligible;
    logic [PLANES-1:0]   waited_q;          // the register held its item through the last cycle
    logic [PLANES-1:0]   older;
    logic [PLANES-1:0]   candidates;
    logic [PLANES-1:0]   select;
    logic [PLANE_W-1:0]  select_index;
    logic [PLANES-1:0]   slot_valid_q;
    logic [PLANES-1:0]   slot_upd_q;
    logic [PLANES-1:0]   slot_clk;
    bank_item_t          slot_q [PLANES];
    bank_item_t          item;

    // INPUT REGISTERS
    // The bank's input register for each plane stands here, beside the skids, and every item passes
    // through it. A head is taken while its register is empty or leaves in this cycle.
    for (genvar plane = 0; plane < PLANES; plane++) begin : g_slot
      assign offer[plane] = head_valid[plane] & (head_bank[plane] == 2'(bank));
      assign take[bank][plane] = offer[plane] & (~slot_valid_q[plane] | select[plane]);
      assign eligible[plane] = slot_valid_q[plane] & (~slot_upd_q[plane] | credit_left[bank]);

      always_ff @(posedge core_clk) begin
        if (!rst_n) begin
          slot_valid_q[plane] <= 1'b0;
          slot_upd_q[plane] <= 1'b0;
        end else if (take[bank][plane] || select[plane]) begin
          slot_valid_q[plane] <= take[bank][plane];
          slot_upd_q[plane] <= take[bank][plane] & head_item[plane].upd_valid;
        end
      end

      always_ff @(posedge core_clk) begin
        if (!rst_n) begin
          waited_q[plane] <= 1'b0;
        end else begin
          waited_q[plane] <= slot_valid_q[plane] & ~select[plane];
        end
      end

      rcc_clock_gate u_slot_gate (
        .clk       (core_clk),
        .enable    (take[bank][plane]),
        .scan_en   (scan_en),
        .gated_clk (slot_clk[plane])
      );

      bank_item_t slot_r;

      always_ff @(posedge slot_clk[plane]) begin
        slot_r <= head_item[plane];
      end

      assign slot_q[plane] = slot_r;
    end

    // RING WRITE SELECT
    // One item a cycle goes to the bank. Registers whose item has already waited a cycle go first,
    // then round robin over the planes. An item with an update also needs one of the bank's update
    // skids.
    assign older = eligible & waited_q;
    assign candidates = (|older) ? older : eligible;

    always_comb begin
      select = '0;
      select_index = '0;
      for (int offset = PLANES - 1; offset >= 0; offset--) begin
        if (candidates[PLANE_W'(pointer_q + PLANE_W'(offset))]) begin
          select = '0;
          select[PLANE_W'(pointer_q + PLANE_W'(offset))] = 1'b1;
          select_index = PLANE_W'(pointer_q + PLANE_W'(offset));
        end
      end
    end

    // ITEM TO THE BANK
    // The select is one-hot, so each field is an AND-OR of the four registers.
    always_comb begin
      item = '0;
      for (int plane = 0; plane < PLANES; plane++) begin
        item = item | ({$bits(bank_item_t){select[plane]}} & slot_q[plane]);
      end
    end

    assign bank_valid[bank] = |select;
    assign bank_plane[bank] = select_index;
    assign bank_queue[bank] = item.queue;
    assign bank_seq[bank] = item.seq;
    assign bank_code[bank] = item.code;
    assign bank_upd_valid[bank] = item.upd_valid;
    assign bank_upd_base[bank] = item.upd_base;
    assign bank_upd_bitmap[bank] = item.upd_bitmap;

    // UPDATE SKID CREDITS
    always_comb begin
      returned = '0;
      for (int skid = 0; skid < UPDATE_SKIDS; skid++) begin
        returned = returned + CREDIT_W'(bank_free[bank][skid]);
      end
    end

    assign credit_left[bank] = (credit_q != '0);

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        pointer_q <= '0;
        credit_q <= CREDIT_W'(UPDATE_SKIDS);
      end else begin
        if (bank_valid[bank]) begin
          pointer_q <= select_index + 1'b1;
        end
        credit_q <= credit_q - CREDIT_W'(bank_upd_valid[bank]) + returned;
      end
    end

  end

  // STALL
  // A head that its bank did not take this cycle waits in the skid.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      stall_q <= 1'b0;
    end else begin
      stall_q <= (|(head_valid & ~transfer)) | cpl_stall;
    end
  end

  assign stall = stall_q;

endmodule
