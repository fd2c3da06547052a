// Register file: configuration and commands on cfg_clk, counters and their core-side copies on core_clk.
module rcc_regfile
  import rcc_pkg::*;
(
  input  logic                           cfg_clk,
  input  logic                           cfg_rst_n,         // a core_clk register, also resets the core-side copies
  input  logic                           core_clk,
  input  logic                           core_rst_n,

  // SLAVE
  input  logic                           write_valid,
  input  logic [9:0]                     write_addr,
  // Reserved bits of every register are dropped on write.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]                    write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]                     write_strb,
  output logic                           write_error,
  input  logic [9:0]                     read_addr,
  output logic [31:0]                    read_data,
  output logic                           read_error,

  // BANK CONFIGURATION AND COMMANDS
  output logic [COUNT_W-1:0]             cfg_threshold,
  output logic [TIMER_W-1:0]             cfg_timer,
  output logic [HOL_W-1:0]               cfg_hol_limit,
  output logic [BANKS-1:0]               force_valid,
  output logic [LOCAL_QUEUE_W-1:0]       force_queue,
  input  logic [BANKS-1:0]               force_done,
  output logic [BANKS-1:0]               inject_valid,
  output logic [CODE_W-1:0]              inject_mask,
  input  logic [BANKS-1:0]               inject_done,

  // STATUS
  input  logic [BANKS-1:0]               init_done,
  input  logic [PLANES-1:0]              link_up,

  // STATISTICS
  input  logic [BANKS-1:0][2:0]          bank_ring_drop,
  input  logic [BANKS-1:0][6:0]          bank_duplicate,
  input  logic [BANKS-1:0][6:0]          bank_refused,
  input  logic [BANKS-1:0]               bank_ecc_corrected,
  input  logic [BANKS-1:0]               bank_ecc_uncorrectable,
  input  logic [BANKS-1:0]               bank_lost,
  input  logic [PLANES-1:0]              plane_received,
  input  logic [PLANES-1:0]              plane_parity_drop,
  input  logic                           posted,
  input  logic                           events
);

  // WORD ADDRESSES
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_STATUS = 10'h001;
  localparam logic [9:0] ADDR_MOD_THRESHOLD = 10'h002;
  localparam logic [9:0] ADDR_MOD_TIMER = 10'h003;
  localparam logic [9:0] ADDR_HOL_LIMIT = 10'h004;
  localparam logic [9:0] ADDR_FORCE_POST = 10'h005;
  localparam logic [9:0] ADDR_ECC_INJECT = 10'h006;
  localparam logic [9:0] ADDR_STAT_FIRST = 10'h040;
  localparam logic [9:0] ADDR_RECEIVED_FIRST = 10'h050;

  localparam logic [31:0] BLOCK_ID = 32'h5243_4301;

  // COUNTER INDEX, FROM 0x100
  localparam int STAT_POSTED = 0;
  localparam int STAT_EVENTS = 1;
  localparam int STAT_PARITY_DROP = 2;
  localparam int STAT_RING_DROP = 3;
  localparam int STAT_DUPLICATE = 4;
  localparam int STAT_REFUSED = 5;
  localparam int STAT_ECC_CORRECTED = 6;
  localparam int STAT_ECC_UNCORRECTABLE = 7;
  localparam int STAT_LOST = 8;
  localparam int STAT_COUNT = 9;
  localparam int INCREMENT_W = 9;

  // Widest sum of one cycle for each counter, so no increment bit is a constant register.
  localparam int INCREMENT_WIDTH [STAT_COUNT] = '{1, 1, 3, 5, 9, 9, 3, 3, 3};

  // ======================================================================
  // CONFIGURATION DOMAIN
  // ======================================================================

  logic [COUNT_W-1:0]         threshold_q;
  logic [TIMER_W-1:0]         timer_q;
  logic [HOL_W-1:0]           hol_limit_q;
  logic [QUEUE_W-1:0]         force_target_q;
  logic                       force_request_q;
  logic [5:0]                 inject_first_bit_q;
  logic                       inject_first_flip_q;
  logic [5:0]                 inject_second_bit_q;
  logic                       inject_second_flip_q;
  logic [1:0]                 inject_bank_q;
  logic                       inject_request_q;

  logic                       force_done_toggle_q;
  logic                       inject_done_toggle_q;
  logic                       force_busy;
  logic                       inject_armed;
  logic                       write_mapped;
  logic                       write_read_only;
  logic                       write_start;
  logic                       write_enable;

  assign force_busy = force_request_q ^ force_done_toggle_q;
  assign inject_armed = inject_request_q ^ inject_done_toggle_q;

  // WRITE DECODE
  assign write_start = write_strb[3] & write_data[31];

  always_comb begin
    write_mapped = 1'b1;
    write_read_only = 1'b0;
    case (write_addr)
      ADDR_MOD_THRESHOLD, ADDR_MOD_TIMER, ADDR_HOL_LIMIT, ADDR_FORCE_POST, ADDR_ECC_INJECT: begin
      end
      ADDR_ID, ADDR_STATUS: begin
        write_read_only = 1'b1;
      end
      default: begin
        write_mapped = 1'b0;
        if ((write_addr >= ADDR_STAT_FIRST) && (write_addr < ADDR_STAT_FIRST + 10'(STAT_COUNT))) begin
          write_mapped = 1'b1;
          write_read_only = 1'b1;
        end
        if ((write_addr >= ADDR_RECEIVED_FIRST) && (write_addr < ADDR_RECEIVED_FIRST + 10'(PLANES))) begin
          write_mapped = 1'b1;
          write_read_only = 1'b1;
        end
      end
    endcase
  end

  assign write_error = ~write_mapped | write_read_only | ((write_addr == ADDR_FORCE_POST) & write_start & force_busy);
  assign write_enable = write_valid & ~write_error;

  // CONFIGURATION REGISTERS
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      threshold_q <= COUNT_W'(16);
      timer_q <= TIMER_W'(4);
      hol_limit_q <= HOL_W'(8);
      force_target_q <= '0;
      force_request_q <= 1'b0;
      inject_first_bit_q <= '0;
      inject_first_flip_q <= 1'b0;
      inject_second_bit_q <= '0;
      inject_second_flip_q <= 1'b0;
      inject_bank_q <= '0;
      inject_request_q <= 1'b0;
    end else if (write_enable) begin
      case (write_addr)
        ADDR_MOD_THRESHOLD: begin
          if (write_strb[0]) begin
            threshold_q <= write_data[COUNT_W-1:0];
          end
        end
        ADDR_MOD_TIMER: begin
          if (write_strb[0]) begin
            timer_q <= write_data[TIMER_W-1:0];
          end
        end
        ADDR_HOL_LIMIT: begin
          if (write_strb[0]) begin
            hol_limit_q <= write_data[HOL_W-1:0];
          end
        end
        ADDR_FORCE_POST: begin
          if (write_strb[0]) begin
            force_target_q <= write_data[QUEUE_W-1:0];
          end
          if (write_start) begin
            force_request_q <= ~force_request_q;
          end
        end
        ADDR_ECC_INJECT: begin
          if (write_strb[0]) begin
            inject_first_bit_q <= write_data[5:0];
            inject_first_flip_q <= write_data[6];
          end
          if (write_strb[1]) begin
            inject_second_bit_q <= write_data[13:8];
            inject_second_flip_q <= write_data[14];
          end
          if (write_strb[2]) begin
            inject_bank_q <= write_data[17:16];
          end
          // A second arm while one is pending is dropped, so one write gives one flip.
          if (write_start && !inject_armed) begin
            inject_request_q <= ~inject_request_q;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // READ MUX
  logic [31:0]       stat_q [STAT_COUNT];
  logic [31:0]       received_count_q [PLANES];
  logic [BANKS-1:0]  status_init_q;
  logic [PLANES-1:0] status_link_q;

  always_comb begin
    read_data = '0;
    read_error = 1'b0;
    case (read_addr)
      ADDR_ID: begin
        read_data = BLOCK_ID;
      end
      ADDR_STATUS: begin
        read_data[0] = &status_init_q;
        read_data[7:4] = status_link_q;
      end
      ADDR_MOD_THRESHOLD: begin
        read_data[COUNT_W-1:0] = threshold_q;
      end
      ADDR_MOD_TIMER: begin
        read_data[TIMER_W-1:0] = timer_q;
      end
      ADDR_HOL_LIMIT: begin
        read_data[HOL_W-1:0] = hol_limit_q;
      end
      ADDR_FORCE_POST: begin
        read_data[QUEUE_W-1:0] = force_target_q;
        read_data[31] = force_busy;
      end
      ADDR_ECC_INJECT: begin
        read_data[5:0] = inject_first_bit_q;
        read_data[6] = inject_first_flip_q;
        read_data[13:8] = inject_second_bit_q;
        read_data[14] = inject_second_flip_q;
        read_data[17:16] = inject_bank_q;
        read_data[31] = inject_armed;
      end
      default: begin
        read_error = 1'b1;
        for (int index = 0; index < STAT_COUNT; index++) begin
          if (read_addr == ADDR_STAT_FIRST + 10'(index)) begin
            read_data = stat_q[index];
            read_error = 1'b0;
          end
        end
        for (int plane = 0; plane < PLANES; plane++) begin
          if (read_addr == ADDR_RECEIVED_FIRST + 10'(plane)) begin
            read_data = received_count_q[plane];
            read_error = 1'b0;
          end
        end
      end
    endcase
  end

  // ======================================================================
  // CORE DOMAIN
  // ======================================================================

  // CONFIGURATION COPIES
  // These sample flops of the configuration domain, whose clock stops during a core reset,
  // so they are held in the configuration reset until that domain has left it.
  logic [COUNT_W-1:0]       threshold_core_q;
  logic [TIMER_W-1:0]       timer_core_q;
  logic [HOL_W-1:0]         hol_limit_core_q;
  logic                     force_request_core_q;
  logic                     force_request_seen_q;
  logic                     inject_request_core_q;
  logic                     inject_request_seen_q;
  logic                     force_start;
  logic                     inject_start;
  logic [BANKS-1:0]         force_valid_q;
  logic [LOCAL_QUEUE_W-1:0] force_queue_q;
  logic [BANKS-1:0]         inject_valid_q;
  logic [CODE_W-1:0]        inject_mask_q;
  logic [CODE_W-1:0]        inject_mask_next;

  assign force_start = force_request_core_q ^ force_request_seen_q;
  assign inject_start = inject_request_core_q ^ inject_request_seen_q;

  always_comb begin
    inject_mask_next = '0;
    if (inject_first_flip_q) begin
      inject_mask_next[inject_first_bit_q] = 1'b1;
    end
    if (inject_second_flip_q) begin
      inject_mask_next[inject_second_bit_q] = 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!cfg_rst_n) begin
      threshold_core_q <= COUNT_W'(16);
      timer_core_q <= TIMER_W'(4);
      hol_limit_core_q <= HOL_W'(8);
      force_request_core_q <= 1'b0;
      force_request_seen_q <= 1'b0;
      inject_request_core_q <= 1'b0;
      inject_request_seen_q <= 1'b0;
      force_valid_q <= '0;
      force_queue_q <= '0;
      inject_valid_q <= '0;
      inject_mask_q <= '0;
    end else begin
      threshold_core_q <= threshold_q;
      timer_core_q <= timer_q;
      hol_limit_core_q <= hol_limit_q;
      force_request_core_q <= force_request_q;
      force_request_seen_q <= force_request_core_q;
      inject_request_core_q <= inject_request_q;
      inject_request_seen_q <= inject_request_core_q;
      for (int bank = 0; bank < BANKS; bank++) begin
        force_valid_q[bank] <= force_start & (force_target_q[1:0] == 2'(bank));
        inject_valid_q[bank] <= inject_start & (inject_bank_q == 2'(bank));
      end
      if (force_start) begin
        force_queue_q <= force_target_q[QUEUE_W-1:2];
      end
      if (inject_start) begin
        inject_mask_q <= inject_mask_next;
      end
    end
  end

  assign cfg_threshold = threshold_core_q;
  assign cfg_timer = timer_core_q;
  assign cfg_hol_limit = hol_limit_core_q;
  assign force_valid = force_valid_q;
  assign force_queue = force_queue_q;
  assign inject_valid = inject_valid_q;
  assign inject_mask = inject_mask_q;

  // DONE TOGGLES
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      force_done_toggle_q <= 1'b0;
      inject_done_toggle_q <= 1'b0;
    end else begin
      force_done_toggle_q <= force_done_toggle_q ^ (|force_done);
      inject_done_toggle_q <= inject_done_toggle_q ^ (|inject_done);
    end
  end

  // STATUS
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      status_init_q <= '0;
      status_link_q <= '0;
    end else begin
      status_init_q <= init_done;
      status_link_q <= link_up;
    end
  end

  // STATISTIC INPUTS
  logic [BANKS-1:0][2:0]  ring_drop_q;
  logic [BANKS-1:0][6:0]  duplicate_q;
  logic [BANKS-1:0][6:0]  refused_q;
  logic [BANKS-1:0]       ecc_corrected_q;
  logic [BANKS-1:0]       ecc_uncorrectable_q;
  logic [BANKS-1:0]       lost_q;
  logic [PLANES-1:0]      received_q;
  logic [PLANES-1:0]      parity_drop_q;
  logic                   posted_q;
  logic                   events_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      ring_drop_q <= '0;
      duplicate_q <= '0;
      refused_q <= '0;
      ecc_corrected_q <= '0;
      ecc_uncorrectable_q <= '0;
      lost_q <= '0;
      received_q <= '0;
      parity_drop_q <= '0;
      posted_q <= 1'b0;
      events_q <= 1'b0;
    end else begin
      ring_drop_q <= bank_ring_drop;
      duplicate_q <= bank_duplicate;
      refused_q <= bank_refused;
      ecc_corrected_q <= bank_ecc_corrected;
      ecc_uncorrectable_q <= bank_ecc_uncorrectable;
      lost_q <= bank_lost;
      received_q <= plane_received;
      parity_drop_q <= plane_parity_drop;
      posted_q <= posted;
      events_q <= events;
    end
  end

  // INCREMENTS
  logic [INCREMENT_W-1:0] increment [STAT_COUNT];

  always_comb begin
    for (int index = 0; index < STAT_COUNT; index++) begin
      increment[index] = '0;
    end
    increment[STAT_POSTED] = INCREMENT_W'(posted_q);
    increment[STAT_EVENTS] = INCREMENT_W'(events_q);
    for (int plane = 0; plane < PLANES; plane++) begin
      increment[STAT_PARITY_DROP] = increment[STAT_PARITY_DROP] + INCREMENT_W'(parity_drop_q[plane]);
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      increment[STAT_RING_DROP] = increment[STAT_RING_DROP] + INCREMENT_W'(ring_drop_q[bank]);
      increment[STAT_DUPLICATE] = increment[STAT_DUPLICATE] + INCREMENT_W'(duplicate_q[bank]);
      increment[STAT_REFUSED] = increment[STAT_REFUSED] + INCREMENT_W'(refused_q[bank]);
      increment[STAT_ECC_CORRECTED] = increment[STAT_ECC_CORRECTED] + INCREMENT_W'(ecc_corrected_q[bank]);
      increment[STAT_ECC_UNCORRECTABLE] = increment[STAT_ECC_UNCORRECTABLE] + INCREMENT_W'(ecc_uncorrectable_q[bank]);
      increment[STAT_LOST] = increment[STAT_LOST] + INCREMENT_W'(lost_q[bank]);
    end
  end

  // COUNTERS
  for (genvar index = 0; index < STAT_COUNT; index++) begin : g_stat
    localparam int WIDTH = INCREMENT_WIDTH[index];

    logic [WIDTH-1:0] increment_q;

    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        increment_q <= '0;
        stat_q[index] <= '0;
      end else begin
        increment_q <= increment[index][WIDTH-1:0];
        stat_q[index] <= stat_q[index] + 32'(increment_q);
      end
    end
  end

  for (genvar plane = 0; plane < PLANES; plane++) begin : g_received
    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        received_count_q[plane] <= '0;
      end else begin
        received_count_q[plane] <= received_count_q[plane] + 32'(received_q[plane]);
      end
    end
  end

endmodule
