module post_arbiter_miter (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic [3:0]   bank_valid,
  input  logic [19:0]  bank_queue,
  input  logic [63:0]  bank_seq,
  input  logic [223:0] bank_summary,
  input  logic [3:0]   bank_error,
  input  logic         cpl_ready,
  output logic         differ
);

  logic [3:0]  golden_credit, mutated_credit;
  logic        golden_valid, mutated_valid;
  logic [79:0] golden_data, mutated_data;
  logic [39:0] golden_count, mutated_count;
  logic        golden_posted, mutated_posted;
  logic        golden_stall, mutated_stall;

  golden u_golden (
    .core_clk, .rst_n, .scan_en (1'b0), .bank_valid, .bank_queue, .bank_seq, .bank_summary, .bank_error,
    .bank_credit (golden_credit), .cpl_valid (golden_valid), .cpl_ready, .cpl_data (golden_data),
    .handshake_count (golden_count), .posted (golden_posted), .cpl_stall (golden_stall)
  );

  mutated u_mutated (
    .core_clk, .rst_n, .scan_en (1'b0), .bank_valid, .bank_queue, .bank_seq, .bank_summary, .bank_error,
    .bank_credit (mutated_credit), .cpl_valid (mutated_valid), .cpl_ready, .cpl_data (mutated_data),
    .handshake_count (mutated_count), .posted (mutated_posted), .cpl_stall (mutated_stall)
  );

  // every output, in every cycle
  assign differ = {golden_credit, golden_valid, golden_data, golden_count, golden_posted, golden_stall}
                  != {mutated_credit, mutated_valid, mutated_data, mutated_count, mutated_posted, mutated_stall};

endmodule
