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
set flops [llength [all_registers -edge_triggered -clock_pins]]
set memories [llength [get_cells -filter "ref_name =~ RM_IHPSG13_*" *]]
puts [format "clock gates: %d gates, %d of %d flop and SRAM clock pins behind a gate (%.1f%%), %d SRAMs" \
  [llength $gates] [dict size $gated] $flops [expr {100.0 * [dict size $gated] / $flops}] $memories]
