# Timing repair on the routed design

source flow/settings.tcl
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
read_db $in_dir/route.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_dont_use $dont_use_cells
set block [ord::get_db_block]

proc worst_slack {corner delay} {
  set path_end [lindex [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack] 0]
  return [format %.3f [get_property $path_end slack]]
}

# Note every cell's master and place before the repair
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair slew, setup and hold at both corners on the extracted wires
# The SRAM inputs need about 1 ns of hold at the slow corner, so the tree's skew after routing
# decides where the buffers go. The margin covers the sign-off extraction's difference.
set hold_margin 0.05
read_spef -corner slow $in_dir/route.spef
read_spef -corner fast $in_dir/route.spef
foreach corner {slow fast} {
  puts "eco: before repair, $corner corner, setup [worst_slack $corner max] ns, hold [worst_slack $corner min] ns"
}
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# Free the wires of every net whose cells are new, resized or moved
set touched {}
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[info exists before($name)] && $before($name) eq $now} continue
  if {![info exists before($name)]} {
    incr added
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: $added cells added, [dict size $touched] nets rerouted"

# Route the changes
global_route -end_incremental -congestion_report_file $out_dir/congestion_eco.rpt
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect
source flow/route_rounds.tcl
lassign [route_rounds $out_dir/eco_drc.rpt $out_dir/antenna_eco.rpt eco 4] drc_count antennas
puts "eco: $drc_count router DRC violations, $antennas antenna violations"

# Save before extraction, which drops the router's patches
write_db $out_dir/eco.odb
write_def $out_dir/eco.def
puts "eco: saved $out_dir/eco.odb"
