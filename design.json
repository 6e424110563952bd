{
  "top": "schist_ttm",
  "files": [
    "rtl/ttm_clock_gate.sv",
    "rtl/ttm_sync.sv",
    "rtl/ttm_reset_sync.sv",
    "rtl/ttm_sram_hist.sv",
    "rtl/ttm_sram_lut.sv",
    "rtl/ttm_capture.sv",
    "rtl/ttm_calibration.sv",
    "rtl/ttm_pair.sv",
    "rtl/ttm_tagger.sv",
    "rtl/ttm_reorder_queue.sv",
    "rtl/ttm_merge_node.sv",
    "rtl/ttm_merge_tree.sv",
    "rtl/ttm_registers.sv",
    "rtl/ttm_register_port.sv",
    "rtl/schist_ttm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "reg_clk",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "schist_ttm_tb",
    "files": [
      "tb/ttm_model_pkg.sv",
      "tb/schist_ttm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=traffic +seed=1",
      "+test=traffic +seed=2",
      "+test=backpressure +seed=3",
      "+test=epochs +seed=4",
      "+test=range +seed=5",
      "+test=contention +seed=6",
      "+test=calibrate +seed=7",
      "+test=dark +seed=8",
      "+test=registers +seed=9",
      "+test=resets +seed=10",
      "+test=resets +seed=11"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "tb/ttm_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "RM_IHPSG13_2P_512x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/schist_ttm/setup.tcl",
    "sdc": [
      "constraints/schist_ttm_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sustained_mhits_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
