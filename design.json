{
  "top": "spurrite_cfa",
  "files": ["rtl/cfa_sram.sv", "rtl/cfa_clock_gate.sv", "rtl/cfa_reset_sync.sv", "rtl/spurrite_cfa.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 6.25, "target_ns": 6.25},
    {"port": "s_axi_aclk", "period_ns": 12.5, "target_ns": 12.5}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "s_axi_aresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "spurrite_cfa_tb",
    "files": ["model/cfa_model_pkg.sv", "tb/spurrite_cfa_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/specification.rst",
  "model": "model/cfa_model_pkg.sv",
  "macros": ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "Makefile", "sdc": ["constraints/func.sdc", "constraints/shift.sdc"]},
  "goal": {"figure": "bench_alloc_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
