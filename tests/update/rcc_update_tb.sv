`timescale 1ns/1ps

// SELECT STAGE PROBE
// The probe is bound into every bank's update unit and copies its select stage into the package, for
// coverage only. A flattened netlist, such as the sign-off's mutant builds, has no such unit and gets no
// probe; the bench then judges the ports alone and says so.
package rcc_update_probe_pkg;
  bit        present [4];
  bit        read_enable [4];
  bit        select_visit [4];
  bit [4:0]  read_addr [4];

  // ring write port of each post engine
  bit        post_present [4];
  bit [3:0]  ring_write_enable [4];
  bit [63:0] ring_write_inject [4];

  // Bank number from the instance path, or -1.
  function automatic int bank_of(string path);
    int bank;
    bank = -1;
    for (int at = 0; at + 6 < path.len(); at++)
      if (path.substr(at, at + 5) == "u_bank")
        bank = path.getc(at + 6) - "0";
    return bank >= 0 && bank <= 3 ? bank : -1;
  endfunction
endpackage

module rcc_update_probe (
  input logic       read_enable,
  input logic       select_visit,
  input logic [4:0] read_addr
);
  int bank;

  initial begin
    bank = rcc_update_probe_pkg::bank_of($sformatf("%m"));
    if (bank < 0)
      $fatal(1, "probe at %m names no bank");
    rcc_update_probe_pkg::present[bank] = 1'b1;
  end

  always @* begin
    if (bank >= 0 && bank <= 3) begin
      rcc_update_probe_pkg::read_enable[bank] = read_enable;
      rcc_update_probe_pkg::select_visit[bank] = select_visit;
      rcc_update_probe_pkg::read_addr[bank] = read_addr;
    end
  end
endmodule

bind rcc_bank_update rcc_update_probe u_select_probe (
  .read_enable  (read_enable),
  .select_visit (select_visit),
  .read_addr    (read_addr)
);

// RING WRITE PROBE
// Copies the ring write port of every post engine, so that the injection run can show that its
// flips reached both RAM columns. Coverage only, like the select stage probe.
module rcc_ring_write_probe (
  input logic [3:0]  ring_write_enable,
  input logic [63:0] ring_write_inject
);
  int bank;

  initial begin
    bank = rcc_update_probe_pkg::bank_of($sformatf("%m"));
    if (bank < 0)
      $fatal(1, "probe at %m names no bank");
    rcc_update_probe_pkg::post_present[bank] = 1'b1;
  end

  always @* begin
    if (bank >= 0 && bank <= 3) begin
      rcc_update_probe_pkg::ring_write_enable[bank] = ring_write_enable;
      rcc_update_probe_pkg::ring_write_inject[bank] = ring_write_inject;
    end
  end
endmodule

bind rcc_bank_post rcc_ring_write_probe u_ring_write_probe (
  .ring_write_enable (ring_write_enable),
  .ring_write_inject (ring_write_inject)
);

module rcc_update_tb;

  import rcc_ref_model_pkg::*;

  localparam int FIFO_DEPTH = 24;
  localparam int RESET_CYCLES = 20;
  localparam real PLANE_HALF_NS = 0.64;
  localparam int AXI_TIMEOUT_EDGES = 400;
  localparam int CONFIG_SETTLE_CYCLES = 10;
  localparam int DRAIN_IDLE_LIMIT = 6000;
  localparam int FORCE_LIMIT_TICKS = 2;
  localparam int STALL_SCAN_LOW = 496;     // bracket a tick plus the path from a visit to the port
  localparam int STALL_SCAN_HIGH = 560;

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
  rcc_ref_model model;
  string test_name = "distance";
  int unsigned seed = 1;
  real core_period_ns = 1.111111;
  real plane_phase_ns [4];
  longint cycle = 0;
  bit judge = 1'b0;
  bit judge_before = 1'b0;
  longint unsigned random_state = 64'h0;

  // HELPERS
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

  task automatic run_plane_clock(int plane);
    #(plane_phase_ns[plane]);
    forever begin
      plane_clk[plane] = ~plane_clk[plane];
      #(PLANE_HALF_NS);
    end
  endtask

  // GENERATED TRAFFIC
  // Each plane draws its queue from the hot list, so one queue's records reach its bank through
  // several planes and out of order. A swap sends the next two sequences in reverse order.
  int hot_queues [$];
  int traffic_percent = 0;
  int traffic_depth = 16;
  int swap_percent = 0;
  bit plane_affinity = 1'b0;      // plane k sends only to the k-th hot queue, in order
  bit withheld [QUEUES];
  bit [15:0] withheld_sequence [QUEUES];

  // PLANE DRIVERS
  bit [79:0] send_queue [4][$];
  int credits [4];
  longint records_pushed [4];
  longint records_sent [4];

  function automatic void generate_record(int plane);
    int queue;
    bit [15:0] first;
    bit [15:0] second;
    if (hot_queues.size() == 0)
      return;
    if (plane_affinity)
      queue = hot_queues[plane % hot_queues.size()];
    else
      queue = hot_queues[random_range(0, hot_queues.size() - 1)];
    if (model.outstanding(queue) >= traffic_depth)
      return;
    first = model.take_sequence(queue);
    if (random_range(0, 99) < swap_percent && model.outstanding(queue) < traffic_depth) begin
      second = model.take_sequence(queue);
      send_queue[plane].push_back(make_record(queue, second, random_summary(), 1'b0));
      send_queue[plane].push_back(make_record(queue, first, random_summary(), 1'b0));
      records_pushed[plane] += 2;
    end else begin
      send_queue[plane].push_back(make_record(queue, first, random_summary(), 1'b0));
      records_pushed[plane]++;
    end
  endfunction

  for (genvar k = 0; k < 4; k++) begin : g_plane
    always @(posedge plane_clk[k]) begin
      if (plane_valid[k]) begin
        records_sent[k]++;
        void'(model.record_taken(k, plane_data[k], cycle));
      end

      if (plane_link_up[k] !== 1'b1 || !judge) begin
        credits[k] = 0;
      end else if (plane_credit[k] === 1'b1) begin
        credits[k]++;
        if (credits[k] > FIFO_DEPTH)
          fail($sformatf("plane %0d holds %0d credits, FIFO_DEPTH is %0d", k, credits[k], FIFO_DEPTH));
      end

      if (traffic_percent > 0 && send_queue[k].size() == 0 && random_range(0, 99) < traffic_percent)
        generate_record(k);
      if (judge && plane_link_up[k] === 1'b1 && credits[k] > 0 && send_queue[k].size() > 0) begin
        plane_valid[k] <= 1'b1;
        plane_data[k] <= send_queue[k].pop_front();
        credits[k]--;
      end else begin
        plane_valid[k] <= 1'b0;
      end
    end
  end

  task automatic send(int plane, int queue, bit [15:0] sequence_number);
    send_queue[plane].push_back(make_record(queue, sequence_number, random_summary(), 1'b0));
    records_pushed[plane]++;
  endtask

  task automatic send_next(int plane, int queue);
    send(plane, queue, model.take_sequence(queue));
  endtask

  task automatic wait_sent();
    int waited;
    waited = 0;
    while (records_sent[0] != records_pushed[0] || records_sent[1] != records_pushed[1]
           || records_sent[2] != records_pushed[2] || records_sent[3] != records_pushed[3]) begin
      @(posedge core_clk);
      waited++;
      if (waited > 20000)
        fail("records wait for credits for 20000 cycles");
    end
  endtask

  // SINKS
  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_STRETCH = 2;
  localparam int READY_LOW = 3;
  localparam int READY_TOGGLE = 4;

  int cpl_mode = READY_HIGH;
  int evt_mode = READY_HIGH;
  int cpl_stretch = 0;
  int evt_stretch = 0;
  int low_stretch_min = 10;
  int low_stretch_max = 200;
  int toggle_min = 10;
  int toggle_max = 40;
  int toggle_high_min = 0;     // high phases take the low phases' range while the maximum is 0
  int toggle_high_max = 0;
  longint cpl_release_cycle = -1;
  longint lost_cycle [QUEUES];
  int queue_events [QUEUES][2];
  bit held_cpl_valid = 1'b0;
  bit held_cpl_ready = 1'b0;
  bit [79:0] held_cpl_data = 80'h0;
  bit held_evt_valid = 1'b0;
  bit held_evt_ready = 1'b0;
  bit [7:0] held_evt = 8'h0;

  function automatic bit next_ready(int mode, bit current, ref int stretch);
    case (mode)
      READY_HIGH: return 1'b1;
      READY_RANDOM: return random32() % 2 == 0;
      READY_STRETCH: begin
        if (stretch > 0) begin
          stretch--;
          return current;
        end
        stretch = current ? random_range(low_stretch_min, low_stretch_max) : random_range(20, 200);
        return ~current;
      end
      READY_TOGGLE: begin
        if (stretch > 0) begin
          stretch--;
          return current;
        end
        stretch = current || toggle_high_max == 0 ? random_range(toggle_min, toggle_max)
                                                  : random_range(toggle_high_min, toggle_high_max);
        return ~current;
      end
      default: return 1'b0;
    endcase
  endfunction

  always @(posedge core_clk) begin
    string why;
    cycle++;
    if (judge) begin
      // An event in the cycle of its last completion would be early, so events are judged first.
      if (evt_valid === 1'b1 && evt_ready) begin
        queue_events[evt_queue][evt_cause]++;
        why = model.event_taken(evt_queue, evt_cause, cycle);
        if (why != "")
          fail(why);
      end
      if (cpl_valid === 1'b1 && $isunknown(cpl_data))
        fail($sformatf("cpl_data %h has unknown bits while cpl_valid is high", cpl_data));
      if (evt_valid === 1'b1 && $isunknown({evt_queue, evt_cause}))
        fail("evt_queue or evt_cause unknown while evt_valid is high");
      if ($isunknown({cpl_valid, evt_valid}))
        fail($sformatf("cpl_valid %b, evt_valid %b after reset", cpl_valid, evt_valid));
      if (cpl_valid === 1'b1 && cpl_ready) begin
        if (cpl_data[0] && cpl_data[56:1] == 0)
          lost_cycle[cpl_data[79:73]] = cycle;
        why = model.completion_taken(cpl_data, cycle);
        if (why != "")
          fail(why);
      end
      if (judge_before) begin
        if (held_cpl_valid && !held_cpl_ready && (cpl_valid !== 1'b1 || cpl_data !== held_cpl_data))
          fail("cpl_valid fell or cpl_data changed without cpl_ready");
        if (held_evt_valid && !held_evt_ready && (evt_valid !== 1'b1 || {evt_queue, evt_cause} !== held_evt))
          fail("evt_valid fell or the event changed without evt_ready");
      end
    end
    judge_before = judge;
    held_cpl_valid = cpl_valid === 1'b1;
    held_cpl_ready = cpl_ready;
    held_cpl_data = cpl_data;
    held_evt_valid = evt_valid === 1'b1;
    held_evt_ready = evt_ready;
    held_evt = {evt_queue, evt_cause};

    // A release ends a stall on an exact edge: this edge is the last with cpl_ready low.
    if (cpl_release_cycle == cycle) begin
      cpl_mode = READY_HIGH;
      cpl_release_cycle = -1;
    end
    cpl_ready <= next_ready(cpl_mode, cpl_ready, cpl_stretch);
    evt_ready <= next_ready(evt_mode, evt_ready, evt_stretch);
  end

  // AXI4-LITE MASTER
  // The pins are driven and sampled on the forwarded clock in one clocked block, which sees the
  // slave's outputs as they were before the edge.
  bit write_request = 1'b0;
  bit [11:0] write_address = 12'h0;
  bit [31:0] write_data = 32'h0;
  bit [3:0] write_strobe = 4'h0;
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
        s_axi_wstrb <= write_strobe;
        s_axi_bready <= 1'b1;
        write_edges = 0;
      end else begin
        write_edges++;
        if (write_edges > AXI_TIMEOUT_EDGES)
          fail($sformatf("AXI write to 0x%03h got no response", write_address));
        if (s_axi_awvalid && s_axi_awready === 1'b1)
          s_axi_awvalid <= 1'b0;
        if (s_axi_wvalid && s_axi_wready === 1'b1)
          s_axi_wvalid <= 1'b0;
        if (s_axi_bready && s_axi_bvalid === 1'b1) begin
          if (s_axi_awvalid || s_axi_wvalid)
            fail($sformatf("BVALID before both phases of the write to 0x%03h", write_address));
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
          fail($sformatf("AXI read of 0x%03h got no response", read_address));
        if (s_axi_arvalid && s_axi_arready === 1'b1)
          s_axi_arvalid <= 1'b0;
        if (s_axi_rready && s_axi_rvalid === 1'b1) begin
          if (s_axi_arvalid)
            fail($sformatf("RVALID before the address phase of the read of 0x%03h", read_address));
          read_data = s_axi_rdata;
          read_response = s_axi_rresp;
          s_axi_rready <= 1'b0;
          read_request = 1'b0;
          reads_done++;
        end
      end
    end
  end

  task automatic axi_write(bit [11:0] address, bit [31:0] data, bit [3:0] strobe, output logic [1:0] response);
    int count_before;
    count_before = writes_done;
    write_address = address;
    write_data = data;
    write_strobe = strobe;
    write_request = 1'b1;
    wait (writes_done != count_before);
    response = write_response;
  endtask

  task automatic axi_read(bit [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int count_before;
    count_before = reads_done;
    read_address = address;
    read_request = 1'b1;
    wait (reads_done != count_before);
    data = read_data;
    response = read_response;
  endtask

  task automatic reg_write(bit [11:0] address, bit [31:0] data);
    logic [1:0] response;
    bit moderation;
    moderation = address == ADDR_MOD_THRESHOLD || address == ADDR_MOD_TIMER;
    if (moderation)
      model.relax_until = cycle + 100000;
    axi_write(address, data, 4'hF, response);
    if (moderation)
      model.relax_until = cycle + 2 * TICK_CYCLES + 16;
    if (response !== 2'b00)
      fail($sformatf("write of 0x%08h to 0x%03h gave response %b", data, address, response));
    model.register_written(address, data, 4'hF);
    wait_cycles(CONFIG_SETTLE_CYCLES);
  endtask

  task automatic reg_read(bit [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, data, response);
    if (response !== 2'b00 || $isunknown(data))
      fail($sformatf("read of 0x%03h gave 0x%08h, response %b", address, data, response));
  endtask

  task automatic configure(int threshold, int timer, int hol);
    reg_write(ADDR_MOD_THRESHOLD, threshold);
    reg_write(ADDR_MOD_TIMER, timer);
    reg_write(ADDR_HOL_LIMIT, hol);
  endtask

  // Every counter has an exact figure here: no run sends bad records, a stale record is always a ring
  // drop, and the window test follows the block on the one count of a copy that the pins cannot fix.
  task automatic check_counters();
    logic [31:0] data;
    longint unsigned expected;
    bit [11:0] address;
    for (int i = 0; i < 13; i++) begin
      address = i < 9 ? ADDR_STAT_POSTED + 12'(4 * i) : ADDR_STAT_RECEIVED_0 + 12'(4 * (i - 9));
      reg_read(address, data);
      void'(model.counter_expected(address, expected));
      if (data != expected[31:0])
        fail($sformatf("counter 0x%03h reads %0d, expected %0d", address, data, expected[31:0]));
    end
  endtask

  // FORCED POSTS
  // A forced post is aimed only at a sequence that the bench holds back, once it is the head, so
  // that the visit can only find that sequence there.
  bit force_busy = 1'b0;
  bit force_timed = 1'b0;
  int forced_posts = 0;

  task automatic withhold(int queue);
    withheld_sequence[queue] = model.take_sequence(queue);
    withheld[queue] = 1'b1;
  endtask

  task automatic force_post(int queue, longint deadline = 0);
    logic [31:0] data;
    logic [1:0] response;
    longint start;
    force_busy = 1'b1;
    force_timed = cpl_mode == READY_HIGH && evt_mode == READY_HIGH;
    reg_read(ADDR_FORCE_POST, data);
    if (data[31])
      fail("FORCE_POST reads busy before a start");
    model.register_written(ADDR_FORCE_POST, 32'h8000_0000 | queue, 4'hF);
    axi_write(ADDR_FORCE_POST, 32'h8000_0000 | queue, 4'hF, response);
    if (response !== 2'b00)
      fail($sformatf("FORCE_POST start for queue %0d gave response %b", queue, response));
    start = cycle;
    do begin
      reg_read(ADDR_FORCE_POST, data);
      if (force_timed && data[31] && cycle - start > FORCE_LIMIT_TICKS * TICK_CYCLES + 64)
        fail($sformatf("forced post of queue %0d not done within two ticks", queue));
      if (data[31] && cycle - start > 60 * TICK_CYCLES)
        fail($sformatf("forced post of queue %0d not done in 60 ticks", queue));
      if (data[31] && deadline > 0 && cycle > deadline)
        fail($sformatf("forced post of queue %0d not done by cycle %0d, the end of its visit window", queue, deadline));
    end while (data[31]);
    if (data[6:0] != queue[6:0])
      fail($sformatf("FORCE_POST reads queue %0d after a start for %0d", data[6:0], queue));
    withheld[queue] = 1'b0;
    forced_posts++;
    force_busy = 1'b0;
  endtask

  // Forces every held-back head that has become the head of its queue.
  task automatic force_ready_heads();
    for (int q = 0; q < QUEUES; q++)
      if (withheld[q] && model.head[q] == withheld_sequence[q])
        force_post(q);
  endtask

  // DRAIN AND SETTLE
  task automatic drain();
    longint last_progress;
    longint last_posted;
    traffic_percent = 0;
    wait_sent();
    cpl_mode = READY_HIGH;
    evt_mode = READY_HIGH;
    last_progress = cycle;
    last_posted = model.posted;
    while (model.total_outstanding() > 0) begin
      wait_cycles(32);
      force_ready_heads();
      if (model.posted != last_posted) begin
        last_posted = model.posted;
        last_progress = cycle;
      end
      if (cycle - last_progress > DRAIN_IDLE_LIMIT) begin
        for (int q = 0; q < QUEUES; q++)
          if (model.outstanding(q) > 0)
            $display("queue %0d head %0d issued %0d", q, model.head[q], model.issued[q]);
        fail($sformatf("no completion posted for %0d cycles with %0d outstanding", DRAIN_IDLE_LIMIT,
                       model.total_outstanding()));
      end
    end
  endtask

  task automatic settle_events();
    string why;
    cpl_mode = READY_HIGH;
    evt_mode = READY_HIGH;
    wait_cycles((model.mod_timer + 1) * TICK_CYCLES + 100);
    why = model.moderation_settled(model.mod_timer > 0);
    if (why != "")
      fail(why);
  endtask

  task automatic finish_test();
    drain();
    settle_events();
    check_counters();
  endtask

  // SELECT STAGE COVERAGE
  // The select stage of each bank is watched for coverage only; every check is made at the ports.
  // A pass is classed by the nearest earlier pass of its queue in its bank (distance 1 to 3), by
  // whether a walker visit is among the passes of that queue in those four cycles, and by whether
  // a pass of the queue three cycles earlier writes the state word on the edge of this read.

  bit history_valid [4][3];
  bit history_visit [4][3];
  bit [4:0] history_queue [4][3];
  longint cell_hits [3][2][2];
  longint passes_seen = 0;
  longint passes_alone = 0;

  always @(negedge core_clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      bit valid;
      bit visit;
      bit collision;
      bit [4:0] queue;
      int nearest;
      valid = judge && rcc_update_probe_pkg::read_enable[bank] === 1'b1;
      visit = rcc_update_probe_pkg::select_visit[bank] === 1'b1;
      queue = rcc_update_probe_pkg::read_addr[bank];
      if (valid) begin
        passes_seen++;
        nearest = 0;
        for (int age = 2; age >= 0; age--)
          if (history_valid[bank][age] && history_queue[bank][age] == queue) begin
            nearest = age + 1;
            visit |= history_visit[bank][age];
          end
        collision = history_valid[bank][2] && history_queue[bank][2] == queue;
        if (nearest == 0)
          passes_alone++;
        else
          cell_hits[nearest - 1][visit][collision]++;
      end
      for (int age = 2; age > 0; age--) begin
        history_valid[bank][age] = history_valid[bank][age - 1];
        history_visit[bank][age] = history_visit[bank][age - 1];
        history_queue[bank][age] = history_queue[bank][age - 1];
      end
      history_valid[bank][0] = valid;
      history_visit[bank][0] = valid && visit;
      history_queue[bank][0] = queue;
    end
  end

  task automatic report_cells();
    int missing;
    int probes;
    missing = 0;
    probes = 0;
    for (int bank = 0; bank < 4; bank++)
      probes += rcc_update_probe_pkg::present[bank];
    if (probes == 0) begin
      $display("select stage not in this netlist: the distance cells are not judged, the ports are");
      return;
    end
    if (probes != 4)
      fail($sformatf("%0d of 4 banks probed", probes));
    $display("select-stage passes %0d, %0d with no pass of their queue in the three cycles before", passes_seen,
             passes_alone);
    $display("  distance  visit  collision      passes");
    for (int distance = 1; distance <= 3; distance++)
      for (int visit = 0; visit < 2; visit++)
        for (int collision = 0; collision < 2; collision++) begin
          if (distance == 3 && collision == 0)
            continue;
          $display("  %8d  %5s  %9s  %10d", distance, visit ? "yes" : "no", collision ? "yes" : "no",
                   cell_hits[distance - 1][visit][collision]);
          if (cell_hits[distance - 1][visit][collision] == 0)
            missing++;
        end
    if (missing > 0)
      fail($sformatf("%0d distance cells not reached", missing));
  endtask

  // TRAFFIC PHASES
  // Picks a few local queues in one or more banks as the hot list.
  task automatic pick_hot(int banks, int per_bank);
    int first_bank;
    int local_queue;
    int queue;
    bit taken [QUEUES];
    hot_queues.delete();
    for (int q = 0; q < QUEUES; q++)
      taken[q] = 0;
    first_bank = random_range(0, 3);
    for (int b = 0; b < banks; b++)
      for (int i = 0; i < per_bank; i++) begin
        do begin
          local_queue = random_range(0, 31);
          queue = 4 * local_queue + (first_bank + b) % 4;
        end while (taken[queue]);
        taken[queue] = 1;
        hot_queues.push_back(queue);
      end
  endtask

  task automatic pick_hot_bank(int bank, int count);
    int local_queue;
    hot_queues.delete();
    while (hot_queues.size() < count) begin
      local_queue = random_range(0, 31);
      if (!(4 * local_queue + bank inside {hot_queues}))
        hot_queues.push_back(4 * local_queue + bank);
    end
  endtask

  task automatic run_phase(int cycles, int hold_percent);
    longint stop;
    stop = cycle + cycles;
    while (cycle < stop) begin
      wait_cycles(16);
      if (!force_busy && hold_percent > 0 && random_range(0, 99) < hold_percent) begin
        int queue;
        queue = hot_queues[random_range(0, hot_queues.size() - 1)];
        if (!withheld[queue] && model.outstanding(queue) < traffic_depth)
          withhold(queue);
      end
      force_ready_heads();
    end
  endtask

  // WALKER WINDOWS
  // The windows are found from one forced post on an idle bank: its lost head is posted a fixed
  // time after the visit in the first cycle of the queue's window.
  longint tick_origin = 0;        // port cycle, modulo a tick, of a lost head posted at the first cycle of window 0

  function automatic longint next_window(int local_queue, longint after);
    longint first;
    first = tick_origin + 16 * local_queue;
    return first + TICK_CYCLES * ((after - first + TICK_CYCLES - 1) / TICK_CYCLES);
  endfunction

  task automatic calibrate_windows(int queue);
    bit [15:0] missing;
    withhold(queue);
    missing = withheld_sequence[queue];
    send_next(random_range(0, 3), queue);
    wait_sent();
    wait_cycles(60);
    force_post(queue);
    while (model.head[queue] == missing)
      wait_cycles(4);
    tick_origin = (lost_cycle[queue] - 16 * (queue / 4)) % TICK_CYCLES;
    $display("walker: window 0 of the tick gives a lost head at port cycle %0d of the tick", tick_origin);
  endtask

  // Traffic that follows the walker: the hot list holds the queues of the next two windows that each
  // chosen bank opens, so that visits fall among passes of their own queue.
  task automatic chase_phase(int cycles, int banks);
    longint stop;
    int lead;
    int first_bank;
    int local_queue;
    lead = random_range(24, 40);
    first_bank = random_range(0, 3);
    stop = cycle + cycles;
    while (cycle < stop) begin
      hot_queues.delete();
      for (int ahead = 0; ahead < 2; ahead++) begin
        local_queue = int'(((cycle + lead + 16 * ahead - tick_origin) % TICK_CYCLES + TICK_CYCLES) % TICK_CYCLES) / 16;
        for (int b = 0; b < banks; b++)
          hot_queues.push_back(4 * local_queue + (first_bank + b) % 4);
      end
      wait_cycles(4);
    end
  endtask

  // TESTS
  // Passes of a few queues at every distance, with and without visits among them and in sinks
  // that range from always ready to long stalls.
  task automatic distance_phases(int phases);
    for (int phase = 0; phase < phases; phase++) begin
      case (phase % 3)
        0: pick_hot(1, 2);
        1: pick_hot(2, 2);
        default: pick_hot(random_range(1, 4), random_range(1, 3));
      endcase
      traffic_percent = random_range(30, 90);
      swap_percent = random_range(0, 30);
      cpl_mode = phase < 2 ? READY_HIGH : random_range(0, 2);
      evt_mode = phase < 1 ? READY_HIGH : random_range(0, 2);

      // Records of one queue at a rate below the bank's keep their own passes, since the partition
      // merges records of a queue only while its stream waits.
      if (phase % 2) begin
        traffic_percent = random_range(15, 25);
        cpl_mode = READY_HIGH;
        evt_mode = READY_HIGH;
        chase_phase(1500, 1);
      end else begin
        run_phase(1500, 6);
      end
    end
    traffic_percent = 0;
  endtask

  task automatic test_distance();
    configure(random_range(4, 16), 2, 0);
    calibrate_windows(4 * random_range(0, 31) + random_range(0, 3));
    distance_phases(8);
    finish_test();
  endtask

  // ROOMS OF THE JOB AND EVENT BUFFERS
  // A forced post is the one visit that pushes both a job and, at a threshold of one, an event.
  // One is aimed at every window of a bank in turn, each at a queue whose next sequence is held
  // back with nothing behind it, so that every forced post is a run of one. Four other queues of
  // the bank run at full rate, one plane each and in order, so that each of their passes makes a
  // job and an event, while one ready input toggles: the buffers keep filling and draining, and
  // visits meet them in every state.
  task automatic rooms_round(int bank, bit event_side, int rounds);
    int targets [$];
    int count_before [QUEUES];
    int forced_on [QUEUES];
    int pick;
    longint best;
    pick_hot_bank(bank, 4);
    targets.delete();
    for (int q = bank; q < QUEUES; q += 4)
      if (!(q inside {hot_queues}))
        targets.push_back(q);
    for (int q = 0; q < QUEUES; q++) begin
      count_before[q] = queue_events[q][0];
      forced_on[q] = 0;
    end

    for (int round = 0; round < rounds; round++) begin
      // A missing head with nothing behind it on every target
      foreach (targets[i])
        withhold(targets[i]);

      // The event side runs below the post engine's rate, so that the event buffer fills and not
      // the job buffer.
      traffic_percent = event_side ? random_range(10, 15) : 100;
      plane_affinity = 1'b1;
      swap_percent = 0;
      toggle_min = event_side ? 4 : 16;
      toggle_max = event_side ? 24 : 48;
      toggle_high_min = event_side ? 0 : 1;
      toggle_high_max = event_side ? 0 : 4;
      if (event_side)
        evt_mode = READY_TOGGLE;
      else
        cpl_mode = READY_TOGGLE;
      wait_cycles(200);

      // One forced post for each window, the nearest first
      while (targets.size() > 0) begin
        pick = 0;
        best = -1;
        foreach (targets[i]) begin
          longint start;
          start = next_window(targets[i] / 4, cycle + 80);
          if (best < 0 || start < best) begin
            best = start;
            pick = i;
          end
        end
        while (cycle < best - 120)
          wait_cycles(4);
        forced_on[targets[pick]]++;
        force_post(targets[pick]);
        targets.delete(pick);
      end
      traffic_percent = 0;
      plane_affinity = 1'b0;
      toggle_high_max = 0;
      cpl_mode = READY_HIGH;
      evt_mode = READY_HIGH;
      wait_sent();
      wait_cycles(300);
      for (int q = bank; q < QUEUES; q += 4)
        if (!(q inside {hot_queues}))
          targets.push_back(q);
    end

    // At a threshold of one, every forced post raises exactly one count event.
    drain();
    wait_cycles(200);
    foreach (targets[i])
      if (queue_events[targets[i]][0] - count_before[targets[i]] != forced_on[targets[i]])
        fail($sformatf("queue %0d gave %0d count events for %0d forced posts at a threshold of one", targets[i],
                       queue_events[targets[i]][0] - count_before[targets[i]], forced_on[targets[i]]));
  endtask

  // JOB BUFFER RESERVE
  // With the output held low, passes of four hot queues fill the job buffer up to the entry that
  // updates leave free. A forced post requested before its queue's window must find that entry, so
  // FORCE_POST reads done by the end of the window while the output is still held.
  task automatic reserve_round(int bank);
    int target;
    longint window;
    configure(0, 0, 0);
    pick_hot_bank(bank, 4);
    do
      target = 4 * random_range(0, 31) + bank;
    while (target inside {hot_queues} || model.outstanding(target) != 0);
    withhold(target);
    traffic_percent = 100;
    plane_affinity = 1'b1;
    swap_percent = 0;
    cpl_mode = READY_LOW;
    wait_cycles(300);
    window = next_window(target / 4, cycle + 200);
    while (cycle < window - 120)
      wait_cycles(4);
    force_post(target, window + 64);
    traffic_percent = 0;
    plane_affinity = 1'b0;
    cpl_mode = READY_HIGH;
    wait_sent();
    wait_cycles(300);
  endtask

  task automatic test_rooms();
    int bank;
    bank = random_range(0, 3);
    configure(1, 0, 0);
    calibrate_windows(4 * random_range(0, 31) + (bank + 1) % 4);
    rooms_round(bank, 1'b0, 1);
    rooms_round((bank + 2) % 4, 1'b1, 2);
    reserve_round((bank + 1) % 4);
    reserve_round((bank + 3) % 4);
    configure(random_range(2, 16), 2, 0);
    distance_phases(6);
    finish_test();
  endtask

  // WALKER STALL RULE
  // A visit judged stalled must both skip the timeout and clear the lost-completion count. The
  // limit of one shows where the stall window of the visit ends: the last stall is placed at a
  // chosen number of cycles before the port cycle at which the probe's lost head would appear
  // for that visit. A limit of two must then find the same visit stalled or not.
  localparam int STALL_PROBE = 1;      // bank 1, local queue 0
  localparam int STALL_HELPER = 2;     // bank 2, its completion holds the output stalled

  longint probe_phase = 0;

  task automatic wait_probe_posted(bit [15:0] next_head, longint deadline, string what);
    while (model.head[STALL_PROBE] != next_head && cycle < deadline)
      wait_cycles(8);
    if (model.head[STALL_PROBE] != next_head)
      fail($sformatf("%s: queue %0d head %0d, expected %0d", what, STALL_PROBE, model.head[STALL_PROBE], next_head));
  endtask

  task automatic stall_calibrate();
    bit [15:0] missing;
    missing = model.take_sequence(STALL_PROBE);
    send_next(1, STALL_PROBE);
    wait_sent();
    wait_probe_posted(missing + 16'd2, cycle + 2 * TICK_CYCLES, "calibration");
    probe_phase = lost_cycle[STALL_PROBE] % TICK_CYCLES;
    tick_origin = (probe_phase - 16 * (STALL_PROBE / 4) + TICK_CYCLES) % TICK_CYCLES;
    $display("stall rule: lost head of queue %0d appears at port cycle %0d of the tick", STALL_PROBE, probe_phase);
  endtask

  // Returns the visit, counted from the first after the last stall, whose lost head was posted.
  task automatic stall_trial(int limit, int offset, output int visit);
    bit [15:0] missing;
    longint first_visit;
    longint release_cycle;
    longint late;
    if (model.hol_limit != limit)
      reg_write(ADDR_HOL_LIMIT, limit);
    missing = model.take_sequence(STALL_PROBE);

    // Output held stalled by one completion
    cpl_mode = READY_LOW;
    send_next(2, STALL_HELPER);
    while (cpl_valid !== 1'b1)
      @(posedge core_clk);
    send_next(1, STALL_PROBE);
    wait_sent();
    wait_cycles(64);

    // Last stall at the chosen distance before the first visit's port cycle
    first_visit = probe_phase + TICK_CYCLES * ((cycle + 8 + offset - probe_phase + TICK_CYCLES - 1) / TICK_CYCLES);
    release_cycle = first_visit - offset;
    cpl_release_cycle = release_cycle;
    wait_probe_posted(missing + 16'd2, first_visit + 3 * TICK_CYCLES, $sformatf("stall trial, limit %0d", limit));
    late = lost_cycle[STALL_PROBE] - first_visit;
    if (late < 0 || late % TICK_CYCLES != 0)
      fail($sformatf("stall trial: lost head posted at cycle %0d, %0d cycles from the probe's visit phase", lost_cycle[STALL_PROBE],
                     late));
    visit = int'(late / TICK_CYCLES);
    $display("stall rule: limit %0d, last stall %0d cycles before the first visit's port cycle, lost head at visit %0d",
             limit, offset, visit);
    wait_cycles(16);
  endtask

  task automatic test_stall();
    int low;
    int high;
    int middle;
    int visit;
    configure(0, 0, 1);
    cpl_mode = READY_HIGH;
    evt_mode = READY_HIGH;
    stall_calibrate();

    // Stall window of the visit, from the timeout at a limit of one
    low = STALL_SCAN_LOW;
    high = STALL_SCAN_HIGH;
    stall_trial(1, low, visit);
    if (visit != 1)
      fail($sformatf("limit 1: a stall %0d cycles before the visit's port cycle did not stop the timeout", low));
    stall_trial(1, high, visit);
    if (visit != 0)
      fail($sformatf("limit 1: a stall %0d cycles before the visit's port cycle still stopped the timeout", high));
    while (high - low > 1) begin
      middle = (low + high) / 2;
      stall_trial(1, middle, visit);
      if (visit == 1)
        low = middle;
      else if (visit == 0)
        high = middle;
      else
        fail($sformatf("limit 1: lost head at visit %0d", visit));
    end
    $display("stall rule: the visit is stalled up to %0d cycles after the last stall, as seen at the port", low);

    // The count follows the same judgement on both sides of the edge
    stall_trial(2, low, visit);
    if (visit != 2)
      fail($sformatf("limit 2: the visit stalled %0d cycles after the last stall counted towards the timeout (lost head at visit %0d, expected 2)",
                     low, visit));
    stall_trial(2, high, visit);
    if (visit != 1)
      fail($sformatf("limit 2: the visit %0d cycles after the last stall did not count (lost head at visit %0d, expected 1)",
                     high, visit));
    configure(random_range(4, 16), 2, 0);
    distance_phases(6);
    finish_test();
  endtask

  // ECC INJECTION ON BOTH RAM COLUMNS
  // Each bank takes in-order records of one queue, one at a time, so that an armed flip can only
  // land on the record just sent. Two records in three carry a flip of one or two bits, which
  // alternate, and the record after a flipped one goes in clean. Sequences run through the four
  // ring RAMs in turn, so both columns take both kinds. The counters are read after every record.
  localparam int INJECT_RECORDS = 24;
  localparam int POST_LIMIT_CYCLES = 2000;

  longint injected_writes [4][4][2];    // bank, ring RAM, one or two bits

  always @(negedge core_clk) begin
    for (int bank = 0; bank < 4; bank++)
      for (int ram = 0; ram < 4; ram++)
        if (judge && rcc_update_probe_pkg::ring_write_enable[bank][ram] === 1'b1
            && rcc_update_probe_pkg::ring_write_inject[bank] != 0)
          injected_writes[bank][ram][$countones(rcc_update_probe_pkg::ring_write_inject[bank]) > 1]++;
  end

  function automatic bit [31:0] random_flip(bit two_bits);
    int first;
    int second;
    first = random_range(0, 63);
    if (!two_bits)
      return random_range(0, 1) ? 32'h0000_0040 | first : 32'h0000_4000 | (first << 8);
    do
      second = random_range(0, 63);
    while (second == first);
    return 32'h0000_4040 | (second << 8) | first;
  endfunction

  task automatic inject_record(int bank, int queue, bit flip, bit two_bits);
    bit [15:0] sequence_number;
    bit [31:0] pattern;
    logic [31:0] data;
    logic [31:0] corrected;
    logic [31:0] uncorrectable;
    longint start;
    string where;
    sequence_number = model.issued[queue];
    where = $sformatf("bank %0d queue %0d sequence %0d (ring RAM %0d, column %0d)", bank, queue, sequence_number,
                      sequence_number[1:0], sequence_number[1]);
    if (flip) begin
      pattern = random_flip(two_bits);
      reg_write(ADDR_ECC_INJECT, 32'h8000_0000 | (bank << 16) | pattern);
      reg_read(ADDR_ECC_INJECT, data);
      if (!data[31])
        fail($sformatf("ECC_INJECT reads 0x%08h after arming, before %s is sent", data, where));
    end

    send_next(random_range(0, 3), queue);
    wait_sent();
    start = cycle;
    while (model.head[queue] == sequence_number) begin
      wait_cycles(4);
      if (cycle - start > POST_LIMIT_CYCLES)
        fail($sformatf("%s not posted in %0d cycles", where, POST_LIMIT_CYCLES));
    end

    reg_read(ADDR_ECC_INJECT, data);
    if (data[31])
      fail($sformatf("ECC_INJECT still armed after %s was stored", where));
    reg_read(ADDR_STAT_ECC_CORRECTED, corrected);
    reg_read(ADDR_STAT_ECC_UNCORRECTABLE, uncorrectable);
    if (corrected != model.ecc_corrected[31:0] || uncorrectable != model.ecc_uncorrectable[31:0])
      fail($sformatf("after %s with %s, ECC counts corrected %0d uncorrectable %0d, expected %0d and %0d", where,
                     flip ? $sformatf("flip 0x%04h", pattern[15:0]) : "no flip", corrected, uncorrectable,
                     model.ecc_corrected, model.ecc_uncorrectable));
  endtask

  task automatic test_inject();
    int first_bank;
    int bank;
    int queue;
    int flips;
    configure(random_range(2, 16), 2, 0);
    first_bank = random_range(0, 3);
    for (int b = 0; b < 4; b++) begin
      bank = (first_bank + b) % 4;
      queue = 4 * random_range(0, 31) + bank;
      flips = 0;
      for (int i = 0; i < INJECT_RECORDS; i++) begin
        if (i % 3 == 2) begin
          inject_record(bank, queue, 1'b0, 1'b0);
        end else begin
          inject_record(bank, queue, 1'b1, flips % 2 == 1);
          flips++;
        end
      end
    end
    finish_test();
  endtask

  task automatic report_injections();
    int probes;
    probes = 0;
    for (int bank = 0; bank < 4; bank++)
      probes += rcc_update_probe_pkg::post_present[bank];
    if (probes == 0) begin
      $display("ring write port not in this netlist: the flipped writes are not counted, the ports are judged");
      return;
    end
    if (probes != 4)
      fail($sformatf("%0d of 4 post engines probed", probes));
    $display("  bank  ram  column   one bit  two bits");
    for (int bank = 0; bank < 4; bank++)
      for (int ram = 0; ram < 4; ram++) begin
        $display("  %4d  %3d  %6d  %8d  %8d", bank, ram, ram / 2, injected_writes[bank][ram][0],
                 injected_writes[bank][ram][1]);
        if (injected_writes[bank][ram][0] == 0 || injected_writes[bank][ram][1] == 0)
          fail($sformatf("ring RAM %0d of bank %0d took no write with a %s flip", ram, bank,
                         injected_writes[bank][ram][0] == 0 ? "one-bit" : "two-bit"));
      end
  endtask

  // COPIES BEHIND THE HEAD
  // A run of sixteen is made ready while the completion output is held stalled, and a second copy
  // of its last sequence then reaches the bank, still ahead of the read of its slot. The copy
  // shares its slot with the sequence sixteen on, which is held back, so the copy must neither
  // post that sequence nor let the run after it pass the gap. Each bank takes one such copy
  // through every plane.
  localparam int COPY_WAIT_CYCLES = 120;

  task automatic wait_head(int queue, bit [15:0] target, string what);
    longint start;
    start = cycle;
    while (model.head[queue] != target) begin
      wait_cycles(4);
      if (cycle - start > POST_LIMIT_CYCLES)
        fail($sformatf("%s: queue %0d head %0d after %0d cycles, expected %0d", what, queue, model.head[queue],
                       POST_LIMIT_CYCLES, target));
    end
  endtask

  // The copy counts either as a duplicate or as a ring drop and a refusal, since the cycle of the
  // slot's read is not seen at the pins. The model takes the first, so it follows the block here.
  task automatic copy_counted(string where);
    logic [31:0] duplicate;
    logic [31:0] ring_drop;
    logic [31:0] refused;
    reg_read(ADDR_STAT_DUPLICATE, duplicate);
    reg_read(ADDR_STAT_RING_DROP, ring_drop);
    reg_read(ADDR_STAT_REFUSED, refused);
    if (duplicate == model.duplicate[31:0] && ring_drop == model.ring_drop[31:0] && refused == model.refused[31:0])
      return;
    if (duplicate + 1 == model.duplicate[31:0] && ring_drop == model.ring_drop[31:0] + 1
        && refused == model.refused[31:0] + 1) begin
      model.duplicate--;
      model.ring_drop++;
      model.refused++;
      return;
    end
    fail($sformatf("%s: duplicate %0d, ring drop %0d, refused %0d, expected %0d, %0d, %0d or the copy as a ring drop",
                   where, duplicate, ring_drop, refused, model.duplicate, model.ring_drop, model.refused));
  endtask

  task automatic copy_round(int queue, int copy_plane);
    bit [15:0] first;
    bit [15:0] sequence_number;
    string where;

    // Run of sixteen made ready behind a stalled output
    cpl_mode = READY_LOW;
    wait_cycles(4);
    first = model.take_sequence(queue);
    for (int i = 1; i < WINDOW; i++)
      send_next(random_range(0, 3), queue);
    wait_sent();
    wait_cycles(COPY_WAIT_CYCLES);
    send(random_range(0, 3), queue, first);
    wait_sent();
    wait_cycles(COPY_WAIT_CYCLES);

    // Second copy of the run's last sequence
    sequence_number = first + 16'(WINDOW - 1);
    where = $sformatf("queue %0d copy of sequence %0d through plane %0d", queue, sequence_number, copy_plane);
    send(copy_plane, queue, sequence_number);
    wait_sent();
    wait_cycles(COPY_WAIT_CYCLES);
    cpl_mode = READY_HIGH;
    wait_head(queue, first + 16'(WINDOW), where);

    // Next run with its last sequence held back
    for (int i = 0; i < WINDOW - 1; i++)
      send_next(random_range(0, 3), queue);
    wait_sent();
    wait_head(queue, first + 16'(2 * WINDOW - 1), where);
    wait_cycles(2 * COPY_WAIT_CYCLES);
    if (model.head[queue] != first + 16'(2 * WINDOW - 1))
      fail($sformatf("%s: head %0d with sequence %0d held back", where, model.head[queue], first + 16'(2 * WINDOW - 1)));
    send_next(random_range(0, 3), queue);
    wait_sent();
    wait_head(queue, first + 16'(2 * WINDOW), where);
    copy_counted(where);
  endtask

  task automatic test_window();
    int first_bank;
    int first_plane;
    int queue;
    configure(random_range(2, 16), 2, 0);
    first_bank = random_range(0, 3);
    for (int b = 0; b < 4; b++) begin
      queue = 4 * random_range(0, 31) + (first_bank + b) % 4;
      first_plane = random_range(0, 3);
      for (int p = 0; p < 4; p++)
        copy_round(queue, (first_plane + p) % 4);
    end
    finish_test();
  endtask

  // GROUPS LED BY A STALE RECORD
  // A plane folds the records of one queue that lie within fifteen of the oldest into one update,
  // wherever the queue's head stands, and the bank keeps the arrivals from the head up to fifteen past
  // it. Here the oldest is a stale record, a sequence already posted, in the block of sixteen below the
  // head's, and its mates are every sequence from the head on that fits in its group: they lie in the
  // head's block, in slots below the leader's, and must all post, while the leader is a ring drop. The
  // group waits behind a plug in a stream stalled by the completion output, so that the plane folds it
  // whole, and is then let go.
  localparam int PLUG_RECORDS = 44;
  localparam int STALE_ROUNDS = 16;
  int stale_plug_queues [7] = '{3, 7, 11, 15, 55, 59, 63};

  task automatic wait_posted(string where);
    longint start;
    start = cycle;
    while (model.total_outstanding() > 0) begin
      wait_cycles(4);
      if (cycle - start > POST_LIMIT_CYCLES)
        fail($sformatf("%s: %0d completions outstanding after %0d cycles", where, model.total_outstanding(),
                       POST_LIMIT_CYCLES));
    end
    wait_cycles(40);
  endtask

  // Brings a queue, with nothing outstanding, to a head in the slot given and at least at the sequence given.
  task automatic head_to_slot(int queue, int slot, bit [15:0] least, string where);
    while (model.issued[queue][3:0] != 4'(slot) || model.issued[queue] < least) begin
      while (model.outstanding(queue) >= WINDOW)
        wait_cycles(1);
      send_next(int'(model.issued[queue][1:0]), queue);
    end
    wait_sent();
    wait_posted(where);
    if (model.head[queue] != model.issued[queue] || model.head[queue][3:0] != 4'(slot))
      fail($sformatf("%s: head %0d, issued %0d, slot %0d asked", where, model.head[queue], model.issued[queue], slot));
  endtask

  // The leader lies depth slots below the last slot of the block below the head's.
  task automatic stale_round(int plane, int queue, int slot, int depth, bit [15:0] least);
    bit [15:0] head;
    bit [15:0] leader;
    int mates;
    string where;
    where = $sformatf("queue %0d, plane %0d, head in slot %0d, stale leader in slot %0d of the block below", queue,
                      plane, slot, 15 - depth);
    head_to_slot(queue, slot, least, where);
    head = model.head[queue];
    leader = head - 16'(slot) - 16'd1 - 16'(depth);
    mates = 15 - slot - depth;

    cpl_mode = READY_LOW;
    for (int i = 0; i < PLUG_RECORDS; i++)
      send_next(plane, stale_plug_queues[i % 7]);
    wait_sent();
    wait_cycles(60);
    send(plane, queue, leader);
    for (int j = 0; j < mates; j++)
      send_next(plane, queue);
    wait_cycles(200);
    cpl_mode = READY_HIGH;
    wait_sent();
    wait_posted(where);
    if (model.head[queue] != head + 16'(mates))
      fail($sformatf("%s: head %0d with leader %0d and mates %0d to %0d, expected %0d", where, model.head[queue],
                     leader, head, head + 16'(mates - 1), head + 16'(mates)));
  endtask

  // Queue 16 + 4 * plane + bank takes one group, so that every plane sends one into every bank. The
  // head's slot and the leader's depth are spread over the block, and half the leaders lie below
  // sequence 0, across the wrap of the sequence space, and half above sequence 32.
  task automatic test_stale();
    int offset;
    configure(random_range(2, 16), 2, 0);
    offset = random_range(0, 14);
    for (int i = 0; i < STALE_ROUNDS; i++) begin
      int slot;
      slot = (4 * i + i / 4 + offset) % 15;
      stale_round(i / 4, 16 + i, slot, (3 * i) % (15 - slot), i % 2 ? 16'd48 : 16'd0);
    end
    finish_test();
  endtask

  // MAIN
  initial begin
    int watchdog_us;
    int waited;
    logic [31:0] data;
    for (int k = 0; k < 4; k++) begin
      plane_data[k] = 80'h0;
      credits[k] = 0;
      records_pushed[k] = 0;
      records_sent[k] = 0;
    end
    for (int q = 0; q < QUEUES; q++) begin
      withheld[q] = 1'b0;
      withheld_sequence[q] = 16'h0;
      lost_cycle[q] = -1;
      queue_events[q][0] = 0;
      queue_events[q][1] = 0;
    end
    for (int d = 0; d < 3; d++)
      for (int v = 0; v < 2; v++)
        for (int c = 0; c < 2; c++)
          cell_hits[d][v][c] = 0;
    for (int bank = 0; bank < 4; bank++)
      for (int ram = 0; ram < 4; ram++)
        for (int bits = 0; bits < 2; bits++)
          injected_writes[bank][ram][bits] = 0;
    for (int bank = 0; bank < 4; bank++)
      for (int age = 0; age < 3; age++) begin
        history_valid[bank][age] = 1'b0;
        history_visit[bank][age] = 1'b0;
        history_queue[bank][age] = 5'h0;
      end

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    random_state = 64'hD1B5_4A32_D192_ED03 ^ (longint'(seed) << 23) ^ longint'(seed);
    for (int i = 0; i < 8; i++)
      void'(random32());
    for (int k = 0; k < 4; k++)
      plane_phase_ns[k] = 0.001 * real'(k * 300 + random_range(0, 280));
    model = new();
    $display("test %s seed %0d core period %0.6f ns", test_name, seed, core_period_ns);

    fork
      run_core_clock();
      run_plane_clock(0);
      run_plane_clock(1);
      run_plane_clock(2);
      run_plane_clock(3);
    join_none

    watchdog_us = 120;
    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog after %0d us", watchdog_us));
      end
    join_none

    // Both resets from power-up, then every link up and the state cleared
    wait_cycles(RESET_CYCLES);
    plane_rst_n = 4'b1111;
    core_rst_n = 1'b1;
    judge = 1'b1;
    waited = 0;
    while (plane_link_up !== 4'b1111) begin
      @(posedge core_clk);
      waited++;
      if (waited > 4000)
        fail($sformatf("plane_link_up %b 4000 cycles after reset", plane_link_up));
    end
    reg_read(ADDR_STATUS, data);
    if (!data[0] || data[7:4] != 4'hF)
      fail($sformatf("STATUS reads 0x%08h with every link up", data));
    wait_cycles(40);

    case (test_name)
      "distance": test_distance();
      "rooms": test_rooms();
      "stall": test_stall();
      "inject": test_inject();
      "window": test_window();
      "stale": test_stale();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    if (test_name == "inject")
      report_injections();
    else if (test_name != "window" && test_name != "stale")
      report_cells();
    $display("completions %0d events %0d lost %0d forced posts %0d cycles %0d", model.posted, model.events, model.lost,
             forced_posts, cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
