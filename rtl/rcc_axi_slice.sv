// AXI4-Lite register slice: registered valid, payload and ready, with a skid entry for full rate.
module rcc_axi_slice #(
  parameter int WIDTH = 1
) (
  input  logic             cfg_clk,
  input  logic             rst_n,

  // UPSTREAM
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  // DOWNSTREAM
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             ready_q;        // skid entry empty
  logic             valid_q;
  logic [WIDTH-1:0] data_q;
  logic [WIDTH-1:0] skid_data_q;
  logic             main_free;

  assign in_ready = ready_q;
  assign out_valid = valid_q;
  assign out_data = data_q;

  assign main_free = ~valid_q | out_ready;

  // MAIN AND SKID ENTRIES
  // The skid entry copies the input while it is empty, and keeps it once the main entry is held. The
  // payload loads without regard to valid, so the valid input reaches only valid_q and ready_q.
  always_ff @(posedge cfg_clk) begin
    if (!rst_n) begin
      ready_q <= 1'b1;
      valid_q <= 1'b0;
      data_q <= '0;
      skid_data_q <= '0;
    end else begin
      if (ready_q) begin
        skid_data_q <= in_data;
      end

      if (main_free) begin
        valid_q <= ~ready_q | in_valid;
        data_q <= ready_q ? in_data : skid_data_q;
        ready_q <= 1'b1;
      end else if (in_valid) begin
        ready_q <= 1'b0;
      end
    end
  end

endmodule
