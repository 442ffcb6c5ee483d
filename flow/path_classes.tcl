# Worst setup paths by class on the routed design

source flow/settings.tcl
set out_dir $::env(FLOW_OUT)
file mkdir $out_dir

# Read the routed design at the slow corner with maximum RC
read_lef $tech_lef
read_lef $cell_lef
foreach lef $memory_lefs {
  read_lef $lef
}
read_liberty $slow_lib
foreach lib $memory_slow_libs {
  read_liberty $lib
}
read_def $::env(FLOW_DEF)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(FLOW_SPEF)
set dbu [[ord::get_db_block] getDbUnitsPerMicron]

# Summarize a path: slack, logic depth, the slowest stage and the longest hop between cells
proc summarize {class path_end} {
  global dbu out_dir
  set cells {}
  set slowest 0.0
  set slowest_cell ""
  set previous ""
  set previous_arrival 0.0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {[$pin is_top_level_port]} continue
    set inst [$pin instance]
    set name [get_full_name $inst]
    if {$previous ne "" && [sta::pin_direction $pin] eq "output" && $arrival - $previous_arrival > $slowest} {
      set slowest [expr {$arrival - $previous_arrival}]
      set slowest_cell "$name ([get_property $inst ref_name])"
    }
    set previous_arrival $arrival
    if {$name ne $previous} {
      lappend cells $inst
      set previous $name
    }
  }
  set longest 0.0
  set total 0.0
  for {set index 1} {$index < [llength $cells]} {incr index} {
    lassign [[sta::sta_to_db_inst [lindex $cells $index-1]] getLocation] x0 y0
    lassign [[sta::sta_to_db_inst [lindex $cells $index]] getLocation] x1 y1
    set hop [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
    set total [expr {$total + $hop}]
    if {$hop > $longest} {
      set longest $hop
    }
  }
  puts [format "path class: %-16s slack %7.3f ns, %2d cells, %5.0f um of hops, longest hop %4.0f um, slowest stage %.3f ns at %s" \
    $class [get_property $path_end slack] [llength $cells] $total $longest $slowest $slowest_cell]
  puts [format "path class: %-16s from %s to %s" $class [get_full_name [get_property $path_end startpoint]] \
    [get_full_name [get_property $path_end endpoint]]]
}

# Report the worst path of each class
set classes {
  rotation   {list -from {u_select.x_sin* u_select.x_cos*} -to u_select.turn_*}
  sine       {list -from u_lane*.u_unit.u_sine.* -to u_lane*.u_unit.product_*}
  sram_read  {list -through [get_pins -filter "direction == output" -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*" *]]}
  any        {list}
}
foreach {class selection} $classes {
  set arguments [eval $selection]
  set path_ends [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack {*}$arguments]
  if {[llength $path_ends] == 0} {
    puts "path class: $class FAIL no path found"
    exit 1
  }
  set path_end [lindex $path_ends 0]
  summarize $class $path_end
  report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3 \
    -from [get_property $path_end startpoint] -to [get_property $path_end endpoint] > $out_dir/class_$class.rpt
}

# List the twenty worst endpoints with their launching register
set path_ends [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
foreach path_end [lrange [lsort -real -index 0 [lmap path_end $path_ends { list [get_property $path_end slack] $path_end }]] 0 19] {
  set path_end [lindex $path_end 1]
  puts [format "path class: endpoint %7.3f ns %s from %s" [get_property $path_end slack] \
    [get_full_name [get_property $path_end endpoint]] [get_full_name [get_property $path_end startpoint]]]
}
