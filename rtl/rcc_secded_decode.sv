// SEC-DED (64,56) decoder: corrects one flipped bit and flags two or more.
module rcc_secded_decode
  import rcc_pkg::*;
(
  input  logic [CODE_W-1:0]    code,
  output logic [SUMMARY_W-1:0] data,
  output logic                 corrected,
  output logic                 uncorrectable
);

  logic [SUMMARY_W-1:0] received;
  logic [CHECK_W-1:0]   syndrome;
  logic [SUMMARY_W-1:0] flip;
  logic                 check_bit_error;

  assign received = code[SUMMARY_W-1:0];

  // SYNDROME
  always_comb begin
    for (int index = 0; index < CHECK_W; index++) begin
      syndrome[index] = code[SUMMARY_W+index] ^ (^(received & SECDED_ROWS[index]));
    end
  end

  // CORRECTION
  always_comb begin
    for (int bit_index = 0; bit_index < SUMMARY_W; bit_index++) begin
      flip[bit_index] = (syndrome == SECDED_COLUMNS[bit_index]);
    end
  end

  always_comb begin
    check_bit_error = 1'b0;
    for (int index = 0; index < CHECK_W; index++) begin
      check_bit_error = check_bit_error | (syndrome == CHECK_W'(1 << index));
    end
  end

  assign data = received ^ flip;
  assign corrected = (|flip) | check_bit_error;
  assign uncorrectable = (|syndrome) & ~(|flip) & ~check_bit_error;

endmodule
