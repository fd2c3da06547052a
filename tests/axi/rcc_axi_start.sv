`timescale 1ns/1ps

// Power-up start states for the AXI4-Lite bench, and the timing rule of the configuration reset.
module rcc_axi_start (
  input logic core_clk,
  input logic cfg_clk_out,
  input logic cfg_reset
);

  // POWER-UP STATE
  // A legal power-up state, deposited before the first clock edge. The core reset synchronizer reads
  // reset. In "stopped" the clock gate's enable chain reads stopped, so cfg_clk does not run during the
  // reset, and every slice is empty. "busy" is the same with every slice and the slave holding a
  // transfer or a response. In "running" cfg_clk runs at the start of the reset.
  initial begin
    string test;
    string start;
    bit busy;
    bit running;
    if ($value$plusargs("test=%s", test) && test == "powerup") begin
      start = "stopped";
      void'($value$plusargs("start=%s", start));
      busy = start == "busy";
      running = start == "running";
      if (!busy && !running && start != "stopped")
        $fatal(1, "unknown start %s", start);
      force rcc_top.u_core_reset_sync.stage1_q = running;
      force rcc_top.u_core_reset_sync.stage2_q = running;
      force rcc_top.u_cfg_clock.run_q = {8{running}};
      force rcc_top.u_cfg_clock.enable_q = running;
      force rcc_top.u_axi_slave.u_slice_aw.ready_q = !busy;
      force rcc_top.u_axi_slave.u_slice_aw.valid_q = busy;
      force rcc_top.u_axi_slave.u_slice_w.ready_q = !busy;
      force rcc_top.u_axi_slave.u_slice_w.valid_q = busy;
      force rcc_top.u_axi_slave.u_slice_ar.ready_q = !busy;
      force rcc_top.u_axi_slave.u_slice_ar.valid_q = busy;
      force rcc_top.u_axi_slave.u_slice_b.ready_q = !busy;
      force rcc_top.u_axi_slave.u_slice_b.valid_q = busy;
      force rcc_top.u_axi_slave.u_slice_r.ready_q = !busy;
      force rcc_top.u_axi_slave.u_slice_r.valid_q = busy;
      force rcc_top.u_axi_slave.aw_held_q = busy;
      force rcc_top.u_axi_slave.w_held_q = busy;
      force rcc_top.u_axi_slave.b_valid_q = busy;
      force rcc_top.u_axi_slave.ar_held_q = busy;
      force rcc_top.u_axi_slave.r_valid_q = busy;
      #(0.1);
      release rcc_top.u_core_reset_sync.stage1_q;
      release rcc_top.u_core_reset_sync.stage2_q;
      release rcc_top.u_cfg_clock.run_q;
      release rcc_top.u_cfg_clock.enable_q;
      release rcc_top.u_axi_slave.u_slice_aw.ready_q;
      release rcc_top.u_axi_slave.u_slice_aw.valid_q;
      release rcc_top.u_axi_slave.u_slice_w.ready_q;
      release rcc_top.u_axi_slave.u_slice_w.valid_q;
      release rcc_top.u_axi_slave.u_slice_ar.ready_q;
      release rcc_top.u_axi_slave.u_slice_ar.valid_q;
      release rcc_top.u_axi_slave.u_slice_b.ready_q;
      release rcc_top.u_axi_slave.u_slice_b.valid_q;
      release rcc_top.u_axi_slave.u_slice_r.ready_q;
      release rcc_top.u_axi_slave.u_slice_r.valid_q;
      release rcc_top.u_axi_slave.aw_held_q;
      release rcc_top.u_axi_slave.w_held_q;
      release rcc_top.u_axi_slave.b_valid_q;
      release rcc_top.u_axi_slave.ar_held_q;
      release rcc_top.u_axi_slave.r_valid_q;
    end
  end

  // CONFIGURATION RESET TO THE PINS
  // The constraints give the path from the configuration reset register to the AXI4-Lite outputs a
  // whole cfg_clk cycle, which holds only if the register never changes in the core cycle before a
  // cfg_clk_out edge. cfg_clk_out is sampled a quarter of a core cycle after each core edge.
  logic reset_before;
  bit reset_moved = 1'b0;

  always @(posedge core_clk) begin
    #(0.25);
    if (cfg_clk_out === 1'b1 && reset_moved)
      $error("BENCH FAIL the configuration reset changed one core cycle before a cfg_clk_out edge");
    reset_moved = cfg_reset !== reset_before;
    reset_before = cfg_reset;
  end

endmodule

bind rcc_top rcc_axi_start u_axi_start (
  .core_clk    (core_clk),
  .cfg_clk_out (cfg_clk_out),
  .cfg_reset   (cfg_rst_n_q)
);
