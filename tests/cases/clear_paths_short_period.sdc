# Functional clocks cut to 1 ns, for the clear-path check

create_clock -name clk -period 1.0 [get_ports clk]
create_clock -name s_axi_aclk -period 2.0 [get_ports s_axi_aclk]
set_clock_uncertainty -setup 0.19 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
