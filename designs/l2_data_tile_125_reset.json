{
  "top": "l2_data_tile",
  "files": [
    "build/g212/src/rtl/cells/clock_and2.sv",
    "build/g212/src/rtl/cells/clock_and3.sv",
    "build/g212/src/rtl/cells/clock_buf.sv",
    "build/g212/src/rtl/cells/clock_gate.sv",
    "build/g212/src/rtl/cells/clock_inv.sv",
    "build/g212/src/rtl/cells/clock_latch.sv",
    "build/g212/src/rtl/cells/clock_mux.sv",
    "build/g212/src/rtl/cells/clock_or2.sv",
    "build/g212/src/rtl/cells/reset_sync.sv",
    "build/g212/src/rtl/cells/scan_and2.sv",
    "build/g212/src/rtl/cells/scan_buf.sv",
    "build/g212/src/rtl/cells/sram_512x32.sv",
    "build/g212/src/rtl/cells/sram_512x64.sv",
    "build/g212/src/rtl/cells/sync_bit.sv",
    "build/g212/src/rtl/bank/bank_readout.sv",
    "build/g212/src/rtl/bank/bist_background.sv",
    "build/g212/src/rtl/bank/bist_fail_log.sv",
    "build/g212/src/rtl/bank/bist_generator.sv",
    "build/g212/src/rtl/bank/bist_misr.sv",
    "build/g212/src/rtl/bank/ecc_counter.sv",
    "build/g212/src/rtl/bank/hsiao_codec.sv",
    "build/g212/src/rtl/bank/l2_bank.sv",
    "build/g212/src/rtl/top/clock_control.sv",
    "build/g212/src/rtl/top/clock_registers.sv",
    "build/g212/src/rtl/top/l2_data_tile.sv",
    "build/g212/src/rtl/top/march_sequencer.sv",
    "build/g212/src/rtl/top/rate_mux.sv",
    "build/g212/src/rtl/top/ring_fifo_in.sv",
    "build/g212/src/rtl/top/ring_fifo_out.sv",
    "build/g212/src/rtl/top/ring_node.sv",
    "build/g212/src/rtl/top/scan_codec.sv",
    "build/g212/src/rtl/top/tile_registers.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pll_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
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
      "build/g212/src/model/l2_tile_spec_pkg.sv",
      "build/g212/src/model/l2_ecc_pkg.sv",
      "build/g212/src/model/l2_bank_model_pkg.sv",
      "build/g212/src/model/l2_tile_model_pkg.sv",
      "build/g212/src/tb/tb_l2_data_tile.sv"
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
      "+test=registers +error_row",
      "+test=capture"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/g212/src/model/l2_tile_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "l2_bank"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "build/g212/src/flow/l2_data_tile/config.tcl",
    "sdc": [
      "build/g212/src/constraints/l2_data_tile/full.sdc"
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
