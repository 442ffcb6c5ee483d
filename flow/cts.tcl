# Clock tree of spurrite_cfa

source flow/settings.tcl
set in_dir $::env(FLOW_IN)
set out_dir $::env(FLOW_OUT)
file mkdir $out_dir
set_thread_count $thread_count

# Read the placed design at the slow corner
read_lef $tech_lef
read_lef $cell_lef
foreach lef $memory_lefs {
  read_lef $lef
}
read_liberty $slow_lib
foreach lib $memory_slow_libs {
  read_liberty $lib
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

# Build both trees
# The kit's fanout limit of 8 applies to clock nets too, so no leaf cluster may drive more than 8 sinks.
# The SRAM clock pins are sinks of the register tree, which keeps them level with their capture flops.
# The trees are built for balance alone, since a timing-driven tree spread the clk registers by 0.5 ns or more.
estimate_parasitics -placement
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_size 8 -max_skew 0.2
set ::clock_tree_built 1
puts "cts: trees built for [llength [all_clocks]] clocks"

proc clock_arrivals {clock} {
  set arrivals {}
  foreach pin [all_registers -rise_clock $clock -clock_pins -edge_triggered] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  return $arrivals
}

proc mean_arrival {clock} {
  set arrivals [clock_arrivals $clock]
  expr {[tcl::mathop::+ 0.0 {*}$arrivals] / max(1, [llength $arrivals])}
}

# Delay the AXI tree past the latest clk register
# The clocks are timed as synchronous within one skew budget, but the AXI tree has under a hundred sinks
# and comes out about 2 ns early. A buffer chain at its port brings it level. The chain aims 0.15 ns past
# the latest clk register rather than at the mean for two reasons. This estimate prices the long clk wires
# lower than the clock report's does, and the chain is cells alone, so it speeds up more at the fast corner
# than the wire-heavy clk tree. Aimed at the mean it fell 0.25 ns under the earliest clk register there.
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port_box [[$block findBTerm s_axi_aclk] getBBox]
set chain_x [expr {[$port_box xMin] / double($dbu)}]
set chain_y [expr {[$port_box yMin] / double($dbu) - 20.0}]
set chain_margin 0.15
set core_arrival [expr {[tcl::mathfunc::max {*}[clock_arrivals clk]] + $chain_margin}]
set axi_arrival [mean_arrival s_axi_aclk]
set stage_delay 0.0
set chain {}
while {[llength $chain] < 40} {
  set gap [expr {$core_arrival - $axi_arrival}]
  if {$gap <= $stage_delay / 2} break
  set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets -of_objects [get_ports s_axi_aclk]] \
    -location [list $chain_x $chain_y] -buffer_name axi_clock_delay]
  lappend chain $buffer
  estimate_parasitics -placement
  set new_arrival [mean_arrival s_axi_aclk]
  set stage_delay [expr {$new_arrival - $axi_arrival}]
  set axi_arrival $new_arrival
}
if {[llength $chain] > 0} {
  set_dont_touch $chain
}
puts [format "cts: latest clk register at %.3f ns, s_axi_aclk registers at %.3f ns after %d delay buffers" \
  [expr {$core_arrival - $chain_margin}] $axi_arrival [llength $chain]]

# Port budgets now follow the mean arrival of the tree
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# Repair setup, then hold
# The hold margin of 0.1 ns is what the SRAM inputs need, and it is applied to every end.
set hold_margin 0.1
estimate_parasitics -placement
repair_design
puts "cts: worst setup slack before repair [format %.3f [sta::worst_slack -max]] ns"
puts "cts: worst hold slack before repair [format %.3f [sta::worst_slack -min]] ns"
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
puts "cts: legal"

# Timing summary at the slow corner
estimate_parasitics -placement
set memories [get_cells -filter "ref_name =~ RM_IHPSG13_1P_*" *]
group_path -name sram_read -from $memories
group_path -name inputs -from [all_inputs]
group_path -name outputs -to [all_outputs]

proc group_slack {group delay} {
  set worst ""
  set sum 0.0
  set failing 0
  foreach path_end [find_timing_paths -path_delay $delay -path_group $group -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0] {
    set slack [get_property $path_end slack]
    set sum [expr {$sum + $slack}]
    incr failing
  }
  set path_end [lindex [find_timing_paths -path_delay $delay -path_group $group -group_path_count 1] 0]
  if {$path_end ne ""} {
    set worst [format %.3f [get_property $path_end slack]]
  } else {
    set worst none
  }
  list $worst $sum $failing
}

set report [open $out_dir/timing.rpt w]
puts $report [format "%-12s %-6s %10s %12s %8s" group check wns_ns tns_ns failing]
foreach group {clk s_axi_aclk sram_read inputs outputs} {
  foreach {check delay} {setup max hold min} {
    lassign [group_slack $group $delay] worst sum failing
    puts $report [format "%-12s %-6s %10s %12.3f %8d" $group $check $worst $sum $failing]
    puts [format "cts: %-5s %-12s worst %8s ns, tns %10.3f ns, %d failing endpoints" $check $group $worst $sum $failing]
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
