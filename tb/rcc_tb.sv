module rcc_tb;

  import rcc_ref_model_pkg::*;

  localparam int FIFO_DEPTH = 24;               // this build; +fifo_depth=N for a copy built at another depth
  localparam int CORE_RESET_CYCLES = 16;
  localparam int PLANE_RESET_CYCLES = 16;
  localparam real PLANE_HALF_NS = 0.64;
  localparam int LATENCY_LIMIT_CYCLES = 23;   // 16 in the core, 4 for the crossing, 2 plane cycles rounded up
  localparam int RESET_QUIET_CYCLES = 8;      // core outputs are judged quiet from this cycle of a reset on
  localparam int SLOW_QUIET_CYCLES = 12;      // the links and the forwarded clock stop through crossings
  localparam int AXI_TIMEOUT_CYCLES = 400;
  localparam int LOST_LATE_CYCLES = 64;       // crossing, visit window and posting after the last visit
  localparam int SWEEP_STEPS = 96;
  localparam int SWEEP_DELAYS = 6;            // copy delays of 0 to 5 plane cycles reach the first copy's read
  localparam int TIMER_CEILING = 127;
  localparam int LOST_COUNT_CEILING = 15;
  localparam int CONFIG_LATE_CYCLES = 8;

  // PINS
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic [3:0] plane_clk = 4'b0;
  logic [3:0] plane_rst_n = 4'b0;
  logic start_plane_resets = 1'b0;
  int fifo_depth = FIFO_DEPTH;
  logic [3:0] plane_valid_drive = 4'b0;
  logic [3:0] plane_hold = 4'b1111;
  logic [79:0] plane_data [4];
  logic [3:0] plane_offer_down = 4'b0;         // a record offered while the link is down
  logic [79:0] offer_record [4];
  wire [3:0] plane_valid = (plane_valid_drive & ~plane_hold) | plane_offer_down;
  wire [3:0] plane_credit;
  wire [3:0] plane_link_up;

  wire cpl_valid;
  logic cpl_ready = 1'b0;
  wire [79:0] cpl_data;
  wire evt_valid;
  logic evt_ready = 1'b0;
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
  logic [51:0] scan_in = 52'h0;
  wire [51:0] scan_out;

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
    .plane_data0    (plane_offer_down[0] ? offer_record[0] : plane_data[0]),
    .plane_data1    (plane_offer_down[1] ? offer_record[1] : plane_data[1]),
    .plane_data2    (plane_offer_down[2] ? offer_record[2] : plane_data[2]),
    .plane_data3    (plane_offer_down[3] ? offer_record[3] : plane_data[3]),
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
  rcc_ref_model model;
  string test_name = "basic";
  int unsigned seed = 1;
  real core_period_ns = 1.111111;
  real plane_phase_ns [4];
  longint cycle = 0;
  bit judge = 1'b0;
  bit judge_before = 1'b0;
  longint unsigned random_state = 64'h0;
  longint core_reset_fall_cycle = 0;
  longint core_reset_rise_cycle = 0;
  longint cfg_edges_in_reset = 0;

  // Plane drivers
  bit [79:0] send_queue [4][$];
  int credits [4];
  longint records_pushed [4];
  longint records_done [4];
  longint records_taken [4];
  longint plane_cycle [4];
  longint last_drive_cycle [4];

  // Generated traffic
  bit traffic_enable [4];
  int traffic_period [4];
  int traffic_idle_percent = 0;
  int traffic_first = 0;
  int traffic_count = 128;
  int traffic_stride = 1;
  int traffic_depth = 16;
  int traffic_parity_permille = 0;
  int traffic_duplicate_permille = 0;
  int traffic_pointer [4];
  bit [79:0] last_generated [4];

  // Sinks
  int cpl_ready_mode = 0;   // 0 high, 1 random, 2 long stretches, 3 low
  int evt_ready_mode = 0;
  int cpl_stretch = 0;
  int evt_stretch = 0;
  longint completions_seen = 0;
  longint events_seen = 0;
  int queue_events [128][2];
  longint queue_last_event_cycle [128];
  longint queue_last_completion_cycle [128];
  bit [55:0] queue_last_summary [128];
  bit held_cpl_valid = 1'b0;
  bit held_cpl_ready = 1'b0;
  bit [79:0] held_cpl_data = 80'h0;
  bit held_evt_valid = 1'b0;
  bit held_evt_ready = 1'b0;
  bit [7:0] held_evt = 8'h0;

  // Forwarded clock edges
  longint cfg_edges = 0;
  always @(posedge cfg_clk_out)
    cfg_edges++;

  // Head latency probe
  int latency_plane = -1;
  bit latency_sampled = 1'b0;
  longint latency_first_edge = -1;
  int latency_cycles = -1;

  // AXI records of the last access
  longint aw_cycle = 0;
  longint w_cycle = 0;
  longint b_cycle = 0;
  longint ar_cycle = 0;
  longint r_cycle = 0;

  // HELPERS
  function automatic void fail(string message);
    $display("BENCH FAIL %s (test %s, time %0.3f ns, cycle %0d)", message, test_name, $realtime, cycle);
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

  function automatic bit [55:0] random_summary();
    bit [55:0] value;
    value = {random32(), random32()};
    if (value == 0)
      value = 56'h1;
    return value;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_ticks(int count);
    wait_cycles(count * TICK_CYCLES);
  endtask

  // CLOCKS
  task automatic run_core_clock();
    longint edge_number;
    real half_ns;
    half_ns = core_period_ns / 2.0;
    edge_number = 0;
    forever begin
      edge_number++;
      #(edge_number * half_ns - $realtime);
      core_clk = ~core_clk;
    end
  endtask

  task automatic run_plane_clock(int plane);
    #(plane_phase_ns[plane]);
    forever begin
      plane_clk[plane] = ~plane_clk[plane];
      #(PLANE_HALF_NS);
    end
  endtask

  // PLANE DRIVERS
  function automatic bit generate_record(int plane, output bit [79:0] record);
    int queue;
    bit [15:0] sequence_number;
    if (traffic_duplicate_permille > 0 && last_generated[plane] != 0 && random_range(0, 999) < traffic_duplicate_permille) begin
      record = make_record(last_generated[plane][79:73], last_generated[plane][72:57], random_summary(), 1'b0);
      last_generated[plane] = 0;
      return 1;
    end
    for (int tries = 0; tries < traffic_count; tries++) begin
      queue = (traffic_first + traffic_pointer[plane] * traffic_stride) % QUEUES;
      traffic_pointer[plane] = (traffic_pointer[plane] + 1) % traffic_count;
      if (model.outstanding(queue) < traffic_depth) begin
        sequence_number = model.take_sequence(queue);
        record = make_record(queue, sequence_number, random_summary(), random_range(0, 999) < traffic_parity_permille);
        last_generated[plane] = record;
        return 1;
      end
    end
    return 0;
  endfunction

  for (genvar k = 0; k < 4; k++) begin : plane_driver
    always @(posedge plane_clk[k]) begin
      bit [79:0] record;
      string outcome;
      plane_cycle[k]++;

      // Record sampled at this edge
      if (plane_valid_drive[k]) begin
        records_done[k]++;
        if (plane_valid[k] && plane_link_up[k] && judge) begin
          records_taken[k]++;
          outcome = model.record_taken(k, plane_data[k], cycle);
          if (latency_plane == k)
            latency_sampled = 1;
        end
      end

      // Credits
      if (!plane_link_up[k] || !judge) begin
        credits[k] = 0;
      end else if (plane_credit[k]) begin
        credits[k]++;
        if (credits[k] > fifo_depth)
          fail($sformatf("plane %0d holds %0d credits after link-up, fifo_depth is %0d", k, credits[k], fifo_depth));
      end

      // Next record
      if (traffic_enable[k] && send_queue[k].size() == 0 && plane_cycle[k] - last_drive_cycle[k] >= traffic_period[k]
          && random_range(0, 99) >= traffic_idle_percent && credits[k] > 0 && plane_link_up[k])
        if (generate_record(k, record)) begin
          send_queue[k].push_back(record);
          records_pushed[k]++;
        end
      if (judge && plane_link_up[k] && !plane_hold[k] && plane_rst_n[k] && core_rst_n && credits[k] > 0
          && send_queue[k].size() > 0 && plane_cycle[k] - last_drive_cycle[k] >= (traffic_enable[k] ? traffic_period[k] : 1)) begin
        plane_valid_drive[k] <= 1'b1;
        plane_data[k] <= send_queue[k].pop_front();
        credits[k]--;
        last_drive_cycle[k] = plane_cycle[k];
      end else begin
        plane_valid_drive[k] <= 1'b0;
      end
    end
  end

  task automatic send(int plane, int queue, bit [15:0] sequence_number, bit [55:0] summary, bit bad_parity);
    send_queue[plane].push_back(make_record(queue, sequence_number, summary, bad_parity));
    records_pushed[plane]++;
  endtask

  task automatic send_next(int plane, int queue, output bit [15:0] sequence_number);
    sequence_number = model.take_sequence(queue);
    send(plane, queue, sequence_number, random_summary(), 1'b0);
  endtask

  // In-order records within the interface rule, over all planes
  task automatic send_in_order(int queue, int count, int depth);
    bit [15:0] sequence_number;
    for (int i = 0; i < count; i++) begin
      while (model.outstanding(queue) >= depth)
        @(posedge core_clk);
      send_next(i % 4, queue, sequence_number);
    end
  endtask

  task automatic wait_sent();
    int waited;
    waited = 0;
    while (records_done[0] != records_pushed[0] || records_done[1] != records_pushed[1]
           || records_done[2] != records_pushed[2] || records_done[3] != records_pushed[3]) begin
      @(posedge core_clk);
      waited++;
      if (waited > 20000)
        fail("records waiting for credits for 20000 cycles");
    end
  endtask

  task automatic traffic_stop();
    for (int k = 0; k < 4; k++)
      traffic_enable[k] = 0;
    wait_sent();
  endtask

  task automatic traffic_start(int period, int first, int count, int stride, int depth);
    traffic_first = first;
    traffic_count = count;
    traffic_stride = stride;
    traffic_depth = depth;
    for (int k = 0; k < 4; k++) begin
      traffic_pointer[k] = (k * count) / 4;
      traffic_period[k] = period;
      traffic_enable[k] = 1;
    end
  endtask

  // SINKS
  function automatic bit next_ready(int mode, bit current, ref int stretch);
    case (mode)
      0: return 1'b1;
      1: return random32() % 2 == 0;
      2: begin
        if (stretch > 0) begin
          stretch--;
          return current;
        end
        stretch = current ? random_range(150, 900) : random_range(10, 200);
        return ~current;
      end
      default: return 1'b0;
    endcase
  endfunction

  always @(posedge core_clk) begin
    string why;
    cycle++;

    // Head latency: counted from the first core edge after the sampling edge
    if (latency_plane >= 0 && latency_sampled) begin
      if (latency_first_edge < 0)
        latency_first_edge = cycle;
      else if (cpl_valid && latency_cycles < 0)
        latency_cycles = int'(cycle - latency_first_edge - 1);
    end

    if (judge) begin
      // An event taken in the cycle of its last completion is early, so events are judged first.
      if (evt_valid && evt_ready) begin
        events_seen++;
        queue_events[evt_queue][evt_cause]++;
        queue_last_event_cycle[evt_queue] = cycle;
        why = model.event_taken(evt_queue, evt_cause, cycle);
        if (why != "")
          fail(why);
      end
      if (cpl_valid && cpl_ready) begin
        completions_seen++;
        queue_last_completion_cycle[cpl_data[79:73]] = cycle;
        queue_last_summary[cpl_data[79:73]] = cpl_data[56:1];
        why = model.completion_taken(cpl_data, cycle);
        if (why != "")
          fail(why);
      end
      if (judge_before) begin
        if (held_cpl_valid && !held_cpl_ready && (!cpl_valid || cpl_data != held_cpl_data))
          fail("cpl_valid fell or cpl_data changed without cpl_ready");
        if (held_evt_valid && !held_evt_ready && (!evt_valid || {evt_queue, evt_cause} != held_evt))
          fail("evt_valid fell or the event changed without evt_ready");
      end
    end
    judge_before = judge;
    held_cpl_valid = cpl_valid;
    held_cpl_ready = cpl_ready;
    held_cpl_data = cpl_data;
    held_evt_valid = evt_valid;
    held_evt_ready = evt_ready;
    held_evt = {evt_queue, evt_cause};

    cpl_ready <= next_ready(cpl_ready_mode, cpl_ready, cpl_stretch);
    evt_ready <= next_ready(evt_ready_mode, evt_ready, evt_stretch);
  end

  // AXI4-LITE MASTER
  // The pins are handled in a clocked block, since a task resumed on the forwarded clock can see the values after the edge.
  bit write_busy = 1'b0;
  bit write_started = 1'b0;
  bit [11:0] write_address = 12'h0;
  bit [31:0] write_data = 32'h0;
  bit [3:0] write_strobe = 4'h0;
  int write_order = 0;
  int write_bready_delay = 0;
  int write_waited = 0;
  bit write_aw_done = 1'b0;
  bit write_w_done = 1'b0;
  bit [1:0] write_response = 2'b00;
  bit read_busy = 1'b0;
  bit read_started = 1'b0;
  bit [11:0] read_address = 12'h0;
  int read_rready_delay = 0;
  int read_waited = 0;
  bit [31:0] read_data = 32'h0;
  bit [1:0] read_response = 2'b00;

  always @(posedge cfg_clk_out) begin
    if (write_busy && !write_started) begin
      write_started = 1;
      if (write_order != 2) begin
        s_axi_awvalid <= 1'b1;
        s_axi_awaddr <= write_address;
      end
      if (write_order != 1) begin
        s_axi_wvalid <= 1'b1;
        s_axi_wdata <= write_data;
        s_axi_wstrb <= write_strobe;
      end
      s_axi_bready <= write_bready_delay == 0;
    end else if (write_busy) begin
      write_waited++;
      if (write_waited > AXI_TIMEOUT_CYCLES)
        fail($sformatf("AXI write to 0x%03h got no response", write_address));
      if (s_axi_bvalid && !(write_aw_done && write_w_done))
        fail($sformatf("BVALID before both phases of the write to 0x%03h", write_address));
      if (s_axi_bvalid && s_axi_bready) begin
        write_response = s_axi_bresp;
        b_cycle = cycle;
        s_axi_bready <= 1'b0;
        write_busy = 0;
      end else if (s_axi_bvalid) begin
        if (write_bready_delay > 0)
          write_bready_delay--;
        s_axi_bready <= write_bready_delay == 0;
      end
      if (s_axi_awvalid && s_axi_awready) begin
        write_aw_done = 1;
        aw_cycle = cycle;
        s_axi_awvalid <= 1'b0;
      end
      if (s_axi_wvalid && s_axi_wready) begin
        write_w_done = 1;
        w_cycle = cycle;
        s_axi_wvalid <= 1'b0;
      end
      if (write_order == 1 && write_aw_done && !write_w_done && !s_axi_wvalid) begin
        s_axi_wvalid <= 1'b1;
        s_axi_wdata <= write_data;
        s_axi_wstrb <= write_strobe;
      end
      if (write_order == 2 && write_w_done && !write_aw_done && !s_axi_awvalid) begin
        s_axi_awvalid <= 1'b1;
        s_axi_awaddr <= write_address;
      end
    end

    if (read_busy && !read_started) begin
      read_started = 1;
      s_axi_arvalid <= 1'b1;
      s_axi_araddr <= read_address;
      s_axi_rready <= read_rready_delay == 0;
    end else if (read_busy) begin
      read_waited++;
      if (read_waited > AXI_TIMEOUT_CYCLES)
        fail($sformatf("AXI read of 0x%03h got no response", read_address));
      if (s_axi_rvalid && s_axi_arvalid)
        fail($sformatf("RVALID before the address phase of the read of 0x%03h", read_address));
      if (s_axi_rvalid && s_axi_rready) begin
        read_data = s_axi_rdata;
        read_response = s_axi_rresp;
        r_cycle = cycle;
        s_axi_rready <= 1'b0;
        read_busy = 0;
      end else if (s_axi_rvalid) begin
        if (read_rready_delay > 0)
          read_rready_delay--;
        s_axi_rready <= read_rready_delay == 0;
      end
      if (s_axi_arvalid && s_axi_arready) begin
        ar_cycle = cycle;
        s_axi_arvalid <= 1'b0;
      end
    end
  end

  // Order 0 sends address and data together, 1 the address first, 2 the data first.
  task automatic axi_write(input bit [11:0] address, input bit [31:0] data, input bit [3:0] strobe, input int order,
                           output bit [1:0] response, input bit immediate = 0);
    if (write_busy)
      fail("AXI write started while another is open");
    write_address = address;
    write_data = data;
    write_strobe = strobe;
    write_order = order;
    write_bready_delay = random_range(0, 3);
    write_waited = 0;
    write_aw_done = 0;
    write_w_done = 0;
    write_started = 0;
    if (immediate) begin
      // Presented at once, before the first edge of the restarted configuration clock
      write_started = 1;
      s_axi_awvalid = order != 2;
      s_axi_awaddr = address;
      s_axi_wvalid = order != 1;
      s_axi_wdata = data;
      s_axi_wstrb = strobe;
      s_axi_bready = write_bready_delay == 0;
    end
    write_busy = 1;
    wait (!write_busy);
    response = write_response;
  endtask

  task automatic axi_read(input bit [11:0] address, output bit [31:0] data, output bit [1:0] response, input bit immediate = 0);
    if (read_busy)
      fail("AXI read started while another is open");
    read_address = address;
    read_rready_delay = random_range(0, 3);
    read_waited = 0;
    read_started = 0;
    if (immediate) begin
      read_started = 1;
      s_axi_arvalid = 1'b1;
      s_axi_araddr = address;
      s_axi_rready = read_rready_delay == 0;
    end
    read_busy = 1;
    wait (!read_busy);
    data = read_data;
    response = read_response;
  endtask

  // Read and write responses are held until taken
  bit held_bvalid = 1'b0;
  bit held_bready = 1'b0;
  bit [1:0] held_bresp = 2'b00;
  bit held_rvalid = 1'b0;
  bit held_rready = 1'b0;
  bit [33:0] held_r = 34'h0;

  always @(posedge cfg_clk_out) begin
    if (judge && core_rst_n) begin
      if (held_bvalid && !held_bready && (!s_axi_bvalid || s_axi_bresp != held_bresp))
        fail("BVALID fell or BRESP changed without BREADY");
      if (held_rvalid && !held_rready && (!s_axi_rvalid || {s_axi_rresp, s_axi_rdata} != held_r))
        fail("RVALID fell or the read data changed without RREADY");
    end
    held_bvalid = s_axi_bvalid && judge;
    held_bready = s_axi_bready;
    held_bresp = s_axi_bresp;
    held_rvalid = s_axi_rvalid && judge;
    held_rready = s_axi_rready;
    held_r = {s_axi_rresp, s_axi_rdata};
  end

  function automatic bit [1:0] expected_write_response(bit [11:0] address);
    return register_kind(address) == REG_RW ? 2'b00 : 2'b10;
  endfunction

  task automatic reg_write(bit [11:0] address, bit [31:0] data, bit [3:0] strobe = 4'hF, int order = -1);
    bit [1:0] response;
    bit early;
    bit moderation;
    if (order < 0)
      order = random_range(0, 2);

    // A forced post can be handed over before the write response, so the model takes it first.
    early = address == ADDR_FORCE_POST && strobe[3] && data[31];
    if (early)
      model.register_written(address, data, strobe);
    moderation = address == ADDR_MOD_THRESHOLD || address == ADDR_MOD_TIMER;
    if (moderation)
      model.relax_until = cycle + 100000;
    axi_write(address, data, strobe, order, response);
    if (moderation)
      model.relax_until = cycle + 2 * TICK_CYCLES + 16;
    if (response != expected_write_response(address))
      fail($sformatf("write of 0x%08h to 0x%03h (strobe %b, order %0d) gave response %b, expected %b",
                     data, address, strobe, order, response, expected_write_response(address)));
    if (response == 2'b00 && !early)
      model.register_written(address, data, strobe);
    wait_cycles(10);
  endtask

  task automatic reg_read(bit [11:0] address, output bit [31:0] data);
    bit [1:0] response;
    bit [1:0] expected;
    axi_read(address, data, response);
    expected = register_kind(address) == REG_NONE ? 2'b10 : 2'b00;
    if (response != expected)
      fail($sformatf("read of 0x%03h gave response %b, expected %b", address, response, expected));
    if (register_kind(address) == REG_NONE && data != 0)
      fail($sformatf("unmapped read of 0x%03h returned 0x%08h", address, data));
  endtask

  task automatic reg_check(bit [11:0] address);
    bit [31:0] data;
    bit [31:0] mask;
    reg_read(address, data);
    mask = (address == ADDR_FORCE_POST || address == ADDR_ECC_INJECT) ? 32'h7FFF_FFFF : 32'hFFFF_FFFF;
    if (register_kind(address) == REG_RW || address == ADDR_ID)
      if ((data & mask) != (model.register_expected(address) & mask))
        fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h", address, data, model.register_expected(address)));
  endtask

  task automatic configure(int threshold, int timer, int hol);
    reg_write(ADDR_MOD_THRESHOLD, threshold);
    reg_write(ADDR_MOD_TIMER, timer);
    reg_write(ADDR_HOL_LIMIT, hol);
  endtask

  // Counters with exact figures in any traffic, and the others where the test keeps the cases apart.
  task automatic check_counters(bit all_counters, bit with_events = 1);
    bit [31:0] data;
    longint unsigned expected;
    bit [11:0] address;
    for (int i = 0; i < 13; i++) begin
      address = i < 9 ? ADDR_STAT_POSTED + 12'(4 * i) : ADDR_STAT_RECEIVED_0 + 12'(4 * (i - 9));
      if (!all_counters && (address == ADDR_STAT_RING_DROP || address == ADDR_STAT_DUPLICATE || address == ADDR_STAT_REFUSED))
        continue;
      if (!with_events && address == ADDR_STAT_EVENTS)
        continue;
      reg_read(address, data);
      void'(model.counter_expected(address, expected));

      // A bad record discarded by a plane reset is dropped by the reset, and may not count as a parity drop.
      if (address == ADDR_STAT_PARITY_DROP && data != expected[31:0] && expected[31:0] - data <= model.parity_slack) begin
        model.parity_drop = data;
        model.parity_slack = 0;
        continue;
      end
      // Records that a plane reset discarded from its FIFO were never taken by the core side.
      if (address >= ADDR_STAT_RECEIVED_0 && data != expected[31:0]
          && expected[31:0] - data <= model.received_slack[(address - ADDR_STAT_RECEIVED_0) >> 2]) begin
        model.received[(address - ADDR_STAT_RECEIVED_0) >> 2] -= expected[31:0] - data;
        model.received_slack[(address - ADDR_STAT_RECEIVED_0) >> 2] = 0;
        continue;
      end
      if (data != expected[31:0])
        fail($sformatf("counter 0x%03h reads %0d, expected %0d", address, data, expected[31:0]));
    end
  endtask

  task automatic check_credits_idle();
    wait_cycles(60);
    for (int k = 0; k < 4; k++)
      if (plane_link_up[k] && credits[k] != fifo_depth)
        fail($sformatf("plane %0d holds %0d credits while idle, expected %0d", k, credits[k], fifo_depth));
  endtask

  // LOST COMPLETIONS AND DRAINING
  task automatic force_post(int queue);
    bit [31:0] data;
    int polls;
    polls = 0;
    do begin
      reg_read(ADDR_FORCE_POST, data);
      polls++;
      if (polls > 200)
        fail("FORCE_POST stays busy");
    end while (data[31]);
    reg_write(ADDR_FORCE_POST, 32'h8000_0000 | queue, 4'hF, 0);
    polls = 0;
    do begin
      reg_read(ADDR_FORCE_POST, data);
      polls++;
    end while (data[31] && cycle - b_cycle < 2 * TICK_CYCLES + 64);
    if (data[31])
      fail($sformatf("forced post of queue %0d not done within two ticks", queue));
  endtask

  task automatic drain();
    longint last_progress;
    longint last_posted;
    longint stuck_since [128];
    bit [15:0] stuck_head [128];
    int hol_wait;
    traffic_stop();
    cpl_ready_mode = 0;
    evt_ready_mode = 0;
    last_progress = cycle;
    last_posted = model.posted;
    for (int q = 0; q < QUEUES; q++) begin
      stuck_since[q] = cycle;
      stuck_head[q] = model.head[q];
    end
    while (model.total_outstanding() > 0) begin
      wait_cycles(64);
      model.planes_idle();
      if (model.posted != last_posted) begin
        last_posted = model.posted;
        last_progress = cycle;
      end
      hol_wait = (model.hol_limit + 2) * TICK_CYCLES;
      for (int q = 0; q < QUEUES; q++) begin
        if (model.head[q] != stuck_head[q] || model.outstanding(q) == 0) begin
          stuck_head[q] = model.head[q];
          stuck_since[q] = cycle;
        end else if (!model.arrived_certain(q, model.head[q])) begin
          // A missing head is forced only where the timeout cannot act, or has not acted in its time.
          if (model.hol_limit == 0 || model.later_arrival(q) < 0 || cycle - stuck_since[q] > hol_wait) begin
            if (cycle - stuck_since[q] > 300) begin
              force_post(q);
              stuck_since[q] = cycle;
            end
          end
        end else if (cycle - stuck_since[q] > 3000) begin
          fail($sformatf("queue %0d stalls at sequence %0d, which was received", q, model.head[q]));
        end
      end
      if (cycle - last_progress > 4 * hol_wait + 4000)
        fail($sformatf("no completion posted for %0d cycles with %0d outstanding", cycle - last_progress, model.total_outstanding()));
    end
  endtask

  task automatic settle_events();
    string why;
    evt_ready_mode = 0;
    cpl_ready_mode = 0;
    wait_cycles((model.mod_timer + 1) * TICK_CYCLES + 100);
    why = model.moderation_settled(model.mod_timer > 0);
    if (why != "")
      fail(why);
  endtask

  task automatic finish_test();
    drain();
    settle_events();
    check_counters(0);
    check_credits_idle();
  endtask

  // RESETS
  // The first core reset after power-up finds no earlier cfg_clk edges, so the AXI4-Lite outputs
  // are not judged in it: the interface leaves them unknown until cfg_clk_out has restarted.
  task automatic check_quiet_in_reset(int reset_cycle, bit power_up = 0);
    if (reset_cycle >= SLOW_QUIET_CYCLES && (cfg_clk_out || cfg_edges != cfg_edges_in_reset))
      fail($sformatf("cfg_clk_out runs in cycle %0d of a core reset", reset_cycle));
    if (cpl_valid || evt_valid
        || (!power_up && (s_axi_bvalid || s_axi_rvalid || s_axi_awready || s_axi_wready || s_axi_arready)))
      fail($sformatf("a port is active during core reset (cpl %b evt %b b %b r %b aw %b w %b ar %b)", cpl_valid, evt_valid,
                     s_axi_bvalid, s_axi_rvalid, s_axi_awready, s_axi_wready, s_axi_arready));
    if (reset_cycle >= SLOW_QUIET_CYCLES && plane_link_up != 0)
      fail($sformatf("plane_link_up %b in cycle %0d of a core reset", plane_link_up, reset_cycle));
  endtask

  task automatic core_reset_assert();
    judge = 0;
    plane_hold = 4'b1111;
    core_rst_n = 1'b0;
    core_reset_fall_cycle = cycle;
    model.core_reset();
    for (int k = 0; k < 4; k++) begin
      send_queue[k].delete();
      records_pushed[k] = records_done[k] + (plane_valid_drive[k] ? 1 : 0);
      traffic_enable[k] = 0;
      last_generated[k] = 0;
    end
  endtask

  // Runs the reset for the given number of core cycles, then releases it after an offset.
  task automatic core_reset_pulse(int length, real offset_ns);
    @(posedge core_clk);
    #(offset_ns);
    core_reset_assert();
    for (int i = 0; i < length; i++) begin
      @(posedge core_clk);
      if (i == SLOW_QUIET_CYCLES - 1)
        cfg_edges_in_reset = cfg_edges;
      if (i >= RESET_QUIET_CYCLES)
        check_quiet_in_reset(i);
    end
    #(offset_ns);
    core_rst_n = 1'b1;
    core_reset_rise_cycle = cycle;
    judge = 1;
  endtask

  task automatic wait_link_up();
    bit [31:0] data;
    int waited;
    waited = 0;
    while (plane_link_up != 4'b1111 || plane_rst_n != 4'b1111) begin
      @(posedge core_clk);
      waited++;
      if (waited > 4000)
        fail($sformatf("plane_link_up %b after 4000 cycles", plane_link_up));
    end
    plane_hold = 4'b0000;
    reg_read(ADDR_STATUS, data);
    if (!data[0] || data[7:4] != 4'hF)
      fail($sformatf("STATUS reads 0x%08h with every link up", data));
    wait_cycles(40);
  endtask

  // A record held on the pins from the fall of the link to its rise, which the block must ignore
  task automatic offer_while_down(int plane);
    int queue;
    queue = random_range(0, QUEUES - 1);
    wait (!plane_link_up[plane]);
    @(posedge plane_clk[plane]);
    #0.1;
    offer_record[plane] = make_record(queue, model.issued[queue], random_summary(), 1'b0);
    plane_offer_down[plane] = 1'b1;
    @(posedge plane_link_up[plane]);
    plane_offer_down[plane] = 1'b0;
  endtask

  // Core cycle of the last rise of each plane_link_up
  longint link_rise_cycle [4] = '{0, 0, 0, 0};
  bit [3:0] link_up_before = 4'b0;
  always @(posedge core_clk) begin
    for (int k = 0; k < 4; k++)
      if (plane_link_up[k] && !link_up_before[k])
        link_rise_cycle[k] = cycle;
    link_up_before = plane_link_up;
  end

  // Checks the link and credits of one plane through its reset. With a status delay, STATUS is
  // read that many cycles after the release instead of ID in the first cycle.
  task automatic plane_reset_pulse(int plane, int length, real offset_ns, int status_delay = -1);
    bit [31:0] data;
    bit [1:0] response;
    longint release_cycle;
    @(posedge plane_clk[plane]);
    #(offset_ns);
    plane_hold[plane] = 1'b1;
    plane_rst_n[plane] = 1'b0;
    model.plane_reset(plane);
    fork
      offer_while_down(plane);
    join_none
    fork
      for (int i = 0; i < length; i++) begin
        @(posedge plane_clk[plane]);
        if (i >= 3 && plane_link_up[plane])
          fail($sformatf("plane_link_up%0d still high %0d cycles into its reset", plane, i));
        if (i >= 3 && plane_credit[plane])
          fail($sformatf("credit on plane %0d during its reset", plane));
      end
      begin
        repeat (8) @(posedge plane_clk[plane]);
        axi_read(ADDR_STATUS, data, response);
        if (data[4 + plane] || !data[0] || response != 0)
          fail($sformatf("STATUS reads 0x%08h during the reset of plane %0d", data, plane));
      end
    join
    #(offset_ns);
    plane_rst_n[plane] = 1'b1;
    release_cycle = cycle;

    // An access in the first cycle after the reset
    if (status_delay < 0) begin
      fork
        axi_read(ADDR_ID, data, response, 1);
        begin
          @(posedge core_clk);
          plane_hold[plane] = 1'b0;
        end
      join
      if (data != ID_VALUE || response != 0)
        fail($sformatf("ID read after the reset of plane %0d gave 0x%08h response %b", plane, data, response));
      return;
    end

    // The link bit of STATUS may only follow a rise of plane_link_up
    fork
      begin
        repeat (status_delay) @(posedge core_clk);
        axi_read(ADDR_STATUS, data, response);
      end
      begin
        @(posedge core_clk);
        plane_hold[plane] = 1'b0;
      end
    join
    if (response != 0 || (data[4 + plane] && (link_rise_cycle[plane] < release_cycle || link_rise_cycle[plane] > ar_cycle)))
      fail($sformatf("STATUS read %0d cycles after the reset of plane %0d gave 0x%08h response %b, link up %0d cycles after the release",
                     ar_cycle - release_cycle, plane, data, response, link_rise_cycle[plane] - release_cycle));
  endtask

  // Both resets at their minimum length from the start state, the core side checked quiet.
  // Each plane reset is released by a process of its own, so no fork is needed here.
  task automatic start_resets();
    start_plane_resets = 1'b1;
    for (int i = 0; i < CORE_RESET_CYCLES; i++) begin
      @(posedge core_clk);
      if (i == SLOW_QUIET_CYCLES - 1)
        cfg_edges_in_reset = cfg_edges;
      if (i >= RESET_QUIET_CYCLES)
        check_quiet_in_reset(i, 1);
    end
    core_rst_n = 1'b1;
    wait (plane_rst_n == 4'b1111);
  endtask

  for (genvar plane = 0; plane < 4; plane++) begin : g_start_reset
    initial begin
      wait (start_plane_resets);
      release_plane_reset(plane);
    end
  end

  task automatic release_plane_reset(int plane);
    repeat (PLANE_RESET_CYCLES) @(posedge plane_clk[plane]);
    plane_rst_n[plane] = 1'b1;
  endtask

  // TESTS
  task automatic test_registers();
    bit [31:0] data;
    bit [31:0] written;
    bit [31:0] old_value;
    bit [11:0] address;
    bit [11:0] rw_addresses [5];
    bit [11:0] ro_addresses [4];
    bit [11:0] unmapped [6];
    rw_addresses = '{ADDR_MOD_THRESHOLD, ADDR_MOD_TIMER, ADDR_HOL_LIMIT, ADDR_FORCE_POST, ADDR_ECC_INJECT};
    ro_addresses = '{ADDR_ID, ADDR_STATUS, ADDR_STAT_POSTED, ADDR_STAT_RECEIVED_0 + 12'd12};
    unmapped = '{12'h01C, 12'h020, 12'h0FC, 12'h124, 12'h150, 12'hFFC};

    // Reset values
    reg_check(ADDR_ID);
    for (int i = 0; i < 5; i++)
      reg_check(rw_addresses[i]);
    check_counters(1);
    for (int i = 0; i < 6; i++)
      reg_read(unmapped[i], data);

    // Write orders and strobes
    for (int i = 0; i < 24; i++) begin
      address = rw_addresses[i % 3];
      written = random32() & 32'h7FFF_FFFF;
      reg_write(address, written, 4'(random_range(0, 15)), i % 3);
      reg_check(address);
    end
    reg_write(ADDR_ECC_INJECT, 32'h0003_4A15, 4'hF, 0);
    reg_check(ADDR_ECC_INJECT);
    reg_write(ADDR_ECC_INJECT, 32'h0000_0000, 4'b0100, 1);
    reg_check(ADDR_ECC_INJECT);
    reg_write(ADDR_ECC_INJECT, 32'h7FFA_5A5A, 4'b1011, 2);
    reg_check(ADDR_ECC_INJECT);
    reg_write(ADDR_ECC_INJECT, 32'h0, 4'hF, 2);
    reg_write(ADDR_FORCE_POST, 32'h0000_0055, 4'h1, 0);
    reg_check(ADDR_FORCE_POST);
    reg_write(ADDR_FORCE_POST, 32'h7FFF_FF2A, 4'b1110, 1);
    reg_check(ADDR_FORCE_POST);
    reg_write(ADDR_FORCE_POST, 32'h0, 4'hF, 0);

    // Read-only and unmapped writes change nothing
    for (int i = 0; i < 4; i++) begin
      reg_write(ro_addresses[i], 32'hFFFF_FFFF, 4'hF, i % 3);
      reg_check(ro_addresses[i]);
    end
    for (int i = 0; i < 6; i++)
      reg_write(unmapped[i], 32'hFFFF_FFFF, 4'hF, i % 3);
    for (int i = 0; i < 5; i++)
      reg_check(rw_addresses[i]);
    check_counters(1);

    // Read and write of one register in one cycle
    for (int i = 0; i < 6; i++) begin
      bit [1:0] write_response;
      bit [1:0] read_response;
      reg_read(ADDR_MOD_THRESHOLD, old_value);
      written = (old_value + 32'd37 + i) & 32'h7F;
      fork
        axi_write(ADDR_MOD_THRESHOLD, written, 4'hF, i % 3, write_response);
        axi_read(ADDR_MOD_THRESHOLD, data, read_response);
      join
      model.register_written(ADDR_MOD_THRESHOLD, written, 4'hF);
      if (ar_cycle <= (aw_cycle > w_cycle ? aw_cycle : w_cycle)) begin
        if (data != old_value)
          fail($sformatf("read in the cycle of a write returned 0x%08h, expected the old 0x%08h", data, old_value));
      end else if (ar_cycle > b_cycle + 8) begin
        if (data != written)
          fail($sformatf("read after a write returned 0x%08h, expected 0x%08h", data, written));
      end else if (data != old_value && data != written) begin
        fail($sformatf("read beside a write returned 0x%08h", data));
      end
      wait_cycles(10);
    end
    reg_write(ADDR_MOD_THRESHOLD, 16);
    reg_write(ADDR_MOD_TIMER, 4);
    reg_write(ADDR_HOL_LIMIT, 8);

    // A start written through the top byte alone posts the queue already held
    reg_write(ADDR_FORCE_POST, 32'h0000_0055, 4'hF, 0);
    reg_write(ADDR_FORCE_POST, 32'h8000_0000, 4'b1000, 0);
    do
      reg_read(ADDR_FORCE_POST, data);
    while (data[31] && cycle - b_cycle < 2 * TICK_CYCLES + 64);
    wait_cycles(LOST_LATE_CYCLES);
    if (data[31] || model.head[8'h55] != 16'd1)
      fail($sformatf("forced post started through byte 3 alone: busy %b, queue 0x55 head %0d", data[31], model.head[8'h55]));
  endtask

  // Cycles from the first core edge after the sampling edge to cpl_valid, on an idle queue with no contention.
  task automatic test_head_latency();
    bit [15:0] sequence_number;
    int latency;
    int worst;
    worst = 0;
    cpl_ready_mode = 0;
    for (int i = 0; i < 8; i++) begin
      int plane;
      plane = i % 4;
      wait_cycles(40);
      if (cpl_valid)
        fail("cpl_valid high on an idle block");
      latency_cycles = -1;
      latency_first_edge = -1;
      latency_sampled = 0;
      latency_plane = plane;
      send_next(plane, 64 + i, sequence_number);
      wait_sent();
      wait_cycles(64);
      latency = latency_cycles;
      latency_plane = -1;
      if (latency < 0)
        fail($sformatf("record on plane %0d not posted within 64 cycles", plane));
      if (latency > worst)
        worst = latency;
    end
    $display("FIGURE head_latency_cycles %0d", worst);
    if (worst > LATENCY_LIMIT_CYCLES)
      fail($sformatf("head latency %0d cycles, limit %0d", worst, LATENCY_LIMIT_CYCLES));
  endtask

  // Records of one queue from all planes at once, and one queue on consecutive cycles.
  task automatic test_same_queue();
    bit [15:0] sequence_number;
    int queue;
    for (int round = 0; round < 24; round++) begin
      queue = round % 8 * 5;
      for (int k = 0; k < 4; k++)
        send_next((k + round) % 4, queue, sequence_number);
      if (round % 3 == 0)
        for (int k = 0; k < 4; k++)
          send_next(k, queue, sequence_number);
      wait_sent();
    end
    wait_cycles(100);
  endtask

  task automatic test_cfg_clock();
    longint edges;
    edges = cfg_edges;
    wait_cycles(1000);
    if (cfg_edges - edges < 499 || cfg_edges - edges > 501)
      fail($sformatf("cfg_clk_out gave %0d rising edges in 1000 core cycles", cfg_edges - edges));
  endtask

  task automatic test_basic();
    test_cfg_clock();
    test_registers();
    test_head_latency();
    test_same_queue();
    configure(5, 2, 3);
    cpl_ready_mode = 1;
    evt_ready_mode = 1;
    traffic_start(1, 0, 40, 3, 6);
    wait_cycles(3000);
    finish_test();
  endtask

  task automatic test_workload();
    longint start_cycle;
    longint start_count;
    real posted_per_cycle;
    int window;
    window = 6000;
    cpl_ready_mode = 0;
    evt_ready_mode = 0;
    traffic_start(3, 0, 128, 1, 16);
    wait_cycles(600);
    start_cycle = cycle;
    start_count = completions_seen;
    wait_cycles(window);
    posted_per_cycle = real'(completions_seen - start_count) / real'(cycle - start_cycle);
    $display("FIGURE posted_per_cycle %0.4f", posted_per_cycle);
    if (posted_per_cycle < 0.995)
      fail($sformatf("posted %0.4f completions a cycle, at least 0.995 required", posted_per_cycle));
    finish_test();
  endtask

  // REFUSAL COUNTERS
  task automatic read_refusals(output bit [31:0] ring_drop, output bit [31:0] duplicate, output bit [31:0] refused);
    reg_read(ADDR_STAT_RING_DROP, ring_drop);
    reg_read(ADDR_STAT_DUPLICATE, duplicate);
    reg_read(ADDR_STAT_REFUSED, refused);
  endtask

  // A second copy is a duplicate or a ring drop, and is refused as a ring drop or when it meets the read of its slot.
  task automatic check_copies(string what, int copies, bit [31:0] ring_drop, bit [31:0] duplicate, bit [31:0] refused);
    if (ring_drop + duplicate != copies || refused < ring_drop || refused > ring_drop + duplicate)
      fail($sformatf("%s: %0d copies counted as %0d ring drops, %0d duplicates and %0d refused", what, copies, ring_drop,
                     duplicate, refused));
  endtask

  // Which counter takes a copy depends on the cycle of the ring read, so the model follows the block.
  function automatic void follow_refusals(bit [31:0] ring_drop, bit [31:0] duplicate, bit [31:0] refused);
    model.ring_drop = ring_drop;
    model.duplicate = duplicate;
    model.refused = refused;
  endfunction

  // STALLED STREAMS
  // Fillers go to six queues of three banks in random order, so that some share the window with a
  // mate and their sequences drift apart. A plug goes to the seven queues of bank 3 in turn, one
  // record and one post job each, so that bank 3 stops first while cpl_ready is low.
  int filler_queues [6] = '{0, 1, 2, 10, 12, 13};
  int plug_queues [7] = '{3, 7, 11, 15, 55, 59, 63};
  int plug_turn = 0;

  task automatic send_fillers(int plane, int count, bit plug = 0);
    bit [15:0] sequence_number;
    int queue;
    for (int i = 0; i < count; i++) begin
      if (plug) begin
        queue = plug_queues[plug_turn];
        plug_turn = (plug_turn + 1) % 7;
      end else begin
        do
          queue = filler_queues[random_range(0, 5)];
        while (model.outstanding(queue) >= 16);
      end
      send_next(plane, queue, sequence_number);
    end
  endtask

  // A head and its next sequence on one queue, with copies of the next sequence a gap behind it,
  // in a stream held back by cpl_ready. Every copy counts once, and nothing else counts.
  task automatic stalled_copies(int plane, int queue, int lead, int gap, int copies);
    bit [15:0] head;
    bit [55:0] summary;
    bit [31:0] drop_before;
    bit [31:0] duplicate_before;
    bit [31:0] refused_before;
    bit [31:0] drop_after;
    bit [31:0] duplicate_after;
    bit [31:0] refused_after;
    longint deadline;
    read_refusals(drop_before, duplicate_before, refused_before);
    cpl_ready_mode = 3;
    send_fillers(plane, lead, 1);
    wait_sent();
    wait_cycles(60);
    head = model.take_sequence(queue);
    void'(model.take_sequence(queue));
    summary = random_summary();
    send(plane, queue, head, random_summary(), 0);
    send(plane, queue, head + 16'd1, summary, 0);
    send_fillers(plane, gap);
    for (int copy = 0; copy < copies; copy++)
      send(plane, queue, head + 16'd1, summary, 0);
    send_fillers(plane, 16);
    wait_cycles(200);
    cpl_ready_mode = 0;
    wait_sent();
    deadline = cycle + 2000;
    while (model.total_outstanding() > 0 && cycle < deadline)
      wait_cycles(16);
    wait_cycles(60);
    if (model.head[queue] != head + 16'd2)
      fail($sformatf("queue %0d head %0d after its copies in a stalled stream, expected %0d", queue, model.head[queue],
                     head + 16'd2));
    read_refusals(drop_after, duplicate_after, refused_after);
    check_copies($sformatf("%0d copies %0d records behind their original in the stalled stream of plane %0d", copies, gap,
                           plane), copies, drop_after - drop_before, duplicate_after - duplicate_before,
                 refused_after - refused_before);
    follow_refusals(drop_after, duplicate_after, refused_after);
  endtask

  // Out-of-window, stale and duplicate records, with cpl_ready low so that unread slots stay live.
  task automatic test_window();
    bit [15:0] sequence_number;
    bit [15:0] head;
    bit [55:0] summary;
    bit [15:0] last_slot [16];
    bit [31:0] drop_before;
    bit [31:0] duplicate_before;
    bit [31:0] refused_before;
    bit [31:0] drop_after;
    bit [31:0] duplicate_after;
    bit [31:0] refused_after;
    int slot_queues [16];
    int after_read;
    int collisions [4];
    int queue;
    configure(0, 0, 0);

    // Out of window on an idle queue, then the same sequences in range
    queue = 5;
    cpl_ready_mode = 3;
    head = model.head[queue];
    send(0, queue, head + 16, random_summary(), 0);
    send(1, queue, head + 20, random_summary(), 0);
    send(2, queue, head + 16'hFFFF, random_summary(), 0);
    wait_sent();
    wait_cycles(40);
    for (int i = 0; i < 16; i++)
      send_next(i % 4, queue, sequence_number);
    wait_sent();
    wait_cycles(300);
    cpl_ready_mode = 0;
    wait_cycles(100);
    for (int i = 0; i < 8; i++)
      send_next(i % 4, queue, sequence_number);
    wait_sent();
    wait_cycles(60);

    // Stale copies
    head = model.head[queue];
    send(3, queue, head - 1, random_summary(), 0);
    send(0, queue, head - 9, random_summary(), 0);
    wait_sent();
    wait_cycles(60);
    check_counters(1);

    // Duplicates through one plane, through two planes, and two planes in one cycle
    queue = 6;
    cpl_ready_mode = 3;
    for (int round = 0; round < 5; round++) begin
      head = model.issued[queue];
      void'(model.take_sequence(queue));
      void'(model.take_sequence(queue));
      void'(model.take_sequence(queue));
      send(round % 4, queue, head + 1, random_summary(), 0);
      send(round % 4, queue, head + 1, random_summary(), 0);
      send(round % 4, queue, head + 2, random_summary(), 0);
      send((round + 1) % 4, queue, head + 2, random_summary(), 0);
      wait_sent();
      send(0, queue, head + 2, random_summary(), 0);
      send(1, queue, head + 2, random_summary(), 0);
      wait_sent();
      wait_cycles(30);
      send(2, queue, head, random_summary(), 0);
      wait_sent();
      wait_cycles(30);
    end
    wait_cycles(200);
    cpl_ready_mode = 0;
    wait_cycles(200);
    check_counters(1);

    // Stale duplicate of a posted sequence must not mark the slot for sequence + 16
    queue = 8;
    for (int trial = 0; trial < 2; trial++) begin
      head = model.issued[queue];
      send_next(0, queue, sequence_number);
      wait_sent();
      wait_cycles(40);
      send(1, queue, head, random_summary(), 0);
      wait_sent();
      wait_cycles(20);
      for (int i = 1; i < 16; i++)
        send_next(i % 4, queue, sequence_number);
      wait_sent();
      wait_cycles(200);
      if (model.head[queue] != head + 16)
        fail($sformatf("queue %0d head %0d, expected %0d", queue, model.head[queue], head + 16));
      send_next(2, queue, sequence_number);
      wait_sent();
      wait_cycles(40);
    end

    // Tail 5 and head 6, where a duplicate of 5 must not mark 21
    queue = 9;
    for (int i = 0; i < 6; i++)
      send_next(i % 4, queue, sequence_number);
    wait_sent();
    wait_cycles(60);
    head = model.head[queue];
    send(2, queue, head - 1, random_summary(), 0);
    void'(model.take_sequence(queue));
    for (int i = 1; i < 16; i++)
      send(i % 4, queue, head + i[15:0], random_summary(), 0);
    for (int i = 1; i < 16; i++)
      void'(model.take_sequence(queue));
    wait_sent();
    wait_cycles(200);
    if (model.head[queue] != head)
      fail($sformatf("queue %0d posted past its missing head %0d", queue, head));
    send(3, queue, head, random_summary(), 0);
    wait_sent();
    wait_cycles(100);
    check_counters(1);

    // Copies made ready and not yet read, through every plane of every bank
    // Each round holds one whole run per bank behind cpl_ready, so that most of it is made ready and not yet read.
    // A bank may stop taking records meanwhile, so the copies are counted after cpl_ready returns.
    read_refusals(drop_after, duplicate_after, refused_after);
    for (int plane = 0; plane < 4; plane++) begin
      longint deadline;
      cpl_ready_mode = 3;
      for (int bank = 0; bank < 4; bank++) begin
        int i;
        i = 4 * plane + bank;
        slot_queues[i] = 64 + i;
        head = model.issued[slot_queues[i]];
        last_slot[i] = head + 16'(15 - head[3:0]);
        for (int j = 0; j < 16; j++)
          void'(model.take_sequence(slot_queues[i]));
        for (int j = 1; j < 16; j++)
          send(j % 4, slot_queues[i], head + 16'(j), random_summary(), 0);
        send(bank, slot_queues[i], head, random_summary(), 0);
      end
      wait_sent();
      wait_cycles(60);
      drop_before = drop_after;
      duplicate_before = duplicate_after;
      refused_before = refused_after;
      for (int bank = 0; bank < 4; bank++)
        for (int j = 4; j < 16; j++)
          send(plane, slot_queues[4 * plane + bank], last_slot[4 * plane + bank] - 16'(15 - j), random_summary(), 0);
      wait_cycles(80);
      cpl_ready_mode = 0;
      wait_sent();
      wait_cycles(100);

      // Counts after the stream drains
      // The copies reach the banks one every few cycles, so the last ones can land between the reads of the
      // three counters. The counts are read until every copy is in, and again after the last pass.
      deadline = cycle + 2000;
      read_refusals(drop_after, duplicate_after, refused_after);
      while (drop_after - drop_before + duplicate_after - duplicate_before < 48 && cycle < deadline) begin
        wait_cycles(16);
        read_refusals(drop_after, duplicate_after, refused_after);
      end
      wait_cycles(60);
      read_refusals(drop_after, duplicate_after, refused_after);
      check_copies($sformatf("copies behind the head, plane %0d", plane), 48, drop_after - drop_before,
                   duplicate_after - duplicate_before, refused_after - refused_before);
    end
    follow_refusals(drop_after, duplicate_after, refused_after);

    // Copies that reach a plane's merge window behind their original while the stream is stalled
    // The copies share the original's summary, since any of the three may be the one posted.
    for (int plane = 0; plane < 4; plane++) begin
      longint deadline;
      read_refusals(drop_before, duplicate_before, refused_before);
      cpl_ready_mode = 3;
      for (int j = 0; j < 48; j++)
        send_next(plane, 80 + plane + 4 * (j % 12), sequence_number);
      queue = 48 + plane;
      head = model.take_sequence(queue);
      void'(model.take_sequence(queue));
      summary = random_summary();
      send(plane, queue, head, random_summary(), 0);
      for (int copy = 0; copy < 3; copy++)
        send(plane, queue, head + 16'd1, summary, 0);
      wait_cycles(300);
      cpl_ready_mode = 0;
      wait_sent();
      deadline = cycle + 2000;
      while (model.head[queue] != head + 16'd2 && cycle < deadline)
        wait_cycles(16);
      wait_cycles(60);
      read_refusals(drop_after, duplicate_after, refused_after);
      check_copies($sformatf("copies in the stalled stream of plane %0d", plane), 2, drop_after - drop_before,
                   duplicate_after - duplicate_before, refused_after - refused_before);
      if (model.head[queue] != head + 16'd2)
        fail($sformatf("queue %0d head %0d after its copies, expected %0d", queue, model.head[queue], head + 16'd2));
    end
    follow_refusals(drop_after, duplicate_after, refused_after);

    // Copies at every distance behind their original in a stalled stream
    // The copied queue is first brought past sequence 256, beyond every other sequence in the stream,
    // so that only a match of both queue and sequence marks a copy.
    queue = 52;
    send_in_order(queue, 256, 16);
    wait_sent();
    wait_cycles(60);
    for (int plane = 0; plane < 2; plane++)
      stalled_copies(plane, queue, 44, 4, 0);
    for (int gap = 0; gap < 15; gap++)
      stalled_copies(gap % 4, queue, 44, gap, 2);
    for (int lead = 8; lead < 27; lead++)
      stalled_copies(lead % 4, queue, lead, 0, 1);
    check_counters(1);

    // The next lap of slot 15 waits for its own record
    for (int i = 0; i < 16; i++)
      while (model.issued[slot_queues[i]] != last_slot[i] + 16'd16)
        send_next(int'(model.issued[slot_queues[i]][1:0]), slot_queues[i], sequence_number);
    wait_sent();
    wait_cycles(200);
    for (int i = 0; i < 16; i++) begin
      if (model.head[slot_queues[i]] != last_slot[i] + 16'd16)
        fail($sformatf("queue %0d head %0d, expected %0d while sequence %0d is missing", slot_queues[i],
                       model.head[slot_queues[i]], last_slot[i] + 16'd16, last_slot[i] + 16'd16));
      send_next(i / 4, slot_queues[i], sequence_number);
    end
    wait_sent();
    wait_cycles(60);

    // Stale and out-of-window records in slot 15, through every plane of every bank
    for (int i = 0; i < 16; i++) begin
      bit [15:0] stale;
      head = model.head[slot_queues[i]];
      stale = head - 16'd1 - 16'(head[3:0]);
      send(i / 4, slot_queues[i], stale, random_summary(), 0);
      send(i / 4, slot_queues[i], stale - 16'h0100, random_summary(), 0);
      send(i / 4, slot_queues[i], stale + 16'd32, random_summary(), 0);
      send(i / 4, slot_queues[i], stale + 16'h7F20, random_summary(), 0);
    end
    wait_sent();
    wait_cycles(60);
    check_counters(1);

    // A duplicate swept across the ring read of its first copy, on every bank
    read_refusals(drop_before, duplicate_before, refused_before);
    drop_after = drop_before;
    duplicate_after = duplicate_before;
    refused_after = refused_before;
    after_read = 0;
    for (int bank = 0; bank < 4; bank++)
      collisions[bank] = 0;
    for (int step = 0; step < SWEEP_STEPS; step++) begin
      int bank;
      int delay;
      int first_plane;
      int copy_plane;
      bit [55:0] first_summary;
      bit [31:0] duplicate_step;
      bit [31:0] refused_step;
      bank = step % 4;
      delay = step / 4 % SWEEP_DELAYS;
      queue = 16 + 4 * (step / 4 % 8) + bank;
      first_plane = (bank + step / 4) % 4;
      copy_plane = (bank + step / (4 * SWEEP_DELAYS) + 1) % 4;
      first_summary = random_summary();
      sequence_number = model.take_sequence(queue);
      send(first_plane, queue, sequence_number, first_summary, 0);
      repeat (delay) @(posedge plane_clk[copy_plane]);
      send(copy_plane, queue, sequence_number, random_summary(), 0);
      wait_sent();
      wait_cycles(30);
      if (model.head[queue] != sequence_number + 16'd1)
        fail($sformatf("queue %0d sequence %0d not posted after its duplicate", queue, sequence_number));
      duplicate_step = duplicate_after;
      refused_step = refused_after;
      reg_read(ADDR_STAT_DUPLICATE, duplicate_after);
      reg_read(ADDR_STAT_REFUSED, refused_after);
      duplicate_step = duplicate_after - duplicate_step;
      refused_step = refused_after - refused_step;
      if (duplicate_step == 0 && refused_step == 1) begin
        after_read++;
      end else if (duplicate_step == 1 && refused_step == 1) begin
        collisions[bank]++;
        if (queue_last_summary[queue] != first_summary)
          fail($sformatf("queue %0d sequence %0d posted summary %h, but its copy met the read and the first copy is %h",
                         queue, sequence_number, queue_last_summary[queue], first_summary));
      end else if (!(duplicate_step == 1 && refused_step == 0)) begin
        fail($sformatf("duplicate %0d plane cycles after its first copy on queue %0d counted %0d in STAT_DUPLICATE and %0d in STAT_REFUSED",
                       delay, queue, duplicate_step, refused_step));
      end
    end
    reg_read(ADDR_STAT_RING_DROP, drop_after);
    if (drop_after - drop_before != after_read)
      fail($sformatf("%0d duplicates after the read of their slot, but STAT_RING_DROP rose by %0d", after_read,
                     drop_after - drop_before));
    $display("duplicate sweep: %0d after the read, copies meeting the read per bank %0d %0d %0d %0d", after_read,
             collisions[0], collisions[1], collisions[2], collisions[3]);
    follow_refusals(drop_after, duplicate_after, refused_after);
    finish_test();
  endtask

  task automatic test_ecc_parity();
    bit [15:0] sequence_number;
    bit [31:0] data;
    int queue;
    bit [31:0] patterns [6];
    configure(16, 4, 2);
    // data bit, check bit, two data bits, data and check bit, two check bits, bits 0 and 55
    patterns = '{32'h0000_0045, 32'h0000_007A, 32'h0000_4543, 32'h0000_7C45, 32'h0000_7E79, 32'h0000_7740};

    // ECC injection, every bank
    for (int bank = 0; bank < 4; bank++)
      for (int p = 0; p < 6; p++) begin
        queue = bank + 4 * p;
        reg_write(ADDR_ECC_INJECT, 32'h8000_0000 | (bank << 16) | patterns[p], 4'hF, p % 3);
        reg_read(ADDR_ECC_INJECT, data);
        if (!data[31])
          fail("ECC_INJECT bit 31 reads 0 while armed");
        send_next(p % 4, queue, sequence_number);
        wait_sent();
        wait_cycles(60);
        reg_read(ADDR_ECC_INJECT, data);
        if (data[31])
          fail("ECC_INJECT bit 31 still reads 1 after the next ring entry");
        send_next((p + 1) % 4, queue, sequence_number);
        wait_sent();
        wait_cycles(40);
      end
    check_counters(1, 0);

    // Parity errors at the head, followed by in-order traffic
    for (int round = 0; round < 4; round++) begin
      bit [15:0] head;
      queue = 3 + 4 * round;
      for (int i = 0; i < 10; i++)
        send_next(i % 4, queue, sequence_number);
      wait_sent();
      wait_cycles(40);
      head = model.take_sequence(queue);
      send(round % 4, queue, head, random_summary(), 1);
      for (int i = 0; i < 3; i++)
        send_next((round + i + 1) % 4, queue, sequence_number);
      wait_sent();
      wait_ticks(model.hol_limit + 1);
      if (model.head[queue] != head + 4)
        fail($sformatf("queue %0d head %0d after a parity drop, expected %0d", queue, model.head[queue], head + 4));

      // The real record after the head was declared lost is stale, and must not mark head + 16
      send((round + 2) % 4, queue, head, random_summary(), 0);
      wait_sent();
      for (int i = 0; i < 12; i++)
        send_next(i % 4, queue, sequence_number);
      wait_sent();
      wait_cycles(200);
      if (model.head[queue] != head + 16)
        fail($sformatf("queue %0d head %0d, expected %0d", queue, model.head[queue], head + 16));
      for (int i = 0; i < 3; i++)
        send_next(i % 4, queue, sequence_number);
      wait_sent();
      wait_cycles(100);
    end
    check_counters(1, 0);
    cpl_ready_mode = 1;
    traffic_parity_permille = 10;
    traffic_start(1, 64, 64, 1, 8);
    wait_cycles(3000);
    traffic_parity_permille = 0;
    finish_test();
  endtask

  task automatic test_moderation();
    bit [15:0] sequence_number;
    bit [15:0] head;
    int queue;
    int events_before;
    longint posted_cycle;
    longint measured;
    string bank_load;

    // Count events held back by cpl_ready
    configure(4, 0, 8);
    queue = 9;
    cpl_ready_mode = 3;
    evt_ready_mode = 0;
    events_before = queue_events[queue][0];
    for (int i = 0; i < 8; i++) begin
      send_next(i % 4, queue, sequence_number);
      wait_sent();
      wait_cycles(30);
    end
    wait_cycles(1500);
    if (queue_events[queue][0] != events_before)
      fail("count event handed over while its completions wait for cpl_ready");
    cpl_ready_mode = 0;
    wait_cycles(200);
    if (queue_events[queue][0] != events_before + 2)
      fail($sformatf("queue %0d gave %0d count events for 8 completions, threshold 4", queue, queue_events[queue][0] - events_before));

    // Timer events held back by cpl_ready
    configure(0, 2, 8);
    queue = 13;
    cpl_ready_mode = 3;
    events_before = queue_events[queue][1];
    for (int i = 0; i < 3; i++)
      send_next(i, queue, sequence_number);
    wait_sent();
    wait_ticks(4);
    if (queue_events[queue][1] != events_before)
      fail("timer event handed over while its completions wait for cpl_ready");
    cpl_ready_mode = 0;
    wait_cycles(200);
    if (queue_events[queue][1] != events_before + 1)
      fail("timer event missing after cpl_ready returned");

    // Long stretches of both ready inputs, count and timer
    configure(3, 1, 8);
    cpl_ready_mode = 2;
    evt_ready_mode = 2;
    traffic_start(2, 0, 12, 1, 16);
    wait_cycles(5000);
    drain();
    settle_events();

    // Threshold above 112 with runs of 16, where the count saturates and still fires
    for (int t = 0; t < 2; t++) begin
      configure(t == 0 ? 120 : 127, 0, 8);
      queue = 21;
      events_before = queue_events[queue][0];
      for (int run = 0; run < 8; run++) begin
        head = model.issued[queue];
        for (int i = 0; i < 16; i++)
          void'(model.take_sequence(queue));
        for (int i = 1; i < 16; i++)
          send(i % 4, queue, head + i[15:0], random_summary(), 0);
        wait_sent();
        wait_cycles(60);
        send(run % 4, queue, head, random_summary(), 0);
        wait_sent();
        wait_cycles(80);
        if (queue_events[queue][0] != events_before + (run == 7))
          fail($sformatf("threshold %0d: %0d count events after %0d runs of 16", model.mod_threshold,
                         queue_events[queue][0] - events_before, run + 1));
      end
    end

    // Timer expiry on an idle bank, then on a saturated bank
    configure(0, 3, 8);
    settle_events();
    model.check_timer_late = 1;
    for (int saturated = 0; saturated < 2; saturated++) begin
      queue = 2;
      if (saturated) begin
        traffic_start(1, 6, 31, 4, 16);
        wait_cycles(800);
      end
      events_before = queue_events[queue][1];
      send_next(1, queue, sequence_number);
      wait_sent();
      while (model.head[queue] == sequence_number)
        @(posedge core_clk);
      posted_cycle = queue_last_completion_cycle[queue];
      while (queue_events[queue][1] == events_before)
        @(posedge core_clk);
      measured = queue_last_event_cycle[queue] - posted_cycle;
      bank_load = saturated ? "saturated" : "idle";
      $display("timer event %0d cycles after its completion, MOD_TIMER 3, %s bank", measured, bank_load);
      if (measured < 2 * TICK_CYCLES - TIMER_SLACK_CYCLES || measured > 3 * TICK_CYCLES + TIMER_SLACK_CYCLES)
        fail($sformatf("timer event %0d cycles after its completion, window %0d to %0d", measured, 2 * TICK_CYCLES,
                       3 * TICK_CYCLES));
      traffic_stop();
    end
    model.check_timer_late = 0;
    finish_test();
  endtask

  task automatic test_lost();
    bit [15:0] sequence_number;
    bit [15:0] head;
    bit [31:0] data;
    bit [1:0] response;
    longint unsigned lost_before;
    int queue;
    int limits [5];
    int timeout_queues [8];
    bit [15:0] missing [8];
    longint arrival [8];
    longint deadline;
    bit waiting;
    configure(16, 4, 2);

    // Back-pressure alone never declares a completion lost
    lost_before = model.lost;
    queue = 1;
    for (int i = 0; i < 5; i++)
      send_next(i % 4, queue, sequence_number);
    wait_sent();
    wait_cycles(60);
    cpl_ready_mode = 3;
    head = model.take_sequence(queue);
    void'(model.take_sequence(queue));
    send(1, queue, head + 1, random_summary(), 0);
    for (int bank0 = 0; bank0 < 32; bank0++)
      for (int i = 0; i < 14; i++) begin
        send_next(0, bank0 * 4, sequence_number);
      end
    send(0, queue, head, random_summary(), 0);
    wait_ticks(8);
    cpl_ready_mode = 0;
    wait_sent();
    wait_cycles(1000);
    if (model.head[queue] != head + 2)
      fail($sformatf("queue %0d head %0d after back-pressure, expected %0d", queue, model.head[queue], head + 2));
    if (model.lost != lost_before)
      fail($sformatf("%0d completions declared lost under back-pressure alone", model.lost - lost_before));

    // One outstanding message lost with nothing behind it, recovered only by a forced post
    queue = 40;
    head = model.take_sequence(queue);
    send(2, queue, head, random_summary(), 1);
    wait_sent();
    wait_ticks(4);
    if (model.head[queue] != head)
      fail($sformatf("queue %0d posted its lost head without a later arrival", queue));
    reg_write(ADDR_FORCE_POST, 32'h8000_0000 | queue, 4'hF, 0);
    reg_read(ADDR_FORCE_POST, data);
    if (data[31]) begin
      axi_write(ADDR_FORCE_POST, 32'h8000_0000 | queue, 4'hF, 0, response);
      if (response == 2'b00) begin
        if (model.head[queue] == head)
          fail("FORCE_POST accepted a second start while busy");
        model.register_written(ADDR_FORCE_POST, 32'h8000_0000 | queue, 4'hF);
      end
    end
    while (model.head[queue] == head && cycle - b_cycle < 2 * TICK_CYCLES + 64)
      @(posedge core_clk);
    if (model.head[queue] == head)
      fail("forced post not done within two ticks");
    wait_ticks(2);
    force_post(queue + 1);
    send_next(3, queue, sequence_number);
    wait_sent();
    wait_cycles(100);

    // Every permitted message lost
    queue = 50;
    for (int i = 0; i < 16; i++) begin
      head = model.take_sequence(queue);
      send(i % 4, queue, head, random_summary(), 1);
    end
    wait_sent();
    wait_ticks(3);
    for (int i = 0; i < 16; i++)
      force_post(queue);
    wait_cycles(100);
    if (model.outstanding(queue) != 0)
      fail($sformatf("queue %0d has %0d outstanding after 16 forced posts", queue, model.outstanding(queue)));
    for (int i = 0; i < 4; i++)
      send_next(i, queue, sequence_number);
    wait_sent();
    wait_cycles(100);

    // Timeout at limits that set each bit of the count, on local queues 15 and 31 of every bank
    limits = '{1, 2, 4, 8, 15};
    cpl_ready_mode = 0;
    for (int l = 0; l < 5; l++) begin
      reg_write(ADDR_HOL_LIMIT, limits[l]);
      for (int i = 0; i < 8; i++) begin
        timeout_queues[i] = (i < 4 ? 60 : 124) + i % 4;
        if (model.outstanding(timeout_queues[i]) != 0)
          fail($sformatf("queue %0d has %0d outstanding before its timeout", timeout_queues[i],
                         model.outstanding(timeout_queues[i])));
        missing[i] = model.take_sequence(timeout_queues[i]);

        // No plane sends twice to one bank, since a record waiting for its bank is a stall and clears the counts.
        send_next((i + i / 4 + l) % 4, timeout_queues[i], sequence_number);
      end
      wait_sent();
      for (int i = 0; i < 8; i++)
        arrival[i] = model.later_arrival(timeout_queues[i]);
      deadline = cycle + longint'(limits[l]) * TICK_CYCLES + LOST_LATE_CYCLES;
      waiting = 1;
      while (waiting && cycle < deadline) begin
        wait_cycles(16);
        waiting = 0;
        for (int i = 0; i < 8; i++)
          if (model.head[timeout_queues[i]] != missing[i] + 16'd2)
            waiting = 1;
      end
      for (int i = 0; i < 8; i++) begin
        if (model.head[timeout_queues[i]] != missing[i] + 16'd2)
          fail($sformatf("HOL_LIMIT %0d: queue %0d head %0d %0d cycles after a later arrival, expected %0d", limits[l],
                         timeout_queues[i], model.head[timeout_queues[i]], cycle - arrival[i], missing[i] + 16'd2));
        if (queue_last_completion_cycle[timeout_queues[i]] - arrival[i] > longint'(limits[l]) * TICK_CYCLES + LOST_LATE_CYCLES)
          fail($sformatf("HOL_LIMIT %0d: queue %0d posted its lost head %0d cycles after a later arrival", limits[l],
                         timeout_queues[i], queue_last_completion_cycle[timeout_queues[i]] - arrival[i]));
      end
    end

    // Counts that reached their ceiling under a limit of 0 act at the first visit after the limit is set
    reg_write(ADDR_HOL_LIMIT, 0);
    for (int i = 0; i < 4; i++) begin
      timeout_queues[i] = 92 + i;
      if (model.outstanding(timeout_queues[i]) != 0)
        fail($sformatf("queue %0d has %0d outstanding before its timeout", timeout_queues[i],
                       model.outstanding(timeout_queues[i])));
      missing[i] = model.take_sequence(timeout_queues[i]);
      send_next(i, timeout_queues[i], sequence_number);
    end
    wait_sent();
    wait_ticks(LOST_COUNT_CEILING + 3);
    for (int i = 0; i < 4; i++)
      if (model.head[timeout_queues[i]] != missing[i])
        fail($sformatf("queue %0d posted its missing head with HOL_LIMIT 0", timeout_queues[i]));
    reg_write(ADDR_HOL_LIMIT, LOST_COUNT_CEILING);
    deadline = b_cycle + CONFIG_LATE_CYCLES + TICK_CYCLES + LOST_LATE_CYCLES;
    waiting = 1;
    while (waiting && cycle < deadline) begin
      wait_cycles(16);
      waiting = 0;
      for (int i = 0; i < 4; i++)
        if (model.head[timeout_queues[i]] != missing[i] + 16'd2)
          waiting = 1;
    end
    for (int i = 0; i < 4; i++)
      if (model.head[timeout_queues[i]] != missing[i] + 16'd2)
        fail($sformatf("queue %0d head %0d one visit after HOL_LIMIT rose to %0d over a saturated count, expected %0d",
                       timeout_queues[i], model.head[timeout_queues[i]], LOST_COUNT_CEILING, missing[i] + 16'd2));
    check_counters(1, 0);
    finish_test();
  endtask

  task automatic random_traffic(int cycles);
    traffic_start(random_range(1, 3), random_range(0, 127), random_range(4, 128), random_range(1, 5) * 2 - 1,
                  random_range(2, 16));
    traffic_idle_percent = random_range(0, 40);
    wait_cycles(cycles);
  endtask

  task automatic test_reset_core();
    bit [15:0] sequence_number;
    bit [31:0] data;
    bit [1:0] response;
    int queue;
    configure(6, 2, 2);

    // Queue 0 near sequence 500 and queue 5 with later slots set, then a core reset alone
    send_in_order(0, 500, 16);
    void'(model.take_sequence(5));
    for (int i = 0; i < 5; i++)
      send_next(i % 4, 5, sequence_number);
    cpl_ready_mode = 1;
    traffic_start(1, 10, 60, 1, 16);
    wait_cycles(400);
    core_reset_pulse(CORE_RESET_CYCLES, 0.3);

    // An access in the first cycle after the reset
    axi_read(ADDR_ID, data, response, 1);
    if (ar_cycle - core_reset_rise_cycle > 64)
      fail($sformatf("first read after the core reset taken %0d cycles after its end", ar_cycle - core_reset_rise_cycle));
    if (data != ID_VALUE || response != 0)
      fail($sformatf("ID read after core reset gave 0x%08h response %b", data, response));
    wait_link_up();
    reg_check(ADDR_MOD_THRESHOLD);
    check_counters(1);
    send_next(0, 5, sequence_number);
    send_in_order(0, 20, 16);
    wait_sent();
    wait_cycles(200);
    if (model.head[5] != 1 || model.head[0] != 20)
      fail($sformatf("after the core reset queue 5 head %0d and queue 0 head %0d, expected 1 and 20", model.head[5], model.head[0]));

    // Core reset at swept phases, alone and with every plane reset
    for (int step = 0; step < 10; step++) begin
      configure(random_range(0, 8), random_range(0, 2), 2);
      cpl_ready_mode = step % 3;
      evt_ready_mode = step % 2;
      random_traffic(300 + step * 37);
      if (step % 2) begin
        fork
          core_reset_pulse(CORE_RESET_CYCLES + step % 3, 0.111 * step);
          begin
            #(0.05 * step);
            plane_rst_n = 4'b0000;
            repeat (PLANE_RESET_CYCLES) @(posedge plane_clk[step % 4]);
            plane_rst_n = 4'b1111;
          end
        join
      end else begin
        core_reset_pulse(CORE_RESET_CYCLES, 0.111 * step);
      end
      axi_write(ADDR_MOD_THRESHOLD, 32'd9, 4'hF, step % 3, response, 1);
      if (response != 0)
        fail("write in the first cycle after a core reset refused");
      if ((aw_cycle > w_cycle ? aw_cycle : w_cycle) - core_reset_rise_cycle > 64)
        fail("first write after a core reset not taken within 64 cycles");
      model.register_written(ADDR_MOD_THRESHOLD, 32'd9, 4'hF);
      wait_link_up();
      reg_check(ADDR_MOD_THRESHOLD);
      check_counters(1);
      random_traffic(400);
      drain();
    end
    finish_test();
  endtask

  task automatic test_reset_plane();
    configure(8, 2, 2);
    for (int step = 0; step < 12; step++) begin
      int plane;
      plane = step % 4;
      cpl_ready_mode = step % 3 == 2 ? 2 : step % 2;
      evt_ready_mode = step % 2;
      random_traffic(200 + step * 23);
      plane_reset_pulse(plane, PLANE_RESET_CYCLES + (step >= 8 ? step : 0), 0.107 * step);
      wait_cycles(300);
      drain();
      check_counters(0, 0);
    end

    // Reset again while the first FIFO_DEPTH credits after the link rise are still returning
    for (int plane = 0; plane < 4; plane++) begin
      random_traffic(150);
      plane_reset_pulse(plane, PLANE_RESET_CYCLES, 0.05 + 0.3 * plane);
      wait (plane_link_up[plane]);
      repeat (2 + 2 * plane) @(posedge plane_clk[plane]);
      plane_reset_pulse(plane, PLANE_RESET_CYCLES, 0.9 - 0.2 * plane);
      wait_cycles(300);
      drain();
      check_counters(0, 0);
    end

    // STATUS read at swept delays after the release, before and across the rise of the link
    for (int step = 0; step < 16; step++) begin
      plane_reset_pulse(step % 4, PLANE_RESET_CYCLES, 0.07 * step, step / 2 + step % 2 * 8);
      wait (plane_link_up[step % 4]);
      wait_cycles(60);
    end
    finish_test();
  endtask

  task automatic test_wrap();
    bit [15:0] sequence_number;
    bit [15:0] head;
    int queue;
    int quiet_queues [4];
    int quiet_events [4];
    longint quiet_cycle;
    longint deadline;
    bit waiting;
    configure(16, 0, 2);

    // A few completions on a quiet queue of every bank, whose timers reach their ceiling during the wrap
    for (int i = 0; i < 4; i++) begin
      quiet_queues[i] = 100 + i;
      for (int j = 0; j < 3; j++)
        send_next(j, quiet_queues[i], sequence_number);
    end
    wait_sent();
    wait_cycles(100);
    quiet_cycle = cycle;

    queue = 7;
    cpl_ready_mode = 0;
    traffic_start(1, queue, 1, 1, 16);
    while (model.head[queue] < 16'hFF80)
      wait_cycles(32);
    traffic_stop();
    wait_cycles(100);
    if (model.issued[queue] > 16'hFFF8)
      fail($sformatf("queue %0d overshot to %0d before the wrap", queue, model.issued[queue]));
    send_in_order(queue, 16'hFFF8 - model.issued[queue], 16);
    wait_sent();
    wait_cycles(100);

    // Timers held at their ceiling with MOD_TIMER 0 expire at the first visit after any limit is set
    while (cycle < quiet_cycle + longint'(TIMER_CEILING + 2) * TICK_CYCLES)
      wait_cycles(64);
    for (int i = 0; i < 4; i++)
      quiet_events[i] = queue_events[quiet_queues[i]][1];
    reg_write(ADDR_MOD_TIMER, TIMER_CEILING);
    deadline = b_cycle + CONFIG_LATE_CYCLES + TICK_CYCLES + TIMER_LATE_CYCLES;
    waiting = 1;
    while (waiting && cycle < deadline) begin
      wait_cycles(16);
      waiting = 0;
      for (int i = 0; i < 4; i++)
        if (queue_events[quiet_queues[i]][1] == quiet_events[i])
          waiting = 1;
    end
    for (int i = 0; i < 4; i++)
      if (queue_events[quiet_queues[i]][1] != quiet_events[i] + 1 || queue_events[quiet_queues[i]][0] != 0)
        fail($sformatf("queue %0d gave %0d timer and %0d count events one visit after MOD_TIMER rose to %0d, expected one timer event",
                       quiet_queues[i], queue_events[quiet_queues[i]][1] - quiet_events[i],
                       queue_events[quiet_queues[i]][0], TIMER_CEILING));
    reg_write(ADDR_MOD_TIMER, 2);

    // Windows across the wrap, in shuffled order, with stale and out-of-window copies
    for (int round = 0; round < 3; round++) begin
      bit [15:0] order [16];
      head = model.issued[queue];
      for (int i = 0; i < 16; i++) begin
        order[i] = head + i[15:0];
        void'(model.take_sequence(queue));
      end
      for (int i = 15; i > 0; i--) begin
        int j;
        bit [15:0] swap;
        j = random_range(0, i);
        swap = order[i];
        order[i] = order[j];
        order[j] = swap;
      end
      cpl_ready_mode = round;
      send(0, queue, head + 16, random_summary(), 0);
      send(1, queue, head - 3, random_summary(), 0);
      for (int i = 0; i < 16; i++)
        send(i % 4, queue, order[i], random_summary(), 0);
      wait_sent();
      wait_cycles(200);
      cpl_ready_mode = 0;
      wait_cycles(100);
    end
    traffic_start(1, queue, 1, 1, 16);
    wait_cycles(300);
    traffic_stop();
    if (model.head[queue] > 16'h1000)
      fail($sformatf("queue %0d head %0d did not wrap", queue, model.head[queue]));
    finish_test();
  endtask

  task automatic test_random();
    configure(random_range(0, 12), random_range(0, 3), random_range(2, 3));
    for (int phase = 0; phase < 6; phase++) begin
      cpl_ready_mode = random_range(0, 2);
      evt_ready_mode = random_range(0, 2);
      traffic_parity_permille = random_range(0, 4);
      traffic_duplicate_permille = random_range(0, 20);
      random_traffic(1500);
      if (phase == 3)
        plane_reset_pulse(random_range(0, 3), PLANE_RESET_CYCLES + random_range(0, 20), 0.01 * random_range(0, 127));
    end
    traffic_parity_permille = 0;
    traffic_duplicate_permille = 0;
    finish_test();
  endtask

  // MAIN
  initial begin
    int watchdog_us;
    core_rst_n = 1'b0;
    plane_rst_n = 4'b0000;
    plane_hold = 4'b1111;
    for (int k = 0; k < 4; k++) begin
      plane_data[k] = 80'h0;
      offer_record[k] = 80'h0;
      credits[k] = 0;
      records_pushed[k] = 0;
      records_done[k] = 0;
      records_taken[k] = 0;
      plane_cycle[k] = 0;
      last_drive_cycle[k] = 0;
      traffic_enable[k] = 0;
      traffic_period[k] = 1;
      traffic_pointer[k] = 0;
      last_generated[k] = 0;
    end
    for (int q = 0; q < 128; q++) begin
      queue_events[q][0] = 0;
      queue_events[q][1] = 0;
      queue_last_event_cycle[q] = 0;
      queue_last_completion_cycle[q] = 0;
      queue_last_summary[q] = 0;
    end

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("fifo_depth=%d", fifo_depth));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) << 17) ^ longint'(seed);
    for (int i = 0; i < 8; i++)
      void'(random32());

    // Plane phases are distinct and follow the seed.
    for (int k = 0; k < 4; k++)
      plane_phase_ns[k] = 0.001 * real'(k * 320 + random_range(0, 300));
    model = new();

    fork
      run_core_clock();
      run_plane_clock(0);
      run_plane_clock(1);
      run_plane_clock(2);
      run_plane_clock(3);
    join_none

    watchdog_us = test_name == "wrap" ? 400 : 150;
    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog after %0d us", watchdog_us));
      end
    join_none

    // Both resets at their minimum length from the start state
    start_resets();
    judge = 1;
    $display("test %s seed %0d core period %0.6f ns plane phases %0.3f %0.3f %0.3f %0.3f ns", test_name, seed,
             core_period_ns, plane_phase_ns[0], plane_phase_ns[1], plane_phase_ns[2], plane_phase_ns[3]);
    wait_link_up();

    case (test_name)
      "workload": test_workload();
      "basic": test_basic();
      "window": test_window();
      "ecc_parity": test_ecc_parity();
      "moderation": test_moderation();
      "lost": test_lost();
      "reset_core": test_reset_core();
      "reset_plane": test_reset_plane();
      "wrap": test_wrap();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    $display("completions %0d events %0d lost %0d (timeout %0d, forced %0d) cycles %0d", model.posted, model.events,
             model.lost, model.lost_by_timeout, model.lost_by_force, cycle);
    $display("FIGURE cycles %0d", cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
