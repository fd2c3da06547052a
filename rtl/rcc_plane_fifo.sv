// Plane FIFO from plane_clk to core_clk, with the link reset handshake between its sides.
module rcc_plane_fifo
  import rcc_pkg::*;
#(
  parameter int FIFO_DEPTH = 16
) (
  input  logic                plane_clk,
  input  logic                plane_rst_n,
  input  logic                link_up,       // plane side registered link state
  output logic                core_stopped,
  input  logic                write_enable,
  input  logic [RECORD_W-1:0] write_data,
  output logic                full,
  output logic [4:0]          taken_count,
  input  logic                core_clk,
  input  logic                core_rst_n,
  output logic                read_valid,
  input  logic                read_enable,
  output logic [RECORD_W-1:0] read_data,
  output logic                core_link_up,
  input  logic                scan_en
);

  localparam int INDEX_W = $clog2(FIFO_DEPTH);

  logic [RECORD_W-1:0] storage [FIFO_DEPTH];

  logic [4:0]         write_count;
  logic [4:0]         write_gray;
  logic [INDEX_W-1:0] write_index;
  logic [4:0]         read_gray_seen;
  logic [4:0]         write_count_next;

  logic [4:0]         read_count;
  logic [4:0]         read_gray;
  logic [INDEX_W-1:0] read_index;
  logic [4:0]         write_gray_seen;
  logic [4:0]         read_count_next;

  logic               plane_rst_n_seen;
  logic               plane_reset_seen;
  logic               link_up_seen;
  logic               core_halt;
  logic               core_halt_q;
  logic               read_clear;
  logic               read;

  // RESET HANDSHAKE, PLANE SIDE
  // The write pointer and storage clear only after the core side is seen
  // halted, because it may still read them until then.
  rcc_sync u_core_halt_sync (
    .clk      (plane_clk),
    .async_in (core_halt_q),
    .sync_out (core_stopped)
  );

  // WRITE POINTER
  assign write_count_next = write_count + 5'd1;

  always_ff @(posedge plane_clk) begin
    if (core_stopped) begin
      write_count <= '0;
      write_gray  <= '0;
      write_index <= '0;
    end else if (write_enable) begin
      write_count <= write_count_next;
      write_gray  <= write_count_next ^ (write_count_next >> 1);
      if (write_index == INDEX_W'(FIFO_DEPTH - 1)) begin
        write_index <= '0;
      end else begin
        write_index <= write_index + INDEX_W'(1);
      end
    end
  end

  // READ POINTER IN PLANE CLOCK
  rcc_sync #(
    .WIDTH (5)
  ) u_read_sync (
    .clk      (plane_clk),
    .async_in (read_gray),
    .sync_out (read_gray_seen)
  );

  always_comb begin
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      taken_count[bit_index] = ^(read_gray_seen >> bit_index);
    end
  end

  assign full = (write_count - taken_count) >= 5'(FIFO_DEPTH);

  // STORAGE
  for (genvar entry = 0; entry < FIFO_DEPTH; entry++) begin : g_entry
    logic                entry_enable;
    logic                entry_clk;
    logic [RECORD_W-1:0] entry_q;

    assign entry_enable = core_stopped | (write_enable & (write_index == INDEX_W'(entry)));

    rcc_clock_gate u_gate (
      .clk       (plane_clk),
      .enable    (entry_enable),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (core_stopped) begin
        entry_q <= '0;
      end else begin
        entry_q <= write_data;
      end
    end

    assign storage[entry] = entry_q;
  end

  // RESET HANDSHAKE, CORE SIDE
  // The core side halts on its own reset or the plane reset, and clears its
  // pointer once the plane side has dropped the link, so no write or credit
  // is in progress.
  rcc_sync u_plane_reset_sync (
    .clk      (core_clk),
    .async_in (plane_rst_n),
    .sync_out (plane_rst_n_seen)
  );

  rcc_sync u_link_sync (
    .clk      (core_clk),
    .async_in (link_up),
    .sync_out (link_up_seen)
  );

  assign plane_reset_seen = ~plane_rst_n_seen;
  assign core_halt        = ~core_rst_n | plane_reset_seen;
  assign read_clear       = core_halt & ~link_up_seen;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_halt_q <= 1'b1;
    end else begin
      core_halt_q <= plane_reset_seen;
    end
  end

  assign core_link_up = ~core_halt & link_up_seen;

  // WRITE POINTER IN CORE CLOCK
  rcc_sync #(
    .WIDTH (5)
  ) u_write_sync (
    .clk      (core_clk),
    .async_in (write_gray),
    .sync_out (write_gray_seen)
  );

  // READ POINTER
  assign read_valid      = ~core_halt & (write_gray_seen != read_gray);
  assign read            = read_enable & read_valid;
  assign read_count_next = read_count + 5'd1;

  always_ff @(posedge core_clk) begin
    if (read_clear) begin
      read_count <= '0;
      read_gray  <= '0;
      read_index <= '0;
    end else if (read) begin
      read_count <= read_count_next;
      read_gray  <= read_count_next ^ (read_count_next >> 1);
      if (read_index == INDEX_W'(FIFO_DEPTH - 1)) begin
        read_index <= '0;
      end else begin
        read_index <= read_index + INDEX_W'(1);
      end
    end
  end

  // READ PORT
  // Qualified crossing: an entry is selected only after its write has been
  // seen through the write pointer synchronizer, so it is stable when read.
  always_comb begin
    read_data = '0;
    for (int entry = 0; entry < FIFO_DEPTH; entry++) begin
      read_data = read_data | ({RECORD_W{read_index == INDEX_W'(entry)}} & storage[entry]);
    end
  end

endmodule
