// Boundary skids of the four plane streams and the credited crossbar into the banks.
module rcc_xbar
  import rcc_pkg::*;
(
  input  logic                                 core_clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  // PARTITION STREAMS
  input  logic [PLANES-1:0]                    ring_valid,
  input  logic [PLANES-1:0][QUEUE_W-1:0]       ring_queue,
  input  logic [PLANES-1:0][SEQ_W-1:0]         ring_seq,
  input  logic [PLANES-1:0][CODE_W-1:0]        ring_code,
  input  logic [PLANES-1:0]                    upd_valid,
  input  logic [PLANES-1:0][SEQ_W-1:0]         upd_base,
  input  logic [PLANES-1:0][SLOTS-1:0]         upd_bitmap,
  output logic [PLANES-1:0]                    ring_ready,

  // BANK INPUT REGISTERS
  output logic [BANKS-1:0][PLANES-1:0]         bank_valid,
  output logic [PLANES-1:0][LOCAL_QUEUE_W-1:0] bank_queue,
  output logic [PLANES-1:0][SEQ_W-1:0]         bank_seq,
  output logic [PLANES-1:0][CODE_W-1:0]        bank_code,
  output logic [PLANES-1:0]                    bank_upd_valid,
  output logic [PLANES-1:0][SEQ_W-1:0]         bank_upd_base,
  output logic [PLANES-1:0][SLOTS-1:0]         bank_upd_bitmap,
  output logic [PLANES-1:0]                    bank_spare,         // the transfer spends the bank's spare credit
  input  logic [BANKS-1:0][PLANES-1:0]         bank_free,
  input  logic [BANKS-1:0]                     bank_spare_free,

  // STALL FOR THE LOST-COMPLETION RULE
  input  logic                                 cpl_stall,
  output logic                                 stall
);

  // Two items can still arrive after ring_ready falls, so ready is held high only while
  // three entries would be free after this cycle. Four entries keep a stream at full rate.
  localparam int SKID_DEPTH = 4;
  localparam int POINTER_W = 2;
  localparam int OCCUPANCY_W = 3;

  typedef struct packed {
    logic [QUEUE_W-1:0] queue_index;
    logic [SEQ_W-1:0]   seq;
    logic [CODE_W-1:0]  code;
    logic               upd_valid;
    logic [SEQ_W-1:0]   upd_base;
    logic [SLOTS-1:0]   upd_bitmap;
  } item_t;

  logic [PLANES-1:0]            blocked;
  logic                         stall_q;
  logic [BANKS-1:0][PLANES-1:0] wanting;         // next cycle's head for the bank without its own credit
  logic [BANKS-1:0][PLANES-1:0] short;           // own credit for the bank out in the next cycle
  logic [BANKS-1:0]             spare_q;
  logic [BANKS-1:0][1:0]        spare_owner_q;

  for (genvar plane = 0; plane < PLANES; plane++) begin : g_plane

    item_t                   arriving;
    item_t                   stored [SKID_DEPTH];
    logic [SKID_DEPTH-1:0]   entry_clk;
    logic [POINTER_W-1:0]    write_pointer_q;
    logic [POINTER_W-1:0]    read_pointer_q;
    logic [OCCUPANCY_W-1:0]      count_q;
    logic [OCCUPANCY_W-1:0]      count_next;
    logic                    ready_q;
    logic [BANKS-1:0]        credit_q;
    logic [BANKS-1:0]        credit_ready;
    item_t                   head;
    logic                    head_valid;
    logic [1:0]              head_bank;
    logic                    transfer;
    logic                    next_valid;
    logic [1:0]              next_bank;
    logic [BANKS-1:0]        credit_next;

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
        .enable    ((ring_valid[plane] & (write_pointer_q == POINTER_W'(entry))) | ~rst_n),
        .scan_en   (scan_en),
        .gated_clk (entry_clk[entry])
      );

      item_t stored_q;

      always_ff @(posedge entry_clk[entry]) begin
        if (!rst_n) begin
          stored_q <= '0;
        end else begin
          stored_q <= arriving;
        end
      end

      assign stored[entry] = stored_q;
    end

    // HEAD AND STEERING
    assign head = stored[read_pointer_q];
    assign head_valid = (count_q != '0);
    assign head_bank = head.queue_index[1:0];
    assign transfer = head_valid & credit_ready[head_bank];
    assign blocked[plane] = head_valid & ~credit_ready[head_bank];

    for (genvar bank = 0; bank < BANKS; bank++) begin : g_steer
      assign bank_valid[bank][plane] = transfer & (head_bank == 2'(bank));
    end

    assign bank_spare[plane] = ~credit_q[head_bank];

    assign bank_queue[plane] = head.queue_index[QUEUE_W-1:2];
    assign bank_seq[plane] = head.seq;
    assign bank_code[plane] = head.code;
    assign bank_upd_valid[plane] = head.upd_valid;
    assign bank_upd_base[plane] = head.upd_base;
    assign bank_upd_bitmap[plane] = head.upd_bitmap;

    // POINTERS AND READY
    assign count_next = count_q + OCCUPANCY_W'(ring_valid[plane]) - OCCUPANCY_W'(transfer);

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        write_pointer_q <= '0;
        read_pointer_q <= '0;
        count_q <= '0;
        ready_q <= 1'b0;
      end else begin
        write_pointer_q <= write_pointer_q + POINTER_W'(ring_valid[plane]);
        read_pointer_q <= read_pointer_q + POINTER_W'(transfer);
        count_q <= count_next;
        ready_q <= (count_next <= OCCUPANCY_W'(SKID_DEPTH - 3));
      end
    end

    assign ring_ready[plane] = ready_q;

    // CREDITS
    // One credit for the plane's own entry in each bank, returned by the bank's registered
    // in_free pulse. The bank's spare credit is usable only by the plane that holds it, so
    // that credit_ready comes from flops alone.
    for (genvar bank = 0; bank < BANKS; bank++) begin : g_credit
      assign credit_next[bank] = (credit_q[bank] & ~bank_valid[bank][plane]) | bank_free[bank][plane];

      always_ff @(posedge core_clk) begin
        if (!rst_n) begin
          credit_q[bank] <= 1'b1;
        end else begin
          credit_q[bank] <= credit_next[bank];
        end
      end

      assign credit_ready[bank] = credit_q[bank] | (spare_q[bank] & (spare_owner_q[bank] == 2'(plane)));
      assign wanting[bank][plane] = next_valid & (next_bank == 2'(bank)) & ~credit_next[bank];
      assign short[bank][plane] = ~credit_next[bank];
    end

    // NEXT HEAD
    // The head of the next cycle, which the spare credit is handed to a cycle ahead.
    always_comb begin
      if (transfer && (count_q > OCCUPANCY_W'(1))) begin
        next_valid = 1'b1;
        next_bank = stored[POINTER_W'(read_pointer_q + 1'b1)].queue_index[1:0];
      end else if (!transfer && head_valid) begin
        next_valid = 1'b1;
        next_bank = head_bank;
      end else begin
        next_valid = ring_valid[plane];
        next_bank = ring_queue[plane][1:0];
      end
    end

  end

  // SPARE CREDITS
  // The spare credit of a bank is usable by its holder alone, chosen a cycle ahead from the next
  // heads. The holder keeps it while its next head wants it, else it goes round robin to a plane
  // whose next head does. Failing that, a holder whose own credit will be home hands it to a plane
  // whose own credit will be out, which is the plane likely to want it next.
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_spare
    logic              spent;
    logic [1:0]        wanting_next;
    logic [1:0]        short_next;
    logic [1:0]        owner_next;

    assign spent = |(bank_valid[bank] & bank_spare);


    always_comb begin
      wanting_next = spare_owner_q[bank];
      short_next = spare_owner_q[bank];
      for (int offset = PLANES - 1; offset >= 1; offset--) begin
        if (wanting[bank][2'(spare_owner_q[bank] + 2'(offset))]) begin
          wanting_next = 2'(spare_owner_q[bank] + 2'(offset));
        end
        if (short[bank][2'(spare_owner_q[bank] + 2'(offset))]) begin
          short_next = 2'(spare_owner_q[bank] + 2'(offset));
        end
      end
      if (wanting[bank][spare_owner_q[bank]]) begin
        owner_next = spare_owner_q[bank];
      end else if (|wanting[bank]) begin
        owner_next = wanting_next;
      end else if (!short[bank][spare_owner_q[bank]]) begin
        owner_next = short_next;
      end else begin
        owner_next = spare_owner_q[bank];
      end
    end

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        spare_q[bank] <= 1'b1;
        spare_owner_q[bank] <= '0;
      end else begin
        spare_q[bank] <= (spare_q[bank] & ~spent) | bank_spare_free[bank];
        spare_owner_q[bank] <= owner_next;
      end
    end
  end

  // STALL
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      stall_q <= 1'b0;
    end else begin
      stall_q <= (|blocked) | cpl_stall;
    end
  end

  assign stall = stall_q;

endmodule
