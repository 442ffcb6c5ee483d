# Timing of the routed design at one corner

source flow/settings.tcl
set out_dir $::env(FLOW_OUT)
set corner $::env(FLOW_CORNER)
set_thread_count $thread_count

# Pick the corner's Liberty
switch $corner {
  slow {
    set cell_lib $slow_lib
    set memory_libs $memory_slow_libs
  }
  fast {
    set cell_lib [string map {slow_1p08V_125C fast_1p32V_m40C} $slow_lib]
    set memory_libs [lmap lib $memory_slow_libs { string map {slow_1p08V_125C fast_1p32V_m55C} $lib }]
  }
  default {
    puts "route timing: FAIL unknown corner $corner"
    exit 1
  }
}

# Read the routed design
read_lef $tech_lef
read_lef $cell_lef
foreach lef $memory_lefs {
  read_lef $lef
}
read_liberty $cell_lib
foreach lib $memory_libs {
  read_liberty $lib
}
read_db $::env(FLOW_DB)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# Read the extracted wires
read_spef $::env(FLOW_SPEF)
puts "route timing: $corner corner, parasitics from $::env(FLOW_SPEF)"

# Report every group
source flow/timing_groups.tcl
write_timing_table $out_dir/timing_$corner.rpt "route timing: $corner"
report_checks -path_delay max -group_path_count 5 -format full_clock -fields {fanout capacitance slew} > $out_dir/worst_paths_$corner.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock -fields {fanout capacitance slew} > $out_dir/worst_hold_paths_$corner.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical_$corner.rpt
