# Liberty model against the extracted macro

source flow/settings.tcl
set corner $::env(FLOW_CORNER)
set side $::env(FLOW_CHECK_SIDE)
set check_dir $::env(FLOW_CHECK_DIR)
set slew 0.1
if {[info exists ::env(FLOW_CHECK_SLEW)]} {
  set slew $::env(FLOW_CHECK_SLEW)
}
file mkdir $check_dir

switch $corner {
  slow { set corner_name slow_1p08V_125C }
  fast { set corner_name fast_1p32V_m40C }
  default {
    puts "model check: FAIL unknown corner $corner"
    exit 1
  }
}
set prefix "model check: $corner_name"

# Read the extracted macro or the model
# The macro side reads the final netlist with the corner's parasitics, one corner in the session as sign-off does.
if {$side eq "macro"} {
  set_thread_count $thread_count
  set cell_lib $slow_lib
  set memory_libs $memory_slow_libs
  if {$corner eq "fast"} {
    set cell_lib [string map {slow_1p08V_125C fast_1p32V_m40C} $slow_lib]
    set memory_libs [lmap lib $memory_slow_libs { string map {slow_1p08V_125C fast_1p32V_m55C} $lib }]
  }
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $memory_lefs {
    read_lef $lef
  }
  read_liberty $cell_lib
  foreach lib $memory_libs {
    read_liberty $lib
  }
  read_verilog $::env(FLOW_NETLIST)
  link_design spurrite_cfa
  read_spef $::env(FLOW_SPEF)
  puts "$prefix: macro from $::env(FLOW_NETLIST) and $::env(FLOW_SPEF)"

  # Write a top with one instance of the model, port for port
  set buses {}
  set bits {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    regexp {^([^\[]+)(?:\[(\d+)\])?$} $name -> base index
    dict set buses $base [get_property $port direction]
    if {$index ne ""} {
      dict lappend bits $base $index
    }
  }
  set file [open $check_dir/spurrite_cfa_check.v w]
  puts $file "// Top for the model check, written by flow/model_check.tcl"
  puts $file "module spurrite_cfa_check ([join [dict keys $buses] {, }]);"
  dict for {base direction} $buses {
    set range ""
    if {[dict exists $bits $base]} {
      set indices [dict get $bits $base]
      set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
    }
    puts $file "  $direction $range$base;"
  }
  set connections [lmap base [dict keys $buses] { format ".%s(%s)" $base $base }]
  puts $file "  spurrite_cfa macro ([join $connections {, }]);"
  puts $file "endmodule"
  close $file
} elseif {$side eq "model"} {
  read_liberty $::env(FLOW_MODEL)
  read_verilog $check_dir/spurrite_cfa_check.v
  link_design spurrite_cfa_check
  puts "$prefix: model $::env(FLOW_MODEL)"
} else {
  puts "$prefix: FAIL unknown side $side"
  exit 1
}

# Constrain both sides alike
# Ports on s_axi_aclk are the AXI ports and chain 7, as in the main mode. Every port delay is 0 against its
# clock, so the two sides differ in slack exactly as their arcs differ.
create_clock -name clk -period 6.25 [get_ports clk]
create_clock -name s_axi_aclk -period 12.5 [get_ports s_axi_aclk]
set_propagated_clock [all_clocks]
set_input_transition $slew [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.025 [get_ports {cur_* s_axi_* scan_out*}]
set port_clocks {}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name in {clk s_axi_aclk}} continue
  set clock clk
  if {[string match s_axi_* $name] || $name in {scan_in[7] scan_out[7]}} {
    set clock s_axi_aclk
  }
  dict set port_clocks $name $clock
  if {[get_property $port direction] eq "input"} {
    set_input_delay 0.0 -clock $clock $port
  } else {
    set_output_delay 0.0 -clock $clock $port
  }
}
set_false_path -hold -from [get_ports {rst_n s_axi_aresetn}]

# Derate the macro side and disable its bypass arcs, as for the model
# The model's arcs carry the derate already, so the model side gets none.
if {$side eq "macro"} {
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late 1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late 1.05 -net_delay
  set nets [list [get_nets test_mode]]
  set bypass_count 0
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      set master [get_property $cell ref_name]
      if {[string match sg13g2_buf_* $master]} {
        lappend nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      } elseif {[string match sg13g2_mux2_* $master] && [get_full_name $load] eq "[get_full_name $cell]/S"} {
        set_disable_timing -from A1 -to X $cell
        incr bypass_count
      }
    }
  }
  if {$bypass_count != 2} {
    puts "$prefix: FAIL test_mode reaches $bypass_count mux selects, expected the 2 reset bypass muxes"
    exit 1
  }
}

# Time every port arc, worst path per capture clock
# Recovery and removal paths would stand in a group of their own, across both clocks, so each capture clock gets
# a group that holds them too. find_timing_paths -to with a clock crashed the timer of the model side.
group_path -name capture_clk -to [get_clocks clk]
group_path -name capture_s_axi_aclk -to [get_clocks s_axi_aclk]
puts "$prefix: timing [dict size $port_clocks] ports on the $side side at $slew ns input slew"
set results [open $check_dir/${corner}_$side.txt w]
set count 0
dict for {name clock} $port_clocks {
  set port [get_ports $name]
  set direction [get_property $port direction]
  foreach {check delay} {setup max hold min} {
    foreach edge {rise fall} {
      if {$direction eq "input"} {
        set ends [find_timing_paths -path_delay $delay -${edge}_from $port -group_path_count 1 -endpoint_path_count 1]
      } else {
        set ends [find_timing_paths -path_delay $delay -${edge}_to $port -group_path_count 1 -endpoint_path_count 1]
      }
      foreach end $ends {
        set capture [get_property $end endpoint_clock]
        set slack [get_property $end slack]
        if {$capture eq "" || abs($slack) > 1e6} continue
        puts $results [list $name $direction $clock $check $edge [get_name $capture] $slack]
        incr count
      }
    }
  }
}
close $results
puts "$prefix: $count arcs timed on the $side side"

# Keep full paths of a few ports for reading beside the other side
set sample_ports {cmd_in_valid cmd_out_valid cur_ready cur_valid s_axi_awvalid s_axi_rvalid rst_n scan_en scan_out[0]}
set report_file $check_dir/${corner}_${side}_paths.rpt
file delete $report_file
foreach name $sample_ports {
  set port [get_ports $name]
  if {[get_property $port direction] eq "input"} {
    report_checks -path_delay min_max -from $port -format full_clock -digits 3 >> $report_file
  } else {
    report_checks -path_delay min_max -to $port -format full_clock -digits 3 >> $report_file
  }
}
if {$side eq "macro"} {
  exit 0
}

# Read both sides
# A port can reach a clock through a setup and a recovery check, which the model writes as setup, so the worse
# of the two stands for the arc.
proc read_arcs {path} {
  if {![file exists $path]} {
    puts "model check: FAIL no results in $path"
    exit 1
  }
  set file [open $path]
  set arcs {}
  while {[gets $file line] >= 0} {
    if {[catch {llength $line} size] || $size != 7 || ![string is double -strict [lindex $line 6]]} {
      puts "model check: FAIL unparsed line in $path: $line"
      exit 1
    }
    lassign $line name direction clock check edge capture slack
    set key [list $name $check $edge $capture]
    if {[dict exists $arcs $key] && [lindex [dict get $arcs $key] 2] <= $slack} continue
    dict set arcs $key [list $direction $clock $slack]
  }
  close $file
  return $arcs
}
set macro_arcs [read_arcs $check_dir/${corner}_macro.txt]
set model_arcs [read_arcs $check_dir/${corner}_model.txt]

# Compare arc by arc, 3% of the port's clock period
set limits {clk 0.1875 s_axi_aclk 0.375}
set failures {}
set worst {}
foreach key [lsort -unique [concat [dict keys $macro_arcs] [dict keys $model_arcs]]] {
  lassign $key name check edge capture
  if {![dict exists $model_arcs $key]} {
    lappend failures "missing: $key in the macro, not in the model"
    continue
  }
  if {![dict exists $macro_arcs $key]} {
    lappend failures "missing: $key in the model, not in the macro"
    continue
  }
  lassign [dict get $macro_arcs $key] direction clock macro_slack
  set model_slack [lindex [dict get $model_arcs $key] 2]
  set difference [expr {$model_slack - $macro_slack}]
  set limit [dict get $limits $clock]
  if {abs($difference) > $limit} {
    lappend failures [format "over the limit: %s: macro %.3f ns, model %.3f ns, difference %+.3f ns (limit %.4f)" \
      $key $macro_slack $model_slack $difference $limit]
  }
  switch -glob -- $name {
    cmd_in_* { set group cmd_in }
    cmd_out_* { set group cmd_out }
    cur_* { set group cur }
    rst_n - s_axi_aresetn { set group resets }
    s_axi_* { set group [expr {$direction eq "input" ? "s_axi_in" : "s_axi_out"}] }
    default { set group scan }
  }
  dict incr counts $group
  if {![dict exists $worst $group] || abs($difference) > abs([lindex [dict get $worst $group] 0])} {
    dict set worst $group [list $difference $key $macro_slack $model_slack $limit]
  }
}

# Report the worst arc of each group
puts "$prefix: slack with every port at 0 ns, macro against model"
foreach group {cmd_in cmd_out cur s_axi_in s_axi_out scan resets} {
  if {![dict exists $worst $group]} {
    lappend failures "missing: no arc timed in group $group"
    continue
  }
  lassign [dict get $worst $group] difference key macro_slack model_slack limit
  puts [format "%s: %-9s %4d arcs, worst %-40s macro %7.3f ns, model %7.3f ns, difference %+.3f ns (limit %.4f)" \
    $prefix $group [dict get $counts $group] $key $macro_slack $model_slack $difference $limit]
}
foreach failure [lrange $failures 0 19] {
  puts "$prefix: $failure"
}
if {[llength $failures]} {
  puts "$prefix: FAIL [llength $failures] arcs differ or are missing"
  exit 1
}
puts "$prefix: PASS [dict size $macro_arcs] arcs within 3% of their clock period"
