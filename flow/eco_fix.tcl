# Last timing fixes on the routed design

source flow/settings.tcl
source flow/regions.tcl
set in_dir $::env(FLOW_IN)
set out_dir $::env(FLOW_OUT)
file mkdir $out_dir
set_thread_count $thread_count

# Read the routed design at both corners
read_lef $tech_lef
read_lef $cell_lef
foreach lef $memory_lefs {
  read_lef $lef
}
define_corners slow fast
read_liberty -corner slow $slow_lib
foreach lib $memory_slow_libs {
  read_liberty -corner slow $lib
}
read_liberty -corner fast [string map {slow_1p08V_125C fast_1p32V_m40C} $slow_lib]
foreach lib $memory_slow_libs {
  read_liberty -corner fast [string map {slow_1p08V_125C fast_1p32V_m55C} $lib]
}
read_db [expr {[info exists ::env(FLOW_DB)] ? $::env(FLOW_DB) : "$in_dir/route.odb"}]
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Read the extracted wires at the sign-off RC corners
read_spef -corner slow $in_dir/route_max.spef
read_spef -corner fast $in_dir/route_min.spef

proc slack_line {label} {
  foreach corner {slow fast} {
    set setup [get_property [lindex [find_timing_paths -path_delay max -corner $corner -group_path_count 1 -sort_by_slack] 0] slack]
    set hold [get_property [lindex [find_timing_paths -path_delay min -corner $corner -group_path_count 1 -sort_by_slack] 0] slack]
    puts [format "eco fix: %s, %s corner, setup %.3f ns, hold %.3f ns" $label $corner $setup $hold]
  }
}
slack_line "before"

# Mend slew and capacitance, then size and buffer on the failing paths only
# The routes of the last repair pass can leave a long net over its limits, which the repair mends here.
# This session times the same parasitics as sign-off to within a picosecond. The setup margin is the
# configuration's goal of +0.10 ns plus 0.03 ns for the new wires of the changed nets, which are estimated here
# and routed afterwards; with 0.03 ns alone commit 8a9e39b's layout ended at +0.084 ns.
set setup_margin 0.13
set hold_margin 0.02
source flow/route_changes.tcl
set before [changes_begin]
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin -sequence "sizeup,swap,buffer"

# Repair hold only where it fails, since the repair otherwise pads a hundred endpoints that already pass
set hold_worst [sta::worst_slack -min]
if {$hold_worst < $hold_margin} {
  repair_timing -hold -hold_margin $hold_margin
}

# Route the changed nets in place
lassign [changes_route $before "eco fix" $out_dir/route_drc.rpt $out_dir/antenna.rpt] added changed nets drc_count antennas

# Save
write_db $out_dir/route.odb
write_def $out_dir/route.def
puts "eco fix: saved $out_dir/route.odb"
