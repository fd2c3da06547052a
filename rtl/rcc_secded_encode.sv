// SEC-DED (64,56) encoder: the summary in bits 55:0 and eight check bits above it.
module rcc_secded_encode
  import rcc_pkg::*;
(
  input  logic [SUMMARY_W-1:0] data,
  output logic [CODE_W-1:0]    code
);

  logic [CHECK_W-1:0] check;

  always_comb begin
    for (int index = 0; index < CHECK_W; index++) begin
      check[index] = ^(data & SECDED_ROWS[index]);
    end
  end

  assign code = {check, data};

endmodule
