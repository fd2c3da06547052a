// Event arbiter: per-bank event buffers released by ticket, round robin, and the event port.
module rcc_event_arbiter
  import rcc_pkg::*;
(
  input  logic                                 core_clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  // BANK EVENTS
  input  logic [BANKS-1:0]                     bank_valid,
  input  logic [BANKS-1:0][LOCAL_QUEUE_W-1:0]  bank_queue,
  input  logic [BANKS-1:0]                     bank_cause,
  input  logic [BANKS-1:0][TICKET_W-1:0]       bank_ticket,
  output logic [BANKS-1:0]                     bank_credit,

  // HANDSHAKES AT THE COMPLETION PORT
  input  logic [BANKS-1:0][TICKET_W-1:0]       handshake_count,

  // EVENT PORT
  output logic                                 evt_valid,
  input  logic                                 evt_ready,
  output logic [QUEUE_W-1:0]                   evt_queue,
  output logic                                 evt_cause,
  output logic                                 issued
);

  localparam int POINTER_W = $clog2(EVT_DEPTH);
  localparam int BANK_W = $clog2(BANKS);

  typedef struct packed {
    logic [LOCAL_QUEUE_W-1:0] local_queue;
    logic                     cause;
    logic [TICKET_W-1:0]      ticket;
  } entry_t;

  logic [BANKS-1:0]          request;
  logic [BANKS-1:0]          grant;
  logic [BANK_W-1:0]         last_q;
  logic [BANK_W-1:0]         winner;
  entry_t [BANKS-1:0]        head;

  logic                      out_valid_q;
  logic [QUEUE_W-1:0]        out_queue_q;
  logic                      out_cause_q;
  logic                      issued_q;
  logic [BANKS-1:0]          credit_q;

  // BANK BUFFERS
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank

    entry_t                 arriving;
    entry_t                 stored [EVT_DEPTH];
    logic [EVT_DEPTH-1:0]   entry_clk;
    logic [EVT_DEPTH-1:0]   valid_q;
    logic [EVT_DEPTH-1:0]   due_q;
    logic [EVT_DEPTH-1:0]   reached;
    logic [POINTER_W-1:0]   write_pointer_q;
    logic [POINTER_W-1:0]   read_pointer_q;

    assign arriving.local_queue = bank_queue[bank];
    assign arriving.cause = bank_cause[bank];
    assign arriving.ticket = bank_ticket[bank];

    for (genvar entry = 0; entry < EVT_DEPTH; entry++) begin : g_entry
      logic                push_here;
      logic                pop_here;
      logic [TICKET_W-1:0] distance;

      assign push_here = bank_valid[bank] & (write_pointer_q == POINTER_W'(entry));
      assign pop_here = grant[bank] & (read_pointer_q == POINTER_W'(entry));

      rcc_clock_gate u_gate (
        .clk       (core_clk),
        .enable    (push_here | ~rst_n),
        .scan_en   (scan_en),
        .gated_clk (entry_clk[entry])
      );

      entry_t stored_q;

      always_ff @(posedge entry_clk[entry]) begin
        if (!rst_n) begin
          stored_q <= '0;
        end else begin
          stored_q <= arriving;
        end
      end

      assign stored[entry] = stored_q;

      // TICKET COMPARE
      // The count runs at most one step a cycle and starts at or below the ticket, so the
      // compare is checked every cycle and kept once met. A count that later runs more than
      // half the ticket range ahead, while the port is held, then cannot hide the event.
      assign distance = handshake_count[bank] - stored_q.ticket;
      assign reached[entry] = ~distance[TICKET_W-1];

      always_ff @(posedge core_clk) begin
        if (!rst_n) begin
          valid_q[entry] <= 1'b0;
          due_q[entry] <= 1'b0;
        end else if (push_here) begin
          valid_q[entry] <= 1'b1;
          due_q[entry] <= 1'b0;
        end else if (pop_here) begin
          valid_q[entry] <= 1'b0;
          due_q[entry] <= 1'b0;
        end else begin
          due_q[entry] <= valid_q[entry] & (due_q[entry] | reached[entry]);
        end
      end
    end

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        write_pointer_q <= '0;
        read_pointer_q <= '0;
      end else begin
        write_pointer_q <= write_pointer_q + POINTER_W'(bank_valid[bank]);
        read_pointer_q <= read_pointer_q + POINTER_W'(grant[bank]);
      end
    end

    assign head[bank] = stored[read_pointer_q];
    assign request[bank] = valid_q[read_pointer_q] & (due_q[read_pointer_q] | reached[read_pointer_q]);

  end

  // ROUND ROBIN
  // The output register loads only while empty, so evt_ready reaches only its valid flop.
  always_comb begin
    grant = '0;
    winner = last_q;
    for (int offset = BANKS; offset >= 1; offset--) begin
      logic [BANK_W-1:0] candidate;
      candidate = last_q + BANK_W'(offset);
      if (request[candidate] && !out_valid_q) begin
        winner = candidate;
      end
    end
    if (request[winner] && !out_valid_q) begin
      grant[winner] = 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      last_q <= BANK_W'(BANKS - 1);
    end else if (|grant) begin
      last_q <= winner;
    end
  end

  // EVENT PORT
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      out_queue_q <= '0;
      out_cause_q <= 1'b0;
    end else if (|grant) begin
      out_valid_q <= 1'b1;
      out_queue_q <= {head[winner].local_queue, winner};
      out_cause_q <= head[winner].cause;
    end else if (evt_ready) begin
      out_valid_q <= 1'b0;
    end
  end

  assign evt_valid = out_valid_q;
  assign evt_queue = out_queue_q;
  assign evt_cause = out_cause_q;

  // CREDITS AND STATISTICS
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      issued_q <= 1'b0;
      credit_q <= '0;
    end else begin
      issued_q <= out_valid_q & evt_ready;
      credit_q <= grant;
    end
  end

  assign issued = issued_q;
  assign bank_credit = credit_q;

endmodule
