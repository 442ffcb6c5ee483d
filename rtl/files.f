rtl/cfa_reset_sync.sv
rtl/cfa_clock_gate.sv
rtl/cfa_sram.sv
rtl/cfa_axi.sv
rtl/cfa_cmd.sv
rtl/cfa_pose.sv
rtl/cfa_select.sv
rtl/cfa_lane_split_multiplier.sv
rtl/cfa_lane_sine.sv
rtl/cfa_lane_gram_chain.sv
rtl/cfa_lane_back_product.sv
rtl/cfa_lane.sv
rtl/cfa_gram.sv
rtl/cfa_fp_from_int.sv
rtl/cfa_fp_fma.sv
rtl/cfa_fp_recip.sv
rtl/cfa_solver_damping.sv
rtl/cfa_solver_block_float.sv
rtl/cfa_solver.sv
rtl/cfa_output.sv
rtl/spurrite_cfa.sv
