// Uncontended latency from a partition's FIFO read port to the east pins.
`timescale 1ns/1ps
module rcc_latency_tb;

  localparam real CORE_PERIOD = 1.111111;
  localparam real PLANE_PERIOD = 1.28;

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic [3:0]  plane_clk = '0;
  logic [3:0]  plane_rst_n = '0;
  logic [3:0]  plane_valid = '0;
  logic [79:0] plane_data [4];
  wire  [3:0]  plane_credit;
  wire  [3:0]  plane_link_up;
  wire         cpl_valid;
  wire  [79:0] cpl_data;
  wire         evt_valid;
  wire  [6:0]  evt_queue;
  wire         evt_cause;
  wire         cfg_clk_out;
  wire  [79:0] scan_out;
  wire         awready;
  wire         wready;
  wire         bvalid;
  wire  [1:0]  bresp;
  wire         arready;
  wire         rvalid;
  wire  [31:0] rdata;
  wire  [1:0]  rresp;

  int limit = 16;
  int worst = 0;
  int core_cycle = 0;
  int read_cycle [4];
  int credits [4];

  rcc_top dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .plane_clk0     (plane_clk[0]),
    .plane_clk1     (plane_clk[1]),
    .plane_clk2     (plane_clk[2]),
    .plane_clk3     (plane_clk[3]),
    .plane_rst_n0   (plane_rst_n[0]),
    .plane_rst_n1   (plane_rst_n[1]),
    .plane_rst_n2   (plane_rst_n[2]),
    .plane_rst_n3   (plane_rst_n[3]),
    .plane_valid0   (plane_valid[0]),
    .plane_valid1   (plane_valid[1]),
    .plane_valid2   (plane_valid[2]),
    .plane_valid3   (plane_valid[3]),
    .plane_data0    (plane_data[0]),
    .plane_data1    (plane_data[1]),
    .plane_data2    (plane_data[2]),
    .plane_data3    (plane_data[3]),
    .plane_credit0  (plane_credit[0]),
    .plane_credit1  (plane_credit[1]),
    .plane_credit2  (plane_credit[2]),
    .plane_credit3  (plane_credit[3]),
    .plane_link_up0 (plane_link_up[0]),
    .plane_link_up1 (plane_link_up[1]),
    .plane_link_up2 (plane_link_up[2]),
    .plane_link_up3 (plane_link_up[3]),
    .cpl_valid      (cpl_valid),
    .cpl_ready      (1'b1),
    .cpl_data       (cpl_data),
    .evt_valid      (evt_valid),
    .evt_ready      (1'b1),
    .evt_queue      (evt_queue),
    .evt_cause      (evt_cause),
    .cfg_clk_out    (cfg_clk_out),
    .s_axi_awvalid  (1'b0),
    .s_axi_awready  (awready),
    .s_axi_awaddr   (12'h0),
    .s_axi_wvalid   (1'b0),
    .s_axi_wready   (wready),
    .s_axi_wdata    (32'h0),
    .s_axi_wstrb    (4'h0),
    .s_axi_bvalid   (bvalid),
    .s_axi_bready   (1'b1),
    .s_axi_bresp    (bresp),
    .s_axi_arvalid  (1'b0),
    .s_axi_arready  (arready),
    .s_axi_araddr   (12'h0),
    .s_axi_rvalid   (rvalid),
    .s_axi_rready   (1'b1),
    .s_axi_rdata    (rdata),
    .s_axi_rresp    (rresp),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  // CLOCKS
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  for (genvar plane = 0; plane < 4; plane++) begin : g_plane
    initial begin
      #(0.31 * plane);
      forever #(PLANE_PERIOD / 2) plane_clk[plane] = ~plane_clk[plane];
    end

    always @(posedge plane_clk[plane]) begin
      if (!plane_link_up[plane]) begin
        credits[plane] <= 0;
      end else begin
        credits[plane] <= credits[plane] + int'(plane_credit[plane]) - int'(plane_valid[plane]);
      end
    end
  end

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
  end

  // FIFO READ PORTS
  // The cycle in which the core side takes a record out of each plane FIFO.
  always @(posedge core_clk) begin
    if (dut.u_plane0.read_valid && dut.u_plane0.read_enable) read_cycle[0] <= core_cycle;
    if (dut.u_plane1.read_valid && dut.u_plane1.read_enable) read_cycle[1] <= core_cycle;
    if (dut.u_plane2.read_valid && dut.u_plane2.read_enable) read_cycle[2] <= core_cycle;
    if (dut.u_plane3.read_valid && dut.u_plane3.read_enable) read_cycle[3] <= core_cycle;
  end

  function automatic logic [79:0] record(input int queue, input int sequence_number, input logic [55:0] summary);
    logic [79:0] value;
    value = {7'(queue), 16'(sequence_number), summary, 1'b0};
    value[0] = ^value[79:1];
    return value;
  endfunction

  // One record to an idle queue at its head, then its posting timed at the east pins.
  task automatic measure(input int plane, input int queue);
    int posted;
    int waited;
    wait (credits[plane] > 0);
    @(posedge plane_clk[plane]);
    #0.05;
    plane_data[plane] = record(queue, 0, 56'h00C0FFEE000000 + 56'(queue));
    plane_valid[plane] = 1'b1;
    @(posedge plane_clk[plane]);
    #0.05;
    plane_valid[plane] = 1'b0;
    waited = 0;
    while (!cpl_valid) begin
      @(posedge core_clk);
      #0.05;
      waited++;
      if (waited > 200) begin
        $error("queue %0d through plane %0d never posted", queue, plane);
        $finish;
      end
    end
    posted = core_cycle;
    if (cpl_data[79:73] != 7'(queue) || cpl_data[72:57] != 16'd0 || cpl_data[0]) begin
      $error("queue %0d posted %h", queue, cpl_data);
      $finish;
    end
    $display("plane %0d queue %3d: %0d cycles from the FIFO read port to cpl_valid", plane, queue,
             posted - read_cycle[plane]);
    if (posted - read_cycle[plane] > worst) worst = posted - read_cycle[plane];
    repeat (40) @(posedge core_clk);
  endtask

  initial begin
    void'($value$plusargs("limit=%d", limit));
    repeat (20) @(posedge core_clk);
    core_rst_n = 1'b1;
    plane_rst_n = 4'b1111;
    wait (plane_link_up == 4'b1111);
    repeat (60) @(posedge core_clk);

    // One queue of every bank through every plane
    for (int plane = 0; plane < 4; plane++) begin
      for (int bank = 0; bank < 4; bank++) begin
        measure(plane, 4 * (8 * plane + bank) + bank);
      end
    end

    $display("latency %0d cycles, limit %0d", worst, limit);
    if (worst > limit) begin
      $error("latency %0d cycles is over the limit of %0d", worst, limit);
    end
    $finish;
  end

endmodule
