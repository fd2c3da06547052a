`timescale 1ns/1ps

module rcc_plane_tb;

  import rcc_pkg::*;

  localparam int FIFO_DEPTH = 24;
  localparam int WINDOW_ENTRIES = MERGE_ENTRIES;
  localparam int PLANE_RESET_CYCLES = 16;
  localparam int CORE_RESET_CYCLES = 16;
  localparam real PLANE_PERIOD_NS = 1.28;
  localparam int LINK_FALL_CYCLES = 3;          // plane cycles from the plane reset pin
  localparam real CORE_LINK_FALL_NS = 12.0;     // core reset pin to a dead link, through both synchronizers
  localparam real LINK_STATE_NS = 10.0;         // lag of stat_link_up behind plane_link_up
  localparam real DRAIN_NS = 12.0;              // records may leave the FIFO this long after a plane reset pin
  localparam real LINK_RISE_NS = 200.0;
  localparam real WATCHDOG_NS = 2000000.0;

  // PINS
  logic plane_clk = 1'b0;
  logic plane_rst_n = 1'b0;
  logic plane_valid = 1'b0;
  logic [RECORD_W-1:0] plane_data = '0;
  wire plane_credit;
  wire plane_link_up;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  wire ring_valid;
  wire [QUEUE_W-1:0] ring_queue;
  wire [SEQ_W-1:0] ring_seq;
  wire [CODE_W-1:0] ring_code;
  wire upd_valid;
  wire [SEQ_W-1:0] upd_base;
  wire [SLOTS-1:0] upd_bitmap;
  logic ring_ready = 1'b0;
  wire stat_received;
  wire stat_parity_drop;
  wire stat_link_up;

  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [PLANE_SCAN_CHAINS-1:0] scan_in = '0;
  wire [PLANE_SCAN_CHAINS-1:0] scan_out;

  rcc_plane dut (.*);

  // MISMATCH REPORTING
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 10) begin
      $display("BENCH FAIL at %0t: %s", $realtime, message);
      $error("%s", message);
    end
  endfunction

  // SEC-DED REFERENCE
  logic [CHECK_W-1:0] columns [SUMMARY_W];

  initial begin
    int found;
    found = 0;
    for (int value = 0; value < 256; value++) begin
      if ($countones(8'(value)) == 3) begin
        columns[found] = 8'(value);
        found++;
      end
    end
  end

  function automatic logic [CODE_W-1:0] encode(logic [SUMMARY_W-1:0] summary);
    logic [CHECK_W-1:0] check;
    check = '0;
    for (int index = 0; index < SUMMARY_W; index++) begin
      if (summary[index]) check ^= columns[index];
    end
    return {check, summary};
  endfunction

  // RECORDS IN FLIGHT
  typedef struct {
    logic [QUEUE_W-1:0]   queue;
    logic [SEQ_W-1:0]     seq;
    logic [SUMMARY_W-1:0] summary;
    logic                 bad;
  } record_t;

  typedef struct {
    logic [QUEUE_W-1:0] queue;
    logic [SEQ_W-1:0]   seq;
    logic [CODE_W-1:0]  code;
    logic               copy;
    int                 id;
  } entry_t;

  record_t sent [$];              // sent on the plane port, not yet taken from the FIFO
  record_t history [$];

  // Records still in the FIFO when a reset hits are lost, so the list is cleared at every reset.
  function automatic void purge();
    sent.delete();
  endfunction

  // STIMULUS SETTINGS
  int send_rate = 0;              // percent of plane cycles with a record
  int ready_mode = 0;
  int queue_count = 1;
  logic [QUEUE_W-1:0] queue_list [4];
  logic [SEQ_W-1:0] cursor [4];
  int spread = 16;
  int copy_rate = 0;
  int bad_rate = 0;

  function automatic record_t next_record();
    record_t record;
    int pick;
    pick = int'($urandom % 32'(queue_count));
    if (history.size() > 0 && int'($urandom % 100) < copy_rate) begin
      record = history[$urandom % history.size()];
    end else begin
      record.queue = queue_list[pick];
      record.seq = cursor[pick] + SEQ_W'($urandom % 32'(spread));
      if ($urandom % 3 == 0) cursor[pick] = cursor[pick] + SEQ_W'(1 + $urandom % 3);
    end
    record.summary = {$urandom, $urandom};
    record.bad = int'($urandom % 100) < bad_rate;
    history.push_back(record);
    if (history.size() > 24) void'(history.pop_front());
    return record;
  endfunction

  function automatic logic [RECORD_W-1:0] pack(record_t record);
    logic [RECORD_W-1:0] data;
    int flip;
    data = {record.queue, record.seq, record.summary, 1'b0};
    data[0] = ^data;
    flip = int'($urandom % RECORD_W);
    if (record.bad) data[flip] = ~data[flip];
    return data;
  endfunction

  // CLOCKS
  real core_period_ns = 1.111111;
  real plane_phase_ns = 0.3;

  initial begin
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #(plane_phase_ns);
    forever #(PLANE_PERIOD_NS / 2.0) plane_clk = ~plane_clk;
  end

  // PLANE SIDE
  int credits = 0;
  logic link_before = 1'b0;
  int plane_reset_edges = 0;
  real core_fall_ns = 0.0;
  real link_change_ns = 0.0;
  real link_low_since_ns = 0.0;
  int link_rises = 0;
  longint records_sent = 0;
  record_t rogue_record;
  logic rogue_sent = 1'b0;

  // The plane side is judged once the first plane reset has acted, whatever state it powered up in.
  logic plane_side_live = 1'b0;

  always @(posedge plane_clk) begin
    if ($isunknown({plane_credit, plane_link_up}) && plane_reset_edges > LINK_FALL_CYCLES) begin
      fail("plane_credit or plane_link_up unknown after a plane reset");
    end

    // credits and link state
    if (plane_credit === 1'b1 && link_before !== 1'b1 && plane_side_live) fail("credit returned while the link was down");
    if (plane_link_up === 1'b1 && link_before !== 1'b1) begin
      link_rises++;
      credits = 0;
      purge();
    end
    if (plane_link_up !== 1'b1) begin
      credits = 0;
    end else if (plane_credit === 1'b1) begin
      credits++;
      if (credits > FIFO_DEPTH) fail($sformatf("credit count %0d above the FIFO depth", credits));
    end
    if (plane_link_up === 1'b1) link_low_since_ns = $realtime;

    // resets
    if (!plane_rst_n) plane_reset_edges++;
    else plane_reset_edges = 0;
    if (plane_reset_edges > LINK_FALL_CYCLES) plane_side_live = 1'b1;
    if (plane_reset_edges > LINK_FALL_CYCLES && (plane_link_up !== 1'b0 || plane_credit !== 1'b0)) begin
      fail("link up or credit more than three plane cycles into a plane reset");
    end
    if (!core_rst_n && $realtime - core_fall_ns > CORE_LINK_FALL_NS && (plane_link_up !== 1'b0 || plane_credit !== 1'b0)) begin
      fail("link up or credit during a core reset");
    end
    if (plane_rst_n && core_rst_n && plane_link_up !== 1'b1 && $realtime - link_low_since_ns > LINK_RISE_NS) begin
      fail("link did not come up after the resets");
      link_low_since_ns = $realtime;
    end
    if (plane_link_up !== link_before) link_change_ns = $realtime;
    link_before = plane_link_up;

    // A record offered in the cycle the link rose counts as sent, and owes a credit.
    if (rogue_sent && plane_link_up === 1'b1) begin
      credits--;
      sent.push_back(rogue_record);
    end
    rogue_sent = 1'b0;

    // send
    if (plane_link_up === 1'b1 && credits > 0 && int'($urandom % 100) < send_rate) begin
      record_t record;
      record = next_record();
      credits--;
      records_sent++;
      plane_valid <= 1'b1;
      plane_data <= pack(record);
      sent.push_back(record);
    end else if (plane_link_up !== 1'b1 && plane_rst_n && int'($urandom % 100) < send_rate) begin
      // Records offered while the link is down must be ignored, so some are sent on purpose.
      rogue_record = next_record();
      rogue_sent = 1'b1;
      plane_valid <= 1'b1;
      plane_data <= pack(rogue_record);
    end else begin
      plane_valid <= 1'b0;
      plane_data <= {$urandom, $urandom, $urandom};
    end
  end

  // RING READY PATTERNS
  logic ready_level = 1'b0;
  int ready_stretch = 0;

  always @(posedge core_clk) begin
    case (ready_mode)
      0: ring_ready <= 1'b1;
      1: ring_ready <= 1'($urandom);
      2: begin
        if (ready_stretch == 0) begin
          ready_level = ~ready_level;
          ready_stretch = ready_level ? 1 + int'($urandom % 40) : 20 + int'($urandom % 300);
        end
        ready_stretch--;
        ring_ready <= ready_level;
      end
      3: ring_ready <= ($urandom % 10) != 0;
      4: ring_ready <= ~ring_ready;
      default: ring_ready <= 1'b0;
    endcase
  end

  // REFERENCE MODEL OF THE CORE SIDE
  // Core reset through a two-flop synchronizer, as the design sees it. Both stages start
  // released, so nothing is judged until the design has seen the first core reset.
  logic sync_first = 1'b1;
  logic sync_second = 1'b1;
  logic model_live = 1'b0;
  logic reset_before = 1'b0;
  logic ready_seen = 1'b0;

  entry_t window [$];
  int group [$];
  logic [SEQ_W-1:0] group_base;
  logic [SLOTS-1:0] group_bitmap;
  int next_id = 0;
  int size_at_read = 0;
  entry_t last_sent;
  logic last_sent_valid = 1'b0;

  logic expect_valid = 1'b0;
  logic [QUEUE_W-1:0] expect_queue = '0;
  logic [SEQ_W-1:0] expect_seq = '0;
  logic [CODE_W-1:0] expect_code = '0;
  logic expect_update = 1'b0;
  logic expect_update_known = 1'b1;
  logic [SEQ_W-1:0] expect_base = '0;
  logic [SLOTS-1:0] expect_bitmap = '0;

  logic drain_pending = 1'b0;
  real drain_deadline_ns = 0.0;

  longint items = 0;
  longint updates = 0;
  longint groups = 0;
  longint copies = 0;
  longint taken = 0;
  longint parity_drops = 0;
  longint full_reads = 0;
  longint core_cycles = 0;

  function automatic void compare_outputs();
    if (ring_valid !== expect_valid) fail($sformatf("ring_valid %b, expected %b", ring_valid, expect_valid));
    if (ring_queue !== expect_queue || ring_seq !== expect_seq || ring_code !== expect_code) begin
      fail($sformatf("ring write q%0d s%0h c%h, expected q%0d s%0h c%h", ring_queue, ring_seq, ring_code,
                     expect_queue, expect_seq, expect_code));
    end
    if (upd_valid !== expect_update) fail($sformatf("upd_valid %b, expected %b (q%0d s%0h)", upd_valid, expect_update, expect_queue, expect_seq));
    if (expect_update_known) begin
      if (upd_base !== expect_base || upd_bitmap !== expect_bitmap) begin
        fail($sformatf("update base %0h bitmap %h, expected %0h %h", upd_base, upd_bitmap, expect_base, expect_bitmap));
      end
    end else begin
      // An item without an update may leave any value there, which then holds.
      if ($isunknown({upd_base, upd_bitmap})) fail("update fields unknown");
      expect_base = upd_base;
      expect_bitmap = upd_bitmap;
      expect_update_known = 1'b1;
    end
  endfunction

  function automatic void arrive(record_t record);
    entry_t entry;
    entry.queue = record.queue;
    entry.seq = record.seq;
    entry.code = encode(record.summary);
    entry.id = next_id;
    entry.copy = 1'b0;
    next_id++;
    foreach (window[index]) begin
      if (window[index].queue == entry.queue && window[index].seq == entry.seq) entry.copy = 1'b1;
    end
    if (last_sent_valid && last_sent.queue == entry.queue && last_sent.seq == entry.seq) entry.copy = 1'b1;
    if (entry.copy) copies++;
    if (size_at_read >= WINDOW_ENTRIES) fail("record read while the window was full");
    if (size_at_read == WINDOW_ENTRIES - 1) full_reads++;
    window.push_back(entry);
  endfunction

  function automatic void send();
    entry_t item;
    logic update;
    size_at_read = window.size();
    last_sent_valid = 1'b0;
    expect_valid = 1'b0;
    expect_update = 1'b0;
    if (!ready_seen || (group.size() == 0 && window.size() == 0)) return;

    if (group.size() > 0) begin
      int id;
      int place;
      id = group.pop_front();
      place = -1;
      foreach (window[index]) if (window[index].id == id) place = index;
      item = window[place];
      window.delete(place);
      update = group.size() == 0;
    end else begin
      item = window.pop_front();
      group_base = item.seq;
      group_bitmap = SLOTS'(1);
      foreach (window[index]) begin
        logic [SEQ_W-1:0] offset;
        offset = window[index].seq - item.seq;
        if (window[index].queue == item.queue && !window[index].copy && offset >= 1 && offset <= 15) begin
          group.push_back(window[index].id);
          group_bitmap[offset[SLOT_W-1:0]] = 1'b1;
        end
      end
      update = group.size() == 0;
      if (!update) groups++;
    end

    items++;
    last_sent = item;
    last_sent_valid = 1'b1;
    expect_valid = 1'b1;
    expect_queue = item.queue;
    expect_seq = item.seq;
    expect_code = item.code;
    expect_update = update;
    expect_update_known = update;
    if (update) begin
      updates++;
      expect_base = group_base;
      expect_bitmap = group_bitmap;
    end
  endfunction

  always @(posedge core_clk) begin
    core_cycles++;
    if (model_live) begin
      compare_outputs();
      if (reset_before && (stat_received !== 1'b0 || stat_parity_drop !== 1'b0 || stat_link_up !== 1'b0)) begin
        fail("statistics not cleared by the core reset");
      end
      if (!reset_before && plane_link_up === link_before && $realtime - link_change_ns > LINK_STATE_NS && stat_link_up !== plane_link_up) begin
        fail($sformatf("stat_link_up %b while the link has been %b since %0t", stat_link_up, plane_link_up, link_change_ns));
      end
    end

    if (drain_pending && $realtime > drain_deadline_ns) begin
      drain_pending = 1'b0;
      purge();
    end

    if (!sync_second) begin
      model_live = 1'b1;
      window.delete();
      group.delete();
      purge();
      ready_seen = 1'b0;
      last_sent_valid = 1'b0;
      size_at_read = 0;
      expect_valid = 1'b0;
      expect_queue = '0;
      expect_seq = '0;
      expect_code = '0;
      expect_update = 1'b0;
      expect_update_known = 1'b1;
      expect_base = '0;
      expect_bitmap = '0;
      reset_before = 1'b1;
    end else if (model_live) begin
      if (!reset_before) begin
        if ($isunknown({stat_received, stat_parity_drop})) begin
          fail("statistics unknown");
        end else if (stat_received) begin
          taken++;
          if (sent.size() == 0) begin
            fail("record taken from the FIFO that was never sent or was discarded");
          end else begin
            record_t record;
            record = sent.pop_front();
            if (stat_parity_drop !== record.bad) fail($sformatf("stat_parity_drop %b for a record with parity %s", stat_parity_drop, record.bad ? "bad" : "good"));
            if (record.bad) parity_drops++;
            else arrive(record);
          end
        end else if (stat_parity_drop) begin
          fail("stat_parity_drop without stat_received");
        end
      end
      send();
      ready_seen = ring_ready;
      reset_before = 1'b0;
    end
    sync_second = sync_first;
    sync_first = core_rst_n;
  end

  // SEQUENCES
  task automatic core_cycles_wait(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic plane_reset(int cycles);
    @(posedge plane_clk);
    #(0.1 + ($urandom % 1000) * 0.001);
    plane_rst_n = 1'b0;
    drain_pending = 1'b1;
    drain_deadline_ns = $realtime + DRAIN_NS;
    repeat (cycles) @(posedge plane_clk);
    #(0.1 + ($urandom % 1000) * 0.001);
    plane_rst_n = 1'b1;
  endtask

  task automatic core_reset(int cycles);
    @(posedge core_clk);
    #(0.1 + ($urandom % 800) * 0.001);
    core_rst_n = 1'b0;
    core_fall_ns = $realtime;
    repeat (cycles) @(posedge core_clk);
    #(0.1 + ($urandom % 800) * 0.001);
    core_rst_n = 1'b1;
  endtask

  task automatic both_reset(int plane_cycles, int core_cycles);
    fork
      plane_reset(plane_cycles);
      core_reset(core_cycles);
    join
  endtask

  task automatic wait_link();
    real start;
    start = $realtime;
    while (plane_link_up !== 1'b1) begin
      @(posedge plane_clk);
      if ($realtime - start > LINK_RISE_NS) begin
        fail("link did not come up");
        return;
      end
    end
  endtask

  task automatic pick_queues(int count, int seq_start);
    queue_count = count;
    for (int index = 0; index < 4; index++) begin
      queue_list[index] = QUEUE_W'($urandom);
      cursor[index] = SEQ_W'(seq_start + int'($urandom % 64));
    end
    if (count > 1 && $urandom % 2 == 0) queue_list[1] = queue_list[0] ^ QUEUE_W'(1 << ($urandom % QUEUE_W));
  endtask

  // Everything sent must leave the FIFO and the window, and every credit must come back.
  task automatic settle();
    send_rate = 0;
    ready_mode = 0;
    core_cycles_wait(200);
    if (sent.size() != 0) fail($sformatf("%0d records never taken from the FIFO", sent.size()));
    if (window.size() != 0 || group.size() != 0) fail("window not drained");
    if (plane_link_up === 1'b1 && credits != FIFO_DEPTH) fail($sformatf("%0d credits held after draining, expected %0d", credits, FIFO_DEPTH));
  endtask

  task automatic traffic(int plane_cycles, int rate, int mode);
    send_rate = rate;
    ready_mode = mode;
    repeat (plane_cycles) @(posedge plane_clk);
  endtask

  task automatic random_phase();
    int seq_start;
    seq_start = ($urandom % 4 == 0) ? 65500 : int'($urandom % 65536);
    pick_queues(1 + int'($urandom % 4), seq_start);
    spread = ($urandom % 3 == 0) ? 24 : 16;
    copy_rate = int'($urandom % 4) * 5;
    bad_rate = int'($urandom % 3) * 5;
    traffic(300 + int'($urandom % 1500), 20 + int'($urandom % 81), int'($urandom % 6));
  endtask

  string test = "stream";
  int seed = 1;

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    void'($urandom(seed));
    plane_phase_ns = 0.05 + ($urandom % 1200) * 0.001;

    // power-up reset, both pins at minimum length
    #(0.1 + ($urandom % 1000) * 0.001);
    both_reset(PLANE_RESET_CYCLES, CORE_RESET_CYCLES);
    wait_link();
    core_cycles_wait(40);
    if (credits != FIFO_DEPTH) fail($sformatf("%0d credits after link-up, expected %0d", credits, FIFO_DEPTH));

    case (test)
      "stream": begin
        pick_queues(1, 0);
        spread = 1;
        traffic(400, 100, 0);
        settle();
        for (int phase = 0; phase < 24; phase++) begin
          random_phase();
          settle();
        end
      end

      "window": begin
        for (int phase = 0; phase < 20; phase++) begin
          pick_queues(1 + phase % 3, (phase % 2) ? 65520 : int'($urandom % 65536));
          spread = 16;
          copy_rate = 10 + 5 * (phase % 3);
          bad_rate = 5;
          traffic(600, 60 + int'($urandom % 41), (phase % 3 == 0) ? 1 : 2);
          traffic(300, 100, 5);
          traffic(200, 0, 4);
          settle();
        end
      end

      "reset": begin
        for (int phase = 0; phase < 16; phase++) begin
          random_phase();
          send_rate = 80;
          ready_mode = ($urandom % 3 == 0) ? 0 : (phase % 2) ? 5 : 1;
          case (phase % 4)
            0: plane_reset(PLANE_RESET_CYCLES + int'($urandom % 8));
            1: core_reset(CORE_RESET_CYCLES + int'($urandom % 8));
            2: both_reset(PLANE_RESET_CYCLES, CORE_RESET_CYCLES);
            default: begin
              fork
                plane_reset(PLANE_RESET_CYCLES + int'($urandom % 30));
                begin
                  core_cycles_wait(int'($urandom % 20));
                  core_reset(CORE_RESET_CYCLES + int'($urandom % 10));
                end
              join
            end
          endcase
          wait_link();
          traffic(200, 60, 1);
          settle();
        end
      end

      default: fail({"unknown test ", test});
    endcase

    $display("items %0d, updates %0d, groups %0d, copies %0d, taken %0d, parity drops %0d, reads into a nearly full window %0d, link rises %0d",
             items, updates, groups, copies, taken, parity_drops, full_reads, link_rises);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d mismatches", errors);
    $finish;
  end

  // WATCHDOG
  initial begin
    #(WATCHDOG_NS);
    fail("watchdog expired");
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
