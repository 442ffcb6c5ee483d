# Clock tree of spurrite_cfa

source flow/settings.tcl
source flow/regions.tcl
set in_dir $::env(FLOW_IN)
set out_dir $::env(FLOW_OUT)
file mkdir $out_dir
set_thread_count $thread_count

# Read the placed design at the slow and the fast corner
# Hold is repaired at both corners in this one session, since the fast corner alone failed hold by 0.1 ns
# once the tree was built. Late arrivals and the tree's balance follow the slow corner.
define_corners slow fast
read_lef $tech_lef
read_lef $cell_lef
foreach lef $memory_lefs {
  read_lef $lef
}
read_liberty -corner slow $slow_lib
foreach lib $memory_slow_libs {
  read_liberty -corner slow $lib
}
read_liberty -corner fast [string map {slow_1p08V_125C fast_1p32V_m40C} $slow_lib]
foreach lib $memory_slow_libs {
  read_liberty -corner fast [string map {slow_1p08V_125C fast_1p32V_m55C} $lib]
}
read_db $in_dir/place.odb
read_sdc constraints/func.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_dont_use $dont_use_cells

# Routing layers and capacity as in placement
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$max_routing_layer 0.15

# Build the trunks and the H-tree by hand
# The tree builder on its own ran the trunk back and forth across the die, so the clocks enter, run to the
# die centre and spread to sixteen taps on buffers placed here.
estimate_parasitics -placement
source flow/clock_trunk.tcl
puts "regions: [join_regions] added cells moved to the group of the region where they stand"
detailed_placement
write_db $out_dir/trunk.odb
puts "cts: trunks saved in $out_dir/trunk.odb"

# Build the trees behind the clock gates, then below the taps
# The gated trees come first, so the trees below the taps see how deep each gate's tree is.
# The kit's fanout limit of 8 applies to clock nets too, so no leaf cluster may drive more than 8 sinks.
# Options that only the router's tree builder takes come from the tool options file.
set block [ord::get_db_block]
set gated_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $clock_gate_cell} {
    lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
set tap_nets {}
foreach tap [concat $clock_taps [list $axi_tap]] {
  lappend tap_nets [get_full_name [get_nets -of_objects [get_pins -of_objects $tap -filter "direction==output"]]]
}
set far_buffer_distance 80.0
# The trees below the taps clock their pins at the full rate, so they take no buffer above sg13g2_buf_8,
# which halved their buffers' internal power against sg13g2_buf_16 leaves. The trees behind the gates run
# only as often as their enables.
set tree_options [list -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8} -sink_clustering_size 8]
set gated_tree_options [list -root_buf sg13g2_buf_8 -buf_list {sg13g2_buf_4 sg13g2_buf_8} -sink_clustering_size 8]
if {[info exists ::env(FLOW_TOOL_OPTIONS)]} {
  source $::env(FLOW_TOOL_OPTIONS)
  lappend tree_options {*}$::clock_tree_tool_options
  lappend gated_tree_options {*}$::clock_tree_tool_options
}
clock_tree_synthesis -clk_nets $gated_nets {*}$gated_tree_options

# Move lone buffers that stand far from their gate up to the gate
# Rows in the channels between SRAM strips are full of capture registers, so the buffer behind such a gate is
# placed across an SRAM and its wire runs there and back. Taken out, it left the gate driving up to 8 registers
# over 270 um, and their clock slew reached 226 ps at the typical corner against 150 ps.
set far_buffers {}
foreach net_name $gated_nets {
  set net [$block findNet $net_name]
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} continue
  set buffer [[lindex $loads 0] getInst]
  if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} continue
  if {[llength [[[$buffer findITerm X] getNet] getITerms]] > 9} continue
  set gate_box [[[$net getFirstOutput] getInst] getBBox]
  set buffer_box [$buffer getBBox]
  set distance [expr {(abs([$gate_box xMin] - [$buffer_box xMin]) + abs([$gate_box yMin] - [$buffer_box yMin])) / double($dbu)}]
  if {$distance > $far_buffer_distance} {
    lappend far_buffers [get_cells [$buffer getName]]
  }
}
foreach buffer $far_buffers {
  set inst [$block findInst [get_full_name $buffer]]
  set gate [[[[$inst findITerm A] getNet] getFirstOutput] getInst]
  $inst setLocation {*}[$gate getLocation]
}
puts "cts: [llength $far_buffers] buffers behind clock gates moved up to their gate from over $far_buffer_distance um"
clock_tree_synthesis -clk_nets $tap_nets {*}$tree_options
set ::clock_tree_built 1
puts "cts: trees built below [llength $tap_nets] taps and [llength $gated_nets] clock gates"

# Take out the tap buffers
# The tree builder puts a root buffer of its own right after each tap, so the tap buffer is a stage that does
# nothing. That root buffer then stands for the tap.
set roots {}
foreach tap [concat $clock_taps [list $axi_tap]] {
  set loads [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $tap -filter "direction==output"]] \
    -filter "direction==input"]
  set clock_cells [lsearch -all -inline -not -exact $clock_cells $tap]
  if {[llength $loads] == 1} {
    set root [get_cells -of_objects $loads]
    remove_buffers [list $tap]
    lappend roots $root
  } else {
    lappend roots $tap
  }
}
set axi_tap [lindex $roots end]
set clock_taps [lrange $roots 0 end-1]

write_db $out_dir/trees.odb
puts "cts: trees saved in $out_dir/trees.odb"

# Balance the taps, the gate feeds and the s_axi_aclk tap
source flow/clock_balance.tcl
set branches [concat $clock_taps $clock_feeds [list $axi_tap]]
set delay_count [balance_branches $branches sg13g2_buf_4 0.14 12]

# Clock each SRAM ahead of its capture registers
set sram_lead 0.22
set sram_longest_lead 0.28
lead_sram_clocks $sram_lead $sram_longest_lead sg13g2_buf_4

# Bring the ungated flops up to the gated flops of their branch
set leaf_delay_count [balance_gated_leaves [concat $clock_taps [list $axi_tap]] sg13g2_buf_2 0.08 2]

# Keep room on one clock leaf beside each spare group
source flow/spare_leaves.tcl

# Drop tree buffers that drive nothing
# Moving an SRAM's clock pin up its tree leaves the leaf buffer that fed it with no load, clocked at the full
# rate for nothing.
set dropped 0
for {set round 0} {$round < 4} {incr round} {
  set idle {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] <= 1} {
      lappend idle [list $inst $net]
    }
  }
  if {[llength $idle] == 0} break
  foreach entry $idle {
    lassign $entry inst net
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr dropped
  }
}
puts "cts: $dropped tree buffers that drove nothing removed"

# Legalize and freeze the tree
puts "regions: [join_regions] added cells moved to the group of the region where they stand"
detailed_placement
set tree_cells {}
foreach clock {clk s_axi_aclk} {
  lappend tree_cells {*}[tree_buffers [[$block findBTerm $clock] getNet]]
}
set_dont_touch $tree_cells
estimate_parasitics -placement
set arrivals [branch_arrivals $branches]
set all_arrivals {}
dict for {name values} $arrivals {
  lappend all_arrivals {*}$values
  puts [format "cts: branch %-34s %5d sinks, %.3f to %.3f ns, mean %.3f ns" $name [llength $values] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [mean_of $values]]
}
puts [format "cts: %d delay buffers, sinks from %.3f to %.3f ns" $delay_count \
  [tcl::mathfunc::min {*}$all_arrivals] [tcl::mathfunc::max {*}$all_arrivals]]
write_db $out_dir/tree.odb
puts "cts: tree saved in $out_dir/tree.odb"

# Port budgets now follow the mean arrival of the tree
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# Repair setup, then hold at both corners
# The SRAM inputs need a hold margin of 0.1 ns, and every end takes it. Release 1.1 added 0.05 ns more for
# the difference between this session's wire estimate and a session that reads the saved DEF; the repair
# passes on the extracted route take that up instead, since the extra margin doubled the hold cells.
set hold_margin 0.10
estimate_parasitics -placement
repair_design
puts "cts: worst setup slack before repair [format %.3f [sta::worst_slack -max]] ns"
puts "cts: worst hold slack before repair [format %.3f [sta::worst_slack -min]] ns"
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin $hold_margin
puts "cts: worst setup slack after hold repair [format %.3f [sta::worst_slack -max]] ns"

# Repair setup once more where hold repair took it, and hold behind that
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin $hold_margin
puts "regions: [rehome_cells] sent to the middle of their neighbours in other regions"
puts "regions: [join_regions] added cells moved to the group of the region where they stand"
detailed_placement
check_placement -verbose
puts "cts: legal"

# Timing summary at each corner
estimate_parasitics -placement
set memories [get_cells -filter "ref_name =~ RM_IHPSG13_1P_*" *]
group_path -name sram_read -from $memories
group_path -name inputs -from [all_inputs]
group_path -name outputs -to [all_outputs]

proc group_slack {group delay corner} {
  set sum 0.0
  set failing 0
  foreach path_end [find_timing_paths -path_delay $delay -corner $corner -path_group $group -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0] {
    set sum [expr {$sum + [get_property $path_end slack]}]
    incr failing
  }
  set path_end [lindex [find_timing_paths -path_delay $delay -corner $corner -path_group $group -group_path_count 1] 0]
  set worst none
  if {$path_end ne ""} {
    set worst [format %.3f [get_property $path_end slack]]
  }
  list $worst $sum $failing
}

set report [open $out_dir/timing.rpt w]
puts $report [format "%-12s %-6s %-6s %10s %12s %8s" group check corner wns_ns tns_ns failing]
foreach corner {slow fast} {
  foreach group {clk s_axi_aclk sram_read inputs outputs} {
    foreach {check delay} {setup max hold min} {
      lassign [group_slack $group $delay $corner] worst sum failing
      puts $report [format "%-12s %-6s %-6s %10s %12.3f %8d" $group $check $corner $worst $sum $failing]
      puts [format "cts: %-4s %-5s %-12s worst %8s ns, tns %10.3f ns, %d failing endpoints" $corner $check $group \
        $worst $sum $failing]
    }
  }
}
close $report
report_checks -path_delay max -group_path_count 5 -format full_clock -fields {fanout capacitance} > $out_dir/worst_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock -fields {fanout capacitance} > $out_dir/worst_hold_paths.rpt
report_design_area

# Save
write_db $out_dir/cts.odb
write_def $out_dir/cts.def
puts "cts: saved $out_dir/cts.odb"
