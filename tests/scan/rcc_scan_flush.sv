// Shifts a pattern through every chain and checks that it leaves each scan output after exactly the traced length.
module rcc_scan_flush #(
  parameter int CHAINS = 10
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out,
  output logic              done
);

  localparam int LEAD = 64;                     // cycles of 0011 ahead of the walking one
  localparam int WALK = CHAINS + 16;            // walking-one section
  localparam int PATTERN = LEAD + WALK;

  logic [19:0] table_entries [CHAINS];
  int lengths [CHAINS];
  bit inverted [CHAINS];
  int longest = 0;
  int errors = 0;
  string table_file;

  // Chain c gets 0011 rotated by c, then a single one at LEAD+8+c, so chains that
  // were crossed or lost a flop show the one in the wrong cycle.
  function automatic bit pattern(int chain, int position);
    if (position < 0 || position >= PATTERN) begin
      return 1'b0;
    end
    if (position < LEAD) begin
      return ((position + chain) % 4) >= 2;
    end
    return position == LEAD + 8 + chain;
  endfunction

  initial begin
    done = 1'b0;
    scan_in = '0;
    if (!$value$plusargs("chains=%s", table_file)) begin
      $fatal(1, "no chain table given (+chains=FILE)");
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      table_entries[chain] = 'x;
    end
    $readmemh(table_file, table_entries);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(table_entries[chain]) || table_entries[chain][15:0] == 0) begin
        $fatal(1, "chain table %s has no usable entry for chain %0d", table_file, chain);
      end
      lengths[chain] = table_entries[chain][15:0];
      inverted[chain] = table_entries[chain][16];
      if (lengths[chain] > longest) begin
        longest = lengths[chain];
      end
    end

    // SHIFT
    // Inputs change on the falling edge, and outputs are sampled there too, after
    // the rising edge that moved them.
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = pattern(chain, 0);
    end
    for (int cycle = 1; cycle <= longest + PATTERN; cycle++) begin
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int position;
        logic expected;
        position = cycle - lengths[chain];
        if (position >= 0 && position < PATTERN) begin
          expected = pattern(chain, position) ^ inverted[chain];
          if (scan_out[chain] !== expected) begin
            errors++;
            if (errors <= 20) begin
              $error("chain %0d cycle %0d: scan_out %b, expected %b (bit %0d of the pattern)",
                     chain, cycle, scan_out[chain], expected, position);
            end
          end
        end
        scan_in[chain] = pattern(chain, cycle);
      end
    end

    if (errors == 0) begin
      $display("PASS scan flush: %0d chains, longest %0d flops, %0d shift cycles", CHAINS, longest, longest + PATTERN);
    end else begin
      $error("FAIL scan flush: %0d mismatches", errors);
    end
    done = 1'b1;
  end

endmodule
