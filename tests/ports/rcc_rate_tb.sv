`timescale 1ns/1ps
module rcc_rate_tb;

  localparam int TICK_CYCLES = 512;
  localparam int HEAD_LATENCY = 23;          // head latency of the interface note, in core cycles
  localparam int LOST_LATE_CYCLES = 64;      // crossing, visit window and posting after the last visit
  localparam int BANK_RATE_WARMUP = 4000;
  localparam int BANK_RATE_CYCLES = 20000;
  localparam real BANK_RATE_LIMIT = 0.995;   // completions a cycle
  localparam logic [11:0] ADDR_HOL_LIMIT = 12'h010;
  localparam logic [11:0] ADDR_STAT_LOST = 12'h120;

  // PINS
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

  logic        awvalid = 1'b0;
  wire         awready;
  logic [11:0] awaddr = '0;
  logic        wvalid = 1'b0;
  wire         wready;
  logic [31:0] wdata = '0;
  wire         bvalid;
  logic        bready = 1'b0;
  wire  [1:0]  bresp;
  logic        arvalid = 1'b0;
  wire         arready;
  logic [11:0] araddr = '0;
  wire         rvalid;
  logic        rready = 1'b0;
  wire  [31:0] rdata;
  wire  [1:0]  rresp;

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
    .s_axi_awvalid  (awvalid),
    .s_axi_awready  (awready),
    .s_axi_awaddr   (awaddr),
    .s_axi_wvalid   (wvalid),
    .s_axi_wready   (wready),
    .s_axi_wdata    (wdata),
    .s_axi_wstrb    (4'hF),
    .s_axi_bvalid   (bvalid),
    .s_axi_bready   (bready),
    .s_axi_bresp    (bresp),
    .s_axi_arvalid  (arvalid),
    .s_axi_arready  (arready),
    .s_axi_araddr   (araddr),
    .s_axi_rvalid   (rvalid),
    .s_axi_rready   (rready),
    .s_axi_rdata    (rdata),
    .s_axi_rresp    (rresp),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  // CLOCKS
  // The core halves are 555 and 556 ps, because a half of 1111 ps rounds to 556 ps at the bench's
  // 1 ps precision. The planes run between 1270 and 1290 ps, each with its own phase, except in the
  // cases of the nominal 1280 ps, which the run sets at time 0.
  real plane_period [4] = '{1.270, 1.277, 1.283, 1.290};
  real plane_phase [4] = '{0.11, 0.34, 0.57, 0.80};
  bit  clocks_set = 1'b0;

  always begin
    #0.555 core_clk = 1'b1;
    #0.556 core_clk = 1'b0;
  end

  for (genvar plane = 0; plane < 4; plane++) begin : g_plane_clock
    initial begin
      wait (clocks_set);
      #(plane_phase[plane]);
      forever #(plane_period[plane] / 2) plane_clk[plane] = ~plane_clk[plane];
    end
  end

  // CORE CYCLES
  longint cycle = 0;

  always @(posedge core_clk) cycle <= cycle + 1;

  // PLANE CREDITS
  int credits [4] = '{0, 0, 0, 0};

  for (genvar plane = 0; plane < 4; plane++) begin : g_credit
    always @(posedge plane_clk[plane]) begin
      if (!plane_link_up[plane]) begin
        credits[plane] <= 0;
      end else begin
        credits[plane] <= credits[plane] + int'(plane_credit[plane]) - int'(plane_valid[plane]);
      end
    end
  end

  // RECORDS
  function automatic logic [79:0] record(input int queue, input int sequence_number);
    logic [79:0] value;
    value = {7'(queue), 16'(sequence_number), 56'h5A_0000_0000_0000 | 56'(queue << 16) | 56'(sequence_number), 1'b0};
    value[0] = ^value[79:1];
    return value;
  endfunction

  // PLANE DRIVERS
  // Each plane sends the records queued for it, each one a given number of plane cycles after the
  // last. The pins change with nonblocking assignments on the plane edge, and the core cycle of the
  // first core edge after the edge that samples a record is kept for it, the start of the note's
  // head latency. A case that overloads a bank sets hold_back, and a plane then waits while it has
  // no credit or while its next record would be 16 or more ahead of its queue's last posted
  // sequence, as the interface rule asks of the NIC. Elsewhere a record without a credit fails.
  logic [79:0] pending [4][$];
  int          pending_gap [4][$];
  longint      sample_cycle [bit [22:0]];
  int          expected_seq [128];
  bit          hold_back = 1'b0;
  longint      credit_waits = 0;
  longint      window_waits = 0;

  for (genvar plane = 0; plane < 4; plane++) begin : g_driver
    int wait_count = 0;

    always @(posedge plane_clk[plane]) begin
      if (plane_valid[plane]) begin
        automatic bit [22:0] key = plane_data[plane][79:57];
        fork
          begin
            @(posedge core_clk);
            sample_cycle[key] = cycle;
          end
        join_none
      end
      if (wait_count > 0) begin
        wait_count <= wait_count - 1;
        plane_valid[plane] <= 1'b0;
      end else if (hold_back && pending[plane].size() > 0
                   && credits[plane] - int'(plane_valid[plane]) <= 0) begin
        credit_waits++;
        plane_valid[plane] <= 1'b0;
      end else if (hold_back && pending[plane].size() > 0
                   && 16'(pending[plane][0][72:57] - expected_seq[pending[plane][0][79:73]]) >= 16) begin
        window_waits++;
        plane_valid[plane] <= 1'b0;
      end else if (pending[plane].size() > 0) begin
        if (credits[plane] - int'(plane_valid[plane]) <= 0)
          $fatal(1, "plane %0d has no credit for its next record", plane);
        plane_data[plane] <= pending[plane].pop_front();
        plane_valid[plane] <= 1'b1;
        wait_count <= pending_gap[plane].pop_front() - 1;
      end else begin
        plane_valid[plane] <= 1'b0;
      end
    end
  end

  // Queues a record on a plane, gap plane cycles after that plane's previous record.
  task automatic queue_record(input int plane, input int queue, input int sequence_number, input int gap = 1);
    pending[plane].push_back(record(queue, sequence_number));
    pending_gap[plane].push_back(gap);
  endtask

  function automatic longint sampled(input int queue, input int sequence_number);
    bit [22:0] key;
    key = {7'(queue), 16'(sequence_number)};
    if (!sample_cycle.exists(key))
      $fatal(1, "queue %0d record %0d was never sampled", queue, sequence_number);
    return sample_cycle[key];
  endfunction

  // COMPLETION MONITOR
  // Every handshake is checked against the queue's expected sequence and kept with its cycle.
  int        lost_queue = -1;
  int        lost_seq = -1;
  longint    lost_cycle = -1;
  longint    posted_cycle [$];

  always @(posedge core_clk) begin
    if (core_rst_n && cpl_valid) begin
      automatic int queue = int'(cpl_data[79:73]);
      automatic int sequence_number = int'(cpl_data[72:57]);
      automatic logic [79:0] sent = record(queue, sequence_number);
      if (sequence_number != expected_seq[queue])
        $fatal(1, "queue %0d posted sequence %0d, expected %0d", queue, sequence_number, expected_seq[queue]);
      if (queue == lost_queue && sequence_number == lost_seq) begin
        if (!cpl_data[0] || cpl_data[56:1] != '0)
          $fatal(1, "queue %0d sequence %0d posted as %h, expected the lost form", queue, sequence_number, cpl_data);
        lost_cycle = cycle;
      end else if (cpl_data[56:0] != {sent[56:1], 1'b0}) begin
        $fatal(1, "queue %0d sequence %0d posted as %h, sent %h", queue, sequence_number, cpl_data, sent);
      end
      expected_seq[queue] = (sequence_number + 1) % 65536;
      posted_cycle.push_back(cycle);
    end
  end

  task automatic wait_posted(input int count, input int limit_cycles);
    longint start;
    start = cycle;
    while (posted_cycle.size() < count) begin
      @(posedge core_clk);
      if (cycle - start > limit_cycles)
        $fatal(1, "%0d completions posted of %0d after %0d cycles", posted_cycle.size(), count, limit_cycles);
    end
  endtask

  // AXI4-LITE MASTER
  // The pins change just after a cfg_clk_out edge, and the handshakes are judged at the edge.
  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    int waited;
    @(posedge cfg_clk_out);
    #0.05;
    awvalid = 1'b1;
    awaddr = address;
    wvalid = 1'b1;
    wdata = data;
    bready = 1'b1;
    waited = 0;
    while (awvalid || wvalid || bready) begin
      @(posedge cfg_clk_out);
      if (awvalid && awready) begin
        #0.05 awvalid = 1'b0;
      end
      if (wvalid && wready) begin
        #0.05 wvalid = 1'b0;
      end
      if (bvalid && bready) begin
        if (bresp != 2'b00)
          $fatal(1, "write of 0x%08h to 0x%03h gave response %b", data, address, bresp);
        #0.05 bready = 1'b0;
      end
      waited++;
      if (waited > 200)
        $fatal(1, "write to 0x%03h got no response", address);
    end
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    int waited;
    @(posedge cfg_clk_out);
    #0.05;
    arvalid = 1'b1;
    araddr = address;
    rready = 1'b1;
    waited = 0;
    while (arvalid || rready) begin
      @(posedge cfg_clk_out);
      if (arvalid && arready) begin
        #0.05 arvalid = 1'b0;
      end
      if (rvalid && rready) begin
        if (rresp != 2'b00)
          $fatal(1, "read of 0x%03h gave response %b", address, rresp);
        data = rdata;
        #0.05 rready = 1'b0;
      end
      waited++;
      if (waited > 200)
        $fatal(1, "read of 0x%03h got no response", address);
    end
  endtask

  // CHECKS
  // The completions from index first on leave on consecutive cycles.
  task automatic check_back_to_back(input int first, input int count);
    string gaps;
    int worst;
    gaps = "";
    worst = 1;
    for (int index = first + 1; index < first + count; index++) begin
      automatic int gap = int'(posted_cycle[index] - posted_cycle[index - 1]);
      gaps = {gaps, $sformatf(" %0d", gap)};
      if (gap > worst)
        worst = gap;
    end
    $display("gaps between completions:%s", gaps);
    if (worst != 1)
      $fatal(1, "a run of %0d completions took %0d cycles, with gaps up to %0d", count,
             posted_cycle[first + count - 1] - posted_cycle[first] + 1, worst);
    $display("PASS %0d completions on %0d consecutive cycles", count, count);
  endtask

  task automatic check_span(input string what, input longint first_sample, input int limit);
    longint span;
    span = posted_cycle[posted_cycle.size() - 1] - first_sample;
    $display("%s: last posted %0d cycles after the first sample, limit %0d", what, span, limit);
    if (span > limit)
      $fatal(1, "%s: the last completion came %0d cycles after the first sample, over the limit of %0d",
             what, span, limit);
    $display("PASS %s", what);
  endtask

  // CASES
  int seed = 1;

  // A run of one bank: records 1 to count-1 of queue 21 wait for record 0, which releases them all.
  task automatic test_bank_run(input int count);
    for (int index = 1; index < count; index++) begin
      queue_record(index % 4, 21, index);
      @(posedge plane_clk[index % 4]);
    end
    repeat (150) @(posedge core_clk);
    if (posted_cycle.size() != 0)
      $fatal(1, "queue 21 posted before its head arrived");
    queue_record(0, 21, 0);
    wait_posted(count, 200);
    check_back_to_back(0, count);
  endtask

  // Sixteen records of queue 42 from plane 0 at one a plane cycle.
  task automatic test_plane_run();
    for (int index = 0; index < 16; index++)
      queue_record(0, 42, index);
    wait_posted(16, 200);
    check_span("one plane, sixteen records of one queue", sampled(42, 0), 16 + 3 + HEAD_LATENCY);
  endtask

  // Twenty-four records of queue 42 from plane 0 at one a plane cycle, with two records of other
  // queues of bank 2 from plane 1 amid them, which meet plane 0's updates at the bank.
  task automatic test_plane_mixed();
    for (int index = 0; index < 24; index++)
      queue_record(0, 42, index);
    repeat (8) @(posedge plane_clk[1]);
    queue_record(1, 46, 0);
    queue_record(1, 50, 0, 3);
    wait_posted(26, 200);
    check_span("one plane with two records of another plane beside it", sampled(42, 0), 24 + 2 + 3 + HEAD_LATENCY);
  endtask

  // The same sixteen records sent by the four planes in turn.
  task automatic test_planes_turn();
    for (int index = 0; index < 16; index++) begin
      queue_record(index % 4, 42, index);
      @(posedge plane_clk[index % 4]);
    end
    wait_posted(16, 200);
    check_span("four planes in turn, sixteen records of one queue", sampled(42, 0), 16 + 3 + HEAD_LATENCY);
  endtask

  // Each plane sends eight records at one a plane cycle, each to its own queue of bank 2, so no two
  // records share an update. The bank stores one ring write a cycle, so the thirty-two are taken in
  // about thirty-two cycles.
  task automatic test_bank_fill();
    longint start;
    for (int index = 0; index < 8; index++)
      for (int plane = 0; plane < 4; plane++)
        queue_record(plane, 2 + 4 * (8 * plane + index), 0);
    wait_posted(32, 400);
    start = sampled(2, 0);
    for (int plane = 1; plane < 4; plane++)
      if (sampled(2 + 32 * plane, 0) < start)
        start = sampled(2 + 32 * plane, 0);
    check_span("four planes into one bank, thirty-two queues", start, 32 + 3 + HEAD_LATENCY);
  endtask

  // Plane 0 streams one queue of bank 2 at one record every spacing plane cycles for up to three
  // ticks, while plane 1 sends a record to another queue of bank 2 every twenty plane cycles. The
  // bank is not full, so no record may wait at the top, and queue 39 of bank 3, whose message 0
  // never comes, must be declared lost within two ticks.
  task automatic test_lost_stream(input int spacing);
    longint successor;
    int     sent;
    int     other;
    bit     lost_sent;
    reg_write(ADDR_HOL_LIMIT, 32'd1);
    lost_sent = 0;
    repeat (16) @(posedge core_clk);
    lost_queue = 39;
    lost_seq = 0;
    sent = 0;
    other = 0;
    successor = -1;
    for (int index = 0; lost_cycle < 0 && index < 4 * TICK_CYCLES / spacing; index++) begin
      if (!lost_sent && index >= TICK_CYCLES / spacing) begin
        queue_record(2, 39, 1);
        lost_sent = 1;
        sent++;
      end
      if (pending[0].size() < 2) begin
        queue_record(0, 42, index % 65536, spacing);
        sent++;
      end else begin
        index--;
      end
      if (index % (20 / spacing) == 10 / spacing && pending[1].size() == 0) begin
        queue_record(1, 46 + 4 * (other % 8), other / 8);
        other++;
        sent++;
      end
      @(posedge plane_clk[0]);
      if (successor < 0 && sample_cycle.exists({7'd39, 16'd1}))
        successor = sampled(39, 1);
    end
    if (lost_cycle < 0)
      $fatal(1, "queue 39 sequence 0 was not declared lost while bank 2 streamed");
    $display("queue 39 sequence 0 declared lost %0d cycles after sequence 1 was sampled", lost_cycle - successor);
    if (lost_cycle - successor > 2 * TICK_CYCLES + LOST_LATE_CYCLES)
      $fatal(1, "queue 39 sequence 0 was declared lost %0d cycles after its successor, limit %0d",
             lost_cycle - successor, 2 * TICK_CYCLES + LOST_LATE_CYCLES);
    wait_posted(sent + 1, 400);
    $display("PASS lost completion declared beside a streaming plane, %0d completions", sent + 1);
  endtask

  // Plane 0 alone, one record every spacing plane cycles to in-order messages of random queues.
  // Queue 39 gets message 1 without message 0, which the timeout must declare lost.
  task automatic test_lost_light(input int spacing, input int ticks);
    logic [31:0] stat_lost;
    int          next_seq [128];
    longint      successor;
    int          sent;
    void'($urandom(seed));
    reg_write(ADDR_HOL_LIMIT, 32'd1);
    repeat (16) @(posedge core_clk);
    lost_queue = 39;
    lost_seq = 0;
    for (int queue = 0; queue < 128; queue++)
      next_seq[queue] = 0;
    next_seq[39] = 1;
    sent = 0;
    successor = -1;
    while (lost_cycle < 0 && (successor < 0 || cycle - successor < ticks * TICK_CYCLES)) begin
      automatic int queue = $urandom_range(0, 126);
      if (queue >= 39)
        queue++;
      if (sent == 40)
        queue = 39;
      if (pending[0].size() < 2) begin
        queue_record(0, queue, next_seq[queue], spacing);
        next_seq[queue]++;
        sent++;
      end
      @(posedge plane_clk[0]);
      if (successor < 0 && sent > 41 && sample_cycle.exists({7'd39, 16'd1}))
        successor = sampled(39, 1);
    end
    if (lost_cycle < 0)
      $fatal(1, "queue 39 sequence 0 was not declared lost within %0d ticks of its successor", ticks);
    $display("queue 39 sequence 0 declared lost %0d cycles after sequence 1 was sampled", lost_cycle - successor);
    if (lost_cycle - successor > 2 * TICK_CYCLES + LOST_LATE_CYCLES)
      $fatal(1, "queue 39 sequence 0 was declared lost %0d cycles after its successor, limit %0d",
             lost_cycle - successor, 2 * TICK_CYCLES + LOST_LATE_CYCLES);
    wait_posted(sent + 1, 400);
    reg_read(ADDR_STAT_LOST, stat_lost);
    if (stat_lost != 32'd1)
      $fatal(1, "STAT_LOST reads %0d, expected 1", stat_lost);
    $display("PASS lost completion declared at light load, %0d completions", sent + 1);
  endtask

  // Every plane sends one record every three plane cycles to the 32 queues of bank 2, 0.289 records
  // a core cycle each and 1.16 in all, and the completions posted over BANK_RATE_CYCLES after
  // BANK_RATE_WARMUP are counted. The monitor checks each of them, and every record sent must be
  // posted once.
  task automatic test_bank_rate();
    int     sent;
    int     posted;
    longint start;
    real    rate;
    hold_back = 1'b1;
    sent = 0;
    start = cycle;
    while (cycle - start < BANK_RATE_WARMUP + BANK_RATE_CYCLES) begin
      // Queues in turn, each record to the next plane with room, so a queue's messages use every plane
      for (int plane = 0; plane < 4; plane++) begin
        if (pending[plane].size() == 0) begin
          queue_record(plane, 2 + 4 * (sent % 32), sent / 32, 3);
          sent++;
        end
      end
      @(posedge core_clk);
    end

    posted = 0;
    foreach (posted_cycle[index])
      if (posted_cycle[index] >= start + BANK_RATE_WARMUP
          && posted_cycle[index] < start + BANK_RATE_WARMUP + BANK_RATE_CYCLES)
        posted++;
    rate = real'(posted) / BANK_RATE_CYCLES;
    $display("bank 2 from four planes: %0d completions in %0d cycles, %.4f a cycle, limit %.3f",
             posted, BANK_RATE_CYCLES, rate, BANK_RATE_LIMIT);
    $display("plane cycles waiting for a credit %0d, for the queue window %0d", credit_waits, window_waits);

    // Drain
    wait (pending[0].size() == 0 && pending[1].size() == 0 && pending[2].size() == 0 && pending[3].size() == 0);
    wait_posted(sent, 1000);
    repeat (100) @(posedge core_clk);
    if (posted_cycle.size() != sent)
      $fatal(1, "%0d completions posted for %0d records sent", posted_cycle.size(), sent);

    if (rate < BANK_RATE_LIMIT)
      $fatal(1, "bank 2 from four planes posted %.4f completions a cycle, under the limit of %.3f",
             rate, BANK_RATE_LIMIT);
    $display("PASS four planes into one bank at %.4f completions a cycle, %0d records", rate, sent);
  endtask

  // RUN
  string test_name;

  initial begin
    for (int queue = 0; queue < 128; queue++)
      expected_seq[queue] = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "bank_run";
    void'($value$plusargs("seed=%d", seed));

    // Nominal clocks, and in the bank rate case a phase for each plane from the seed
    if (test_name inside {"plane_run", "lost_light", "bank_rate"})
      plane_period = '{1.280, 1.280, 1.280, 1.280};
    if (test_name == "bank_rate") begin
      void'($urandom(seed));
      for (int plane = 0; plane < 4; plane++)
        plane_phase[plane] = $urandom_range(0, 1279) / 1000.0;
    end
    clocks_set = 1'b1;

    repeat (20) @(posedge core_clk);
    core_rst_n = 1'b1;
    plane_rst_n = 4'b1111;
    wait (plane_link_up == 4'b1111);
    wait (credits[0] > 8 && credits[1] > 8 && credits[2] > 8 && credits[3] > 8);
    repeat (40) @(posedge core_clk);

    case (test_name)
      "bank_run":     test_bank_run(8);
      "bank_run16":   test_bank_run(16);
      "plane_run":    test_plane_run();
      "planes_turn":  test_planes_turn();
      "plane_mixed":  test_plane_mixed();
      "bank_fill":    test_bank_fill();
      "lost_light":   test_lost_light(3, 8);
      "lost_sparse":  test_lost_light(4, 8);
      "lost_stream":  test_lost_stream(2);
      "bank_rate":    test_bank_rate();
      default:        $fatal(1, "unknown test %s", test_name);
    endcase
    $display("test %s passed", test_name);
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    #200000;
    $fatal(1, "test %s ran out of time", test_name);
  end

endmodule
