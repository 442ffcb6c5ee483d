# Leaf buffer of each new register: ungated clk leaves that drive fewer than eight sinks in release 1.1,
# each the nearest with room to its register's place by its cone and unit
set clock_leaves {
  {u_axi.status_saturated$_DFF_PP0_} clkbuf_leaf_30_clk_tree_nwse_net24181
  {u_output.count_pulse$_DFF_PP0_} clkbuf_leaf_38_clk_tree_swne_net24162
  {u_output.flag_saturated$_DFF_PP0_} clkbuf_leaf_24_clk_tree_swse_net24159
  {u_output.frame_saturated[0]$_DFF_PP0_} clkbuf_leaf_26_clk_tree_swse_net24159
  {u_output.frame_saturated[1]$_DFF_PP0_} clkbuf_leaf_27_clk_tree_swse_net24159
  {u_output.frame_saturated[2]$_DFF_PP0_} clkbuf_leaf_24_clk_tree_swse_net24159
  {u_output.frame_saturated[3]$_DFF_PP0_} clkbuf_leaf_19_clk_tree_sesw_net24166
  {u_output.frame_saturated[4]$_DFF_PP0_} clkbuf_leaf_24_clk_tree_sesw_net24166
  {u_output.frame_saturated[5]$_DFF_PP0_} clkbuf_leaf_24_clk_tree_sesw_net24166
  {u_output.frame_valid[0]$_DFF_PP0_} clkbuf_leaf_20_clk_tree_sesw_net24166
  {u_output.frame_valid[1]$_DFF_PP0_} clkbuf_leaf_20_clk_tree_sesw_net24166
  {u_output.frame_valid[2]$_DFF_PP0_} clkbuf_leaf_20_clk_tree_sesw_net24166
  {u_output.frame_valid[3]$_DFF_PP0_} clkbuf_leaf_20_clk_tree_sesw_net24166
  {u_output.frame_valid[4]$_DFF_PP0_} clkbuf_leaf_20_clk_tree_sesw_net24166
  {u_output.frame_valid[5]$_DFF_PP0_} clkbuf_leaf_20_clk_tree_sesw_net24166
  {u_output.report_number[0]$_DFFE_PP0P_} clkbuf_leaf_24_clk_tree_sesw_net24166
  {u_output.report_number[1]$_DFFE_PP0P_} clkbuf_leaf_24_clk_tree_sesw_net24166
  {u_output.report_number[2]$_DFFE_PP0P_} clkbuf_leaf_24_clk_tree_sesw_net24166
  {u_output.report_number[3]$_DFFE_PP0P_} clkbuf_leaf_24_clk_tree_sesw_net24166
  {u_output.report_number[4]$_DFFE_PP0P_} clkbuf_leaf_24_clk_tree_sesw_net24166
  {u_output.report_number[5]$_DFFE_PP0P_} clkbuf_leaf_18_clk_tree_sesw_net24166
  {u_output.report_number[6]$_DFFE_PP0P_} clkbuf_leaf_18_clk_tree_sesw_net24166
  {u_output.report_number[7]$_DFFE_PP0P_} clkbuf_leaf_18_clk_tree_sesw_net24166
  {u_output.report_saturated[0]$_DFFE_PP0P_} clkbuf_leaf_20_clk_tree_sesw_net24166
  {u_output.report_saturated[1]$_DFFE_PP0P_} clkbuf_leaf_18_clk_tree_sesw_net24166
  {u_output.report_saturated[2]$_DFFE_PP0P_} clkbuf_leaf_18_clk_tree_sesw_net24166
  {u_output.report_saturated[3]$_DFFE_PP0P_} clkbuf_leaf_18_clk_tree_sesw_net24166
  {u_output.report_saturated[4]$_DFFE_PP0P_} clkbuf_leaf_18_clk_tree_sesw_net24166
  {u_output.report_saturated[5]$_DFFE_PP0P_} clkbuf_leaf_19_clk_tree_sesw_net24166
  {u_output.report_valid[0]$_DFFE_PP0P_} clkbuf_9_2_0_clk_tree_sesw_net24166
  {u_output.report_valid[1]$_DFFE_PP0P_} clkbuf_9_2_0_clk_tree_sesw_net24166
  {u_output.report_valid[2]$_DFFE_PP0P_} clkbuf_leaf_19_clk_tree_sesw_net24166
  {u_output.report_valid[3]$_DFFE_PP0P_} clkbuf_leaf_19_clk_tree_sesw_net24166
  {u_output.report_valid[4]$_DFFE_PP0P_} clkbuf_leaf_19_clk_tree_sesw_net24166
  {u_output.report_valid[5]$_DFFE_PP0P_} clkbuf_leaf_19_clk_tree_sesw_net24166
  {u_output.word_saturated[0]$_DFF_PP0_} clkbuf_9_2_0_clk_tree_sesw_net24166
  {u_output.word_saturated[1]$_DFF_PP0_} clkbuf_9_2_0_clk_tree_sesw_net24166
  {u_output.word_valid[0]$_DFF_PP0_} clkbuf_9_2_0_clk_tree_sesw_net24166
  {u_output.word_valid[1]$_DFF_PP0_} clkbuf_9_2_0_clk_tree_sesw_net24166
}
