{
  "top": "spurrite_cfa",
  "files": [
    "build/eco12/src/rtl/cfa_reset_sync.sv",
    "build/eco12/src/rtl/cfa_clock_gate.sv",
    "build/eco12/src/rtl/cfa_sram.sv",
    "build/eco12/src/rtl/cfa_axi.sv",
    "build/eco12/src/rtl/cfa_cmd.sv",
    "build/eco12/src/rtl/cfa_pose.sv",
    "build/eco12/src/rtl/cfa_select.sv",
    "build/eco12/src/rtl/cfa_lane_split_multiplier.sv",
    "build/eco12/src/rtl/cfa_lane_sine.sv",
    "build/eco12/src/rtl/cfa_lane_gram_chain.sv",
    "build/eco12/src/rtl/cfa_lane_back_product.sv",
    "build/eco12/src/rtl/cfa_lane.sv",
    "build/eco12/src/rtl/cfa_gram.sv",
    "build/eco12/src/rtl/cfa_fp_from_int.sv",
    "build/eco12/src/rtl/cfa_fp_fma.sv",
    "build/eco12/src/rtl/cfa_fp_recip.sv",
    "build/eco12/src/rtl/cfa_solver_damping.sv",
    "build/eco12/src/rtl/cfa_solver_block_float.sv",
    "build/eco12/src/rtl/cfa_solver.sv",
    "build/eco12/src/rtl/cfa_output.sv",
    "build/eco12/src/rtl/spurrite_cfa.sv"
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
      "build/eco12/src/model/cfa_model_pkg.sv",
      "build/eco12/src/tb/cfa_expected_pkg.sv",
      "build/eco12/src/tb/cfa_axi_master.sv",
      "build/eco12/src/tb/spurrite_cfa_tb.sv"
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
      "+test=saturation"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco12/src/model/cfa_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "build/eco12/src/constraints/func.sdc"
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
