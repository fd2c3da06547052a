// Top of the receive completion coalescer: four plane partitions, crossbar, banks, arbiters and registers.
module rcc_top
  import rcc_pkg::*;
(
  input  logic                core_clk,
  input  logic                core_rst_n,

  // PLANE 0
  input  logic                plane_clk0,
  input  logic                plane_rst_n0,
  input  logic                plane_valid0,
  input  logic [RECORD_W-1:0] plane_data0,
  output logic                plane_credit0,
  output logic                plane_link_up0,

  // PLANE 1
  input  logic                plane_clk1,
  input  logic                plane_rst_n1,
  input  logic                plane_valid1,
  input  logic [RECORD_W-1:0] plane_data1,
  output logic                plane_credit1,
  output logic                plane_link_up1,

  // PLANE 2
  input  logic                plane_clk2,
  input  logic                plane_rst_n2,
  input  logic                plane_valid2,
  input  logic [RECORD_W-1:0] plane_data2,
  output logic                plane_credit2,
  output logic                plane_link_up2,

  // PLANE 3
  input  logic                plane_clk3,
  input  logic                plane_rst_n3,
  input  logic                plane_valid3,
  input  logic [RECORD_W-1:0] plane_data3,
  output logic                plane_credit3,
  output logic                plane_link_up3,

  // COMPLETION PORT
  output logic                cpl_valid,
  input  logic                cpl_ready,
  output logic [RECORD_W-1:0] cpl_data,

  // EVENT PORT
  output logic                evt_valid,
  input  logic                evt_ready,
  output logic [QUEUE_W-1:0]  evt_queue,
  output logic                evt_cause,

  // CONFIGURATION CLOCK
  output logic                cfg_clk_out,

  // AXI4-LITE
  input  logic                s_axi_awvalid,
  output logic                s_axi_awready,
  input  logic [11:0]         s_axi_awaddr,
  input  logic                s_axi_wvalid,
  output logic                s_axi_wready,
  input  logic [31:0]         s_axi_wdata,
  input  logic [3:0]          s_axi_wstrb,
  output logic                s_axi_bvalid,
  input  logic                s_axi_bready,
  output logic [1:0]          s_axi_bresp,
  input  logic                s_axi_arvalid,
  output logic                s_axi_arready,
  input  logic [11:0]         s_axi_araddr,
  output logic                s_axi_rvalid,
  input  logic                s_axi_rready,
  output logic [31:0]         s_axi_rdata,
  output logic [1:0]          s_axi_rresp,

  // TEST
  input  logic                scan_en,
  input  logic                test_mode,
  // Chains 32 to 51 of the top are stitched after placement, so their inputs have no load here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TOP_SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TOP_SCAN_CHAINS-1:0] scan_out
);

  localparam int STRETCH_CYCLES = 16;

  // ======================================================================
  // RESETS AND CLOCKS
  // ======================================================================

  logic                      core_rst_n_sync;
  logic [STRETCH_CYCLES-1:0] stretch_q;
  logic                      cfg_clk;
  logic                      cfg_step;
  logic                      cfg_rst_n_q;
  logic                      plane_core_rst_n_q;
  logic [BANKS-1:0]          init_done;

  rcc_reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .rst_n_async (core_rst_n),
    .rst_n_sync  (core_rst_n_sync)
  );

  // STRETCHED CORE RESET
  always_ff @(posedge core_clk) begin
    if (!core_rst_n_sync) begin
      stretch_q <= '0;
    end else begin
      stretch_q <= {stretch_q[STRETCH_CYCLES-2:0], 1'b1};
    end
  end

  rcc_cfg_clock u_cfg_clock (
    .core_clk    (core_clk),
    .rst_n       (core_rst_n_sync),
    .test_mode   (test_mode),
    .cfg_clk     (cfg_clk),
    .cfg_clk_out (cfg_clk_out),
    .cfg_step    (cfg_step)
  );

  // CONFIGURATION RESET
  // The configuration logic, its core-side copies and the AXI4-Lite pins take the stretched reset from
  // this core_clk register. It reads reset from the first cycles of every core reset, also when cfg_clk
  // has not run since power-up, and until after the first cfg_clk edges that follow the restart. It
  // loads only with cfg_clk edges or while cfg_clk is stopped, so the pins change only on those edges.
  always_ff @(posedge core_clk) begin
    if (cfg_step) begin
      cfg_rst_n_q <= stretch_q[STRETCH_CYCLES-1];
    end
  end

  // PARTITION RESET
  // The partitions stay in reset until every bank has cleared its state RAM, so no plane
  // link comes up before the queue state is clean.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n_sync) begin
      plane_core_rst_n_q <= 1'b0;
    end else begin
      plane_core_rst_n_q <= &init_done;
    end
  end

  // ======================================================================
  // PLANE PARTITIONS
  // ======================================================================

  logic [PLANES-1:0]                    ring_valid;
  logic [PLANES-1:0][QUEUE_W-1:0]       ring_queue;
  logic [PLANES-1:0][SEQ_W-1:0]         ring_seq;
  logic [PLANES-1:0][CODE_W-1:0]        ring_code;
  logic [PLANES-1:0]                    upd_valid;
  logic [PLANES-1:0][SEQ_W-1:0]         upd_base;
  logic [PLANES-1:0][SLOTS-1:0]         upd_bitmap;
  logic [PLANES-1:0]                    ring_ready;
  logic [PLANES-1:0]                    plane_received;
  logic [PLANES-1:0]                    plane_parity_drop;
  logic [PLANES-1:0]                    plane_link_up_core;

  rcc_plane u_plane0 (
    .plane_clk        (plane_clk0),
    .plane_rst_n      (plane_rst_n0),
    .plane_valid      (plane_valid0),
    .plane_data       (plane_data0),
    .plane_credit     (plane_credit0),
    .plane_link_up    (plane_link_up0),
    .core_clk         (core_clk),
    .core_rst_n       (plane_core_rst_n_q),
    .ring_valid       (ring_valid[0]),
    .ring_queue       (ring_queue[0]),
    .ring_seq         (ring_seq[0]),
    .ring_code        (ring_code[0]),
    .upd_valid        (upd_valid[0]),
    .upd_base         (upd_base[0]),
    .upd_bitmap       (upd_bitmap[0]),
    .ring_ready       (ring_ready[0]),
    .stat_received    (plane_received[0]),
    .stat_parity_drop (plane_parity_drop[0]),
    .stat_link_up     (plane_link_up_core[0]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[0*PLANE_SCAN_CHAINS +: PLANE_SCAN_CHAINS]),
    .scan_out         (scan_out[0*PLANE_SCAN_CHAINS +: PLANE_SCAN_CHAINS])
  );

  rcc_plane u_plane1 (
    .plane_clk        (plane_clk1),
    .plane_rst_n      (plane_rst_n1),
    .plane_valid      (plane_valid1),
    .plane_data       (plane_data1),
    .plane_credit     (plane_credit1),
    .plane_link_up    (plane_link_up1),
    .core_clk         (core_clk),
    .core_rst_n       (plane_core_rst_n_q),
    .ring_valid       (ring_valid[1]),
    .ring_queue       (ring_queue[1]),
    .ring_seq         (ring_seq[1]),
    .ring_code        (ring_code[1]),
    .upd_valid        (upd_valid[1]),
    .upd_base         (upd_base[1]),
    .upd_bitmap       (upd_bitmap[1]),
    .ring_ready       (ring_ready[1]),
    .stat_received    (plane_received[1]),
    .stat_parity_drop (plane_parity_drop[1]),
    .stat_link_up     (plane_link_up_core[1]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[1*PLANE_SCAN_CHAINS +: PLANE_SCAN_CHAINS]),
    .scan_out         (scan_out[1*PLANE_SCAN_CHAINS +: PLANE_SCAN_CHAINS])
  );

  rcc_plane u_plane2 (
    .plane_clk        (plane_clk2),
    .plane_rst_n      (plane_rst_n2),
    .plane_valid      (plane_valid2),
    .plane_data       (plane_data2),
    .plane_credit     (plane_credit2),
    .plane_link_up    (plane_link_up2),
    .core_clk         (core_clk),
    .core_rst_n       (plane_core_rst_n_q),
    .ring_valid       (ring_valid[2]),
    .ring_queue       (ring_queue[2]),
    .ring_seq         (ring_seq[2]),
    .ring_code        (ring_code[2]),
    .upd_valid        (upd_valid[2]),
    .upd_base         (upd_base[2]),
    .upd_bitmap       (upd_bitmap[2]),
    .ring_ready       (ring_ready[2]),
    .stat_received    (plane_received[2]),
    .stat_parity_drop (plane_parity_drop[2]),
    .stat_link_up     (plane_link_up_core[2]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[2*PLANE_SCAN_CHAINS +: PLANE_SCAN_CHAINS]),
    .scan_out         (scan_out[2*PLANE_SCAN_CHAINS +: PLANE_SCAN_CHAINS])
  );

  rcc_plane u_plane3 (
    .plane_clk        (plane_clk3),
    .plane_rst_n      (plane_rst_n3),
    .plane_valid      (plane_valid3),
    .plane_data       (plane_data3),
    .plane_credit     (plane_credit3),
    .plane_link_up    (plane_link_up3),
    .core_clk         (core_clk),
    .core_rst_n       (plane_core_rst_n_q),
    .ring_valid       (ring_valid[3]),
    .ring_queue       (ring_queue[3]),
    .ring_seq         (ring_seq[3]),
    .ring_code        (ring_code[3]),
    .upd_valid        (upd_valid[3]),
    .upd_base         (upd_base[3]),
    .upd_bitmap       (upd_bitmap[3]),
    .ring_ready       (ring_ready[3]),
    .stat_received    (plane_received[3]),
    .stat_parity_drop (plane_parity_drop[3]),
    .stat_link_up     (plane_link_up_core[3]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[3*PLANE_SCAN_CHAINS +: PLANE_SCAN_CHAINS]),
    .scan_out         (scan_out[3*PLANE_SCAN_CHAINS +: PLANE_SCAN_CHAINS])
  );

  assign scan_out[TOP_SCAN_CHAINS-1:PLANES*PLANE_SCAN_CHAINS] = '0;

  // ======================================================================
  // CROSSBAR
  // ======================================================================

  logic [BANKS-1:0]                     bank_in_valid;
  logic [BANKS-1:0][PLANE_W-1:0]        bank_in_plane;
  logic [BANKS-1:0][LOCAL_QUEUE_W-1:0]  bank_in_queue;
  logic [BANKS-1:0][SEQ_W-1:0]          bank_in_seq;
  logic [BANKS-1:0][CODE_W-1:0]         bank_in_code;
  logic [BANKS-1:0]                     bank_in_upd_valid;
  logic [BANKS-1:0][SEQ_W-1:0]          bank_in_upd_base;
  logic [BANKS-1:0][SLOTS-1:0]          bank_in_upd_bitmap;
  logic [BANKS-1:0][UPDATE_SKIDS-1:0]   bank_in_free;
  logic                                 cpl_stall;
  logic                                 stall;

  rcc_xbar u_xbar (
    .core_clk        (core_clk),
    .rst_n           (core_rst_n_sync),
    .scan_en         (scan_en),
    .ring_valid      (ring_valid),
    .ring_queue      (ring_queue),
    .ring_seq        (ring_seq),
    .ring_code       (ring_code),
    .upd_valid       (upd_valid),
    .upd_base        (upd_base),
    .upd_bitmap      (upd_bitmap),
    .ring_ready      (ring_ready),
    .bank_valid      (bank_in_valid),
    .bank_plane      (bank_in_plane),
    .bank_queue      (bank_in_queue),
    .bank_seq        (bank_in_seq),
    .bank_code       (bank_in_code),
    .bank_upd_valid  (bank_in_upd_valid),
    .bank_upd_base   (bank_in_upd_base),
    .bank_upd_bitmap (bank_in_upd_bitmap),
    .bank_free       (bank_in_free),
    .cpl_stall       (cpl_stall),
    .stall           (stall)
  );

  // ======================================================================
  // BANKS
  // ======================================================================

  logic [BANKS-1:0]                     bank_cpl_valid;
  logic [BANKS-1:0][LOCAL_QUEUE_W-1:0]  bank_cpl_queue;
  logic [BANKS-1:0][SEQ_W-1:0]          bank_cpl_seq;
  logic [BANKS-1:0][SUMMARY_W-1:0]      bank_cpl_summary;
  logic [BANKS-1:0]                     bank_cpl_error;
  logic [BANKS-1:0]                     bank_cpl_credit;
  logic [BANKS-1:0]                     bank_evt_valid;
  logic [BANKS-1:0][LOCAL_QUEUE_W-1:0]  bank_evt_queue;
  logic [BANKS-1:0]                     bank_evt_cause;
  logic [BANKS-1:0][TICKET_W-1:0]       bank_evt_ticket;
  logic [BANKS-1:0]                     bank_evt_credit;
  logic [COUNT_W-1:0]                   cfg_threshold;
  logic [TIMER_W-1:0]                   cfg_timer;
  logic [HOL_W-1:0]                     cfg_hol_limit;
  logic [BANKS-1:0]                     force_valid;
  logic [LOCAL_QUEUE_W-1:0]             force_queue;
  logic [BANKS-1:0]                     force_done;
  logic [BANKS-1:0]                     inject_valid;
  logic [CODE_W-1:0]                    inject_mask;
  logic [BANKS-1:0]                     inject_done;
  logic [BANKS-1:0][2:0]                bank_ring_drop;
  logic [BANKS-1:0][6:0]                bank_duplicate;
  logic [BANKS-1:0][6:0]                bank_refused;
  logic [BANKS-1:0]                     bank_ecc_corrected;
  logic [BANKS-1:0]                     bank_ecc_uncorrectable;
  logic [BANKS-1:0]                     bank_lost;

  rcc_bank u_bank0 (
    .core_clk               (core_clk),
    .rst_n                  (core_rst_n_sync),
    .scan_en                (scan_en),
    .in_valid               (bank_in_valid[0]),
    .in_plane               (bank_in_plane[0]),
    .in_queue               (bank_in_queue[0]),
    .in_seq                 (bank_in_seq[0]),
    .in_code                (bank_in_code[0]),
    .in_upd_valid           (bank_in_upd_valid[0]),
    .in_upd_base            (bank_in_upd_base[0]),
    .in_upd_bitmap          (bank_in_upd_bitmap[0]),
    .in_free                (bank_in_free[0]),
    .cpl_valid              (bank_cpl_valid[0]),
    .cpl_queue              (bank_cpl_queue[0]),
    .cpl_seq                (bank_cpl_seq[0]),
    .cpl_summary            (bank_cpl_summary[0]),
    .cpl_error              (bank_cpl_error[0]),
    .cpl_credit             (bank_cpl_credit[0]),
    .evt_valid              (bank_evt_valid[0]),
    .evt_queue              (bank_evt_queue[0]),
    .evt_cause              (bank_evt_cause[0]),
    .evt_ticket             (bank_evt_ticket[0]),
    .evt_credit             (bank_evt_credit[0]),
    .cfg_threshold          (cfg_threshold),
    .cfg_timer              (cfg_timer),
    .cfg_hol_limit          (cfg_hol_limit),
    .force_valid            (force_valid[0]),
    .force_queue            (force_queue),
    .force_done             (force_done[0]),
    .inject_valid           (inject_valid[0]),
    .inject_mask            (inject_mask),
    .inject_done            (inject_done[0]),
    .stall                  (stall),
    .init_done              (init_done[0]),
    .stat_ring_drop         (bank_ring_drop[0]),
    .stat_duplicate         (bank_duplicate[0]),
    .stat_refused           (bank_refused[0]),
    .stat_ecc_corrected     (bank_ecc_corrected[0]),
    .stat_ecc_uncorrectable (bank_ecc_uncorrectable[0]),
    .stat_lost              (bank_lost[0])
  );

  rcc_bank u_bank1 (
    .core_clk               (core_clk),
    .rst_n                  (core_rst_n_sync),
    .scan_en                (scan_en),
    .in_valid               (bank_in_valid[1]),
    .in_plane               (bank_in_plane[1]),
    .in_queue               (bank_in_queue[1]),
    .in_seq                 (bank_in_seq[1]),
    .in_code                (bank_in_code[1]),
    .in_upd_valid           (bank_in_upd_valid[1]),
    .in_upd_base            (bank_in_upd_base[1]),
    .in_upd_bitmap          (bank_in_upd_bitmap[1]),
    .in_free                (bank_in_free[1]),
    .cpl_valid              (bank_cpl_valid[1]),
    .cpl_queue              (bank_cpl_queue[1]),
    .cpl_seq                (bank_cpl_seq[1]),
    .cpl_summary            (bank_cpl_summary[1]),
    .cpl_error              (bank_cpl_error[1]),
    .cpl_credit             (bank_cpl_credit[1]),
    .evt_valid              (bank_evt_valid[1]),
    .evt_queue              (bank_evt_queue[1]),
    .evt_cause              (bank_evt_cause[1]),
    .evt_ticket             (bank_evt_ticket[1]),
    .evt_credit             (bank_evt_credit[1]),
    .cfg_threshold          (cfg_threshold),
    .cfg_timer              (cfg_timer),
    .cfg_hol_limit          (cfg_hol_limit),
    .force_valid            (force_valid[1]),
    .force_queue            (force_queue),
    .force_done             (force_done[1]),
    .inject_valid           (inject_valid[1]),
    .inject_mask            (inject_mask),
    .inject_done            (inject_done[1]),
    .stall                  (stall),
    .init_done              (init_done[1]),
    .stat_ring_drop         (bank_ring_drop[1]),
    .stat_duplicate         (bank_duplicate[1]),
    .stat_refused           (bank_refused[1]),
    .stat_ecc_corrected     (bank_ecc_corrected[1]),
    .stat_ecc_uncorrectable (bank_ecc_uncorrectable[1]),
    .stat_lost              (bank_lost[1])
  );

  rcc_bank u_bank2 (
    .core_clk               (core_clk),
    .rst_n                  (core_rst_n_sync),
    .scan_en                (scan_en),
    .in_valid               (bank_in_valid[2]),
    .in_plane               (bank_in_plane[2]),
    .in_queue               (bank_in_queue[2]),
    .in_seq                 (bank_in_seq[2]),
    .in_code                (bank_in_code[2]),
    .in_upd_valid           (bank_in_upd_valid[2]),
    .in_upd_base            (bank_in_upd_base[2]),
    .in_upd_bitmap          (bank_in_upd_bitmap[2]),
    .in_free                (bank_in_free[2]),
    .cpl_valid              (bank_cpl_valid[2]),
    .cpl_queue              (bank_cpl_queue[2]),
    .cpl_seq                (bank_cpl_seq[2]),
    .cpl_summary            (bank_cpl_summary[2]),
    .cpl_error              (bank_cpl_error[2]),
    .cpl_credit             (bank_cpl_credit[2]),
    .evt_valid              (bank_evt_valid[2]),
    .evt_queue              (bank_evt_queue[2]),
    .evt_cause              (bank_evt_cause[2]),
    .evt_ticket             (bank_evt_ticket[2]),
    .evt_credit             (bank_evt_credit[2]),
    .cfg_threshold          (cfg_threshold),
    .cfg_timer              (cfg_timer),
    .cfg_hol_limit          (cfg_hol_limit),
    .force_valid            (force_valid[2]),
    .force_queue            (force_queue),
    .force_done             (force_done[2]),
    .inject_valid           (inject_valid[2]),
    .inject_mask            (inject_mask),
    .inject_done            (inject_done[2]),
    .stall                  (stall),
    .init_done              (init_done[2]),
    .stat_ring_drop         (bank_ring_drop[2]),
    .stat_duplicate         (bank_duplicate[2]),
    .stat_refused           (bank_refused[2]),
    .stat_ecc_corrected     (bank_ecc_corrected[2]),
    .stat_ecc_uncorrectable (bank_ecc_uncorrectable[2]),
    .stat_lost              (bank_lost[2])
  );

  rcc_bank u_bank3 (
    .core_clk               (core_clk),
    .rst_n                  (core_rst_n_sync),
    .scan_en                (scan_en),
    .in_valid               (bank_in_valid[3]),
    .in_plane               (bank_in_plane[3]),
    .in_queue               (bank_in_queue[3]),
    .in_seq                 (bank_in_seq[3]),
    .in_code                (bank_in_code[3]),
    .in_upd_valid           (bank_in_upd_valid[3]),
    .in_upd_base            (bank_in_upd_base[3]),
    .in_upd_bitmap          (bank_in_upd_bitmap[3]),
    .in_free                (bank_in_free[3]),
    .cpl_valid              (bank_cpl_valid[3]),
    .cpl_queue              (bank_cpl_queue[3]),
    .cpl_seq                (bank_cpl_seq[3]),
    .cpl_summary            (bank_cpl_summary[3]),
    .cpl_error              (bank_cpl_error[3]),
    .cpl_credit             (bank_cpl_credit[3]),
    .evt_valid              (bank_evt_valid[3]),
    .evt_queue              (bank_evt_queue[3]),
    .evt_cause              (bank_evt_cause[3]),
    .evt_ticket             (bank_evt_ticket[3]),
    .evt_credit             (bank_evt_credit[3]),
    .cfg_threshold          (cfg_threshold),
    .cfg_timer              (cfg_timer),
    .cfg_hol_limit          (cfg_hol_limit),
    .force_valid            (force_valid[3]),
    .force_queue            (force_queue),
    .force_done             (force_done[3]),
    .inject_valid           (inject_valid[3]),
    .inject_mask            (inject_mask),
    .inject_done            (inject_done[3]),
    .stall                  (stall),
    .init_done              (init_done[3]),
    .stat_ring_drop         (bank_ring_drop[3]),
    .stat_duplicate         (bank_duplicate[3]),
    .stat_refused           (bank_refused[3]),
    .stat_ecc_corrected     (bank_ecc_corrected[3]),
    .stat_ecc_uncorrectable (bank_ecc_uncorrectable[3]),
    .stat_lost              (bank_lost[3])
  );

  // ======================================================================
  // ARBITERS
  // ======================================================================

  logic [BANKS-1:0][TICKET_W-1:0]       handshake_count;
  logic                                 posted;
  logic                                 events_issued;

  rcc_post_arbiter u_post_arbiter (
    .core_clk        (core_clk),
    .rst_n           (core_rst_n_sync),
    .scan_en         (scan_en),
    .bank_valid      (bank_cpl_valid),
    .bank_queue      (bank_cpl_queue),
    .bank_seq        (bank_cpl_seq),
    .bank_summary    (bank_cpl_summary),
    .bank_error      (bank_cpl_error),
    .bank_credit     (bank_cpl_credit),
    .cpl_valid       (cpl_valid),
    .cpl_ready       (cpl_ready),
    .cpl_data        (cpl_data),
    .handshake_count (handshake_count),
    .posted          (posted),
    .cpl_stall       (cpl_stall)
  );

  rcc_event_arbiter u_event_arbiter (
    .core_clk        (core_clk),
    .rst_n           (core_rst_n_sync),
    .scan_en         (scan_en),
    .bank_valid      (bank_evt_valid),
    .bank_queue      (bank_evt_queue),
    .bank_cause      (bank_evt_cause),
    .bank_ticket     (bank_evt_ticket),
    .bank_credit     (bank_evt_credit),
    .handshake_count (handshake_count),
    .evt_valid       (evt_valid),
    .evt_ready       (evt_ready),
    .evt_queue       (evt_queue),
    .evt_cause       (evt_cause),
    .issued          (events_issued)
  );

  // ======================================================================
  // REGISTERS
  // ======================================================================

  logic        write_valid;
  logic [9:0]  write_addr;
  logic [31:0] write_data;
  logic [3:0]  write_strb;
  logic        write_error;
  logic [9:0]  read_addr;
  logic [31:0] read_data;
  logic        read_error;

  rcc_axi_slave u_axi_slave (
    .cfg_clk       (cfg_clk),
    .rst_n         (cfg_rst_n_q),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .write_valid   (write_valid),
    .write_addr    (write_addr),
    .write_data    (write_data),
    .write_strb    (write_strb),
    .write_error   (write_error),
    .read_addr     (read_addr),
    .read_data     (read_data),
    .read_error    (read_error)
  );

  rcc_regfile u_regfile (
    .cfg_clk                (cfg_clk),
    .cfg_rst_n              (cfg_rst_n_q),
    .core_clk               (core_clk),
    .core_rst_n             (core_rst_n_sync),
    .write_valid            (write_valid),
    .write_addr             (write_addr),
    .write_data             (write_data),
    .write_strb             (write_strb),
    .write_error            (write_error),
    .read_addr              (read_addr),
    .read_data              (read_data),
    .read_error             (read_error),
    .cfg_threshold          (cfg_threshold),
    .cfg_timer              (cfg_timer),
    .cfg_hol_limit          (cfg_hol_limit),
    .force_valid            (force_valid),
    .force_queue            (force_queue),
    .force_done             (force_done),
    .inject_valid           (inject_valid),
    .inject_mask            (inject_mask),
    .inject_done            (inject_done),
    .init_done              (init_done),
    .link_up                (plane_link_up_core),
    .bank_ring_drop         (bank_ring_drop),
    .bank_duplicate         (bank_duplicate),
    .bank_refused           (bank_refused),
    .bank_ecc_corrected     (bank_ecc_corrected),
    .bank_ecc_uncorrectable (bank_ecc_uncorrectable),
    .bank_lost              (bank_lost),
    .plane_received         (plane_received),
    .plane_parity_drop      (plane_parity_drop),
    .posted                 (posted),
    .events                 (events_issued)
  );

endmodule
