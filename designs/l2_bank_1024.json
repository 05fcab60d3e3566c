{
  "top": "l2_bank_1024",
  "files": [
    "build/d30/src/rtl/cells/clock_and2.sv",
    "build/d30/src/rtl/cells/clock_and3.sv",
    "build/d30/src/rtl/cells/clock_buf.sv",
    "build/d30/src/rtl/cells/clock_delay.sv",
    "build/d30/src/rtl/cells/clock_gate.sv",
    "build/d30/src/rtl/cells/clock_inv.sv",
    "build/d30/src/rtl/cells/clock_latch.sv",
    "build/d30/src/rtl/cells/clock_mux.sv",
    "build/d30/src/rtl/cells/clock_or2.sv",
    "build/d30/src/rtl/cells/reset_sync.sv",
    "build/d30/src/rtl/cells/scan_buf.sv",
    "build/d30/src/rtl/cells/sram_1024x32.sv",
    "build/d30/src/rtl/cells/sram_1024x64.sv",
    "build/d30/src/rtl/cells/sync_bit.sv",
    "build/d30/src/rtl/bank/bank_readout.sv",
    "build/d30/src/rtl/bank/bist_background.sv",
    "build/d30/src/rtl/bank/bist_fail_log.sv",
    "build/d30/src/rtl/bank/bist_generator.sv",
    "build/d30/src/rtl/bank/bist_misr.sv",
    "build/d30/src/rtl/bank/ecc_counter.sv",
    "build/d30/src/rtl/bank/hsiao_codec.sv",
    "build/d30/src/rtl/bank/l2_bank_1024.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.696,
      "target_ns": 8.696
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tb_l2_data_tile",
    "files": [
      "build/d30/src/rtl/cells/scan_and2.sv",
      "build/d30/src/rtl/top/clock_control.sv",
      "build/d30/src/rtl/top/clock_registers.sv",
      "build/d30/src/rtl/top/l2_data_tile_1024.sv",
      "build/d30/src/rtl/top/march_sequencer.sv",
      "build/d30/src/rtl/top/rate_mux.sv",
      "build/d30/src/rtl/top/ring_fifo_in.sv",
      "build/d30/src/rtl/top/ring_fifo_out.sv",
      "build/d30/src/rtl/top/ring_node.sv",
      "build/d30/src/rtl/top/scan_codec.sv",
      "build/d30/src/rtl/top/tile_registers.sv",
      "build/d30/src/model/l2_tile_spec_pkg.sv",
      "build/d30/src/model/l2_ecc_pkg.sv",
      "build/d30/src/model/l2_bank_model_pkg.sv",
      "build/d30/src/model/l2_tile_model_pkg.sv",
      "build/d30/src/tb/tb_l2_data_tile.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_bank0",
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
  "spec": "doc/interface_1024.rst",
  "model": "build/d30/src/model/l2_tile_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_1024x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "build/d30/src/flow/l2_bank/config.tcl",
    "sdc": [
      "build/d30/src/constraints/l2_bank/full.sdc"
    ]
  },
  "goal": {
    "figure": "utilisation_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
