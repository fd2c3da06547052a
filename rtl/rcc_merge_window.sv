// Merge window: encodes plane records and sends them as ring writes, grouping each queue's updates.
module rcc_merge_window
  import rcc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                read_valid,
  output logic                read_enable,
  input  logic [RECORD_W-1:0] read_data,     // {parity error, record[79:1]}
  input  logic                link_up,
  input  logic                ring_ready,
  output logic                ring_valid,
  output logic [QUEUE_W-1:0]  ring_queue,
  output logic [SEQ_W-1:0]    ring_seq,
  output logic [CODE_W-1:0]   ring_code,
  output logic                upd_valid,
  output logic [SEQ_W-1:0]    upd_base,
  output logic [SLOTS-1:0]    upd_bitmap,
  output logic                stat_received,
  output logic                stat_parity_drop,
  output logic                stat_link_up,
  input  logic                scan_en
);

  localparam int ENTRIES = MERGE_ENTRIES;

  // Entries are kept in arrival order, oldest at index 0, and close up as they leave.
  logic [QUEUE_W-1:0] entry_queue [ENTRIES];
  logic [SEQ_W-1:0]   entry_seq   [ENTRIES];
  logic [CODE_W-1:0]  entry_code  [ENTRIES];
  logic               entry_copy  [ENTRIES];  // same queue and sequence as an older entry on arrival
  logic [ENTRIES-1:0] valid_q;
  logic [ENTRIES-1:0] pending_q;              // group members still to send
  logic [SEQ_W-1:0]   group_base_q;
  logic [SLOTS-1:0]   group_bitmap_q;
  logic               ready_q;

  logic                 record_error;
  logic [QUEUE_W-1:0]   record_queue;
  logic [SEQ_W-1:0]     record_seq;
  logic [SUMMARY_W-1:0] record_summary;
  logic [CODE_W-1:0]    record_code;
  logic                 record_copy;
  logic                 insert;

  logic [ENTRIES-1:0] mates;
  logic [SLOTS-1:0]   mate_bitmap;
  logic               alone;

  logic               pending_any;
  logic               leader;
  logic               send;
  logic               last;
  logic [ENTRIES-1:0] first_pending;
  logic [ENTRIES-1:0] select;
  logic [ENTRIES-1:0] shift;
  logic [ENTRIES-1:0] pending_source;
  logic [ENTRIES-1:0] valid_shifted;
  logic [ENTRIES-1:0] pending_next;
  logic [ENTRIES-1:0] load_new;

  logic [QUEUE_W-1:0] selected_queue;
  logic [SEQ_W-1:0]   selected_seq;
  logic [CODE_W-1:0]  selected_code;

  logic                ring_valid_q;
  logic [QUEUE_W-1:0]  ring_queue_q;
  logic [SEQ_W-1:0]    ring_seq_q;
  logic [CODE_W-1:0]   ring_code_q;
  logic                upd_valid_q;
  logic [SEQ_W-1:0]    upd_base_q;
  logic [SLOTS-1:0]    upd_bitmap_q;
  logic                received_q;
  logic                parity_drop_q;
  logic                link_up_q;

  // INCOMING RECORD
  assign record_error   = read_data[RECORD_W-1];
  assign record_queue   = read_data[RECORD_W-2 -: QUEUE_W];
  assign record_seq     = read_data[RECORD_W-2-QUEUE_W -: SEQ_W];
  assign record_summary = read_data[SUMMARY_W-1:0];

  rcc_secded_encode u_encode (
    .data (record_summary),
    .code (record_code)
  );

  assign read_enable = read_valid & ~valid_q[ENTRIES-1];
  assign insert      = read_enable & ~record_error;

  // SECOND COPIES
  // A record that repeats an entry's queue and sequence is flagged, so it is
  // never folded into a group and the bank sees it as its own update.
  always_comb begin
    record_copy = 1'b0;
    for (int index = 0; index < ENTRIES; index++) begin
      record_copy = record_copy | (valid_q[index] & (entry_queue[index] == record_queue)
                                   & (entry_seq[index] == record_seq));
    end
  end

  // GROUP OF THE OLDEST ENTRY
  always_comb begin
    mates       = '0;
    mate_bitmap = '0;
    for (int index = 1; index < ENTRIES; index++) begin
      logic [SEQ_W-1:0] offset;
      offset = entry_seq[index] - entry_seq[0];
      mates[index] = valid_q[index] & ~entry_copy[index] & (entry_queue[index] == entry_queue[0])
                     & (offset[SEQ_W-1:SLOT_W] == '0) & (offset[SLOT_W-1:0] != '0);
      mate_bitmap = mate_bitmap | ({SLOTS{mates[index]}} & (SLOTS'(1) << offset[SLOT_W-1:0]));
    end
  end

  assign alone = ~|mates;

  // EMISSION CHOICE
  // With no group open, entry 0 leads. Otherwise the oldest pending member
  // goes, and the last one carries the group's update.
  assign pending_any = |pending_q;
  assign leader      = ~pending_any;
  assign send        = ready_q & (pending_any | valid_q[0]);

  always_comb begin
    logic below;
    below = 1'b0;
    for (int index = 0; index < ENTRIES; index++) begin
      first_pending[index] = pending_q[index] & ~below;
      below                = below | pending_q[index];
      shift[index]         = send & (leader | below);
    end
  end

  assign select = leader ? ENTRIES'(1) : first_pending;
  assign last   = ~|(pending_q & ~first_pending);

  always_comb begin
    selected_queue = '0;
    selected_seq   = '0;
    selected_code  = '0;
    for (int index = 0; index < ENTRIES; index++) begin
      selected_queue = selected_queue | ({QUEUE_W{select[index]}} & entry_queue[index]);
      selected_seq   = selected_seq | ({SEQ_W{select[index]}} & entry_seq[index]);
      selected_code  = selected_code | ({CODE_W{select[index]}} & entry_code[index]);
    end
  end

  // OCCUPANCY AND GROUP MEMBERS
  always_comb begin
    if (send && leader) begin
      pending_source = mates;
    end else if (send) begin
      pending_source = pending_q & ~first_pending;
    end else begin
      pending_source = pending_q;
    end

    valid_shifted = (shift & {1'b0, valid_q[ENTRIES-1:1]}) | (~shift & valid_q);
    pending_next  = (shift & {1'b0, pending_source[ENTRIES-1:1]}) | (~shift & pending_source);
    load_new      = {ENTRIES{insert}} & ~valid_shifted & {valid_shifted[ENTRIES-2:0], 1'b1};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q   <= '0;
      pending_q <= '0;
    end else begin
      valid_q   <= valid_shifted | load_new;
      pending_q <= pending_next;
    end
  end

  // ENTRY REGISTERS
  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    logic               entry_enable;
    logic               entry_clk;
    logic               move;
    logic [QUEUE_W-1:0] upper_queue;
    logic [SEQ_W-1:0]   upper_seq;
    logic [CODE_W-1:0]  upper_code;
    logic               upper_copy;
    logic [QUEUE_W-1:0] queue_q;
    logic [SEQ_W-1:0]   seq_q;
    logic [CODE_W-1:0]  code_q;
    logic               copy_q;

    if (index == ENTRIES - 1) begin : g_top
      assign move        = 1'b0;
      assign upper_queue = '0;
      assign upper_seq   = '0;
      assign upper_code  = '0;
      assign upper_copy  = 1'b0;
    end else begin : g_below
      assign move        = shift[index] & valid_q[index+1];
      assign upper_queue = entry_queue[index+1];
      assign upper_seq   = entry_seq[index+1];
      assign upper_code  = entry_code[index+1];
      assign upper_copy  = entry_copy[index+1];
    end

    assign entry_enable = ~rst_n | load_new[index] | move;

    rcc_clock_gate u_gate (
      .clk       (clk),
      .enable    (entry_enable),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        queue_q <= '0;
        seq_q   <= '0;
        code_q  <= '0;
        copy_q  <= 1'b0;
      end else if (load_new[index]) begin
        queue_q <= record_queue;
        seq_q   <= record_seq;
        code_q  <= record_code;
        copy_q  <= record_copy;
      end else begin
        queue_q <= upper_queue;
        seq_q   <= upper_seq;
        code_q  <= upper_code;
        copy_q  <= upper_copy;
      end
    end

    assign entry_queue[index] = queue_q;
    assign entry_seq[index]   = seq_q;
    assign entry_code[index]  = code_q;
    assign entry_copy[index]  = copy_q;
  end

  // GROUP UPDATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_base_q   <= '0;
      group_bitmap_q <= '0;
    end else if (send && leader && !alone) begin
      group_base_q   <= entry_seq[0];
      group_bitmap_q <= mate_bitmap | SLOTS'(1);
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q      <= 1'b0;
      ring_valid_q <= 1'b0;
      ring_queue_q <= '0;
      ring_seq_q   <= '0;
      ring_code_q  <= '0;
      upd_valid_q  <= 1'b0;
      upd_base_q   <= '0;
      upd_bitmap_q <= '0;
    end else begin
      ready_q      <= ring_ready;
      ring_valid_q <= send;
      upd_valid_q  <= send & (leader ? alone : last);
      if (send) begin
        ring_queue_q <= selected_queue;
        ring_seq_q   <= selected_seq;
        ring_code_q  <= selected_code;
        upd_base_q   <= leader ? entry_seq[0] : group_base_q;
        upd_bitmap_q <= leader ? SLOTS'(1) : group_bitmap_q;
      end
    end
  end

  // STATISTICS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      received_q    <= 1'b0;
      parity_drop_q <= 1'b0;
      link_up_q     <= 1'b0;
    end else begin
      received_q    <= read_enable;
      parity_drop_q <= read_enable & record_error;
      link_up_q     <= link_up;
    end
  end

  assign ring_valid       = ring_valid_q;
  assign ring_queue       = ring_queue_q;
  assign ring_seq         = ring_seq_q;
  assign ring_code        = ring_code_q;
  assign upd_valid        = upd_valid_q;
  assign upd_base         = upd_base_q;
  assign upd_bitmap       = upd_bitmap_q;
  assign stat_received    = received_q;
  assign stat_parity_drop = parity_drop_q;
  assign stat_link_up     = link_up_q;

endmodule
