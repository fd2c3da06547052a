// AXI4-Lite slave on cfg_clk: one write and one read at a time, handed to the register file.
module rcc_axi_slave (
  input  logic        cfg_clk,
  input  logic        rst_n,

  // AXI4-LITE
  // Registers are decoded by word, so address bits 1:0 are ignored.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axi_awaddr,
  input  logic [11:0] s_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  // REGISTER FILE
  output logic        write_valid,
  output logic [9:0]  write_addr,
  output logic [31:0] write_data,
  output logic [3:0]  write_strb,
  input  logic        write_error,
  output logic [9:0]  read_addr,
  input  logic [31:0] read_data,
  input  logic        read_error
);

  logic        aw_held_q;
  logic [9:0]  aw_addr_q;
  logic        w_held_q;
  logic [31:0] w_data_q;
  logic [3:0]  w_strb_q;
  logic        b_valid_q;
  logic        b_error_q;
  logic        ar_held_q;
  logic [9:0]  ar_addr_q;
  logic        r_valid_q;
  logic [31:0] r_data_q;
  logic        r_error_q;
  logic        aw_take;
  logic        w_take;
  logic        ar_take;

  // HANDSHAKES
  // A response is OKAY (2'b00) or SLVERR (2'b10), so only its upper bit is stored.
  // The clock stops during a core reset with these flops holding their state, so every
  // ready and valid is also gated by the reset to keep it low while the reset is seen.
  assign s_axi_awready = rst_n & ~aw_held_q & ~b_valid_q;
  assign s_axi_wready = rst_n & ~w_held_q & ~b_valid_q;
  assign s_axi_bvalid = rst_n & b_valid_q;
  assign s_axi_bresp = {b_error_q, 1'b0};
  assign s_axi_arready = rst_n & ~ar_held_q & ~r_valid_q;
  assign s_axi_rvalid = rst_n & r_valid_q;
  assign s_axi_rdata = r_data_q;
  assign s_axi_rresp = {r_error_q, 1'b0};

  assign aw_take = s_axi_awvalid & s_axi_awready;
  assign w_take = s_axi_wvalid & s_axi_wready;
  assign ar_take = s_axi_arvalid & s_axi_arready;

  // WRITE CHANNEL
  assign write_valid = aw_held_q & w_held_q;
  assign write_addr = aw_addr_q;
  assign write_data = w_data_q;
  assign write_strb = w_strb_q;

  always_ff @(posedge cfg_clk) begin
    if (!rst_n) begin
      aw_held_q <= 1'b0;
      aw_addr_q <= '0;
      w_held_q <= 1'b0;
      w_data_q <= '0;
      w_strb_q <= '0;
      b_valid_q <= 1'b0;
      b_error_q <= 1'b0;
    end else begin
      if (aw_take) begin
        aw_held_q <= 1'b1;
        aw_addr_q <= s_axi_awaddr[11:2];
      end else if (write_valid) begin
        aw_held_q <= 1'b0;
      end

      if (w_take) begin
        w_held_q <= 1'b1;
        w_data_q <= s_axi_wdata;
        w_strb_q <= s_axi_wstrb;
      end else if (write_valid) begin
        w_held_q <= 1'b0;
      end

      if (write_valid) begin
        b_valid_q <= 1'b1;
        b_error_q <= write_error;
      end else if (s_axi_bready) begin
        b_valid_q <= 1'b0;
      end
    end
  end

  // READ CHANNEL
  assign read_addr = ar_addr_q;

  always_ff @(posedge cfg_clk) begin
    if (!rst_n) begin
      ar_held_q <= 1'b0;
      ar_addr_q <= '0;
      r_valid_q <= 1'b0;
      r_data_q <= '0;
      r_error_q <= 1'b0;
    end else begin
      if (ar_take) begin
        ar_held_q <= 1'b1;
        ar_addr_q <= s_axi_araddr[11:2];
      end else if (ar_held_q) begin
        ar_held_q <= 1'b0;
      end

      if (ar_held_q) begin
        r_valid_q <= 1'b1;
        r_data_q <= read_data;
        r_error_q <= read_error;
      end else if (s_axi_rready) begin
        r_valid_q <= 1'b0;
      end
    end
  end

endmodule
