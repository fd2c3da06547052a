// Four-state reset of the top netlist, with the partition netlist inside it, from an unknown start.
module rcc_top_reset_tb;

  localparam real CORE_PERIOD_NS = 1.1111;
  localparam real PLANE_PERIOD_NS = 1.28;
  localparam int PLANES = 4;
  localparam int RESET_CYCLES = 16;             // minimum low time of either reset pin
  localparam int CORE_QUIET_CYCLES = 12;        // core reset fall to closed ports and a stopped cfg_clk_out
  localparam int CFG_RESTART_CYCLES = 12;       // core reset rise to a running cfg_clk_out
  localparam int PLANE_QUIET_CYCLES = 3;        // plane reset fall to a dead link, plane cycles
  localparam int RUN_CYCLES = 600;

  localparam int CORE_KNOWN_AFTER = 0;         // first release to known control outputs, core cycles
  localparam int PLANE_KNOWN_AFTER = 0;        // the same in plane cycles

  // PINS
  logic core_clk = 1'b0;
  logic [PLANES-1:0] plane_clk = '0;
  logic core_rst_n = 1'b0;
  logic [PLANES-1:0] plane_rst_n = '0;
  wire [PLANES-1:0] plane_credit;
  wire [PLANES-1:0] plane_link_up;
  wire cpl_valid;
  wire [79:0] cpl_data;
  wire evt_valid;
  wire [6:0] evt_queue;
  wire evt_cause;
  wire cfg_clk_out;
  wire s_axi_awready;
  wire s_axi_wready;
  wire s_axi_bvalid;
  wire [1:0] s_axi_bresp;
  wire s_axi_arready;
  wire s_axi_rvalid;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire [79:0] scan_out;

  always #(CORE_PERIOD_NS / 2) core_clk = ~core_clk;

  // The plane clocks are asynchronous, so each starts at its own phase.
  for (genvar plane = 0; plane < PLANES; plane++) begin : g_plane_clock
    initial begin
      #(0.37 + 0.23 * plane);
      forever #(PLANE_PERIOD_NS / 2) plane_clk[plane] = ~plane_clk[plane];
    end
  end

  // Data inputs are 0, and every valid and ready input is low throughout.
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
    .plane_valid0   (1'b0),
    .plane_valid1   (1'b0),
    .plane_valid2   (1'b0),
    .plane_valid3   (1'b0),
    .plane_data0    ('0),
    .plane_data1    ('0),
    .plane_data2    ('0),
    .plane_data3    ('0),
    .plane_credit0  (plane_credit[0]),
    .plane_credit1  (plane_credit[1]),
    .plane_credit2  (plane_credit[2]),
    .plane_credit3  (plane_credit[3]),
    .plane_link_up0 (plane_link_up[0]),
    .plane_link_up1 (plane_link_up[1]),
    .plane_link_up2 (plane_link_up[2]),
    .plane_link_up3 (plane_link_up[3]),
    .cpl_valid      (cpl_valid),
    .cpl_ready      (1'b0),
    .cpl_data       (cpl_data),
    .evt_valid      (evt_valid),
    .evt_ready      (1'b0),
    .evt_queue      (evt_queue),
    .evt_cause      (evt_cause),
    .cfg_clk_out    (cfg_clk_out),
    .s_axi_awvalid  (1'b0),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awaddr   ('0),
    .s_axi_wvalid   (1'b0),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    ('0),
    .s_axi_wstrb    ('0),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (1'b0),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_arvalid  (1'b0),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   ('0),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (1'b0),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  // CONTROL OUTPUTS
  logic core_released = 1'b0;
  logic core_enforce = 1'b0;
  logic [PLANES-1:0] plane_released = '0;
  logic [PLANES-1:0] plane_enforce = '0;
  int watch_errors [10 + 2 * PLANES];

  rcc_known_watch #(.LABEL("cpl_valid"))              u_cpl     (core_clk, cpl_valid, core_released, core_enforce, watch_errors[0]);
  rcc_known_watch #(.LABEL("evt_valid"))              u_evt     (core_clk, evt_valid, core_released, core_enforce, watch_errors[1]);
  rcc_known_watch #(.LABEL("evt_queue"), .WIDTH(7))   u_queue   (core_clk, evt_queue, core_released, core_enforce, watch_errors[2]);
  rcc_known_watch #(.LABEL("evt_cause"))              u_cause   (core_clk, evt_cause, core_released, core_enforce, watch_errors[3]);
  rcc_known_watch #(.LABEL("cfg_clk_out"))            u_cfg     (core_clk, cfg_clk_out, core_released, core_enforce, watch_errors[4]);
  rcc_known_watch #(.LABEL("s_axi_awready, wready"), .WIDTH(2))
    u_write_ready (core_clk, {s_axi_awready, s_axi_wready}, core_released, core_enforce, watch_errors[5]);
  rcc_known_watch #(.LABEL("s_axi_bvalid"))           u_bvalid  (core_clk, s_axi_bvalid, core_released, core_enforce, watch_errors[6]);
  rcc_known_watch #(.LABEL("s_axi_bresp"), .WIDTH(2)) u_bresp   (core_clk, s_axi_bresp, core_released, core_enforce, watch_errors[7]);
  rcc_known_watch #(.LABEL("s_axi_arready, rvalid"), .WIDTH(2))
    u_read_control (core_clk, {s_axi_arready, s_axi_rvalid}, core_released, core_enforce, watch_errors[8]);
  rcc_known_watch #(.LABEL("s_axi_rresp"), .WIDTH(2)) u_rresp   (core_clk, s_axi_rresp, core_released, core_enforce, watch_errors[9]);

  for (genvar plane = 0; plane < PLANES; plane++) begin : g_plane_watch
    rcc_known_watch #(.LABEL($sformatf("plane_credit%0d", plane))) u_credit (
      plane_clk[plane], plane_credit[plane], plane_released[plane], plane_enforce[plane], watch_errors[10 + 2 * plane]);
    rcc_known_watch #(.LABEL($sformatf("plane_link_up%0d", plane))) u_link (
      plane_clk[plane], plane_link_up[plane], plane_released[plane], plane_enforce[plane], watch_errors[11 + 2 * plane]);
  end

  // PROMISED VALUES
  // A core reset closes the ports, the AXI4-Lite ports included, drops the links and stops cfg_clk_out.
  // A plane reset drops its link and returns no credit. Between resets cfg_clk_out is high in the first half of
  // every second core cycle, so it is sampled a quarter cycle after each edge of core_clk.
  logic core_quiet = 1'b0;
  logic cfg_running = 1'b0;
  logic [PLANES-1:0] plane_quiet = '0;
  logic cfg_previous;
  int value_errors = 0;

  task automatic fail_value(string what);
    value_errors++;
    if (value_errors <= 10) begin
      $error("%s", what);
    end
  endtask

  always @(negedge core_clk) begin
    if (core_quiet && {cpl_valid, evt_valid} !== 2'b00) begin
      fail_value($sformatf("cpl_valid %b, evt_valid %b during a core reset", cpl_valid, evt_valid));
    end
    if (core_quiet && {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid} !== 5'b00000) begin
      fail_value($sformatf("AXI4-Lite ready or valid %b during a core reset",
                           {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid}));
    end
  end

  always @(posedge core_clk) begin
    #(CORE_PERIOD_NS / 4.0);
    if (core_quiet && cfg_clk_out !== 1'b0) begin
      fail_value($sformatf("cfg_clk_out %b during a core reset", cfg_clk_out));
    end
    if (cfg_running && (cfg_clk_out === cfg_previous || $isunknown(cfg_clk_out))) begin
      fail_value($sformatf("cfg_clk_out is %b after %b in the high half of core_clk, not every second cycle", cfg_clk_out,
                           cfg_previous));
    end
    cfg_previous = cfg_clk_out;
    #(CORE_PERIOD_NS / 2.0);
    if (cfg_running && cfg_clk_out !== 1'b0) begin
      fail_value($sformatf("cfg_clk_out is %b in the low half of core_clk", cfg_clk_out));
    end
  end

  for (genvar plane = 0; plane < PLANES; plane++) begin : g_plane_check
    always @(negedge plane_clk[plane]) begin
      if ((core_quiet || plane_quiet[plane]) && plane_link_up[plane] !== 1'b0) begin
        fail_value($sformatf("plane_link_up%0d is %b during a reset", plane, plane_link_up[plane]));
      end
      if (plane_quiet[plane] && plane_credit[plane] !== 1'b0) begin
        fail_value($sformatf("plane_credit%0d is %b during a plane reset", plane, plane_credit[plane]));
      end
    end
  end

  // SEQUENCE
  task automatic core_reset(bit first);
    if (!first) begin
      @(negedge core_clk);
      core_rst_n = 1'b0;
      cfg_running = 1'b0;
    end
    repeat (CORE_QUIET_CYCLES) @(negedge core_clk);
    core_quiet = 1'b1;
    repeat (RESET_CYCLES - CORE_QUIET_CYCLES) @(negedge core_clk);
    core_quiet = 1'b0;
    core_rst_n = 1'b1;
    core_released = 1'b1;
    fork
      begin
        repeat (CFG_RESTART_CYCLES) @(negedge core_clk);
        cfg_running = 1'b1;
      end
    join_none
  endtask

  task automatic plane_reset(int plane, bit first);
    if (!first) begin
      @(negedge plane_clk[plane]);
      plane_rst_n[plane] = 1'b0;
    end
    repeat (PLANE_QUIET_CYCLES) @(negedge plane_clk[plane]);
    plane_quiet[plane] = 1'b1;
    repeat (RESET_CYCLES - PLANE_QUIET_CYCLES) @(negedge plane_clk[plane]);
    plane_quiet[plane] = 1'b0;
    plane_rst_n[plane] = 1'b1;
    plane_released[plane] = 1'b1;
    repeat (PLANE_KNOWN_AFTER) @(negedge plane_clk[plane]);
    plane_enforce[plane] = 1'b1;
  endtask

  task automatic all_planes_reset(bit first);
    for (int plane = 0; plane < PLANES; plane++) begin
      fork
        automatic int index = plane;
        plane_reset(index, first);
      join_none
    end
    wait fork;
  endtask

  task automatic expect_links_up(string after);
    if (plane_link_up !== '1) begin
      fail_value($sformatf("links %b after the %s", plane_link_up, after));
    end
  endtask

  initial begin
    // Power-up: every reset from time 0, with everything inside unknown.
    fork
      begin
        core_reset(1'b1);
        repeat (CORE_KNOWN_AFTER) @(negedge core_clk);
        core_enforce = 1'b1;
      end
      all_planes_reset(1'b1);
    join
    repeat (RUN_CYCLES) @(negedge core_clk);
    expect_links_up("power-up reset");

    // A core reset alone, then every plane reset without the core.
    core_reset(1'b0);
    repeat (RUN_CYCLES) @(negedge core_clk);
    expect_links_up("core reset");
    all_planes_reset(1'b0);
    repeat (RUN_CYCLES) @(negedge core_clk);
    expect_links_up("plane resets");

    begin
      int total;
      total = value_errors;
      foreach (watch_errors[index]) begin
        total += watch_errors[index];
      end
      if (total == 0) begin
        $display("PASS reset rcc_top: control outputs known from %0d core cycles and %0d plane cycles after the release",
                 CORE_KNOWN_AFTER, PLANE_KNOWN_AFTER);
      end else begin
        $error("FAIL reset rcc_top: %0d unknown or wrong control values", total);
      end
    end
    $finish;
  end

endmodule
