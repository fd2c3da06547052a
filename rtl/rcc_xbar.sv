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
  input  logic [BANKS-1:0][PLANES-1:0]         bank_free,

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

  logic [PLANES-1:0] blocked;
  logic              stall_q;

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
    item_t                   head;
    logic                    head_valid;
    logic [1:0]              head_bank;
    logic                    transfer;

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
    assign transfer = head_valid & credit_q[head_bank];
    assign blocked[plane] = head_valid & ~credit_q[head_bank];

    for (genvar bank = 0; bank < BANKS; bank++) begin : g_steer
      assign bank_valid[bank][plane] = transfer & (head_bank == 2'(bank));
    end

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
    // One credit per bank input register, returned by the bank once the register empties.
    for (genvar bank = 0; bank < BANKS; bank++) begin : g_credit
      always_ff @(posedge core_clk) begin
        if (!rst_n) begin
          credit_q[bank] <= 1'b1;
        end else begin
          credit_q[bank] <= (credit_q[bank] & ~bank_valid[bank][plane]) | bank_free[bank][plane];
        end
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
