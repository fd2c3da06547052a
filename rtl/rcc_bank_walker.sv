// Bank walker: moderation tick, visit windows, lost-completion counts and forced posts.
module rcc_bank_walker
  import rcc_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          init_done,

  // SETTINGS AND COMMANDS
  input  logic [HOL_W-1:0]              cfg_hol_limit,
  input  logic                          stall,
  input  logic                          force_valid,
  input  logic [LOCAL_QUEUE_W-1:0]      force_queue,
  output logic                          force_done,

  // VISIT REQUEST
  output logic                          visit_request,
  output logic                          visit_last,
  output logic [LOCAL_QUEUE_W-1:0]      visit_queue,
  output logic                          visit_lost,
  output logic                          visit_lost_first,
  output logic                          visit_force,
  input  logic                          visit_taken,

  // VISIT RESULT
  input  logic                          visit_done,
  input  logic [LOCAL_QUEUE_W-1:0]      visit_done_queue,
  input  logic                          visit_waiting,
  input  logic                          visit_forced,

  // HEAD MOVES
  input  logic                          head_advanced
);

  localparam int TICK_W = 9;
  localparam int WINDOW_W = 4;
  localparam logic [HOL_W-1:0] LOST_MAX = '1;

  logic [TICK_W-1:0]                    tick_q;
  logic                                 visited_q;
  logic                                 window_first;
  logic                                 window_last;
  logic                                 visit_open;
  logic [TICK_W-1:0]                    stall_count_q;
  logic                                 stall_recent;
  logic                                 issue_stalled_q;
  logic                                 visit_stalled_q;
  logic [LOCAL_QUEUES-1:0][HOL_W-1:0]   lost_count_q;
  logic [HOL_W:0]                       lost_step;
  logic [HOL_W-1:0]                     done_count;
  logic                                 lost_clk;
  logic                                 force_pending_q;
  logic [LOCAL_QUEUE_W-1:0]             force_queue_q;

  // TICK AND WINDOWS
  // Queue i owns cycles 16i to 16i+15 of each 512-cycle tick.
  assign window_first = tick_q[WINDOW_W-1:0] == '0;
  assign window_last = tick_q[WINDOW_W-1:0] == WINDOW_W'(WALK_WINDOW - 1);
  assign visit_open = init_done & (window_first | ~visited_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_q <= '0;
      visited_q <= 1'b0;
    end else if (init_done) begin
      tick_q <= tick_q + 1'b1;
      visited_q <= (visited_q & ~window_first) | visit_taken;
    end
  end

  // STALL RULE
  // The stall seen at the select is carried to the visit's result, two cycles later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall_count_q <= '0;
      issue_stalled_q <= 1'b0;
      visit_stalled_q <= 1'b0;
    end else begin
      if (stall) begin
        stall_count_q <= TICK_W'(TICK_CYCLES - 1);
      end else if (stall_count_q != '0) begin
        stall_count_q <= stall_count_q - 1'b1;
      end
      issue_stalled_q <= stall_recent;
      visit_stalled_q <= issue_stalled_q;
    end
  end

  assign stall_recent = stall | (stall_count_q != '0);

  // VISIT REQUEST
  assign lost_step = (HOL_W+1)'(lost_count_q[visit_queue]) + 1'b1;
  assign visit_request = visit_open;
  assign visit_last = visit_open & window_last;
  assign visit_queue = tick_q[TICK_W-1:WINDOW_W];
  assign visit_lost = (cfg_hol_limit != '0) & ~stall_recent & (lost_step >= (HOL_W+1)'(cfg_hol_limit));
  assign visit_lost_first = (cfg_hol_limit == HOL_W'(1)) & ~stall_recent;
  assign visit_force = force_pending_q & (force_queue_q == visit_queue);

  // LOST-COMPLETION COUNTS
  // Every pass that moves a queue's head, whether by a run, a lost post or a forced post, starts the
  // count again. A visit also clears it when the queue is not waiting, or when a stall was seen in
  // the last tick, since back-pressure alone must never declare a loss. visit_done_queue names the
  // queue of any pass in the update loop, so it also names the queue whose head moved.
  rcc_clock_gate u_lost_gate (
    .clk       (clk),
    .enable    (visit_done | head_advanced | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (lost_clk)
  );

  assign done_count = lost_count_q[visit_done_queue];

  always_ff @(posedge lost_clk) begin
    if (!rst_n) begin
      lost_count_q <= '0;
    end else if (head_advanced || visit_stalled_q || !visit_waiting) begin
      lost_count_q[visit_done_queue] <= '0;
    end else if (done_count != LOST_MAX) begin
      lost_count_q[visit_done_queue] <= done_count + 1'b1;
    end
  end

  // FORCED POST
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      force_pending_q <= 1'b0;
      force_queue_q <= '0;
      force_done <= 1'b0;
    end else begin
      if (force_valid) begin
        force_pending_q <= 1'b1;
        force_queue_q <= force_queue;
      end else if (visit_done && visit_forced) begin
        force_pending_q <= 1'b0;
      end
      force_done <= visit_done & visit_forced;
    end
  end

endmodule
