`timescale 1ns/1ps

module rcc_lost_tb;

  localparam int QUEUES = 128;
  localparam int TICK_CYCLES = 512;
  localparam int FIFO_DEPTH = 24;
  localparam int RESET_CYCLES = 40;
  localparam int AXI_TIMEOUT_EDGES = 400;
  localparam int CONFIG_SETTLE_CYCLES = 16;
  localparam int LATE_TICKS = 12;
  localparam int EARLY_CYCLES = 120;        // a later sequence reaches the bank this long before the visit
  localparam int LATE_CYCLES = 20;          // the head reaches it this long after the visit
  localparam int AFTER_VISIT_CYCLES = 40;
  localparam int VISIT_SLACK_CYCLES = 48;   // window position, crossing and the path to the port
  localparam int RECEIVED_RACE_CYCLES = 64;
  localparam int NEAR_LOW = -24;            // offsets of the head's record from the visit, in cycles
  localparam int NEAR_HIGH = 8;

  localparam bit [11:0] ADDR_STATUS = 12'h004;
  localparam bit [11:0] ADDR_HOL_LIMIT = 12'h010;
  localparam bit [11:0] ADDR_STAT_POSTED = 12'h100;
  localparam bit [11:0] ADDR_STAT_REFUSED = 12'h114;
  localparam bit [11:0] ADDR_STAT_LOST = 12'h120;

  // PINS
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic [3:0] plane_clk = 4'b0;
  logic [3:0] plane_rst_n = 4'b0;
  logic [3:0] plane_valid = 4'b0;
  logic [79:0] plane_data [4];
  wire [3:0] plane_credit;
  wire [3:0] plane_link_up;

  wire cpl_valid;
  logic cpl_ready = 1'b1;
  wire [79:0] cpl_data;
  wire evt_valid;
  logic evt_ready = 1'b1;
  wire [6:0] evt_queue;
  wire evt_cause;

  wire cfg_clk_out;
  logic s_axi_awvalid = 1'b0;
  wire s_axi_awready;
  logic [11:0] s_axi_awaddr = 12'h0;
  logic s_axi_wvalid = 1'b0;
  wire s_axi_wready;
  logic [31:0] s_axi_wdata = 32'h0;
  logic [3:0] s_axi_wstrb = 4'h0;
  wire s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  wire [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  wire s_axi_arready;
  logic [11:0] s_axi_araddr = 12'h0;
  wire s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;

  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [79:0] scan_in = 80'h0;
  wire [79:0] scan_out;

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
    .cpl_ready      (cpl_ready),
    .cpl_data       (cpl_data),
    .evt_valid      (evt_valid),
    .evt_ready      (evt_ready),
    .evt_queue      (evt_queue),
    .evt_cause      (evt_cause),
    .cfg_clk_out    (cfg_clk_out),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // BENCH STATE
  string test_name = "late";
  int unsigned seed = 1;
  int hol_limit = 3;
  int hol_limit_setting = 3;
  real core_half_ns = 0.5555555;
  real plane_half_ns [4] = '{0.635, 0.638, 0.642, 0.645};
  real plane_phase_ns [4];
  longint cycle = 0;
  longint unsigned random_state = 64'h0;

  // HELPERS
  function automatic void fail(string message);
    $display("BENCH FAIL %s (test %s, seed %0d, cycle %0d)", message, test_name, seed, cycle);
    $fatal(1, "%s", message);
  endfunction

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit [55:0] random_summary();
    bit [55:0] value;
    value = {random32(), random32()};
    return value == 0 ? 56'h1 : value;
  endfunction

  function automatic bit [79:0] make_record(int queue, bit [15:0] sequence_number, bit [55:0] summary);
    bit [79:0] record;
    record = {queue[6:0], sequence_number, summary, 1'b0};
    record[0] = ^record[79:1];
    return record;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_until(longint target);
    while (cycle < target)
      @(posedge core_clk);
  endtask

  // CLOCKS
  task automatic run_core_clock();
    longint edge_number;
    edge_number = 0;
    forever begin
      edge_number++;
      #(edge_number * core_half_ns - $realtime);
      core_clk = ~core_clk;
    end
  endtask

  task automatic run_plane_clock(int plane);
    #(plane_phase_ns[plane]);
    forever begin
      plane_clk[plane] = ~plane_clk[plane];
      #(plane_half_ns[plane]);
    end
  endtask

  // SCOREBOARD
  // Keyed by queue and sequence: what was sent, when, and when each completion was handed over.
  bit [55:0] sent_summary [int];
  longint sent_cycle [int];
  bit [15:0] next_sequence [QUEUES];     // next to send
  bit [15:0] expected [QUEUES];          // next to be posted
  longint head_since [QUEUES];           // handover of the completion before the head
  int posted_count = 0;
  int lost_count = 0;
  int lost_base = 0;                     // losses of the calibration
  bit [15:0] lost_sequence [$];
  longint lost_at [$];

  function automatic int key(int queue, bit [15:0] sequence_number);
    return queue * 65536 + int'(sequence_number);
  endfunction

  // Earliest send of a sequence after the head, within its window, or -1.
  function automatic longint later_sent(int queue);
    longint earliest;
    earliest = -1;
    for (int d = 1; d < 16; d++)
      if (sent_cycle.exists(key(queue, expected[queue] + d[15:0])))
        if (earliest < 0 || sent_cycle[key(queue, expected[queue] + d[15:0])] < earliest)
          earliest = sent_cycle[key(queue, expected[queue] + d[15:0])];
    return earliest;
  endfunction

  // A lost head must have been the head, with a later sequence present, at HOL_LIMIT visits, and
  // its own record must not have arrived well before.
  function automatic void judge_lost(int queue, bit [15:0] sequence_number);
    longint later;
    longint floor;
    floor = longint'(hol_limit - 1) * TICK_CYCLES - VISIT_SLACK_CYCLES;
    if (sent_cycle.exists(key(queue, sequence_number))
        && sent_cycle[key(queue, sequence_number)] + RECEIVED_RACE_CYCLES < cycle)
      fail($sformatf("queue %0d sequence %0d sent at cycle %0d was posted as lost", queue, sequence_number,
                     sent_cycle[key(queue, sequence_number)]));
    if (cycle - head_since[queue] < floor)
      fail($sformatf("queue %0d sequence %0d posted as lost %0d cycles after it became the head, HOL_LIMIT %0d",
                     queue, sequence_number, cycle - head_since[queue], hol_limit));
    later = later_sent(queue);
    if (later < 0)
      fail($sformatf("queue %0d sequence %0d posted as lost with no later sequence sent", queue, sequence_number));
    if (cycle - later < floor)
      fail($sformatf("queue %0d sequence %0d posted as lost %0d cycles after a later sequence was sent, HOL_LIMIT %0d",
                     queue, sequence_number, cycle - later, hol_limit));
  endfunction

  always @(posedge core_clk) begin
    int queue;
    bit [15:0] sequence_number;
    bit [55:0] summary;
    cycle++;
    if (core_rst_n && cpl_valid === 1'b1 && cpl_ready) begin
      if ($isunknown(cpl_data))
        fail($sformatf("cpl_data %h has unknown bits", cpl_data));
      queue = cpl_data[79:73];
      sequence_number = cpl_data[72:57];
      summary = cpl_data[56:1];
      if (sequence_number != expected[queue])
        fail($sformatf("queue %0d posted sequence %0d, expected %0d", queue, sequence_number, expected[queue]));
      if (cpl_data[0] && summary == 0) begin
        judge_lost(queue, sequence_number);
        lost_count++;
        lost_sequence.push_back(sequence_number);
        lost_at.push_back(cycle);
        $display("cycle %0d: queue %0d sequence %0d posted as lost, %0d cycles after it became the head", cycle, queue,
                 sequence_number, cycle - head_since[queue]);
      end else begin
        if (!sent_summary.exists(key(queue, sequence_number)))
          fail($sformatf("queue %0d sequence %0d posted before it was sent", queue, sequence_number));
        if (cpl_data[0] || summary != sent_summary[key(queue, sequence_number)])
          fail($sformatf("queue %0d sequence %0d posted summary %h error %b, sent %h", queue, sequence_number, summary,
                         cpl_data[0], sent_summary[key(queue, sequence_number)]));
      end
      expected[queue] = sequence_number + 1'b1;
      head_since[queue] = cycle;
      posted_count++;
    end
  end

  // PLANE DRIVERS
  bit [79:0] send_queue [4][$];
  int credits [4];

  for (genvar k = 0; k < 4; k++) begin : g_plane
    always @(posedge plane_clk[k]) begin
      if (plane_link_up[k] !== 1'b1) begin
        credits[k] = 0;
      end else if (plane_credit[k] === 1'b1) begin
        credits[k]++;
        if (credits[k] > FIFO_DEPTH)
          fail($sformatf("plane %0d holds %0d credits", k, credits[k]));
      end
      if (plane_link_up[k] === 1'b1 && credits[k] > 0 && send_queue[k].size() > 0) begin
        plane_valid[k] <= 1'b1;
        plane_data[k] <= send_queue[k].pop_front();
        credits[k]--;
      end else begin
        plane_valid[k] <= 1'b0;
      end
    end
  end

  task automatic send(int plane, int queue, bit [15:0] sequence_number);
    bit [55:0] summary;
    summary = random_summary();
    sent_summary[key(queue, sequence_number)] = summary;
    sent_cycle[key(queue, sequence_number)] = cycle;
    send_queue[plane].push_back(make_record(queue, sequence_number, summary));
  endtask

  // AXI4-LITE MASTER
  bit write_request = 1'b0;
  bit [11:0] write_address = 12'h0;
  bit [31:0] write_data = 32'h0;
  logic [1:0] write_response = 2'b00;
  int write_edges = 0;
  int writes_done = 0;
  bit read_request = 1'b0;
  bit [11:0] read_address = 12'h0;
  logic [31:0] read_data = 32'h0;
  logic [1:0] read_response = 2'b00;
  int read_edges = 0;
  int reads_done = 0;

  always @(posedge cfg_clk_out) begin
    if (write_request) begin
      if (!s_axi_awvalid && !s_axi_wvalid && !s_axi_bready) begin
        s_axi_awvalid <= 1'b1;
        s_axi_awaddr <= write_address;
        s_axi_wvalid <= 1'b1;
        s_axi_wdata <= write_data;
        s_axi_wstrb <= 4'hF;
        s_axi_bready <= 1'b1;
        write_edges = 0;
      end else begin
        write_edges++;
        if (write_edges > AXI_TIMEOUT_EDGES)
          fail($sformatf("write to 0x%03h got no response", write_address));
        if (s_axi_awvalid && s_axi_awready === 1'b1)
          s_axi_awvalid <= 1'b0;
        if (s_axi_wvalid && s_axi_wready === 1'b1)
          s_axi_wvalid <= 1'b0;
        if (s_axi_bready && s_axi_bvalid === 1'b1) begin
          write_response = s_axi_bresp;
          s_axi_bready <= 1'b0;
          write_request = 1'b0;
          writes_done++;
        end
      end
    end

    if (read_request) begin
      if (!s_axi_arvalid && !s_axi_rready) begin
        s_axi_arvalid <= 1'b1;
        s_axi_araddr <= read_address;
        s_axi_rready <= 1'b1;
        read_edges = 0;
      end else begin
        read_edges++;
        if (read_edges > AXI_TIMEOUT_EDGES)
          fail($sformatf("read of 0x%03h got no response", read_address));
        if (s_axi_arvalid && s_axi_arready === 1'b1)
          s_axi_arvalid <= 1'b0;
        if (s_axi_rready && s_axi_rvalid === 1'b1) begin
          read_data = s_axi_rdata;
          read_response = s_axi_rresp;
          s_axi_rready <= 1'b0;
          read_request = 1'b0;
          reads_done++;
        end
      end
    end
  end

  task automatic reg_write(bit [11:0] address, bit [31:0] data);
    int count_before;
    count_before = writes_done;
    write_address = address;
    write_data = data;
    write_request = 1'b1;
    wait (writes_done != count_before);
    if (write_response !== 2'b00)
      fail($sformatf("write of 0x%08h to 0x%03h gave response %b", data, address, write_response));
    wait_cycles(CONFIG_SETTLE_CYCLES);
  endtask

  task automatic reg_read(bit [11:0] address, output logic [31:0] data);
    int count_before;
    count_before = reads_done;
    read_address = address;
    read_request = 1'b1;
    wait (reads_done != count_before);
    data = read_data;
    if (read_response !== 2'b00 || $isunknown(data))
      fail($sformatf("read of 0x%03h gave 0x%08h, response %b", address, data, read_response));
  endtask

  // VISIT PHASE
  // At a limit of one, a missing head with a later sequence behind it is posted as lost at the
  // queue's next visit. Its handover gives the port cycle, modulo a tick, that follows each visit of
  // the queue by a fixed path. The record latency from the plane pin to the port is measured too.
  longint visit_phase = 0;
  longint record_latency = 0;

  function automatic longint next_visit(longint after);
    return visit_phase + TICK_CYCLES * ((after - visit_phase + TICK_CYCLES - 1) / TICK_CYCLES);
  endfunction

  task automatic wait_posted(int queue, bit [15:0] head, longint deadline, string what);
    while (expected[queue] != head && cycle < deadline)
      @(posedge core_clk);
    if (expected[queue] != head)
      fail($sformatf("%s: queue %0d head %0d, expected %0d", what, queue, expected[queue], head));
  endtask

  task automatic calibrate(int queue);
    longint start;
    int lost_before;
    reg_write(ADDR_HOL_LIMIT, 1);
    hol_limit = 1;
    start = cycle;
    send(0, queue, next_sequence[queue]);
    wait_posted(queue, next_sequence[queue] + 16'd1, cycle + 200, "calibration");
    record_latency = cycle - start;
    lost_before = lost_count;
    send(1, queue, next_sequence[queue] + 16'd2);
    wait_posted(queue, next_sequence[queue] + 16'd3, cycle + 3 * TICK_CYCLES, "calibration");
    if (lost_count != lost_before + 1 || lost_sequence[$] != next_sequence[queue] + 16'd1)
      fail("calibration: the missing head was not posted as lost");
    visit_phase = lost_at[$] % TICK_CYCLES;
    next_sequence[queue] += 16'd3;
    lost_base = lost_count;
    $display("queue %0d: visit gives a lost head at port cycle %0d of the tick, record latency %0d cycles", queue,
             visit_phase, record_latency);
    reg_write(ADDR_HOL_LIMIT, hol_limit_setting);
    hol_limit = hol_limit_setting;
    wait_cycles(2 * TICK_CYCLES);
  endtask

  // TESTS
  // One tick of steady striped traffic: the next sequence but one goes early on plane 1, and the
  // head goes on plane 2 just after the visit, so that every visit finds a gap that is gone soon.
  task automatic late_tick(int queue, longint visit, bit drop_head);
    bit [15:0] head;
    head = next_sequence[queue];
    wait_until(visit - EARLY_CYCLES - record_latency);
    send(1, queue, head + 16'd1);
    wait_until(visit + LATE_CYCLES - record_latency);
    if (!drop_head)
      send(2, queue, head);
    next_sequence[queue] += 16'd2;
  endtask

  task automatic test_late(int queue);
    longint visit;
    visit = next_visit(cycle + EARLY_CYCLES + record_latency + 16);
    for (int tick = 0; tick < LATE_TICKS; tick++) begin
      late_tick(queue, visit, 1'b0);
      visit += TICK_CYCLES;
    end
    wait_posted(queue, next_sequence[queue], cycle + TICK_CYCLES, "late traffic");
    if (lost_count != lost_base)
      fail($sformatf("%0d completions posted as lost, every record arrived within %0d cycles of its visit",
                     lost_count - lost_base, EARLY_CYCLES + LATE_CYCLES));
    $display("late: %0d ticks of late heads at HOL_LIMIT %0d, none posted as lost", LATE_TICKS, hol_limit);
  endtask

  // The same traffic with one head that never comes: it must be posted as lost at the visit
  // HOL_LIMIT visits after its successor arrived, and the traffic after it must go on unharmed.
  task automatic test_missing(int queue);
    longint visit;
    longint successor;
    bit [15:0] dropped;
    visit = next_visit(cycle + EARLY_CYCLES + record_latency + 16);
    for (int tick = 0; tick < LATE_TICKS; tick++) begin
      if (tick == 4) begin
        dropped = next_sequence[queue];
        late_tick(queue, visit, 1'b1);
        successor = sent_cycle[key(queue, dropped + 16'd1)];
      end else begin
        late_tick(queue, visit, 1'b0);
      end
      visit += TICK_CYCLES;
    end
    wait_posted(queue, next_sequence[queue], cycle + (hol_limit + 2) * TICK_CYCLES, "missing head");
    if (lost_count != lost_base + 1 || lost_sequence[$] != dropped)
      fail($sformatf("%0d completions posted as lost, expected sequence %0d alone", lost_count - lost_base, dropped));
    if (lost_at[$] - successor > longint'(hol_limit + 1) * TICK_CYCLES)
      fail($sformatf("sequence %0d posted as lost %0d cycles after its successor was sent, HOL_LIMIT %0d", dropped,
                     lost_at[$] - successor, hol_limit));
    $display("missing: sequence %0d posted as lost %0d cycles after its successor was sent, HOL_LIMIT %0d", dropped,
             lost_at[$] - successor, hol_limit);
  endtask

  // A head that is late for HOL_LIMIT-1 visits and arrives close to the next one, at offsets that
  // step through the visit cycle by cycle. Its run moves the head to a sequence that is missing,
  // with a later one present, for a cycle or two before the visit. Either the late head made it
  // and nothing is lost, or it came after the visit and it alone is lost. At a limit of one that
  // visit finds a missing head either way, so exactly one of the two is lost, at that visit.
  task automatic test_near(int queue);
    longint visit;
    bit [15:0] head;
    int lost_before;
    int kept;
    int lost;
    kept = 0;
    lost = 0;
    for (int offset = NEAR_LOW; offset <= NEAR_HIGH; offset++)
      for (int plane = 0; plane < 4; plane += 3) begin
        head = next_sequence[queue];
        lost_before = lost_count;
        visit = next_visit(cycle + EARLY_CYCLES + record_latency + 16);
        wait_until(visit - EARLY_CYCLES - record_latency);
        send(1, queue, head + 16'd2);
        visit += longint'(hol_limit - 1) * TICK_CYCLES;
        wait_until(visit + offset - record_latency);
        send(plane, queue, head);
        wait_until(visit + AFTER_VISIT_CYCLES);
        send(2, queue, head + 16'd1);
        next_sequence[queue] += 16'd3;
        wait_posted(queue, next_sequence[queue], cycle + 2 * TICK_CYCLES, "near visit");
        if (hol_limit == 1) begin
          if (lost_count != lost_before + 1 || (lost_sequence[$] != head && lost_sequence[$] != head + 16'd1))
            fail($sformatf("offset %0d: %0d completions posted as lost at a limit of one, expected sequence %0d or %0d",
                           offset, lost_count - lost_before, head, head + 16'd1));
          if (lost_at[$] < visit - VISIT_SLACK_CYCLES || lost_at[$] > visit + VISIT_SLACK_CYCLES)
            fail($sformatf("offset %0d: sequence %0d posted as lost at cycle %0d, not at the visit's cycle %0d", offset,
                           lost_sequence[$], lost_at[$], visit));
          if (lost_sequence[$] == head)
            lost++;
          else
            kept++;
        end else if (lost_count == lost_before) begin
          kept++;
        end else if (lost_count == lost_before + 1 && lost_sequence[$] == head) begin
          lost++;
        end else begin
          fail($sformatf("offset %0d: %0d completions posted as lost, the last sequence %0d, head %0d", offset,
                         lost_count - lost_before, lost_sequence[$], head));
        end
        $display("near: offset %0d plane %0d: %s", offset, plane,
                 lost_count == lost_before ? "no loss" : lost_sequence[$] == head ? "late head lost" : "next head lost");
      end
    if (kept == 0 || lost == 0)
      fail($sformatf("the offsets did not reach both sides of the visit (%0d with the late head kept, %0d lost)", kept,
                     lost));
    $display("near: %0d trials with the late head kept, %0d with it lost", kept, lost);
  endtask

  task automatic check_counters();
    logic [31:0] data;
    reg_read(ADDR_STAT_LOST, data);
    if (data != lost_count)
      fail($sformatf("STAT_LOST reads %0d, %0d completions were posted as lost", data, lost_count));
    reg_read(ADDR_STAT_POSTED, data);
    if (data != posted_count)
      fail($sformatf("STAT_POSTED reads %0d, %0d completions were handed over", data, posted_count));
    if (test_name == "late") begin
      reg_read(ADDR_STAT_REFUSED, data);
      if (data != 0)
        fail($sformatf("STAT_REFUSED reads %0d with no record refused", data));
    end
  endtask

  // MAIN
  initial begin
    int queue;
    int waited;
    int watchdog_cycles;
    logic [31:0] data;
    for (int k = 0; k < 4; k++) begin
      plane_data[k] = 80'h0;
      credits[k] = 0;
    end
    for (int q = 0; q < QUEUES; q++) begin
      next_sequence[q] = 16'h0;
      expected[q] = 16'h0;
      head_since[q] = 0;
    end

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("hol=%d", hol_limit_setting));
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) << 29) ^ longint'(seed);
    for (int i = 0; i < 8; i++)
      void'(random32());
    for (int k = 0; k < 4; k++)
      plane_phase_ns[k] = 0.001 * real'(random_range(0, 1200));
    queue = random_range(0, QUEUES - 1);
    $display("test %s seed %0d queue %0d HOL_LIMIT %0d", test_name, seed, queue, hol_limit_setting);
    // The dropped head of the missing test must be lost before the traffic ends, within its window.
    if (hol_limit_setting < (test_name == "near" ? 1 : 2) || hol_limit_setting > (test_name == "missing" ? 8 : 15))
      fail($sformatf("HOL_LIMIT %0d is out of this test's range", hol_limit_setting));

    fork
      run_core_clock();
      run_plane_clock(0);
      run_plane_clock(1);
      run_plane_clock(2);
      run_plane_clock(3);
    join_none
    watchdog_cycles = 40000 + 70 * (hol_limit_setting + 1) * TICK_CYCLES;
    fork
      begin
        #(watchdog_cycles * 2.0 * core_half_ns);
        fail($sformatf("watchdog after %0d cycles", watchdog_cycles));
      end
    join_none

    // Resets, then every link up
    wait_cycles(RESET_CYCLES);
    plane_rst_n = 4'b1111;
    core_rst_n = 1'b1;
    waited = 0;
    while (plane_link_up !== 4'b1111) begin
      @(posedge core_clk);
      waited++;
      if (waited > 4000)
        fail($sformatf("plane_link_up %b 4000 cycles after reset", plane_link_up));
    end
    reg_read(ADDR_STATUS, data);
    if (!data[0])
      fail($sformatf("STATUS reads 0x%08h with every link up", data));
    wait_cycles(100);

    calibrate(queue);
    case (test_name)
      "late": test_late(queue);
      "missing": test_missing(queue);
      "near": test_near(queue);
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_cycles(100);
    check_counters();
    $display("completions %0d lost %0d cycles %0d", posted_count, lost_count, cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
