# Flops behind clock gates

source flow/settings.tcl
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

# Count the flop clock pins in the fan-out of each gate's output
set gated {}
set gates [get_cells -filter "ref_name == $clock_gate_cell" *]
foreach gate $gates {
  foreach pin [get_fanout -from [get_pins -of_objects $gate -filter "direction == output"] -flat -endpoints_only] {
    if {[get_property $pin is_register_clock]} {
      dict set gated [get_full_name $pin] 1
    }
  }
}
# Leave the spare flops out, as their clock pins are tied low by design
set flops 0
set spare_flops 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[string match spare_* [get_full_name $pin]]} {
    incr spare_flops
  } else {
    incr flops
  }
}
set memories [llength [get_cells -filter "ref_name =~ RM_IHPSG13_*" *]]
puts [format "clock gates: %d gates, %d of %d flop and SRAM clock pins behind a gate (%.1f%%), %d SRAMs, %d spare flops left out" \
  [llength $gates] [dict size $gated] $flops [expr {100.0 * [dict size $gated] / $flops}] $memories $spare_flops]

# No clock may pass two gates
# Walk up from each gate's clock pin through the tree's buffers and inverters to the first other driver.
set block [ord::get_db_block]
set series {}
foreach gate $gates {
  set inst [sta::sta_to_db_inst $gate]
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set master [[[$driver getInst] getMaster] getName]
    if {$master eq $clock_gate_cell} {
      lappend series "[get_full_name $gate] behind [[$driver getInst] getName]"
      break
    }
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} break
    set net [[[$driver getInst] findITerm A] getNet]
  }
}
foreach line [lrange $series 0 9] {
  puts "clock gates: two in series, $line"
}

# Bars
set least 85.0
if {[info exists ::env(CLOCK_GATES_LEAST)]} {
  set least $::env(CLOCK_GATES_LEAST)
}
set share [expr {100.0 * [dict size $gated] / $flops}]
set failed 0
if {[llength $series] > 0} {
  puts "clock gates: FAIL [llength $series] gates clocked through another gate"
  set failed 1
}
if {$share < $least} {
  puts [format "clock gates: FAIL %.1f%% of the clock pins gated, under %.1f%%" $share $least]
  set failed 1
}
if {$failed} {
  exit 1
}
puts [format "clock gates: no gate behind another, %.1f%% gated against at least %.1f%%" $share $least]
