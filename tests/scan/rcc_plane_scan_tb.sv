// Scan shift of the partition netlist on both of its clocks.
module rcc_plane_scan_tb;

  localparam real SHIFT_PERIOD_NS = 5.0;
  localparam int CHAINS = 10;

  logic clk = 1'b0;
  wire [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;
  wire done;

  always #(SHIFT_PERIOD_NS / 2) clk = ~clk;

  // Functional inputs are held at defined values, since in shift every flop takes its scan input.
  rcc_plane dut (
    .core_clk    (clk),
    .core_rst_n  (1'b1),
    .plane_clk   (clk),
    .plane_rst_n (1'b1),
    .plane_valid (1'b0),
    .plane_data  ('0),
    .ring_ready  (1'b0),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .plane_credit (),
    .plane_link_up (),
    .ring_valid  (),
    .ring_queue  (),
    .ring_seq    (),
    .ring_code   (),
    .upd_valid   (),
    .upd_base    (),
    .upd_bitmap  (),
    .stat_received (),
    .stat_parity_drop (),
    .stat_link_up ()
  );

  rcc_scan_flush #(.CHAINS(CHAINS)) u_flush (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out),
    .done     (done)
  );

  initial begin
    wait (done);
    $finish;
  end

endmodule
