# Ten times the budgeted load on one current output
set_load -pin_load 0.25 [get_ports {cur_valid}]
