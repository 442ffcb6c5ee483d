name,figure,value
spurrite_cfa,bench_alloc_cycles,420
spurrite_cfa,cell_area_um2,2.8271e+06
spurrite_cfa,core_area_um2,5.35611e+06
spurrite_cfa,die_area_um2,5.45176e+06
spurrite_cfa,excepted_endpoints,8
spurrite_cfa,exceptions,6
spurrite_cfa,hold_slack_ns,0.0158
spurrite_cfa,max_delays_ns,6.25
spurrite_cfa,period_ns,6.25
spurrite_cfa,power_mw,83.3753
spurrite_cfa,setup_slack_ns,0.185103
spurrite_cfa,synth_cells,148833
spurrite_cfa,timed_endpoints,76300
spurrite_cfa,wire_length_um,8.89095e+06
spurrite_cfa_eco,bench_alloc_cycles,420
spurrite_cfa_eco,cell_area_um2,2.83313e+06
spurrite_cfa_eco,core_area_um2,5.35611e+06
spurrite_cfa_eco,die_area_um2,5.45176e+06
spurrite_cfa_eco,excepted_endpoints,8
spurrite_cfa_eco,exceptions,6
spurrite_cfa_eco,hold_slack_ns,0.01517
spurrite_cfa_eco,max_delays_ns,6.25
spurrite_cfa_eco,period_ns,6.25
spurrite_cfa_eco,power_mw,83.7788
spurrite_cfa_eco,setup_slack_ns,0.185103
spurrite_cfa_eco,synth_cells,149359
spurrite_cfa_eco,timed_endpoints,76534
spurrite_cfa_eco,wire_length_um,9.01344e+06
