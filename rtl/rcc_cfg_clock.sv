// Configuration clock: the core clock divided by two, the test clock mux and the forwarded copy.
module rcc_cfg_clock (
  input  logic core_clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic cfg_clk,
  output logic cfg_clk_out
);

  localparam int HOLD_CYCLES = 8;

  logic [HOLD_CYCLES-1:0] run_q;
  logic                   divider_q;

  // DIVIDER HOLD
  // The divider stops eight core cycles after the reset is seen and restarts eight cycles after it
  // ends. The configuration logic thus gets reset edges before its clock stops, and its reset
  // synchronizer still reads reset when the clock restarts. The chain takes its value from the
  // reset itself, so it needs no reset of its own.
  always_ff @(posedge core_clk) begin
    run_q <= {run_q[HOLD_CYCLES-2:0], rst_n};
  end

  // DIVIDER
  // Held at 0 while stopped, so the end of the reset sets the phase of cfg_clk.
  always_ff @(posedge core_clk) begin
    if (!run_q[HOLD_CYCLES-1]) begin
      divider_q <= 1'b0;
    end else begin
      divider_q <= ~divider_q;
    end
  end

  // TEST MUX
  rcc_clock_mux u_mux (
    .func_clk (divider_q),
    .test_clk (core_clk),
    .select   (test_mode),
    .clk_out  (cfg_clk)
  );

  // FORWARDED CLOCK
  assign cfg_clk_out = cfg_clk;

endmodule
