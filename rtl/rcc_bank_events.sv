// Bank event buffer and its credited output to the event arbiter.
module rcc_bank_events
  import rcc_pkg::*;
#(
  parameter int EVENT_INDEX_W = 2
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,
  input  logic                             event_push,
  input  logic [LOCAL_QUEUE_W+TICKET_W:0]  event_data,
  output logic [EVENT_INDEX_W:0]           event_level,
  output logic                             held_valid,
  output logic [TICKET_W-1:0]              held_ticket,
  output logic                             evt_valid,
  output logic [LOCAL_QUEUE_W-1:0]         evt_queue,
  output logic                             evt_cause,
  output logic [TICKET_W-1:0]              evt_ticket,
  input  logic                             evt_credit
);

  localparam int EVENT_W = LOCAL_QUEUE_W + TICKET_W + 1;
  localparam int CREDIT_W = 3;

  logic [EVENT_W-1:0]  event_head;
  logic                event_ready;
  logic                event_pop;
  logic [CREDIT_W-1:0] credit_q;

  rcc_bank_fifo #(
    .WIDTH   (EVENT_W),
    .INDEX_W (EVENT_INDEX_W)
  ) u_event_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (event_push),
    .push_data (event_data),
    .pop       (event_pop),
    .head_data (event_head),
    .not_empty (event_ready),
    .level     (event_level)
  );

  assign event_pop = event_ready & (credit_q != '0);

  // OLDEST UNSENT EVENT
  assign held_valid = event_ready;
  assign held_ticket = event_head[TICKET_W-1:0];

  // CREDITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= CREDIT_W'(EVT_DEPTH);
    end else begin
      credit_q <= credit_q - CREDIT_W'(event_pop) + CREDIT_W'(evt_credit);
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_valid <= 1'b0;
      evt_queue <= '0;
      evt_cause <= 1'b0;
      evt_ticket <= '0;
    end else begin
      evt_valid <= event_pop;
      if (event_pop) begin
        evt_queue <= event_head[EVENT_W-1:TICKET_W+1];
        evt_cause <= event_head[TICKET_W];
        evt_ticket <= event_head[TICKET_W-1:0];
      end
    end
  end

endmodule
