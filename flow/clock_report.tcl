# Clock tree report

source flow/settings.tcl
set in_dir $::env(FLOW_IN)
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

# Read the tree with propagated clocks
read_lef $tech_lef
read_lef $cell_lef
foreach lef $memory_lefs {
  read_lef $lef
}
read_liberty $cell_lib
foreach lib $memory_libs {
  read_liberty $lib
}
read_def $in_dir/cts.def
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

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
puts [format "clock report: %-5s skew across both clocks %.3f ns over %d sinks (limit %.1f) %s" \
  $corner $skew [llength $all_arrivals] $max_skew $verdict]

if {$misses > 0} {
  puts "clock report: $corner FAIL with $misses misses"
  exit 1
}
puts "clock report: $corner pass"
