{
  "top": "l2_data_tile",
  "files": [
    "rtl/cells/clock_and2.sv",
    "rtl/cells/clock_and3.sv",
    "rtl/cells/clock_buf.sv",
    "rtl/cells/clock_gate.sv",
    "rtl/cells/clock_inv.sv",
    "rtl/cells/clock_mux.sv",
    "rtl/cells/clock_or2.sv",
    "rtl/cells/reset_sync.sv",
    "rtl/cells/scan_buf.sv",
    "rtl/cells/sram_512x32.sv",
    "rtl/cells/sram_512x64.sv",
    "rtl/cells/sync_bit.sv",
    "rtl/bank/bank_readout.sv",
    "rtl/bank/bist_background.sv",
    "rtl/bank/bist_fail_log.sv",
    "rtl/bank/bist_generator.sv",
    "rtl/bank/bist_misr.sv",
    "rtl/bank/ecc_counter.sv",
    "rtl/bank/hsiao_codec.sv",
    "rtl/bank/l2_bank.sv",
    "rtl/top/clock_control.sv",
    "rtl/top/clock_registers.sv",
    "rtl/top/l2_data_tile.sv",
    "rtl/top/march_sequencer.sv",
    "rtl/top/rate_mux.sv",
    "rtl/top/ring_fifo_in.sv",
    "rtl/top/ring_fifo_out.sv",
    "rtl/top/ring_node.sv",
    "rtl/top/scan_codec.sv",
    "rtl/top/tile_registers.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pll_clk",
      "period_ns": 8.696,
      "target_ns": 8.696
    },
    {
      "port": "ref_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "shift_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_l2_data_tile",
    "files": [
      "model/l2_tile_spec_pkg.sv",
      "model/l2_ecc_pkg.sv",
      "model/l2_bank_model_pkg.sv",
      "model/l2_tile_model_pkg.sv",
      "tb/tb_l2_data_tile.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=ecc",
      "+test=march",
      "+test=bist_takeover",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=ring_reset_packet",
      "+test=reset_random",
      "+test=rate_switch",
      "+test=safe",
      "+test=registers",
      "+test=capture"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/l2_tile_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "l2_bank"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/l2_data_tile/config.tcl",
    "sdc": [
      "constraints/l2_data_tile/full.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tile_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Optimization of Asynchronous FIFO Design Difficulties Using Verilog HDL"
    ]
  }
}