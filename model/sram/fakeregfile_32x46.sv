// Simulation model of the two-port register file fakeregfile_32x46, written to its Liberty pins.
module fakeregfile_32x46 (
  input  logic          rclk,
  input  logic          ren_in,
  input  logic [4:0]    raddr_in,
  output logic [45:0]   rdata_out,
  input  logic          wclk,
  input  logic          wen_in,
  input  logic [4:0]    waddr_in,
  input  logic [45:0]   wdata_in,
  input  logic [45:0]   wmask_in
);

  logic [45:0] mem [0:31];

  // WRITE PORT
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // READ PORT
  // A read of the word written on the same edge returns X, as the macro does not define it.
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && (waddr_in == raddr_in)) begin
        rdata_out <= 'x;
      end else begin
        rdata_out <= mem[raddr_in];
      end
    end
  end

endmodule
