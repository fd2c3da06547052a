// Queue state memory, 32 words of 46 bits, one read and one write port.
module rcc_state_ram
  import rcc_pkg::*;
(
  input  logic               clk,
  input  logic               read_enable,
  input  logic [4:0]         read_addr,
  output logic [STATE_W-1:0] read_data,
  input  logic               write_enable,
  input  logic [4:0]         write_addr,
  input  logic [STATE_W-1:0] write_data
);

  fakeregfile_32x46 u_macro (
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_addr),
    .rdata_out (read_data),
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_addr),
    .wdata_in  (write_data),
    .wmask_in  ({STATE_W{1'b1}})
  );

endmodule
