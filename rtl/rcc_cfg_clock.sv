// Configuration clock: the core clock divided by two, the test clock mux and the forwarded copy.
module rcc_cfg_clock (
  input  logic core_clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic cfg_clk,
  output logic cfg_clk_out
);

  logic divider_q;

  // DIVIDER
  // Held at 0 through the core reset, so the release of the reset sets the phase of cfg_clk.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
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
