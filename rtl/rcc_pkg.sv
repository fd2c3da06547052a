// Shared widths, counts and the SEC-DED code of the receive completion coalescer.
package rcc_pkg;

  // RECORD AND STREAM WIDTHS
  localparam int QUEUE_W = 7;
  localparam int LOCAL_QUEUE_W = 5;
  localparam int SEQ_W = 16;
  localparam int SUMMARY_W = 56;
  localparam int CODE_W = 64;
  localparam int CHECK_W = 8;
  localparam int RECORD_W = 80;
  localparam int SLOTS = 16;
  localparam int SLOT_W = 4;

  // ARRAY SIZES
  localparam int PLANES = 4;
  localparam int PLANE_W = 2;
  localparam int BANKS = 4;
  localparam int LOCAL_QUEUES = 32;
  localparam int MERGE_ENTRIES = 16;

  // STATE WORD
  localparam int STATE_W = 46;
  localparam int COUNT_W = 7;
  localparam int TIMER_W = 7;
  localparam int HOL_W = 4;
  localparam int TICKET_W = 10;

  // MODERATION TICK
  localparam int TICK_CYCLES = 512;
  localparam int WALK_WINDOW = 16;

  // CREDITED LINKS BETWEEN TILES
  // A post credit comes back five cycles after the ring read that spent it (read, read register,
  // output register, arbiter buffer, grant), so five keep one bank posting every cycle.
  localparam int ARB_DEPTH = 5;

  // A bank's update skid is away from the crossbar for four cycles at least (send, ring write, select,
  // credit pulse), so four skids let one bank take an update every cycle.
  localparam int UPDATE_SKIDS = 4;
  localparam int EVT_DEPTH = 2;

  // SCAN
  localparam int PLANE_SCAN_CHAINS = 10;
  localparam int TOP_OWN_SCAN_CHAINS = 40;              // chain 40 on cfg_clk, 39 of at most 500 core_clk flops
  localparam int TOP_SCAN_CHAINS = PLANES * PLANE_SCAN_CHAINS + TOP_OWN_SCAN_CHAINS;

  // SEC-DED (64,56) COLUMNS
  // Data bit j has the j-th 8-bit value of weight three, in increasing order, as its column.
  // Check bit i has the column with only bit i set, so every column has odd weight.
  function automatic logic [SUMMARY_W-1:0][CHECK_W-1:0] secded_columns();
    logic [SUMMARY_W-1:0][CHECK_W-1:0] columns;
    int found;
    columns = '0;
    found = 0;
    for (int value = 0; value < 256; value++) begin
      logic [CHECK_W-1:0] candidate;
      candidate = CHECK_W'(value);
      if ((candidate[0] + candidate[1] + candidate[2] + candidate[3] + candidate[4] + candidate[5] + candidate[6] + candidate[7]) == 3) begin
        columns[found] = candidate;
        found++;
      end
    end
    return columns;
  endfunction

  localparam logic [SUMMARY_W-1:0][CHECK_W-1:0] SECDED_COLUMNS = secded_columns();

  function automatic logic [CHECK_W-1:0][SUMMARY_W-1:0] secded_rows();
    logic [CHECK_W-1:0][SUMMARY_W-1:0] rows;
    for (int check = 0; check < CHECK_W; check++) begin
      for (int bit_index = 0; bit_index < SUMMARY_W; bit_index++) begin
        rows[check][bit_index] = SECDED_COLUMNS[bit_index][check];
      end
    end
    return rows;
  endfunction

  localparam logic [CHECK_W-1:0][SUMMARY_W-1:0] SECDED_ROWS = secded_rows();

endpackage
