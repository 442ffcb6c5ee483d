# Clock tree report

source flow/settings.tcl
set in_dir [expr {[info exists ::env(FLOW_IN)] ? $::env(FLOW_IN) : {}}]
set corner slow
if {[info exists ::env(FLOW_CORNER)]} {
  set corner $::env(FLOW_CORNER)
}
set max_insertion 3.0
set max_skew 0.6

# Pick the Liberty of the corner
if {$corner eq "fast"} {
  set cell_lib [string map {slow_1p08V_125C fast_1p32V_m40C} $slow_lib]
  set memory_libs [lmap lib $memory_slow_libs { string map {slow_1p08V_125C fast_1p32V_m55C} $lib }]
} elseif {$corner eq "slow"} {
  set cell_lib $slow_lib
  set memory_libs $memory_slow_libs
} else {
  puts "clock report: FAIL unknown corner $corner"
  exit 1
}

# Read the tree with propagated clocks, routed and extracted where a parasitics file is given
read_lef $tech_lef
read_lef $cell_lef
foreach lef $memory_lefs {
  read_lef $lef
}
read_liberty $cell_lib
foreach lib $memory_libs {
  read_liberty $lib
}
set ::clock_tree_built 1
if {[info exists ::env(FLOW_SPEF)]} {
  read_def $::env(FLOW_DEF)
  read_sdc constraints/func.sdc
  set_propagated_clock [all_clocks]
  read_spef $::env(FLOW_SPEF)
  puts "clock report: $corner corner, routed wires of $::env(FLOW_DEF)"
} else {
  read_def $in_dir/cts.def
  read_sdc constraints/func.sdc
  set_propagated_clock [all_clocks]
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  puts "clock report: $corner corner, placement estimate of $in_dir/cts.def"
}

# Collect the late arrival of the rising edge at every sink
# The edge leaves the port at time 0, so an arrival is the insertion delay, the port's drive included.
set misses 0
set all_arrivals {}
foreach clock {clk s_axi_aclk} {
  foreach kind {flop sram} {
    set arrivals($kind) {}
  }
  foreach pin [all_registers -rise_clock $clock -clock_pins -edge_triggered] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} continue
    set master [get_property [get_cells -of_objects $pin] ref_name]
    set kind [expr {[string match RM_IHPSG13_* $master] ? "sram" : "flop"}]
    lappend arrivals($kind) $arrival
  }

  # Report insertion per sink kind
  foreach kind {flop sram} {
    set count [llength $arrivals($kind)]
    if {$count == 0} {
      puts [format "clock report: %-5s %-10s %-4s no sinks" $corner $clock $kind]
      continue
    }
    set low [tcl::mathfunc::min {*}$arrivals($kind)]
    set high [tcl::mathfunc::max {*}$arrivals($kind)]
    set verdict [expr {$high <= $max_insertion ? "ok" : "FAIL"}]
    if {$verdict ne "ok"} {
      incr misses
    }
    puts [format "clock report: %-5s %-10s %-4s %6d sinks, insertion %.3f to %.3f ns (limit %.1f) %s" \
      $corner $clock $kind $count $low $high $max_insertion $verdict]
    lappend all_arrivals {*}$arrivals($kind)
  }
}

# Report each SRAM's lead over its capture registers
# The read data goes straight into these registers, which may be clocked up to 0.3 ns after the SRAM.
foreach memory [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] {
  set clock_arrival [get_property [get_pins -of_objects $memory -filter "lib_pin_name == A_CLK"] arrival_max_rise]
  set captures {}
  foreach data_pin [get_pins -of_objects $memory -filter "direction == output"] {
    foreach load [get_pins -of_objects [get_nets -of_objects $data_pin] -filter "direction == input"] {
      foreach capture [get_pins -of_objects [get_cells -of_objects $load] -filter "lib_pin_name == CLK"] {
        lappend captures [get_property $capture arrival_max_rise]
      }
    }
  }
  if {[llength $captures] == 0 || $clock_arrival eq ""} continue
  set capture_mean [expr {[tcl::mathop::+ 0.0 {*}$captures] / [llength $captures]}]
  puts [format "clock report: %-5s sram %-50s clock %.3f ns, capture registers %.3f to %.3f ns, lead %.3f ns" \
    $corner [get_full_name $memory] $clock_arrival [tcl::mathfunc::min {*}$captures] [tcl::mathfunc::max {*}$captures] \
    [expr {$capture_mean - $clock_arrival}]]
}

# Skew over the flop pins alone, and the gated flops against the ungated ones
# The SRAMs run ahead of their capture registers by design, so the aim of 0.35 ns counts flops only.
set gated {}
foreach gate [get_cells -filter "ref_name == $clock_gate_cell" *] {
  foreach pin [get_fanout -from [get_pins -of_objects $gate -filter "direction == output"] -flat -endpoints_only] {
    dict set gated [get_full_name $pin] 1
  }
}
set flop_arrivals {}
set gated_arrivals {}
set ungated_arrivals {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  if {[string match spare_* [get_full_name $pin]]} continue
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq ""} continue
  lappend flop_arrivals $arrival
  if {[dict exists $gated [get_full_name $pin]]} {
    lappend gated_arrivals $arrival
  } else {
    lappend ungated_arrivals $arrival
  }
}
proc mean_arrival {values} {
  expr {[llength $values] ? [tcl::mathop::+ 0.0 {*}$values] / [llength $values] : 0.0}
}
if {[llength $flop_arrivals] > 0} {
  set flop_skew [expr {[tcl::mathfunc::max {*}$flop_arrivals] - [tcl::mathfunc::min {*}$flop_arrivals]}]
  puts [format "clock report: %-5s skew over flop pins %.3f ns over %d pins (aim 0.35)" $corner $flop_skew \
    [llength $flop_arrivals]]
  puts [format "clock report: %-5s gated flops %d at a mean of %.3f ns, ungated flops %d at a mean of %.3f ns" \
    $corner [llength $gated_arrivals] [mean_arrival $gated_arrivals] [llength $ungated_arrivals] \
    [mean_arrival $ungated_arrivals]]
}

# Skew across both clocks
if {[llength $all_arrivals] == 0} {
  puts "clock report: $corner FAIL no clock sink was measured"
  exit 1
}
set skew [expr {[tcl::mathfunc::max {*}$all_arrivals] - [tcl::mathfunc::min {*}$all_arrivals]}]
set verdict [expr {$skew <= $max_skew ? "ok" : "FAIL"}]
if {$verdict ne "ok"} {
  incr misses
}
puts [format "clock report: %-5s skew over all pins of both clocks %.3f ns over %d sinks (limit %.1f) %s" \
  $corner $skew [llength $all_arrivals] $max_skew $verdict]

if {$misses > 0} {
  puts "clock report: $corner FAIL with $misses misses"
  exit 1
}
puts "clock report: $corner pass"
