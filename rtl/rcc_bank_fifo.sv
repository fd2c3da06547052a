// First-in first-out buffer of the bank, with its entries on a gated clock.
module rcc_bank_fifo #(
  parameter int WIDTH = 8,
  parameter int INDEX_W = 2
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               push,
  input  logic [WIDTH-1:0]   push_data,
  input  logic               pop,
  output logic [WIDTH-1:0]   head_data,
  output logic               not_empty,
  output logic [INDEX_W:0]   level
);

  localparam int DEPTH = 2 ** INDEX_W;

  logic [DEPTH-1:0][WIDTH-1:0] entry_q;
  logic [INDEX_W-1:0]          write_index_q;
  logic [INDEX_W-1:0]          read_index_q;
  logic [INDEX_W:0]            level_q;
  logic                        entry_clk;

  // ENTRY CLOCK GATE
  rcc_clock_gate u_entry_gate (
    .clk       (clk),
    .enable    (push),
    .scan_en   (scan_en),
    .gated_clk (entry_clk)
  );

  // ENTRIES
  // No reset, since an entry is read only after it is written.
  always_ff @(posedge entry_clk) begin
    entry_q[write_index_q] <= push_data;
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index_q <= '0;
      read_index_q <= '0;
      level_q <= '0;
    end else begin
      if (push) begin
        write_index_q <= write_index_q + 1'b1;
      end
      if (pop) begin
        read_index_q <= read_index_q + 1'b1;
      end
      level_q <= level_q + (INDEX_W+1)'(push) - (INDEX_W+1)'(pop);
    end
  end

  assign head_data = entry_q[read_index_q];
  assign not_empty = level_q != '0;
  assign level = level_q;

endmodule
