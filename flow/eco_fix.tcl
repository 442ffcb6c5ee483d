# Last timing fixes on the routed design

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

# Note every cell's master and place before the fixes
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Size and buffer on the failing paths only
# This session times the same parasitics as sign-off to within a picosecond, so the margin only covers
# the new wires of the changed nets, which are estimated here and routed afterwards.
set setup_margin 0.03
set hold_margin 0.02
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$max_routing_layer 0.15
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -sequence "sizeup,swap,buffer"

# Repair hold only where it fails, since the repair otherwise pads a hundred endpoints that already pass
set hold_worst [sta::worst_slack -min]
if {$hold_worst < $hold_margin} {
  repair_timing -hold -hold_margin $hold_margin
}

# Legalize only the new and resized cells
# Every other cell is locked, so that no untouched wire loses its pin.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && $before($name) eq [list [[$inst getMaster] getName] [$inst getLocation]]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Take up the wires of every net on a new, resized or moved cell
set added 0
set changed 0
set nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists before($name)]} {
    incr added
  } elseif {$before($name) ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    incr changed
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco fix: $added cells added, $changed cells resized or moved, [dict size $nets] nets to route again"
global_route -end_incremental
slack_line "after the fixes, on estimated wires for the changed nets"

# Fill the rows again and route the changed nets
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
check_placement -verbose
global_connect
source flow/route_rounds.tcl
lassign [route_rounds $out_dir/route_drc.rpt $out_dir/antenna.rpt "eco fix" 4] drc_count antennas
puts "eco fix: $drc_count router DRC violations, $antennas antenna violations"

# Save
write_db $out_dir/route.odb
write_def $out_dir/route.def
puts "eco fix: saved $out_dir/route.odb"
