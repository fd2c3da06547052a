// Test clock mux: select high passes test_clk, low passes func_clk.
module rcc_clock_mux (
  input  logic func_clk,
  input  logic test_clk,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  INVx2_ASAP7_75t_R u_select_inv (
    .A (select),
    .Y (select_n)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (test_clk),
    .A2 (select),
    .B1 (func_clk),
    .B2 (select_n),
    .Y  (clk_out)
  );

endmodule
