`timescale 1ns/1ps

// AXI4-Lite port at full rate: requests open on every channel at once, gaps, back-pressure, a core reset and power-up.
module rcc_axi_tb;

  localparam int RESET_CYCLES = 20;
  localparam int QUIET_CYCLES = 12;            // core reset fall to closed AXI4-Lite ports
  localparam int READY_LIMIT_CYCLES = 64;      // core reset rise to the first ready
  localparam int ANSWER_WATCH_CYCLES = 300;
  localparam int IDLE_LIMIT_EDGES = 2000;
  localparam real PLANE_HALF_NS = 0.64;

  // REGISTER MAP
  localparam bit [11:0] ADDR_ID = 12'h000;
  localparam bit [11:0] ADDR_STATUS = 12'h004;
  localparam bit [11:0] ADDR_MOD_THRESHOLD = 12'h008;
  localparam bit [11:0] ADDR_STAT_FIRST = 12'h100;
  localparam bit [11:0] ADDR_RECEIVED_FIRST = 12'h140;
  localparam bit [31:0] BLOCK_ID = 32'h5243_4301;
  localparam int WRITABLE = 5;
  localparam bit [11:0] WRITABLE_ADDR [WRITABLE] = '{12'h008, 12'h00C, 12'h010, 12'h014, 12'h018};
  localparam bit [31:0] WRITABLE_MASK [WRITABLE] = '{32'h7F, 32'h7F, 32'h0F, 32'h7F, 32'h0003_7F7F};
  localparam bit [31:0] WRITABLE_RESET [WRITABLE] = '{32'd16, 32'd4, 32'd8, 32'd0, 32'd0};
  localparam bit [11:0] UNMAPPED [6] = '{12'h01C, 12'h0FC, 12'h124, 12'h150, 12'h400, 12'hFFC};

  // READY MODES
  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;
  localparam int READY_SLOW = 3;               // high on one edge in four, so a response waits in the skid entry

  // PINS
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic [3:0] plane_clk = 4'b0;
  logic [3:0] plane_rst_n = 4'b0;
  wire [3:0] plane_credit;
  wire [3:0] plane_link_up;
  wire cpl_valid;
  wire [79:0] cpl_data;
  wire evt_valid;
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
  wire [79:0] scan_out;

  rcc_top dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .plane_clk0     (plane_clk[0]),
    .plane_rst_n0   (plane_rst_n[0]),
    .plane_valid0   (1'b0),
    .plane_data0    (80'h0),
    .plane_credit0  (plane_credit[0]),
    .plane_link_up0 (plane_link_up[0]),
    .plane_clk1     (plane_clk[1]),
    .plane_rst_n1   (plane_rst_n[1]),
    .plane_valid1   (1'b0),
    .plane_data1    (80'h0),
    .plane_credit1  (plane_credit[1]),
    .plane_link_up1 (plane_link_up[1]),
    .plane_clk2     (plane_clk[2]),
    .plane_rst_n2   (plane_rst_n[2]),
    .plane_valid2   (1'b0),
    .plane_data2    (80'h0),
    .plane_credit2  (plane_credit[2]),
    .plane_link_up2 (plane_link_up[2]),
    .plane_clk3     (plane_clk[3]),
    .plane_rst_n3   (plane_rst_n[3]),
    .plane_valid3   (1'b0),
    .plane_data3    (80'h0),
    .plane_credit3  (plane_credit[3]),
    .plane_link_up3 (plane_link_up[3]),
    .cpl_valid      (cpl_valid),
    .cpl_ready      (1'b1),
    .cpl_data       (cpl_data),
    .evt_valid      (evt_valid),
    .evt_ready      (1'b1),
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
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (80'h0),
    .scan_out       (scan_out)
  );

  // BENCH STATE
  string test_name = "stream";
  int unsigned seed = 1;
  real core_period_ns = 1.111111;
  longint cycle = 0;
  longint edges = 0;
  longint unsigned random_state = 64'h0;

  function automatic void fail(string message);
    $display("BENCH FAIL %s (test %s, seed %0d, cycle %0d)", message, test_name, seed, cycle);
    $error("%s", message);
    $finish;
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

  // CLOCKS
  task automatic run_core_clock();
    longint edge_number;
    edge_number = 0;
    forever begin
      edge_number++;
      #(edge_number * core_period_ns / 2.0 - $realtime);
      core_clk = ~core_clk;
    end
  endtask

  always @(posedge core_clk)
    cycle++;

  for (genvar plane = 0; plane < 4; plane++) begin : g_plane_clock
    initial begin
      #(0.1 * plane);
      forever begin
        plane_clk[plane] = ~plane_clk[plane];
        #(PLANE_HALF_NS);
      end
    end
  end

  // CONFIGURATION CLOCK
  // cfg_clk_out rises with core_clk and is low in the low half of every core cycle. While it runs it is
  // high in the high half of every second core cycle.
  bit cfg_running = 1'b0;
  logic cfg_before = 1'b0;

  always @(posedge cfg_clk_out)
    if (core_clk !== 1'b1)
      fail("cfg_clk_out rose while core_clk was low");

  always @(posedge core_clk) begin
    #(core_period_ns / 4.0);
    if (cfg_running && cfg_clk_out === cfg_before)
      fail($sformatf("cfg_clk_out is %b in two core cycles in a row", cfg_clk_out));
    cfg_before = cfg_clk_out;
    #(core_period_ns / 2.0);
    if (cfg_clk_out === 1'b1)
      fail("cfg_clk_out is high in the low half of core_clk");
  end

  // REGISTER MODEL
  bit [31:0] register_value [WRITABLE];

  function automatic int writable_index(bit [11:0] address);
    for (int index = 0; index < WRITABLE; index++)
      if (WRITABLE_ADDR[index] == address)
        return index;
    return -1;
  endfunction

  // Registers whose value holds while the test runs: ID, STATUS with every link up, the idle counters
  // and the unmapped addresses.
  function automatic bit [33:0] steady_read(bit [11:0] address);
    if (address == ADDR_ID)
      return {2'b00, BLOCK_ID};
    if (address == ADDR_STATUS)
      return {2'b00, 32'h0000_00F1};
    if ((address >= ADDR_STAT_FIRST && address < ADDR_STAT_FIRST + 12'h24)
        || (address >= ADDR_RECEIVED_FIRST && address < ADDR_RECEIVED_FIRST + 12'h10))
      return {2'b00, 32'h0};
    return {2'b10, 32'h0};
  endfunction

  function automatic bit [11:0] steady_address();
    case (random_range(0, 4))
      0: return ADDR_ID;
      1: return ADDR_STATUS;
      2: return ADDR_STAT_FIRST + 12'(4 * random_range(0, 8));
      3: return ADDR_RECEIVED_FIRST + 12'(4 * random_range(0, 3));
      default: return UNMAPPED[random_range(0, 5)];
    endcase
  endfunction

  // MASTER
  // The pins are driven and sampled on the forwarded clock in one clocked block, which sees the
  // slave's outputs as they were before the edge. Each channel sends from its own queue, so the data
  // of a write may go ahead of its address.
  bit driving = 1'b0;
  bit [11:0] aw_pending [$];
  bit [35:0] w_pending [$];
  bit [11:0] ar_pending [$];
  bit [1:0] b_expected [$];
  bit [33:0] r_expected [$];
  int gap_percent = 0;
  int b_mode = READY_HIGH;
  int r_mode = READY_HIGH;
  bit held_b = 1'b0;
  bit [1:0] held_bresp = 2'b00;
  bit held_r = 1'b0;
  bit [33:0] held_r_value = 34'h0;
  int run [5];
  int longest_run [5];
  longint responses = 0;
  bit write_ready_fell = 1'b0;
  bit read_ready_fell = 1'b0;

  function automatic bit next_ready(int mode);
    case (mode)
      READY_HIGH: return 1'b1;
      READY_RANDOM: return random32() % 3 != 0;
      READY_SLOW: return edges % 4 == 0;
      default: return 1'b0;
    endcase
  endfunction

  function automatic bit offer();
    return random_range(0, 99) >= gap_percent;
  endfunction

  always @(posedge cfg_clk_out) begin
    bit [4:0] fired;
    edges++;
    if (driving) begin
      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid}))
        fail("an AXI4-Lite ready or valid is unknown");
      fired[0] = s_axi_awvalid && s_axi_awready;
      fired[1] = s_axi_wvalid && s_axi_wready;
      fired[2] = s_axi_arvalid && s_axi_arready;
      fired[3] = s_axi_bvalid && s_axi_bready;
      fired[4] = s_axi_rvalid && s_axi_rready;
      for (int channel = 0; channel < 5; channel++) begin
        run[channel] = fired[channel] ? run[channel] + 1 : 0;
        if (run[channel] > longest_run[channel])
          longest_run[channel] = run[channel];
      end
      if (!s_axi_awready && aw_pending.size() > 0)
        write_ready_fell = 1'b1;
      if (!s_axi_arready && ar_pending.size() > 0)
        read_ready_fell = 1'b1;

      // Responses held until taken
      if (held_b && (!s_axi_bvalid || s_axi_bresp != held_bresp))
        fail("BVALID fell or BRESP changed without BREADY");
      if (held_r && (!s_axi_rvalid || {s_axi_rresp, s_axi_rdata} != held_r_value))
        fail("RVALID fell or the read data changed without RREADY");
      held_b = s_axi_bvalid && !s_axi_bready;
      held_bresp = s_axi_bresp;
      held_r = s_axi_rvalid && !s_axi_rready;
      held_r_value = {s_axi_rresp, s_axi_rdata};

      // Responses in order
      if (fired[3]) begin
        if (b_expected.size() == 0)
          fail("BVALID with no write open");
        else if (s_axi_bresp != b_expected[0])
          fail($sformatf("write response %b, expected %b", s_axi_bresp, b_expected[0]));
        else
          void'(b_expected.pop_front());
        responses++;
      end
      if (fired[4]) begin
        if (r_expected.size() == 0)
          fail("RVALID with no read open");
        else if ({s_axi_rresp, s_axi_rdata} != r_expected[0])
          fail($sformatf("read gave %b 0x%08h, expected %b 0x%08h", s_axi_rresp, s_axi_rdata, r_expected[0][33:32],
                         r_expected[0][31:0]));
        else
          void'(r_expected.pop_front());
        responses++;
      end

      // Requests: a taken one leaves its queue, and the next is offered at once or after a gap.
      // Payloads change while valid is low, which the slave must ignore.
      if (fired[0])
        void'(aw_pending.pop_front());
      if (!s_axi_awvalid || fired[0]) begin
        s_axi_awvalid <= aw_pending.size() > 0 && offer();
        s_axi_awaddr <= aw_pending.size() > 0 ? aw_pending[0] : 12'(random32());
      end
      if (fired[1])
        void'(w_pending.pop_front());
      if (!s_axi_wvalid || fired[1]) begin
        s_axi_wvalid <= w_pending.size() > 0 && offer();
        {s_axi_wstrb, s_axi_wdata} <= w_pending.size() > 0 ? w_pending[0] : 36'({random32(), random32()});
      end
      if (fired[2])
        void'(ar_pending.pop_front());
      if (!s_axi_arvalid || fired[2]) begin
        s_axi_arvalid <= ar_pending.size() > 0 && offer();
        s_axi_araddr <= ar_pending.size() > 0 ? ar_pending[0] : 12'(random32());
      end
      s_axi_bready <= next_ready(b_mode);
      s_axi_rready <= next_ready(r_mode);
    end else if (test_name != "powerup") begin
      s_axi_awvalid <= 1'b0;
      s_axi_wvalid <= 1'b0;
      s_axi_arvalid <= 1'b0;
      s_axi_bready <= 1'b0;
      s_axi_rready <= 1'b0;
      held_b = 1'b0;
      held_r = 1'b0;
      foreach (run[channel])
        run[channel] = 0;
    end
  end

  // REQUESTS
  task automatic write(bit [11:0] address, bit [31:0] data, bit [3:0] strobe);
    int index;
    bit [31:0] bytes;
    index = writable_index(address);
    aw_pending.push_back(address);
    w_pending.push_back({strobe, data});
    b_expected.push_back(index >= 0 ? 2'b00 : 2'b10);
    if (index >= 0) begin
      bytes = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
      register_value[index] = (register_value[index] & ~bytes) | (data & bytes & WRITABLE_MASK[index]);
    end
  endtask

  task automatic read_steady(bit [11:0] address);
    ar_pending.push_back(address);
    r_expected.push_back(steady_read(address));
  endtask

  task automatic read_writable(int index);
    ar_pending.push_back(WRITABLE_ADDR[index]);
    r_expected.push_back({2'b00, register_value[index]});
  endtask

  // Forced posts and error injection are never started: bit 31 of their writes is 0.
  task automatic random_write();
    bit [11:0] address;
    case (random_range(0, 5))
      0: address = ADDR_ID;
      1: address = ADDR_STAT_FIRST + 12'(4 * random_range(0, 8));
      2: address = UNMAPPED[random_range(0, 5)];
      default: address = WRITABLE_ADDR[random_range(0, WRITABLE - 1)];
    endcase
    write(address, random32() & 32'h7FFF_FFFF, 4'(random_range(0, 15)));
  endtask

  task automatic wait_idle();
    int waited;
    waited = 0;
    while (aw_pending.size() > 0 || w_pending.size() > 0 || ar_pending.size() > 0 || b_expected.size() > 0
           || r_expected.size() > 0) begin
      @(posedge cfg_clk_out);
      waited++;
      if (waited > IDLE_LIMIT_EDGES)
        fail($sformatf("%0d writes and %0d reads still open after %0d edges", b_expected.size(), r_expected.size(),
                       IDLE_LIMIT_EDGES));
    end
    repeat (4) @(posedge cfg_clk_out);
    if (s_axi_bvalid || s_axi_rvalid)
      fail("a response with no request open");
  endtask

  task automatic read_back();
    for (int index = 0; index < WRITABLE; index++)
      read_writable(index);
    wait_idle();
  endtask

  // TESTS
  // Writes and steady reads together, then the written registers read back, with each channel's
  // gaps and back-pressure drawn for the round.
  task automatic traffic_round(int writes, int reads);
    gap_percent = random_range(0, 2) == 0 ? 0 : random_range(10, 60);
    b_mode = random_range(0, 2) == 2 ? READY_SLOW : random_range(0, 1);
    r_mode = random_range(0, 2) == 2 ? READY_SLOW : random_range(0, 1);
    for (int i = 0; i < writes; i++)
      random_write();
    for (int i = 0; i < reads; i++)
      read_steady(steady_address());
    wait_idle();
    read_back();
  endtask

  // Both response channels held off until the slices and the slave are full, then released: the
  // queued responses must leave on consecutive edges, and the requests follow back to back.
  task automatic stall_round();
    gap_percent = 0;
    b_mode = READY_LOW;
    r_mode = READY_LOW;
    write_ready_fell = 1'b0;
    read_ready_fell = 1'b0;
    for (int i = 0; i < 8; i++) begin
      random_write();
      read_steady(steady_address());
    end
    repeat (40) @(posedge cfg_clk_out);
    if (!write_ready_fell || !read_ready_fell)
      fail($sformatf("ready stayed high with every response held (write %b, read %b)", !write_ready_fell,
                     !read_ready_fell));
    b_mode = READY_HIGH;
    r_mode = READY_HIGH;
    wait_idle();
    read_back();
  endtask

  // Every writable field written with one value and read back with slow ready on both response
  // channels, so that the data and each response pass through the skid entries.
  task automatic pattern_round(bit [31:0] value);
    gap_percent = 0;
    b_mode = READY_SLOW;
    r_mode = READY_SLOW;
    for (int index = 0; index < WRITABLE; index++)
      write(WRITABLE_ADDR[index], value & 32'h7FFF_FFFF, 4'hF);
    wait_idle();
    for (int repeat_count = 0; repeat_count < 2; repeat_count++) begin
      for (int index = 0; index < WRITABLE; index++)
        read_writable(index);
      read_steady(ADDR_ID);
      read_steady(ADDR_STATUS);
      read_steady(UNMAPPED[repeat_count]);
    end
    wait_idle();
  endtask

  task automatic test_stream();
    stall_round();
    pattern_round(32'hFFFF_FFFF);
    pattern_round(32'h0);
    pattern_round(32'h5555_5555);
    pattern_round(32'hAAAA_AAAA);
    for (int round = 0; round < 10; round++)
      traffic_round(random_range(4, 16), random_range(4, 16));
    stall_round();
  endtask

  // A core reset with every channel busy: the ports close, nothing open is answered after it, and the
  // registers read their reset values.
  task automatic test_reset();
    stall_round();
    for (int round = 0; round < 3; round++) begin
      gap_percent = 0;
      b_mode = READY_RANDOM;
      r_mode = READY_RANDOM;
      for (int i = 0; i < 12; i++) begin
        random_write();
        read_steady(steady_address());
      end
      repeat (random_range(2, 12)) @(posedge cfg_clk_out);
      core_reset();
      for (int index = 0; index < WRITABLE; index++)
        register_value[index] = WRITABLE_RESET[index];
      read_back();
      traffic_round(8, 8);
    end
  endtask

  // POWER-UP
  // The start state is left to the simulator, or deposited by tests/axi/rcc_axi_start.sv where it is
  // compiled in.
  string start_state = "random";
  int power_errors = 0;

  function automatic void power_fail(string message);
    power_errors++;
    if (power_errors <= 10)
      $error("%s (cycle %0d)", message, cycle);
  endfunction

  // The first access is presented in the first core cycle after the release, a write of 0x33 to
  // MOD_THRESHOLD and a read of ID, each held until its handshake, with both response readies high
  // from power-up. Each must be taken within the ready limit and answered once, and the write must
  // take effect.
  longint released_cycle = -1;
  longint aw_taken = -1;
  longint w_taken = -1;
  longint ar_taken = -1;
  int reads_taken = 0;
  int b_answers = 0;
  int r_answers = 0;
  bit [31:0] r_wanted = BLOCK_ID;

  always @(posedge cfg_clk_out) begin
    if (test_name == "powerup") begin
      if (released_cycle >= 0
          && $isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid}))
        power_fail("an AXI4-Lite ready or valid is unknown after the release");
      if (s_axi_awvalid && s_axi_awready === 1'b1) begin
        if (aw_taken < 0)
          aw_taken = cycle - released_cycle;
        s_axi_awvalid <= 1'b0;
      end
      if (s_axi_wvalid && s_axi_wready === 1'b1) begin
        if (w_taken < 0)
          w_taken = cycle - released_cycle;
        s_axi_wvalid <= 1'b0;
      end
      if (s_axi_arvalid && s_axi_arready === 1'b1) begin
        if (ar_taken < 0)
          ar_taken = cycle - released_cycle;
        reads_taken++;
        s_axi_arvalid <= 1'b0;
      end
      if (s_axi_bready && s_axi_bvalid === 1'b1) begin
        b_answers++;
        if (aw_taken < 0 || w_taken < 0)
          power_fail("BVALID before the write was taken");
        else if (b_answers > 1)
          power_fail("a second write response");
        else if (s_axi_bresp !== 2'b00)
          power_fail($sformatf("write response %b", s_axi_bresp));
      end
      if (s_axi_rready && s_axi_rvalid === 1'b1) begin
        r_answers++;
        if (r_answers > reads_taken)
          power_fail("RVALID with no read open");
        else if ({s_axi_rresp, s_axi_rdata} !== {2'b00, r_wanted})
          power_fail($sformatf("read gave %b 0x%08h, expected 00 0x%08h", s_axi_rresp, s_axi_rdata, r_wanted));
      end
    end
  end

  task automatic test_power_up();
    int reset_cycles;
    int waited;
    int answered;
    reset_cycles = 16 + int'(seed % 5);
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    fork
      begin
        repeat (17) @(posedge plane_clk[0]);
        plane_rst_n[0] = 1'b1;
      end
      begin
        repeat (17) @(posedge plane_clk[1]);
        plane_rst_n[1] = 1'b1;
      end
      begin
        repeat (17) @(posedge plane_clk[2]);
        plane_rst_n[2] = 1'b1;
      end
      begin
        repeat (17) @(posedge plane_clk[3]);
        plane_rst_n[3] = 1'b1;
      end
    join_none

    // Ports closed from the twelfth cycle of the reset
    for (int i = 0; i < reset_cycles; i++) begin
      @(posedge core_clk);
      if (i >= QUIET_CYCLES && {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid} !== 5'b0)
        power_fail($sformatf("AXI4-Lite ready or valid %b in cycle %0d of the power-up reset",
                             {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid}, i));
    end
    @(negedge core_clk);
    core_rst_n = 1'b1;
    released_cycle = cycle;

    // First access
    @(posedge core_clk);
    #(0.1);
    s_axi_awaddr = ADDR_MOD_THRESHOLD;
    s_axi_wdata = 32'h33;
    s_axi_wstrb = 4'hF;
    s_axi_araddr = ADDR_ID;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_arvalid = 1'b1;
    repeat (ANSWER_WATCH_CYCLES) @(posedge core_clk);

    if (aw_taken < 0 || w_taken < 0 || ar_taken < 0)
      power_fail($sformatf("not taken %0d cycles after the release: address %b, data %b, read %b", ANSWER_WATCH_CYCLES,
                           aw_taken < 0, w_taken < 0, ar_taken < 0));
    else if (aw_taken > READY_LIMIT_CYCLES || w_taken > READY_LIMIT_CYCLES || ar_taken > READY_LIMIT_CYCLES)
      power_fail($sformatf("taken %0d, %0d and %0d cycles after the release", aw_taken, w_taken, ar_taken));
    if (b_answers != 1 || r_answers != 1)
      power_fail($sformatf("%0d write and %0d read responses to one write and one read", b_answers, r_answers));

    // The write in effect
    // The read is raised just after an edge, so that no simulator can take it on that edge.
    @(posedge cfg_clk_out);
    #(0.1);
    r_answers = reads_taken;
    answered = r_answers;
    r_wanted = 32'h33;
    s_axi_araddr = ADDR_MOD_THRESHOLD;
    s_axi_arvalid = 1'b1;
    waited = 0;
    while (r_answers <= answered && waited < ANSWER_WATCH_CYCLES) begin
      @(posedge core_clk);
      waited++;
    end
    if (r_answers <= answered)
      power_fail("no response to the read of MOD_THRESHOLD");

    $display("power-up from %s, reset %0d cycles: write taken %0d and %0d, read %0d cycles after the release",
             start_state, reset_cycles, aw_taken, w_taken, ar_taken);
    if (power_errors > 0)
      fail($sformatf("%0d errors in the power-up test", power_errors));
  endtask

  task automatic core_reset();
    int waited;
    @(posedge core_clk);
    driving = 1'b0;
    cfg_running = 1'b0;
    core_rst_n = 1'b0;
    aw_pending.delete();
    w_pending.delete();
    ar_pending.delete();
    b_expected.delete();
    r_expected.delete();
    for (int i = 0; i < RESET_CYCLES; i++) begin
      @(posedge core_clk);
      if (i >= QUIET_CYCLES && {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid} !== 5'b0)
        fail($sformatf("AXI4-Lite ready or valid %b in cycle %0d of a core reset",
                       {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid}, i));
    end
    core_rst_n = 1'b1;
    waited = 0;
    while ({s_axi_awready, s_axi_wready, s_axi_arready} !== 3'b111) begin
      @(posedge core_clk);
      waited++;
      if (waited > READY_LIMIT_CYCLES)
        fail($sformatf("ready %b %0d cycles after a core reset", {s_axi_awready, s_axi_wready, s_axi_arready}, waited));
    end
    @(posedge cfg_clk_out);
    driving = 1'b1;
    cfg_running = 1'b1;
  endtask

  initial begin
    int waited;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) << 23) ^ longint'(seed);
    for (int i = 0; i < 8; i++)
      void'(random32());
    foreach (longest_run[channel]) begin
      run[channel] = 0;
      longest_run[channel] = 0;
    end
    for (int index = 0; index < WRITABLE; index++)
      register_value[index] = WRITABLE_RESET[index];
    $display("test %s seed %0d core period %0.6f ns", test_name, seed, core_period_ns);

    if (test_name == "powerup")
      void'($value$plusargs("start=%s", start_state));
    fork
      run_core_clock();
    join_none
    fork
      begin
        #(100_000.0);
        fail("watchdog after 100 us");
      end
    join_none

    if (test_name == "powerup") begin
      test_power_up();
      $display("BENCH PASS");
      $finish;
    end

    // Both resets from power-up, then every link up
    repeat (RESET_CYCLES) @(posedge core_clk);
    plane_rst_n = 4'b1111;
    core_rst_n = 1'b1;
    waited = 0;
    while (plane_link_up !== 4'b1111 || {s_axi_awready, s_axi_wready, s_axi_arready} !== 3'b111) begin
      @(posedge core_clk);
      waited++;
      if (waited > 4000)
        fail($sformatf("links %b and ready %b 4000 cycles after reset", plane_link_up,
                       {s_axi_awready, s_axi_wready, s_axi_arready}));
    end
    @(posedge cfg_clk_out);
    driving = 1'b1;
    cfg_running = 1'b1;
    read_back();

    case (test_name)
      "stream": test_stream();
      "reset": test_reset();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // Back to back on every channel
    foreach (longest_run[channel])
      if (longest_run[channel] < 2)
        fail($sformatf("no two transfers on consecutive edges on channel %0d (AW, W, AR, B, R)", channel));
    $display("responses %0d, longest runs AW %0d W %0d AR %0d B %0d R %0d, cycles %0d", responses, longest_run[0],
             longest_run[1], longest_run[2], longest_run[3], longest_run[4], cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
