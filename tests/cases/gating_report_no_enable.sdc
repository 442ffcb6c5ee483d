# Functional clocks with every gate enable cut

create_clock -name clk -period 6.25 [get_ports clk]
create_clock -name s_axi_aclk -period 12.5 [get_ports s_axi_aclk]
set_clock_uncertainty -setup 0.19 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

set_false_path -to [get_pins -of_objects [get_cells -filter "ref_name == sg13g2_slgcp_1" *] -filter "lib_pin_name == GATE"]
