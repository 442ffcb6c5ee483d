# Timing repair on the routed design

source flow/settings.tcl
source flow/regions.tcl
set in_dir $::env(FLOW_IN)
set out_dir $::env(FLOW_OUT)
file mkdir $out_dir
set mode [expr {[info exists ::env(FLOW_MODE)] ? $::env(FLOW_MODE) : "func"}]
set database [expr {[info exists ::env(FLOW_DB)] ? $::env(FLOW_DB) : "$in_dir/route.odb"}]
set saved [expr {[info exists ::env(FLOW_SAVE)] ? $::env(FLOW_SAVE) : "$out_dir/repaired.odb"}]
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
read_db $database
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_dont_use $dont_use_cells
set block [ord::get_db_block]

proc worst_slack {corner delay} {
  set path_end [lindex [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack] 0]
  return [format %.3f [get_property $path_end slack]]
}

# Repair slew, hold and setup at both corners on the extracted wires, or hold alone in shift mode
# In shift mode the reset ports are plain inputs, and their synchronizers' first stages missed hold by 0.01 ns.
# The slew and capacitance margins keep the SRAM inputs within their limits once the changes are routed.
# Setup repair only sizes, swaps and buffers. Left to remove buffers as well, it resized every cell
# and rerouted a tenth of the nets.
# The parasitics are those of sign-off's RC corners, on which this session's timer and sign-off's agree to
# within a picosecond. The setup margin covers the routes of the changed nets, which are estimated here.
set hold_margin 0.02
set setup_margin 0.1
read_spef -corner slow $in_dir/route_max.spef
read_spef -corner fast $in_dir/route_min.spef
puts "eco: $mode mode, $database"

foreach corner {slow fast} {
  puts "eco: before repair, $corner corner, setup [worst_slack $corner max] ns, hold [worst_slack $corner min] ns"
}
source flow/route_changes.tcl
set before [changes_begin]
if {$mode eq "func"} {
  source flow/clock_trim.tcl
  puts "eco: [trim_clock_delays]"
  foreach corner {slow fast} {
    puts "eco: after the clock trim, $corner corner, setup [worst_slack $corner max] ns, hold [worst_slack $corner min] ns"
  }
  repair_design -slew_margin 20 -cap_margin 20
  repair_timing -hold -hold_margin $hold_margin
  repair_timing -setup -setup_margin $setup_margin -sequence "sizeup,swap,buffer"
} else {
  repair_timing -hold -hold_margin $hold_margin
}

# Route the changed nets in place
# A fresh route of the whole design after each pass moved the worst paths by up to 0.4 ns, since long
# nets found other ways round the SRAM rows, and the passes did not converge. Routed in place, each pass
# keeps what the last one fixed.
lassign [changes_route $before "eco" $out_dir/route_drc_$mode.rpt $out_dir/antenna_$mode.rpt] added changed nets drc_count antennas

# Save
write_db $saved
write_def [file rootname $saved].def
puts "eco: saved $saved"
