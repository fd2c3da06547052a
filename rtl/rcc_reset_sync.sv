// Reset synchronizer: an asynchronous active-low pin becomes a synchronous active-low reset.
module rcc_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst_n_sync
);

  logic stage1_q;
  logic stage2_q;

  always_ff @(posedge clk) begin
    stage1_q <= rst_n_async;
    stage2_q <= stage1_q;
  end

  assign rst_n_sync = stage2_q;

endmodule
