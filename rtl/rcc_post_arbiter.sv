// Post arbiter: per-bank completion buffers, round robin, and the output skid at the east pins.
module rcc_post_arbiter
  import rcc_pkg::*;
(
  input  logic                                 core_clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  // BANK COMPLETIONS
  input  logic [BANKS-1:0]                     bank_valid,
  input  logic [BANKS-1:0][LOCAL_QUEUE_W-1:0]  bank_queue,
  input  logic [BANKS-1:0][SEQ_W-1:0]          bank_seq,
  input  logic [BANKS-1:0][SUMMARY_W-1:0]      bank_summary,
  input  logic [BANKS-1:0]                     bank_error,
  output logic [BANKS-1:0]                     bank_credit,

  // COMPLETION PORT
  output logic                                 cpl_valid,
  input  logic                                 cpl_ready,
  output logic [RECORD_W-1:0]                  cpl_data,

  // HANDSHAKES
  output logic [BANKS-1:0][TICKET_W-1:0]       handshake_count,
  output logic                                 posted,
  output logic                                 cpl_stall
);

  localparam int POINTER_W = $clog2(ARB_DEPTH);
  localparam int OCCUPANCY_W = $clog2(ARB_DEPTH + 1);
  localparam int BANK_W = $clog2(BANKS);

  typedef struct packed {
    logic [LOCAL_QUEUE_W-1:0] local_queue;
    logic [SEQ_W-1:0]         seq;
    logic [SUMMARY_W-1:0]     summary;
    logic                     error;
  } entry_t;

  logic [BANKS-1:0]          request;
  logic [BANKS-1:0]          grant;
  logic [BANK_W-1:0]         last_q;
  logic [BANK_W-1:0]         winner;
  entry_t [BANKS-1:0]        head;
  logic [RECORD_W-1:0]       push_data;
  logic                      push;

  logic                      out_valid_q;
  logic [RECORD_W-1:0]       out_data_q;
  logic                      spare_valid_q;
  logic [RECORD_W-1:0]       spare_data_q;
  logic                      out_load;
  logic                      out_clk;
  logic                      spare_clk;

  logic                      handshake_q;
  logic [BANK_W-1:0]         handshake_bank_q;
  logic                      stall_q;

  // The depth need not be a power of two, so the pointers wrap at the last entry.
  function automatic logic [POINTER_W-1:0] wrapped(logic [POINTER_W-1:0] pointer);
    return (pointer == POINTER_W'(ARB_DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  // BANK BUFFERS
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank

    entry_t                 arriving;
    entry_t                 stored [ARB_DEPTH];
    logic [ARB_DEPTH-1:0]   entry_clk;
    logic [POINTER_W-1:0]   write_pointer_q;
    logic [POINTER_W-1:0]   read_pointer_q;
    logic [OCCUPANCY_W-1:0]     count_q;

    assign arriving.local_queue = bank_queue[bank];
    assign arriving.seq = bank_seq[bank];
    assign arriving.summary = bank_summary[bank];
    assign arriving.error = bank_error[bank];

    for (genvar entry = 0; entry < ARB_DEPTH; entry++) begin : g_entry
      rcc_clock_gate u_gate (
        .clk       (core_clk),
        .enable    (bank_valid[bank] & (write_pointer_q == POINTER_W'(entry))),
        .scan_en   (scan_en),
        .gated_clk (entry_clk[entry])
      );

      entry_t stored_q;

      always_ff @(posedge entry_clk[entry]) begin
        stored_q <= arriving;
      end

      assign stored[entry] = stored_q;
    end

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        write_pointer_q <= '0;
        read_pointer_q <= '0;
        count_q <= '0;
      end else begin
        if (bank_valid[bank]) begin
          write_pointer_q <= wrapped(write_pointer_q);
        end
        if (grant[bank]) begin
          read_pointer_q <= wrapped(read_pointer_q);
        end
        count_q <= count_q + OCCUPANCY_W'(bank_valid[bank]) - OCCUPANCY_W'(grant[bank]);
      end
    end

    assign head[bank] = stored[read_pointer_q];
    assign request[bank] = (count_q != '0);

  end

  // ROUND ROBIN
  // The search starts at the bank after the last winner. The skid takes a push only
  // while its spare entry is free, so cpl_ready never reaches this logic.
  always_comb begin
    grant = '0;
    winner = last_q;
    for (int offset = BANKS; offset >= 1; offset--) begin
      logic [BANK_W-1:0] candidate;
      candidate = last_q + BANK_W'(offset);
      if (request[candidate] && !spare_valid_q) begin
        winner = candidate;
      end
    end
    if (request[winner] && !spare_valid_q) begin
      grant[winner] = 1'b1;
    end
  end

  assign push = |grant;
  assign push_data = {head[winner].local_queue, winner, head[winner].seq, head[winner].summary, head[winner].error};

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      last_q <= BANK_W'(BANKS - 1);
    end else if (push) begin
      last_q <= winner;
    end
  end

  // OUTPUT SKID
  assign out_load = ~out_valid_q | cpl_ready;

  rcc_clock_gate u_out_gate (
    .clk       (core_clk),
    .enable    ((out_load & (spare_valid_q | push)) | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  rcc_clock_gate u_spare_gate (
    .clk       (core_clk),
    .enable    ((push & ~out_load) | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (spare_clk)
  );

  always_ff @(posedge out_clk) begin
    if (!rst_n) begin
      out_data_q <= '0;
    end else if (spare_valid_q) begin
      out_data_q <= spare_data_q;
    end else begin
      out_data_q <= push_data;
    end
  end

  always_ff @(posedge spare_clk) begin
    if (!rst_n) begin
      spare_data_q <= '0;
    end else begin
      spare_data_q <= push_data;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      spare_valid_q <= 1'b0;
    end else begin
      if (out_load) begin
        out_valid_q <= spare_valid_q | push;
        spare_valid_q <= 1'b0;
      end else if (push) begin
        spare_valid_q <= 1'b1;
      end
    end
  end

  assign cpl_valid = out_valid_q;
  assign cpl_data = out_data_q;

  // HANDSHAKE COUNTS
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      handshake_q <= 1'b0;
      handshake_bank_q <= '0;
      stall_q <= 1'b0;
    end else begin
      handshake_q <= out_valid_q & cpl_ready;
      handshake_bank_q <= out_data_q[RECORD_W-QUEUE_W +: BANK_W];
      stall_q <= out_valid_q & ~cpl_ready;
    end
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_count
    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        handshake_count[bank] <= '0;
      end else if (handshake_q && (handshake_bank_q == BANK_W'(bank))) begin
        handshake_count[bank] <= handshake_count[bank] + 1'b1;
      end
    end
  end

  assign posted = handshake_q;
  assign cpl_stall = stall_q;
  // The credit goes back in the cycle of the grant, and the bank's counter registers it.
  assign bank_credit = grant;

endmodule
