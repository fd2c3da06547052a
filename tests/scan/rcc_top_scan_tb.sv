// Scan shift of the top netlist with the partition netlist inside it, every chain at once.
module rcc_top_scan_tb;

  localparam real SHIFT_PERIOD_NS = 5.0;
  localparam int CHAINS = 80;

  logic clk = 1'b0;
  wire [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;
  wire done;

  always #(SHIFT_PERIOD_NS / 2) clk = ~clk;

  // Every clock pin gets the shift clock, and the configuration chains take it through the test clock mux.
  rcc_top dut (
    .core_clk      (clk),
    .core_rst_n    (1'b1),
    .plane_clk0    (clk),
    .plane_clk1    (clk),
    .plane_clk2    (clk),
    .plane_clk3    (clk),
    .plane_rst_n0  (1'b1),
    .plane_rst_n1  (1'b1),
    .plane_rst_n2  (1'b1),
    .plane_rst_n3  (1'b1),
    .plane_valid0  (1'b0),
    .plane_valid1  (1'b0),
    .plane_valid2  (1'b0),
    .plane_valid3  (1'b0),
    .plane_data0   ('0),
    .plane_data1   ('0),
    .plane_data2   ('0),
    .plane_data3   ('0),
    .plane_credit0 (),
    .plane_credit1 (),
    .plane_credit2 (),
    .plane_credit3 (),
    .plane_link_up0 (),
    .plane_link_up1 (),
    .plane_link_up2 (),
    .plane_link_up3 (),
    .cpl_valid     (),
    .cpl_ready     (1'b0),
    .cpl_data      (),
    .evt_valid     (),
    .evt_ready     (1'b0),
    .evt_queue     (),
    .evt_cause     (),
    .cfg_clk_out   (),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (),
    .s_axi_awaddr  ('0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (),
    .s_axi_wdata   ('0),
    .s_axi_wstrb   ('0),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b0),
    .s_axi_bresp   (),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_araddr  ('0),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b0),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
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
