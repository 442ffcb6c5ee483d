{
  "top": "spurrite_cfa",
  "files": [
    "rtl/cfa_reset_sync.sv",
    "rtl/cfa_clock_gate.sv",
    "rtl/cfa_sram.sv",
    "rtl/cfa_axi.sv",
    "rtl/cfa_cmd.sv",
    "rtl/cfa_pose.sv",
    "rtl/cfa_select.sv",
    "rtl/cfa_lane_split_multiplier.sv",
    "rtl/cfa_lane_sine.sv",
    "rtl/cfa_lane_gram_chain.sv",
    "rtl/cfa_lane_back_product.sv",
    "rtl/cfa_lane.sv",
    "rtl/cfa_gram.sv",
    "rtl/cfa_fp_from_int.sv",
    "rtl/cfa_fp_fma.sv",
    "rtl/cfa_fp_recip.sv",
    "rtl/cfa_solver_damping.sv",
    "rtl/cfa_solver_block_float.sv",
    "rtl/cfa_solver.sv",
    "rtl/cfa_output.sv",
    "rtl/spurrite_cfa.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.25,
      "target_ns": 6.25
    },
    {
      "port": "s_axi_aclk",
      "period_ns": 12.5,
      "target_ns": 12.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "spurrite_cfa_tb",
    "files": [
      "model/cfa_model_pkg.sv",
      "tb/cfa_expected_pkg.sv",
      "tb/cfa_axi_master.sv",
      "tb/spurrite_cfa_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=random +seed=2",
      "+test=traffic",
      "+test=resets",
      "+test=review",
      "+test=precision",
      "+test=races",
      "+test=saturation",
      "+test=ordering"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cfa_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_alloc_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
