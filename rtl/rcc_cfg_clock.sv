// Configuration clock: every second core clock pulse through a clock gate, and the forwarded copy.
module rcc_cfg_clock (
  input  logic core_clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic cfg_clk,
  output logic cfg_clk_out,
  output logic cfg_step             // the next core_clk edge is a cfg_clk edge, or cfg_clk is stopped
);

  localparam int HOLD_CYCLES = 8;

  logic [HOLD_CYCLES-1:0] run_q;
  logic                   enable_q;

  // CLOCK HOLD
  // The gate stops eight core cycles after the reset is seen and restarts eight cycles after it
  // ends. The chain takes its value from the reset itself, so it needs no reset of its own. At
  // power-up it may already read stopped, and cfg_clk then does not run before the restart.
  always_ff @(posedge core_clk) begin
    run_q <= {run_q[HOLD_CYCLES-2:0], rst_n};
  end

  // GATE ENABLE
  // Held at 0 while stopped, so the end of the reset sets the phase of cfg_clk.
  always_ff @(posedge core_clk) begin
    if (!run_q[HOLD_CYCLES-1]) begin
      enable_q <= 1'b0;
    end else begin
      enable_q <= ~enable_q;
    end
  end

  // CONFIGURATION STEPS
  // A core_clk register that loads only on these edges changes at least two core cycles before the next
  // cfg_clk edge, as a cfg_clk register does, and it still loads while the gate is held shut.
  assign cfg_step = enable_q | ~run_q[HOLD_CYCLES-1];

  // CLOCK GATE
  // Test mode opens the gate, so cfg_clk is core_clk in shift.
  rcc_clock_gate u_gate (
    .clk       (core_clk),
    .enable    (enable_q),
    .scan_en   (test_mode),
    .gated_clk (cfg_clk)
  );

  // FORWARDED CLOCK
  assign cfg_clk_out = cfg_clk;

endmodule
