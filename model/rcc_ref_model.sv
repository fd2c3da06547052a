package rcc_ref_model_pkg;

  localparam int QUEUES = 128;
  localparam int BANKS = 4;
  localparam int PLANES = 4;
  localparam int WINDOW = 16;
  localparam int TICK_CYCLES = 512;
  localparam int HISTORY = 256;
  localparam int COPY_RACE_CYCLES = 24;  // spread of the paths from the plane pins to a bank
  localparam int LOST_RACE_CYCLES = 64;  // a record still in flight when its head is declared lost
  localparam int TIMER_SLACK_CYCLES = 24;
  localparam int TIMER_LATE_CYCLES = 64;   // an event also waits for its bank's completions

  // REGISTER MAP
  localparam bit [11:0] ADDR_ID = 12'h000;
  localparam bit [11:0] ADDR_STATUS = 12'h004;
  localparam bit [11:0] ADDR_MOD_THRESHOLD = 12'h008;
  localparam bit [11:0] ADDR_MOD_TIMER = 12'h00C;
  localparam bit [11:0] ADDR_HOL_LIMIT = 12'h010;
  localparam bit [11:0] ADDR_FORCE_POST = 12'h014;
  localparam bit [11:0] ADDR_ECC_INJECT = 12'h018;
  localparam bit [11:0] ADDR_STAT_POSTED = 12'h100;
  localparam bit [11:0] ADDR_STAT_EVENTS = 12'h104;
  localparam bit [11:0] ADDR_STAT_PARITY_DROP = 12'h108;
  localparam bit [11:0] ADDR_STAT_RING_DROP = 12'h10C;
  localparam bit [11:0] ADDR_STAT_DUPLICATE = 12'h110;
  localparam bit [11:0] ADDR_STAT_REFUSED = 12'h114;
  localparam bit [11:0] ADDR_STAT_ECC_CORRECTED = 12'h118;
  localparam bit [11:0] ADDR_STAT_ECC_UNCORRECTABLE = 12'h11C;
  localparam bit [11:0] ADDR_STAT_LOST = 12'h120;
  localparam bit [11:0] ADDR_STAT_RECEIVED_0 = 12'h140;

  localparam bit [31:0] ID_VALUE = 32'h5243_4301;

  typedef enum int {
    REG_NONE,
    REG_RO,
    REG_RW
  } register_kind_e;

  function automatic register_kind_e register_kind(bit [11:0] address);
    case (address)
      ADDR_ID, ADDR_STATUS: return REG_RO;
      ADDR_MOD_THRESHOLD, ADDR_MOD_TIMER, ADDR_HOL_LIMIT, ADDR_FORCE_POST, ADDR_ECC_INJECT: return REG_RW;
      default: begin
        if (address >= ADDR_STAT_POSTED && address <= ADDR_STAT_LOST && address[1:0] == 2'b00)
          return REG_RO;
        if (address >= ADDR_STAT_RECEIVED_0 && address <= ADDR_STAT_RECEIVED_0 + 12 && address[1:0] == 2'b00)
          return REG_RO;
        return REG_NONE;
      end
    endcase
  endfunction

  // Bits that a read-write register keeps. Unlisted bits read 0.
  function automatic bit [31:0] register_mask(bit [11:0] address);
    case (address)
      ADDR_MOD_THRESHOLD: return 32'h0000_007F;
      ADDR_MOD_TIMER: return 32'h0000_007F;
      ADDR_HOL_LIMIT: return 32'h0000_000F;
      ADDR_FORCE_POST: return 32'h0000_007F;
      ADDR_ECC_INJECT: return 32'h0003_7F7F;
      default: return 32'h0;
    endcase
  endfunction

  function automatic bit [31:0] register_reset(bit [11:0] address);
    case (address)
      ADDR_ID: return ID_VALUE;
      ADDR_MOD_THRESHOLD: return 32'd16;
      ADDR_MOD_TIMER: return 32'd4;
      ADDR_HOL_LIMIT: return 32'd8;
      default: return 32'h0;
    endcase
  endfunction

  function automatic bit record_parity_good(bit [79:0] record);
    return ^record == 1'b0;
  endfunction

  function automatic bit [79:0] make_record(int queue, bit [15:0] sequence_number, bit [55:0] summary, bit bad_parity);
    bit [79:0] record;
    record = {queue[6:0], sequence_number, summary, 1'b0};
    record[0] = ^record[79:1] ^ bad_parity;
    return record;
  endfunction

  class rcc_ref_model;

    // CONFIGURATION
    int unsigned mod_threshold;
    int unsigned mod_timer;
    int unsigned hol_limit;
    bit [31:0] register_value[bit [11:0]];
    bit ecc_armed[BANKS];
    bit [63:0] ecc_flip[BANKS];
    bit check_timer_late;             // set while both ready inputs stay high
    longint relax_until;              // moderation settings may still be changing

    // QUEUE ORDER
    bit [15:0] head[QUEUES];
    bit [15:0] issued[QUEUES];        // next sequence the NIC will send
    bit force_pending[QUEUES];
    longint ready_floor[QUEUES];      // earliest cycle at which the head could have been made ready

    bit slot_arrived[QUEUES][WINDOW];
    bit [15:0] slot_sequence[QUEUES][WINDOW];
    longint slot_first_cycle[QUEUES][WINDOW];

    // Latest and previous copy of each slot, per plane.
    bit copy_valid[QUEUES][WINDOW][PLANES];
    bit [55:0] copy_summary[QUEUES][WINDOW][PLANES];
    bit [1:0] copy_ecc[QUEUES][WINDOW][PLANES];     // 0 clean, 1 corrected, 2 uncorrectable
    longint copy_cycle[QUEUES][WINDOW][PLANES];
    bit copy_maybe[QUEUES][WINDOW][PLANES];         // may have been discarded by a plane reset
    bit previous_valid[QUEUES][WINDOW][PLANES];
    bit [55:0] previous_summary[QUEUES][WINDOW][PLANES];
    bit [1:0] previous_ecc[QUEUES][WINDOW][PLANES];
    bit previous_maybe[QUEUES][WINDOW][PLANES];

    // MODERATION
    int unsigned handed[QUEUES];
    int unsigned bound_low[QUEUES];   // last event boundary, as a count of handed completions
    int unsigned bound_high[QUEUES];
    longint made_ready_floor_of[QUEUES][HISTORY];
    longint handover_of[QUEUES][HISTORY];

    // COUNTERS
    longint unsigned posted;
    longint unsigned events;
    longint unsigned parity_drop;
    longint unsigned ring_drop;
    longint unsigned duplicate;
    longint unsigned refused;
    longint unsigned ecc_corrected;
    longint unsigned ecc_uncorrectable;
    longint unsigned lost;
    longint unsigned received[PLANES];
    longint unsigned parity_since_idle[PLANES];
    longint unsigned parity_slack;      // bad records that a plane reset may have discarded before their check
    longint unsigned received_slack[PLANES];  // records that a plane reset may have discarded from the FIFO
    longint unsigned lost_by_timeout;
    longint unsigned lost_by_force;

    function new();
      core_reset();
    endfunction

    function void core_reset();
      mod_threshold = 16;
      mod_timer = 4;
      hol_limit = 8;
      register_value.delete();
      register_value[ADDR_MOD_THRESHOLD] = register_reset(ADDR_MOD_THRESHOLD);
      register_value[ADDR_MOD_TIMER] = register_reset(ADDR_MOD_TIMER);
      register_value[ADDR_HOL_LIMIT] = register_reset(ADDR_HOL_LIMIT);
      register_value[ADDR_FORCE_POST] = 0;
      register_value[ADDR_ECC_INJECT] = 0;
      check_timer_late = 0;
      relax_until = 0;
      for (int b = 0; b < BANKS; b++) begin
        ecc_armed[b] = 0;
        ecc_flip[b] = 0;
      end
      for (int q = 0; q < QUEUES; q++) begin
        head[q] = 0;
        issued[q] = 0;
        force_pending[q] = 0;
        ready_floor[q] = 0;
        handed[q] = 0;
        bound_low[q] = 0;
        bound_high[q] = 0;
        for (int s = 0; s < WINDOW; s++)
          clear_slot(q, s);
      end
      posted = 0;
      events = 0;
      parity_drop = 0;
      ring_drop = 0;
      duplicate = 0;
      refused = 0;
      ecc_corrected = 0;
      ecc_uncorrectable = 0;
      lost = 0;
      lost_by_timeout = 0;
      lost_by_force = 0;
      parity_slack = 0;
      for (int p = 0; p < PLANES; p++)
        received_slack[p] = 0;
      for (int p = 0; p < PLANES; p++) begin
        received[p] = 0;
        parity_since_idle[p] = 0;
      end
    endfunction

    // Every plane FIFO is empty.
    function void planes_idle();
      for (int p = 0; p < PLANES; p++)
        parity_since_idle[p] = 0;
    endfunction

    function void clear_slot(int queue, int slot);
      slot_arrived[queue][slot] = 0;
      slot_sequence[queue][slot] = 0;
      slot_first_cycle[queue][slot] = 0;
      for (int p = 0; p < PLANES; p++) begin
        copy_valid[queue][slot][p] = 0;
        copy_summary[queue][slot][p] = 0;
        copy_ecc[queue][slot][p] = 0;
        copy_cycle[queue][slot][p] = 0;
        copy_maybe[queue][slot][p] = 0;
        previous_valid[queue][slot][p] = 0;
        previous_summary[queue][slot][p] = 0;
        previous_ecc[queue][slot][p] = 0;
        previous_maybe[queue][slot][p] = 0;
      end
    endfunction

    // REGISTERS
    function void register_written(bit [11:0] address, bit [31:0] data, bit [3:0] strobe);
      bit [31:0] value;
      bit [31:0] byte_mask;
      if (register_kind(address) != REG_RW)
        return;
      byte_mask = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
      value = (register_value[address] & ~byte_mask) | (data & byte_mask);
      register_value[address] = value & register_mask(address);
      case (address)
        ADDR_MOD_THRESHOLD: mod_threshold = register_value[address];
        ADDR_MOD_TIMER: mod_timer = register_value[address];
        ADDR_HOL_LIMIT: hol_limit = register_value[address];
        ADDR_FORCE_POST:
          if (strobe[3] && data[31])
            force_pending[value[6:0]] = 1;
        ADDR_ECC_INJECT:
          if (strobe[3] && data[31]) begin
            ecc_armed[value[17:16]] = 1;
            ecc_flip[value[17:16]] = 0;
            if (value[6])
              ecc_flip[value[17:16]][value[5:0]] = 1;
            if (value[14])
              ecc_flip[value[17:16]][value[13:8]] = ~ecc_flip[value[17:16]][value[13:8]];
          end
        default: ;
      endcase
    endfunction

    // Fields that a read must return, apart from bit 31 of FORCE_POST and ECC_INJECT.
    function bit [31:0] register_expected(bit [11:0] address);
      if (address == ADDR_ID)
        return ID_VALUE;
      if (register_value.exists(address))
        return register_value[address];
      return 0;
    endfunction

    function bit counter_expected(bit [11:0] address, output longint unsigned value);
      counter_expected = 1;
      case (address)
        ADDR_STAT_POSTED: value = posted;
        ADDR_STAT_EVENTS: value = events;
        ADDR_STAT_PARITY_DROP: value = parity_drop;
        ADDR_STAT_RING_DROP: value = ring_drop;
        ADDR_STAT_DUPLICATE: value = duplicate;
        ADDR_STAT_REFUSED: value = refused;
        ADDR_STAT_ECC_CORRECTED: value = ecc_corrected;
        ADDR_STAT_ECC_UNCORRECTABLE: value = ecc_uncorrectable;
        ADDR_STAT_LOST: value = lost;
        default: begin
          if (address >= ADDR_STAT_RECEIVED_0 && address <= ADDR_STAT_RECEIVED_0 + 12)
            value = received[(address - ADDR_STAT_RECEIVED_0) >> 2];
          else
            counter_expected = 0;
        end
      endcase
    endfunction

    // QUEUE QUERIES
    function int outstanding(int queue);
      bit [15:0] distance;
      distance = issued[queue] - head[queue];
      return distance;
    endfunction

    function int total_outstanding();
      int total;
      total = 0;
      for (int q = 0; q < QUEUES; q++)
        total += outstanding(q);
      return total;
    endfunction

    function bit [15:0] take_sequence(int queue);
      take_sequence = issued[queue];
      issued[queue] = issued[queue] + 1;
    endfunction

    function bit arrived(int queue, bit [15:0] sequence_number);
      int slot;
      slot = sequence_number[3:0];
      return slot_arrived[queue][slot] && slot_sequence[queue][slot] == sequence_number;
    endfunction

    function bit arrived_certain(int queue, bit [15:0] sequence_number);
      int slot;
      slot = sequence_number[3:0];
      if (!arrived(queue, sequence_number))
        return 0;
      for (int p = 0; p < PLANES; p++)
        if (copy_valid[queue][slot][p] && !copy_maybe[queue][slot][p])
          return 1;
      return 0;
    endfunction

    // Earliest arrival of a sequence after the head, or -1.
    function longint later_arrival(int queue);
      longint earliest;
      bit [15:0] sequence_number;
      earliest = -1;
      for (int d = 1; d < WINDOW; d++) begin
        sequence_number = head[queue] + d[15:0];
        if (arrived(queue, sequence_number))
          if (earliest < 0 || slot_first_cycle[queue][sequence_number[3:0]] < earliest)
            earliest = slot_first_cycle[queue][sequence_number[3:0]];
      end
      return earliest;
    endfunction

    // PLANE RECORDS
    // Classifies a record taken by the block and counts it
    function string record_taken(int plane, bit [79:0] record, longint cycle);
      int queue;
      int slot;
      int bank;
      bit [15:0] sequence_number;
      bit [15:0] distance;
      bit [55:0] summary;
      bit [1:0] ecc;
      received[plane]++;
      if (!record_parity_good(record)) begin
        parity_drop++;
        parity_since_idle[plane]++;
        return "parity";
      end
      queue = record[79:73];
      sequence_number = record[72:57];
      summary = record[56:1];
      bank = queue % BANKS;
      distance = sequence_number - head[queue];
      if (distance >= WINDOW) begin
        ring_drop++;
        refused++;
        return distance >= 16'h8000 ? "stale" : "window";
      end
      ecc = 0;
      if (ecc_armed[bank]) begin
        ecc_armed[bank] = 0;
        case ($countones(ecc_flip[bank]))
          0: ecc = 0;
          1: ecc = 1;
          default: begin
            ecc = 2;
            summary = summary ^ ecc_flip[bank][55:0];
          end
        endcase
      end
      slot = sequence_number[3:0];
      if (arrived(queue, sequence_number)) begin
        duplicate++;
        record_taken = "duplicate";
      end else begin
        clear_slot(queue, slot);
        slot_arrived[queue][slot] = 1;
        slot_sequence[queue][slot] = sequence_number;
        slot_first_cycle[queue][slot] = cycle;
        record_taken = "new";
      end
      previous_valid[queue][slot][plane] = copy_valid[queue][slot][plane];
      previous_summary[queue][slot][plane] = copy_summary[queue][slot][plane];
      previous_ecc[queue][slot][plane] = copy_ecc[queue][slot][plane];
      previous_maybe[queue][slot][plane] = copy_maybe[queue][slot][plane];
      copy_valid[queue][slot][plane] = 1;
      copy_summary[queue][slot][plane] = summary;
      copy_ecc[queue][slot][plane] = ecc;
      copy_cycle[queue][slot][plane] = cycle;
      copy_maybe[queue][slot][plane] = 0;
    endfunction

    // Records of the plane that have not been posted may have been in its FIFO.
    // A plane reset discards what its FIFO and input register hold: at most the deepest legal FIFO and two more.
    function void plane_reset(int plane);
      received_slack[plane] += 26;
      parity_slack += parity_since_idle[plane];
      parity_since_idle[plane] = 0;
      for (int q = 0; q < QUEUES; q++)
        for (int s = 0; s < WINDOW; s++) begin
          copy_maybe[q][s][plane] = 1;
          previous_maybe[q][s][plane] = 1;
        end
    endfunction

    // POSTED COMPLETIONS
    function string lost_allowed(int queue, bit [15:0] sequence_number, longint cycle);
      longint later;
      int slot;
      slot = sequence_number[3:0];
      if (arrived(queue, sequence_number))
        for (int p = 0; p < PLANES; p++)
          if (copy_valid[queue][slot][p] && !copy_maybe[queue][slot][p] && copy_cycle[queue][slot][p] + LOST_RACE_CYCLES < cycle)
            return $sformatf("sequence %0d of queue %0d was received at cycle %0d through plane %0d but posted as lost",
                             sequence_number, queue, copy_cycle[queue][slot][p], p);
      if (force_pending[queue]) begin
        force_pending[queue] = 0;
        lost_by_force++;
        return "";
      end
      if (hol_limit == 0)
        return $sformatf("sequence %0d of queue %0d posted as lost with HOL_LIMIT 0 and no forced post", sequence_number, queue);
      later = later_arrival(queue);
      if (later < 0)
        return $sformatf("sequence %0d of queue %0d posted as lost with no later sequence arrived and no forced post",
                         sequence_number, queue);
      if (cycle < later + longint'(hol_limit - 1) * TICK_CYCLES - TIMER_SLACK_CYCLES)
        return $sformatf("sequence %0d of queue %0d posted as lost at cycle %0d, %0d cycles after a later arrival, HOL_LIMIT %0d",
                         sequence_number, queue, cycle, cycle - later, hol_limit);
      lost_by_timeout++;
      return "";
    endfunction

    function string completion_taken(bit [79:0] data, longint cycle);
      int queue;
      int slot;
      int index;
      bit [15:0] sequence_number;
      bit [55:0] summary;
      bit error;
      bit matched;
      bit [1:0] matched_ecc;
      longint floor;
      string expected;
      string why;
      queue = data[79:73];
      sequence_number = data[72:57];
      summary = data[56:1];
      error = data[0];
      slot = sequence_number[3:0];
      if (sequence_number != head[queue])
        return $sformatf("queue %0d posted sequence %0d, expected %0d (head)", queue, sequence_number, head[queue]);
      if (outstanding(queue) == 0 && !force_pending[queue])
        return $sformatf("queue %0d posted sequence %0d, which was never sent", queue, sequence_number);

      matched = 0;
      matched_ecc = 0;
      expected = "";
      floor = ready_floor[queue];
      if (arrived(queue, sequence_number)) begin
        if (slot_first_cycle[queue][slot] > floor)
          floor = slot_first_cycle[queue][slot];
        for (int p = 0; p < PLANES; p++) begin
          if (copy_valid[queue][slot][p]) begin
            expected = {expected, $sformatf(" %h/%0d", copy_summary[queue][slot][p], copy_ecc[queue][slot][p] == 2)};
            if (!matched && summary == copy_summary[queue][slot][p] && error == (copy_ecc[queue][slot][p] == 2)) begin
              matched = 1;
              matched_ecc = copy_ecc[queue][slot][p];
            end
          end
          // A copy that reached the bank after the slot was made ready leaves the earlier one in place.
          if (previous_valid[queue][slot][p] && copy_cycle[queue][slot][p] + COPY_RACE_CYCLES >= floor) begin
            expected = {expected, $sformatf(" %h/%0d", previous_summary[queue][slot][p], previous_ecc[queue][slot][p] == 2)};
            if (!matched && summary == previous_summary[queue][slot][p] && error == (previous_ecc[queue][slot][p] == 2)) begin
              matched = 1;
              matched_ecc = previous_ecc[queue][slot][p];
            end
          end
        end
      end

      if (!matched) begin
        if (error && summary == 0) begin
          why = lost_allowed(queue, sequence_number, cycle);
          if (why != "")
            return why;
          lost++;
        end else if (expected == "") begin
          return $sformatf("queue %0d posted sequence %0d (summary %h, error %0d) before its record arrived",
                           queue, sequence_number, summary, error);
        end else begin
          return $sformatf("queue %0d sequence %0d posted summary %h error %0d, expected one of%s",
                           queue, sequence_number, summary, error, expected);
        end
      end else begin
        if (matched_ecc == 1)
          ecc_corrected++;
        if (matched_ecc == 2)
          ecc_uncorrectable++;
      end

      ready_floor[queue] = floor;
      clear_slot(queue, slot);
      head[queue] = head[queue] + 1;

      // A forced post on a queue with nothing outstanding moves the NIC's numbering on.
      if (issued[queue] - head[queue] >= 16'h8000)
        issued[queue] = head[queue];
      handed[queue]++;
      index = handed[queue] % HISTORY;
      made_ready_floor_of[queue][index] = floor;
      handover_of[queue][index] = cycle;
      posted++;
      return "";
    endfunction

    // EVENTS
    function string event_taken(int queue, bit cause, longint cycle);
      int unsigned low;
      int unsigned high;
      int unsigned count;
      int unsigned first;
      int unsigned last;
      longint earliest;
      longint latest;
      count = handed[queue];
      events++;

      // A moderation write lands some cycles after its data phase and meets counts and timers in progress.
      // Until it has settled, an event is only held to follow a completion of its own.
      if (cycle < relax_until) begin
        if (bound_low[queue] + 1 > count)
          return $sformatf("%s event on queue %0d handed over with no completion since the last event",
                           cause ? "timer" : "count", queue);
        bound_low[queue] = bound_low[queue] + 1;
        bound_high[queue] = count;
        return "";
      end
      if (cause == 0) begin
        if (mod_threshold == 0)
          return $sformatf("count event on queue %0d with MOD_THRESHOLD 0", queue);
        low = bound_low[queue] + mod_threshold;
        high = bound_high[queue] + mod_threshold + WINDOW - 1;
      end else begin
        if (mod_timer == 0)
          return $sformatf("timer event on queue %0d with MOD_TIMER 0", queue);
        low = bound_low[queue] + 1;
        high = mod_threshold > 0 ? bound_high[queue] + mod_threshold - 1 : count;

        // Timer window from the first completion that the event counts.
        first = bound_low[queue] + 1;
        last = bound_high[queue] + 1 > count ? count : bound_high[queue] + 1;
        earliest = -1;
        latest = -1;
        for (int unsigned i = first; i <= last; i++) begin
          if (earliest < 0 || made_ready_floor_of[queue][i % HISTORY] < earliest)
            earliest = made_ready_floor_of[queue][i % HISTORY];
          if (handover_of[queue][i % HISTORY] > latest)
            latest = handover_of[queue][i % HISTORY];
        end
        if (earliest >= 0 && cycle < earliest + longint'(mod_timer - 1) * TICK_CYCLES - TIMER_SLACK_CYCLES)
          return $sformatf("timer event on queue %0d at cycle %0d, %0d cycles after its first completion could be ready, MOD_TIMER %0d",
                           queue, cycle, cycle - earliest, mod_timer);
        if (check_timer_late && latest >= 0 && cycle > latest + longint'(mod_timer) * TICK_CYCLES + TIMER_LATE_CYCLES)
          return $sformatf("timer event on queue %0d at cycle %0d, %0d cycles after its first completion was handed over, MOD_TIMER %0d",
                           queue, cycle, cycle - latest, mod_timer);
      end
      if (high > count)
        high = count;
      if (low > count)
        return $sformatf("%s event on queue %0d handed over after %0d of its completions, but it counts at least %0d",
                         cause ? "timer" : "count", queue, count - bound_low[queue], low - bound_low[queue]);
      if (low > high)
        return $sformatf("%s event on queue %0d outside the count bounds (%0d to %0d)", cause ? "timer" : "count", queue, low, high);
      bound_low[queue] = low;
      bound_high[queue] = high;
      return "";
    endfunction

    // Once every timer has had time to expire, every completion is counted by some event.
    function string moderation_settled(bit timers_expired);
      for (int q = 0; q < QUEUES; q++) begin
        if (timers_expired && mod_timer > 0) begin
          if (bound_high[q] != handed[q])
            return $sformatf("queue %0d has %0d completions not counted by any event after its timer expired",
                             q, handed[q] - bound_high[q]);
          bound_low[q] = handed[q];
        end else if (mod_threshold > 0 && handed[q] - bound_high[q] >= mod_threshold) begin
          return $sformatf("queue %0d has %0d completions since its last event, MOD_THRESHOLD %0d",
                           q, handed[q] - bound_high[q], mod_threshold);
        end
      end
      return "";
    endfunction

  endclass

endpackage
