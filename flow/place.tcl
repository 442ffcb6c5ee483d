# Placement of spurrite_cfa

source flow/settings.tcl
source flow/regions.tcl
set in_dir $::env(FLOW_IN)
set out_dir $::env(FLOW_OUT)
file mkdir $out_dir
set_thread_count $thread_count

# Read the scan netlist at the slow corner
read_lef $tech_lef
read_lef $cell_lef
foreach lef $memory_lefs {
  read_lef $lef
}
read_liberty $slow_lib
foreach lib $memory_slow_libs {
  read_liberty $lib
}
read_db $in_dir/scan.odb
read_sdc constraints/func.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set block [ord::get_db_block]
set_dont_use $dont_use_cells

# Routing layers and the capacity the placer may count on
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$max_routing_layer 0.15

# Global placement, with the inferred clock gates left out
# Each gate's clock output and enable would pull its registers and every register of its enable into one
# heap, away from the logic that feeds them. The gates stand at the centre of their registers afterwards.
set detached {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate_cell || ![string match *clockgate* [$inst getName]]} continue
  set output [$inst findITerm GCLK]
  set enable [$inst findITerm GATE]
  lappend detached [list $inst [$output getNet] [$enable getNet]]
  $output disconnect
  $enable disconnect
}
global_placement -density $place_density -routability_driven
foreach entry $detached {
  lassign $entry inst output enable
  [$inst findITerm GCLK] connect $output
  [$inst findITerm GATE] connect $enable
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} continue
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  if {$count > 0} {
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  }
}
puts "place: global placement done, [llength $detached] clock gates put at the centre of their registers"

# Spare cell groups for later metal-only changes, among the placed logic
source flow/spares.tcl

# First registers behind the functional inputs and resets at their pins
source flow/port_cells.tcl
first_registers_to_pins

# Line each capture flop up under its SRAM read pin
# The placer spread them along the fence in any order, and the read nets then crossed up to 500 um
# of the macro's width, beyond the 64 fF that the SRAM output can drive.
set aligned 0
foreach memory [$block getInsts] {
  if {![[$memory getMaster] isBlock]} continue
  foreach iterm [$memory getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin_box [$iterm getBBox]
    foreach load [[$iterm getNet] getITerms] {
      set flop [$load getInst]
      if {$flop eq $memory} continue
      lassign [$flop getLocation] flop_x flop_y
      $flop setLocation [expr {[$pin_box xMin] - [[$flop getMaster] getWidth] / 2}] $flop_y
      incr aligned
    }
  }
}
puts "place: $aligned capture flops lined up under their SRAM pins"

# Stitch the chains by the placed locations
source flow/scan_stitch.tcl

# Keep the SRAM read nets unbuffered, since the read access leaves no time for a buffer
set read_nets 0
foreach memory [get_cells -filter "ref_name =~ RM_IHPSG13_1P_*" *] {
  foreach pin [get_pins -of_objects $memory -filter "direction == output"] {
    set net [get_nets -of_objects $pin]
    if {$net ne ""} {
      set_dont_touch $net
      incr read_nets
    }
  }
}
puts "place: $read_nets SRAM read nets kept unbuffered"

# Buffer every port, so that the chip sees one known cell at each pin
# The port repair passes over inputs under case analysis (scan_en and test_mode), so those get their buffer
# here. Each input buffer then stands at its pin, which bounds the pin's capacitance to the buffer and a
# short wire. The clock ports feed their trunk's first buffer instead.
buffer_ports
set port_buffer_cell {}
set core [$block getCoreArea]
set inserted_ports 0
set moved_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in {clk s_axi_aclk}} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 0} continue
  set first [[lindex $loads 0] getInst]
  if {[llength $loads] == 1 && [string match sg13g2_buf_* [[$first getMaster] getName]]} {
    set buffer $first
    if {$port_buffer_cell eq ""} {
      set port_buffer_cell [[$first getMaster] getName]
    }
  } else {
    set load_pins {}
    foreach iterm $loads {
      lappend load_pins [get_pins [$iterm getName]]
    }
    set cell [expr {$port_buffer_cell eq "" ? "sg13g2_buf_2" : $port_buffer_cell}]
    set name [string map {[ _ ] _} [$bterm getName]]
    insert_buffer -buffer_cell $cell -load_pins $load_pins -buffer_name port_$name -net_name port_${name}_net
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set buffer [$iterm getInst]
      }
    }
    incr inserted_ports
  }
  set pin [$bterm getBBox]
  set master [$buffer getMaster]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr moved_ports
}
puts "place: $inserted_ports input buffers added where the port repair left none, $moved_ports stood at their pins"

# Put each output port's buffer at its pin as well, so that the last cell in front of every output is at its pin
set moved_outputs 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} continue
  set pin [$bterm getBBox]
  set master [$driver getMaster]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED
  incr moved_outputs
}
puts "place: $moved_outputs output buffers stood at their pins"

# Constant SRAM inputs on tie cells of their own beside the pins
source flow/sram_ties.tcl
puts "place: [tie_sram_constants]"
set ::sram_pin_buffers {}
puts "place: [buffer_far_sram_inputs sg13g2_buf_8 150.0]"
foreach buffer $::sram_pin_buffers {
  set_dont_touch [get_cells [$buffer getName]]
}

# Repair drive and fanout, scan_en and the resets included, then legalise
estimate_parasitics -placement
repair_design

# Repair setup on the placed netlist; the slack before it is logged for the RTL owners
puts "place: worst setup slack before repair [format %.3f [sta::worst_slack -max]] ns"
repair_timing -setup -setup_margin 0.05
puts "place: worst setup slack after repair [format %.3f [sta::worst_slack -max]] ns"

# Move each SRAM tie cell beside its pin
# The tie cells come after the fences and were placed anywhere. A tie on the far side of its SRAM
# sent one wire a pin across the macro on TopMetal1, where detailed routing ran out of tracks.
set moved_ties 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
  set net NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net eq "NULL"} continue
  foreach load [$net getITerms] {
    set memory [$load getInst]
    if {![[$memory getMaster] isBlock]} continue
    set pin_box [$load getBBox]
    set memory_box [$memory getBBox]
    set gap [expr {round(10 * [$block getDbUnitsPerMicron])}]
    if {[$pin_box yMin] - [$memory_box yMin] < [$memory_box yMax] - [$pin_box yMax]} {
      set tie_y [expr {[$memory_box yMin] - $gap - [[$inst getMaster] getHeight]}]
    } else {
      set tie_y [expr {[$memory_box yMax] + $gap}]
    }
    $inst setLocation [$pin_box xMin] $tie_y
    incr moved_ties
    break
  }
}
puts "place: $moved_ties SRAM tie cells moved beside their pins"

# Port buffers on the rows at their pins, held there while the rest is legalized
set port_buffers [port_buffers_to_pins]
puts "place: [llength $port_buffers] port buffers packed at their pins"
puts "regions: [rehome_cells] sent to the middle of their neighbours in other regions"
puts "regions: [join_regions] added cells moved to the group of the region where they stand"
foreach inst [$block getInsts] {
  set start($inst) [$inst getLocation]
}
detailed_placement
# The first registers moved to their pins stay there while placement improves: its swaps had pulled them back
# toward their loads, up to 150 um from the pins
foreach register $first_registers {
  $register setPlacementStatus FIRM
}
improve_placement
foreach cell [concat $port_buffers $first_registers] {
  $cell setPlacementStatus PLACED
}

# Log how far legalization moved the cells
set moves {}
foreach inst [$block getInsts] {
  lassign $start($inst) x y
  lassign [$inst getLocation] new_x new_y
  set distance [expr {(abs($new_x - $x) + abs($new_y - $y)) / double([$block getDbUnitsPerMicron])}]
  if {$distance > 0} {
    lappend moves [list $distance [$inst getName]]
  }
}
set moves [lsort -real -decreasing -index 0 $moves]
set far [llength [lsearch -all -inline -regexp $moves {^([2-9][0-9]|[0-9]{3,})\.}]]
puts [format "place: legalization moved %d cells, %d of them 20 um or more, the farthest %s" [llength $moves] $far \
  [expr {[llength $moves] ? [format "%.1f um (%s)" {*}[lindex $moves 0]] : "none"}]]
check_placement -verbose
puts "place: legal"

# Timing at the slow corner with ideal clocks
estimate_parasitics -placement
set memories [get_cells -filter "ref_name =~ RM_IHPSG13_1P_*" *]
group_path -name sram_read -from $memories
group_path -name inputs -from [all_inputs]
group_path -name outputs -to [all_outputs]

set report [open $out_dir/timing.rpt w]
puts $report [format "%-12s %10s %12s %8s" group wns_ns tns_ns failing]
foreach group {clk s_axi_aclk sram_read inputs outputs} {
  set worst 0.0
  set sum 0.0
  set failing 0
  foreach path_end [find_timing_paths -path_delay max -path_group $group -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set slack [get_property $path_end slack]
    set worst [expr {min($worst, $slack)}]
    set sum [expr {$sum + $slack}]
    incr failing
  }
  set worst_any [lindex [find_timing_paths -path_delay max -path_group $group -group_path_count 1] 0]
  set shown [expr {$worst_any eq "" ? "none" : [format %.3f [get_property $worst_any slack]]}]
  puts $report [format "%-12s %10s %12.3f %8d" $group $shown $sum $failing]
  puts [format "place: group %-12s worst %8s ns, tns %10.3f ns, %d failing endpoints" $group $shown $sum $failing]
}

# Every SRAM read path
puts $report "\nSRAM read paths"
foreach memory $memories {
  set path_end [lindex [find_timing_paths -path_delay max -from $memory -group_path_count 1] 0]
  if {$path_end eq ""} {
    puts $report "[get_full_name $memory] no timed read path"
    continue
  }
  set line [format "%-48s %8.3f ns to %s" [get_full_name $memory] [get_property $path_end slack] \
    [get_full_name [get_property $path_end endpoint]]]
  puts $report $line
  puts "place: sram $line"
}

# Failing endpoints by unit, for the owners of the RTL
puts $report "\nFailing endpoints by unit"
array set unit_worst {}
array set unit_total {}
array set unit_count {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
  set endpoint [get_full_name [get_property $path_end endpoint]]
  set unit [expr {[string first . $endpoint] > 0 ? [lindex [split $endpoint .] 0] : "top"}]
  set slack [get_property $path_end slack]
  if {![info exists unit_worst($unit)]} {
    set unit_worst($unit) 0.0
    set unit_total($unit) 0.0
    set unit_count($unit) 0
  }
  set unit_worst($unit) [expr {min($unit_worst($unit), $slack)}]
  set unit_total($unit) [expr {$unit_total($unit) + $slack}]
  incr unit_count($unit)
}
foreach unit [lsort [array names unit_worst]] {
  set line [format "%-12s worst %8.3f ns, tns %10.3f ns, %6d endpoints" $unit $unit_worst($unit) $unit_total($unit) $unit_count($unit)]
  puts $report $line
  puts "place: unit $line"
}

# Worst paths over every group, with their units
puts $report "\nWorst paths"
set worst_paths {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 40 -endpoint_path_count 1] {
  lappend worst_paths [list [get_property $path_end slack] \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}
foreach path [lrange [lsort -real -index 0 $worst_paths] 0 39] {
  puts $report [format "%8.3f %s -> %s" {*}$path]
}
close $report
report_checks -path_delay max -group_path_count 5 -format full_clock -fields {fanout capacitance} > $out_dir/worst_paths.rpt
report_design_area

# Save
write_db $out_dir/place.odb
write_def $out_dir/place.def
puts "place: saved $out_dir/place.odb"
