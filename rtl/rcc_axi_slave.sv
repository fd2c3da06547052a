// AXI4-Lite slave on cfg_clk: register slices at the pins, then one write and one read at a time to the register file.
module rcc_axi_slave (
  input  logic        cfg_clk,
  input  logic        rst_n,               // from a core_clk register that loads with cfg_clk edges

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

  logic        aw_valid;
  logic        aw_ready;
  logic [9:0]  aw_addr;
  logic        w_valid;
  logic        w_ready;
  logic [31:0] w_data;
  logic [3:0]  w_strb;
  logic        b_ready;
  logic        b_out_valid;
  logic        b_out_error;
  logic        ar_valid;
  logic        ar_ready;
  logic [9:0]  ar_addr;
  logic        r_ready;
  logic        r_out_valid;
  logic [31:0] r_out_data;
  logic        r_out_error;
  logic        aw_in_ready;
  logic        w_in_ready;
  logic        ar_in_ready;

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

  // ======================================================================
  // REGISTER SLICES
  // ======================================================================

  // Every AXI4-Lite input ends in a slice register, and every output but the reset gating
  // comes straight from one, so the pins see register paths only.
  rcc_axi_slice #(.WIDTH(10)) u_slice_aw (
    .cfg_clk   (cfg_clk),
    .rst_n     (rst_n),
    .in_valid  (s_axi_awvalid),
    .in_ready  (aw_in_ready),
    .in_data   (s_axi_awaddr[11:2]),
    .out_valid (aw_valid),
    .out_ready (aw_ready),
    .out_data  (aw_addr)
  );

  rcc_axi_slice #(.WIDTH(36)) u_slice_w (
    .cfg_clk   (cfg_clk),
    .rst_n     (rst_n),
    .in_valid  (s_axi_wvalid),
    .in_ready  (w_in_ready),
    .in_data   ({s_axi_wstrb, s_axi_wdata}),
    .out_valid (w_valid),
    .out_ready (w_ready),
    .out_data  ({w_strb, w_data})
  );

  rcc_axi_slice #(.WIDTH(1)) u_slice_b (
    .cfg_clk   (cfg_clk),
    .rst_n     (rst_n),
    .in_valid  (b_valid_q),
    .in_ready  (b_ready),
    .in_data   (b_error_q),
    .out_valid (b_out_valid),
    .out_ready (s_axi_bready),
    .out_data  (b_out_error)
  );

  rcc_axi_slice #(.WIDTH(10)) u_slice_ar (
    .cfg_clk   (cfg_clk),
    .rst_n     (rst_n),
    .in_valid  (s_axi_arvalid),
    .in_ready  (ar_in_ready),
    .in_data   (s_axi_araddr[11:2]),
    .out_valid (ar_valid),
    .out_ready (ar_ready),
    .out_data  (ar_addr)
  );

  rcc_axi_slice #(.WIDTH(33)) u_slice_r (
    .cfg_clk   (cfg_clk),
    .rst_n     (rst_n),
    .in_valid  (r_valid_q),
    .in_ready  (r_ready),
    .in_data   ({r_error_q, r_data_q}),
    .out_valid (r_out_valid),
    .out_ready (s_axi_rready),
    .out_data  ({r_out_error, r_out_data})
  );

  // PINS
  // A response is OKAY (2'b00) or SLVERR (2'b10), so only its upper bit is stored.
  // The clock stops during a core reset with the slices holding their state, and after power-up it
  // may not run at all before the reset ends. Every ready, valid and response code is therefore also
  // gated by the reset, which keeps running on core_clk, so they are low while the reset is seen.
  assign s_axi_awready = rst_n & aw_in_ready;
  assign s_axi_wready = rst_n & w_in_ready;
  assign s_axi_bvalid = rst_n & b_out_valid;
  assign s_axi_bresp = {rst_n & b_out_error, 1'b0};
  assign s_axi_arready = rst_n & ar_in_ready;
  assign s_axi_rvalid = rst_n & r_out_valid;
  assign s_axi_rdata = r_out_data;
  assign s_axi_rresp = {rst_n & r_out_error, 1'b0};

  // ======================================================================
  // SLAVE
  // ======================================================================

  // HANDSHAKES
  assign aw_ready = ~aw_held_q & ~b_valid_q;
  assign w_ready = ~w_held_q & ~b_valid_q;
  assign ar_ready = ~ar_held_q & ~r_valid_q;

  assign aw_take = aw_valid & aw_ready;
  assign w_take = w_valid & w_ready;
  assign ar_take = ar_valid & ar_ready;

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
        aw_addr_q <= aw_addr;
      end else if (write_valid) begin
        aw_held_q <= 1'b0;
      end

      if (w_take) begin
        w_held_q <= 1'b1;
        w_data_q <= w_data;
        w_strb_q <= w_strb;
      end else if (write_valid) begin
        w_held_q <= 1'b0;
      end

      if (write_valid) begin
        b_valid_q <= 1'b1;
        b_error_q <= write_error;
      end else if (b_ready) begin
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
        ar_addr_q <= ar_addr;
      end else if (ar_held_q) begin
        ar_held_q <= 1'b0;
      end

      if (ar_held_q) begin
        r_valid_q <= 1'b1;
        r_data_q <= read_data;
        r_error_q <= read_error;
      end else if (r_ready) begin
        r_valid_q <= 1'b0;
      end
    end
  end

endmodule
