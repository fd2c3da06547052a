// Reorder ring memory, 128 words of one 64-bit codeword, one read and one write port.
module rcc_ring_ram
  import rcc_pkg::*;
(
  input  logic              clk,
  input  logic              read_enable,
  input  logic [6:0]        read_addr,
  output logic [CODE_W-1:0] read_data,
  input  logic              write_enable,
  input  logic [6:0]        write_addr,
  input  logic [CODE_W-1:0] write_data
);

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_addr),
    .rdata_out (read_data),
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_addr),
    .wdata_in  (write_data),
    .wmask_in  ({CODE_W{1'b1}})
  );

endmodule
