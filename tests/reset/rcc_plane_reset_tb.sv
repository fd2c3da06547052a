// Four-state reset of the partition netlist from an unknown start.
module rcc_plane_reset_tb;

  localparam real CORE_PERIOD_NS = 1.1111;
  localparam real PLANE_PERIOD_NS = 1.28;
  localparam real PLANE_PHASE_NS = 0.37;
  localparam int RESET_CYCLES = 16;             // minimum low time of either reset pin
  localparam int CORE_QUIET_CYCLES = 12;        // core reset fall to a dead link
  localparam int PLANE_QUIET_CYCLES = 3;        // plane reset fall to a dead link, plane cycles
  localparam int RUN_CYCLES = 600;

  localparam int CORE_KNOWN_AFTER = 0;         // first release to known control outputs, core cycles
  localparam int PLANE_KNOWN_AFTER = 0;        // the same in plane cycles

  // PINS
  logic core_clk = 1'b0;
  logic plane_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic plane_rst_n = 1'b0;
  wire plane_credit;
  wire plane_link_up;
  wire ring_valid;
  wire [6:0] ring_queue;
  wire [15:0] ring_seq;
  wire [63:0] ring_code;
  wire upd_valid;
  wire [15:0] upd_base;
  wire [15:0] upd_bitmap;
  wire stat_received;
  wire stat_parity_drop;
  wire stat_link_up;
  wire [9:0] scan_out;

  always #(CORE_PERIOD_NS / 2) core_clk = ~core_clk;

  initial begin
    #(PLANE_PHASE_NS);
    forever #(PLANE_PERIOD_NS / 2) plane_clk = ~plane_clk;
  end

  // Data inputs are 0 and valid and ready are low throughout.
  rcc_plane dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .plane_clk        (plane_clk),
    .plane_rst_n      (plane_rst_n),
    .plane_valid      (1'b0),
    .plane_data       ('0),
    .plane_credit     (plane_credit),
    .plane_link_up    (plane_link_up),
    .ring_valid       (ring_valid),
    .ring_queue       (ring_queue),
    .ring_seq         (ring_seq),
    .ring_code        (ring_code),
    .upd_valid        (upd_valid),
    .upd_base         (upd_base),
    .upd_bitmap       (upd_bitmap),
    .ring_ready       (1'b0),
    .stat_received    (stat_received),
    .stat_parity_drop (stat_parity_drop),
    .stat_link_up     (stat_link_up),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          ('0),
    .scan_out         (scan_out)
  );

  // CONTROL OUTPUTS
  logic core_released = 1'b0;
  logic plane_released = 1'b0;
  logic core_enforce = 1'b0;
  logic plane_enforce = 1'b0;
  int watch_errors [7];

  rcc_known_watch #(.LABEL("plane_credit"))     u_credit   (plane_clk, plane_credit, plane_released, plane_enforce, watch_errors[0]);
  rcc_known_watch #(.LABEL("plane_link_up"))    u_link     (plane_clk, plane_link_up, plane_released, plane_enforce, watch_errors[1]);
  rcc_known_watch #(.LABEL("ring_valid"))       u_ring     (core_clk, ring_valid, core_released, core_enforce, watch_errors[2]);
  rcc_known_watch #(.LABEL("upd_valid"))        u_update   (core_clk, upd_valid, core_released, core_enforce, watch_errors[3]);
  rcc_known_watch #(.LABEL("stat_received"))    u_received (core_clk, stat_received, core_released, core_enforce, watch_errors[4]);
  rcc_known_watch #(.LABEL("stat_parity_drop")) u_parity   (core_clk, stat_parity_drop, core_released, core_enforce, watch_errors[5]);
  rcc_known_watch #(.LABEL("stat_link_up"))     u_state    (core_clk, stat_link_up, core_released, core_enforce, watch_errors[6]);

  // PROMISED VALUES
  // The link is down during either reset, no credit returns during a plane reset, and the ring
  // and update fields are 0 after a core reset until the first item.
  logic core_quiet = 1'b0;
  logic plane_quiet = 1'b0;
  logic fields_zero = 1'b0;
  int value_errors = 0;

  task automatic fail_value(string what);
    value_errors++;
    if (value_errors <= 10) begin
      $error("%s", what);
    end
  endtask

  always @(negedge plane_clk) begin
    if ((core_quiet || plane_quiet) && plane_link_up !== 1'b0) begin
      fail_value($sformatf("plane_link_up is %b during a reset", plane_link_up));
    end
    if (plane_quiet && plane_credit !== 1'b0) begin
      fail_value($sformatf("plane_credit is %b during a plane reset", plane_credit));
    end
  end

  always @(negedge core_clk) begin
    if (ring_valid === 1'b1) begin
      fields_zero <= 1'b0;
    end else if (fields_zero && {ring_queue, ring_seq, ring_code, upd_base, upd_bitmap} !== '0) begin
      fail_value("ring or update fields are not 0 after the core reset");
    end
  end

  // SEQUENCE
  task automatic core_reset();
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (CORE_QUIET_CYCLES) @(negedge core_clk);
    core_quiet = 1'b1;
    repeat (RESET_CYCLES - CORE_QUIET_CYCLES) @(negedge core_clk);
    core_quiet = 1'b0;
    core_rst_n = 1'b1;
  endtask

  task automatic plane_reset();
    @(negedge plane_clk);
    plane_rst_n = 1'b0;
    repeat (PLANE_QUIET_CYCLES) @(negedge plane_clk);
    plane_quiet = 1'b1;
    repeat (RESET_CYCLES - PLANE_QUIET_CYCLES) @(negedge plane_clk);
    plane_quiet = 1'b0;
    plane_rst_n = 1'b1;
  endtask

  initial begin
    // Power-up: both resets from time 0, with everything inside unknown.
    fork
      begin
        repeat (CORE_QUIET_CYCLES) @(negedge core_clk);
        core_quiet = 1'b1;
        repeat (RESET_CYCLES - CORE_QUIET_CYCLES) @(negedge core_clk);
        core_quiet = 1'b0;
        core_rst_n = 1'b1;
        core_released = 1'b1;
        fields_zero = 1'b1;
        repeat (CORE_KNOWN_AFTER) @(negedge core_clk);
        core_enforce = 1'b1;
      end
      begin
        repeat (PLANE_QUIET_CYCLES) @(negedge plane_clk);
        plane_quiet = 1'b1;
        repeat (RESET_CYCLES - PLANE_QUIET_CYCLES) @(negedge plane_clk);
        plane_quiet = 1'b0;
        plane_rst_n = 1'b1;
        plane_released = 1'b1;
        repeat (PLANE_KNOWN_AFTER) @(negedge plane_clk);
        plane_enforce = 1'b1;
      end
    join
    repeat (RUN_CYCLES) @(negedge core_clk);
    if (plane_link_up !== 1'b1) begin
      fail_value("the link did not come up after the power-up reset");
    end

    // A core reset alone, then a plane reset alone.
    core_reset();
    fields_zero = 1'b1;
    repeat (RUN_CYCLES) @(negedge core_clk);
    if (plane_link_up !== 1'b1) begin
      fail_value("the link did not come up after the core reset");
    end
    plane_reset();
    repeat (RUN_CYCLES) @(negedge core_clk);
    if (plane_link_up !== 1'b1) begin
      fail_value("the link did not come up after the plane reset");
    end

    begin
      int total;
      total = value_errors;
      foreach (watch_errors[index]) begin
        total += watch_errors[index];
      end
      if (total == 0) begin
        $display("PASS reset rcc_plane: control outputs known from %0d core and %0d plane cycles after the release",
                 CORE_KNOWN_AFTER, PLANE_KNOWN_AFTER);
      end else begin
        $error("FAIL reset rcc_plane: %0d unknown or wrong control values", total);
      end
    end
    $finish;
  end

endmodule
