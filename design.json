{
  "top": "rcc_top",
  "files": [
    "rtl/rcc_pkg.sv",
    "rtl/rcc_sync.sv",
    "rtl/rcc_reset_sync.sv",
    "rtl/rcc_clock_gate.sv",
    "rtl/rcc_secded_encode.sv",
    "rtl/rcc_secded_decode.sv",
    "rtl/rcc_plane_rx.sv",
    "rtl/rcc_plane_fifo.sv",
    "rtl/rcc_merge_window.sv",
    "rtl/rcc_plane.sv",
    "rtl/rcc_ring_ram.sv",
    "rtl/rcc_state_ram.sv",
    "rtl/rcc_bank_events.sv",
    "rtl/rcc_bank_fifo.sv",
    "rtl/rcc_bank_input.sv",
    "rtl/rcc_bank_post.sv",
    "rtl/rcc_bank_update.sv",
    "rtl/rcc_bank_walker.sv",
    "rtl/rcc_bank_window.sv",
    "rtl/rcc_bank.sv",
    "rtl/rcc_xbar.sv",
    "rtl/rcc_post_arbiter.sv",
    "rtl/rcc_event_arbiter.sv",
    "rtl/rcc_axi_slice.sv",
    "rtl/rcc_axi_slave.sv",
    "rtl/rcc_regfile.sv",
    "rtl/rcc_cfg_clock.sv",
    "rtl/rcc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111111,
      "target_ns": 1.111111
    },
    {
      "port": "plane_clk0",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "plane_clk1",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "plane_clk2",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "plane_clk3",
      "period_ns": 1.28,
      "target_ns": 1.28
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "plane_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "plane_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "plane_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "plane_rst_n3",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rcc_tb",
    "files": [
      "model/rcc_ref_model.sv",
      "tb/rcc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=basic +seed=2",
      "+test=window +seed=3",
      "+test=ecc_parity +seed=4",
      "+test=moderation +seed=5",
      "+test=lost +seed=6",
      "+test=reset_core +seed=7",
      "+test=reset_plane +seed=8",
      "+test=wrap +seed=9",
      "+test=random +seed=10",
      "+test=random +seed=11",
      "+test=reset_plane +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/rcc_ref_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_32x46",
    "rcc_plane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/rcc_top.func.sdc",
      "constraints/rcc_top.shift.sdc"
    ]
  },
  "goal": {
    "figure": "posted_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}