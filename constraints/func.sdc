# Functional mode

# Clocks
create_clock -name clk -period 6.25 [get_ports clk]
create_clock -name s_axi_aclk -period 12.5 [get_ports s_axi_aclk]
set_clock_uncertainty -setup 0.19 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan held off: the shift paths are timed in their own mode
set_case_analysis 0 [get_ports scan_en]
# Reset synchronizers in use rather than bypassed, as in the chip's normal operation
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.025 [get_ports {cur_* s_axi_* scan_out*}]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival s_axi_aclk]

# Command bus, west in and east pass-through
set_input_delay {*}$core -max 2.2 [get_ports {cmd_in_valid cmd_in_data*}]
set_input_delay {*}$core -min 0.0 [get_ports {cmd_in_valid cmd_in_data*}]
set_output_delay {*}$core -max 2.2 [get_ports {cmd_out_valid cmd_out_data*}]
set_output_delay {*}$core -min 0.0 [get_ports {cmd_out_valid cmd_out_data*}]

# Current stream, south
set_input_delay {*}$core -max 2.8 [get_ports cur_ready]
set_input_delay {*}$core -min 0.0 [get_ports cur_ready]
set_output_delay {*}$core -max 2.8 [get_ports {cur_valid cur_last cur_data*}]
set_output_delay {*}$core -min 0.0 [get_ports {cur_valid cur_last cur_data*}]

# AXI4-Lite slave, north
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb* s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid s_axi_rdata* s_axi_rresp*}]
set_input_delay {*}$axi -max 6.8 $axi_inputs
set_input_delay {*}$axi -min 0.0 $axi_inputs
set_output_delay {*}$axi -max 6.8 $axi_outputs
set_output_delay {*}$axi -min 0.0 $axi_outputs

# Scan ports at 40% of their clock, with chain 7 on s_axi_aclk
set_input_delay {*}$core -max 2.5 [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$core -max 2.5 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$axi -max 5.0 [get_ports {scan_in[7]}]
set_input_delay {*}$axi -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$axi -max 5.0 [get_ports {scan_out[7]}]
set_output_delay {*}$axi -min 0.0 [get_ports {scan_out[7]}]

# Resets
# Each reset port feeds only its two-flop synchronizer, so it is an asynchronous input. Bound its wire to one core
# period so the synchronizer still settles in time, and drop the hold check that has no meaning for it.
set_max_delay -ignore_clock_latency 6.25 -from [get_ports {rst_n s_axi_aresetn}]
set_false_path -hold -from [get_ports {rst_n s_axi_aresetn}]
