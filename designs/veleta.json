{
  "top": "veleta",
  "files": [
    "rtl/veleta_pkg.sv",
    "rtl/veleta_reset_sync.sv",
    "rtl/veleta_regs.sv",
    "rtl/veleta_control.sv",
    "rtl/veleta_output_stage.sv",
    "rtl/veleta_write_master.sv",
    "rtl/veleta.sv",
    "rtl/veleta_sram_256x128.sv",
    "rtl/veleta_round_robin.sv",
    "rtl/veleta_lookup_queue.sv",
    "rtl/veleta_lookup_xbar.sv",
    "rtl/veleta_cache_bank.sv",
    "rtl/veleta_data_cache.sv",
    "rtl/veleta_return_xbar.sv",
    "rtl/veleta_fill.sv",
    "rtl/veleta_cache.sv",
    "rtl/veleta_clock_gate.sv",
    "rtl/veleta_sram_256x32.sv",
    "rtl/veleta_sram_128x64.sv",
    "rtl/veleta_lane_intake.sv",
    "rtl/veleta_lane_dispatch.sv",
    "rtl/veleta_lane_code_buffer.sv",
    "rtl/veleta_lane_victim.sv",
    "rtl/veleta_lane_filter.sv",
    "rtl/veleta_lane_classify.sv",
    "rtl/veleta_lane_pending.sv",
    "rtl/veleta_lane_order.sv",
    "rtl/veleta_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "veleta_tb",
    "files": [
      "tb/veleta_tb_pkg.sv",
      "tb/veleta_tb_tests.sv",
      "tb/veleta_axi_memory.sv",
      "tb/veleta_row_source.sv",
      "tb/veleta_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "plusargs": [
      "+test=workload",
      "+test=bytes",
      "+test=bounds",
      "+test=races",
      "+test=evictions",
      "+test=pending",
      "+test=jobs",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=reset_phase",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/veleta_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x128",
    "fakeregfile_128x64",
    "veleta_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/veleta/config.mk",
    "sdc": [
      "constraints/veleta.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
