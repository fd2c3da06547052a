// Plane partition: one plane link from the west edge to one ring stream at the east edge.
module rcc_plane
  import rcc_pkg::*;
#(
  parameter int FIFO_DEPTH = 24
) (
  // WEST EDGE, PLANE CLOCK
  input  logic                 plane_clk,
  input  logic                 plane_rst_n,
  input  logic                 plane_valid,
  input  logic [RECORD_W-1:0]  plane_data,
  output logic                 plane_credit,
  output logic                 plane_link_up,

  // EAST EDGE, CORE CLOCK
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  output logic                 ring_valid,
  output logic [QUEUE_W-1:0]   ring_queue,
  output logic [SEQ_W-1:0]     ring_seq,
  output logic [CODE_W-1:0]    ring_code,
  output logic                 upd_valid,
  output logic [SEQ_W-1:0]     upd_base,
  output logic [SLOTS-1:0]     upd_bitmap,
  input  logic                 ring_ready,
  output logic                 stat_received,
  output logic                 stat_parity_drop,
  output logic                 stat_link_up,

  // SCAN
  input  logic                 scan_en,
  // Chains are stitched in layout, so test_mode and scan_in have no load here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                 test_mode,
  input  logic [PLANE_SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [PLANE_SCAN_CHAINS-1:0] scan_out
);

  logic                plane_rst_n_sync;
  logic                core_rst_n_sync;
  logic                core_stopped;
  logic                fifo_full;
  logic [4:0]          taken_count;
  logic                write_enable;
  logic [RECORD_W-1:0] write_data;
  logic                read_valid;
  logic                read_enable;
  logic [RECORD_W-1:0] read_data;
  logic                core_link_up;

  // RESETS
  rcc_reset_sync u_plane_reset (
    .clk         (plane_clk),
    .rst_n_async (plane_rst_n),
    .rst_n_sync  (plane_rst_n_sync)
  );

  rcc_reset_sync u_core_reset (
    .clk         (core_clk),
    .rst_n_async (core_rst_n),
    .rst_n_sync  (core_rst_n_sync)
  );

  // PLANE SIDE
  rcc_plane_rx #(
    .FIFO_DEPTH (FIFO_DEPTH)
  ) u_rx (
    .clk           (plane_clk),
    .rst_n         (plane_rst_n_sync),
    .plane_valid   (plane_valid),
    .plane_data    (plane_data),
    .plane_credit  (plane_credit),
    .plane_link_up (plane_link_up),
    .core_stopped  (core_stopped),
    .fifo_full     (fifo_full),
    .taken_count   (taken_count),
    .write_enable  (write_enable),
    .write_data    (write_data)
  );

  // CROSSING
  rcc_plane_fifo #(
    .FIFO_DEPTH (FIFO_DEPTH)
  ) u_fifo (
    .plane_clk    (plane_clk),
    .plane_rst_n  (plane_rst_n_sync),
    .link_up      (plane_link_up),
    .core_stopped (core_stopped),
    .write_enable (write_enable),
    .write_data   (write_data),
    .full         (fifo_full),
    .taken_count  (taken_count),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n_sync),
    .read_valid   (read_valid),
    .read_enable  (read_enable),
    .read_data    (read_data),
    .core_link_up (core_link_up),
    .scan_en      (scan_en)
  );

  // CORE SIDE
  rcc_merge_window u_window (
    .clk              (core_clk),
    .rst_n            (core_rst_n_sync),
    .read_valid       (read_valid),
    .read_enable      (read_enable),
    .read_data        (read_data),
    .link_up          (core_link_up),
    .ring_ready       (ring_ready),
    .ring_valid       (ring_valid),
    .ring_queue       (ring_queue),
    .ring_seq         (ring_seq),
    .ring_code        (ring_code),
    .upd_valid        (upd_valid),
    .upd_base         (upd_base),
    .upd_bitmap       (upd_bitmap),
    .stat_received    (stat_received),
    .stat_parity_drop (stat_parity_drop),
    .stat_link_up     (stat_link_up),
    .scan_en          (scan_en)
  );

  assign scan_out = '0;

endmodule
