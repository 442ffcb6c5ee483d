name,figure,value
spurrite_cfa,bench_alloc_cycles,420
spurrite_cfa,cell_area_um2,2.89982e+06
spurrite_cfa,core_area_um2,5.35611e+06
spurrite_cfa,die_area_um2,5.45176e+06
spurrite_cfa,excepted_endpoints,8
spurrite_cfa,exceptions,6
spurrite_cfa,hold_slack_ns,0.048268
spurrite_cfa,max_delays_ns,6.25
spurrite_cfa,period_ns,6.25
spurrite_cfa,power_mw,144.916
spurrite_cfa,setup_slack_ns,0.036924
spurrite_cfa,synth_cells,169951
spurrite_cfa,timed_endpoints,75880
spurrite_cfa,wire_length_um,9.61384e+06
