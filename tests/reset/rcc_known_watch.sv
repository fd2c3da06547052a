// Watches a group of outputs on the falling edge of their clock and fails on any X or Z while enforced.
module rcc_known_watch #(
  parameter string LABEL = "",
  parameter int    WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] value,
  input  logic             released,             // counting starts at the reset release
  input  logic             enforce,
  output int               errors
);

  int cycle = 0;
  int last_unknown = -1;
  int cycles_unknown_in_reset = 0;

  initial begin
    errors = 0;
  end

  always @(negedge clk) begin
    if (released) begin
      cycle <= cycle + 1;
      if ($isunknown(value)) begin
        last_unknown <= cycle;
      end
    end else if ($isunknown(value)) begin
      cycles_unknown_in_reset <= cycles_unknown_in_reset + 1;
    end
    if (enforce && $isunknown(value)) begin
      errors <= errors + 1;
      if (errors < 5) begin
        $error("%s is %b, %0d cycles after the release", LABEL, value, cycle);
      end
    end
  end

  final begin
    $display("KNOWN %s from cycle %0d after the release, unknown for %0d cycles before it",
             LABEL, last_unknown + 1, cycles_unknown_in_reset);
  end

endmodule
