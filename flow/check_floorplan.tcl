# Floorplan and scan check

source flow/settings.tcl
source flow/outline.tcl
source flow/trace.tcl
set def_file $::env(CHECK_DEF)
set pin_order_file [expr {[info exists ::env(CHECK_PIN_ORDER)] ? $::env(CHECK_PIN_ORDER) : "flow/pin_order.cfg"}]
set failures 0

proc verdict {item ok detail} {
  puts [format "check: %-4s %-22s %s" [expr {$ok ? "ok" : "FAIL"}] $item $detail]
  if {!$ok} {
    incr ::failures
  }
}

# Read the placed design
read_lef $tech_lef
read_lef $cell_lef
foreach lef $memory_lefs {
  read_lef $lef
}
if {![file exists $def_file]} {
  verdict design 0 "$def_file is missing"
  exit 1
}
read_def $def_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

# Die matches the frozen outline
set die [$block getDieArea]
set die_ok [expr {abs([microns [$die dx]] - $die_width) < 0.01 && abs([microns [$die dy]] - $die_height) < 0.01}]
verdict outline $die_ok [format "die %.2f x %.2f um, outline %.2f x %.2f um" [microns [$die dx]] [microns [$die dy]] $die_width $die_height]
set aspect [expr {$core_height / $core_width}]
verdict aspect [expr {abs($aspect - $aspect_ratio) < 0.01}] [format "core height over width %.3f" $aspect]

# Utilization: synthesized cells with scan plus SRAMs over the core less the keep-out
set core [$block getCoreArea]
set keepout [list [expr {[$die xMax] - round($keepout_size * $dbu)}] [expr {[$die yMax] - round($keepout_size * $dbu)}] [$die xMax] [$die yMax]]
lassign $keepout keepout_left keepout_bottom keepout_right keepout_top
set keepout_in_core [expr {max(0, min($keepout_right, [$core xMax]) - max($keepout_left, [$core xMin])) * \
  max(0, min($keepout_top, [$core yMax]) - max($keepout_bottom, [$core yMin])) / double($dbu * $dbu)}]
set free_core [expr {[microns [$core dx]] * [microns [$core dy]] - $keepout_in_core}]
set planned [expr {($synthesized_cell_area + $synthesized_macro_area) / $free_core}]
verdict utilization [expr {abs($planned - $target_utilization) < 0.01}] \
  [format "%.1f%% planned, target %.0f%%" [expr {100 * $planned}] [expr {100 * $target_utilization}]]
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match sg13g2_fill* [$master getName]]} continue
  set placed_area [expr {$placed_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
puts [format "check:      placed utilization %.1f%%, buffers and repairs included" [expr {100 * $placed_area / $free_core}]]

# Keep-out: no cell, row, pin, wire or power, and obstructed on every routing layer
proc inside_keepout {box} {
  lassign $::keepout left bottom right top
  return [expr {[$box xMax] > $left && [$box xMin] < $right && [$box yMax] > $bottom && [$box yMin] < $top}]
}
set intruders {}
foreach inst [$block getInsts] {
  if {[inside_keepout [$inst getBBox]]} {
    lappend intruders [$inst getName]
  }
}
foreach row [$block getRows] {
  if {[inside_keepout [$row getBBox]]} {
    lappend intruders "row [$row getName]"
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[inside_keepout $box]} {
        lappend intruders "pin [$bterm getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[inside_keepout $box]} {
        lappend intruders "supply [$net getName]"
        break
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL" && $wire ne ""} {
    foreach shape [$wire getShapes] {
      if {[inside_keepout $shape]} {
        lappend intruders "wire of [$net getName]"
        break
      }
    }
  }
}
verdict keepout_empty [expr {[llength $intruders] == 0}] \
  [expr {[llength $intruders] ? "[llength $intruders] intruders, such as [lrange $intruders 0 2]" : "nothing inside"}]
set obstructed {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] <= $keepout_left && [$box yMin] <= $keepout_bottom && [$box xMax] >= $keepout_right && [$box yMax] >= $keepout_top} {
    lappend obstructed [[$box getTechLayer] getName]
  }
}
set open_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getName] ni $obstructed} {
    lappend open_layers [$layer getName]
  }
}
verdict keepout_blocked [expr {[llength $open_layers] == 0}] \
  [expr {[llength $open_layers] ? "no obstruction on $open_layers" : "every routing layer obstructed"}]

# Pins on their edges and layers, command pins at the same offsets west and east
proc expand_ports {words} {
  set ports {}
  foreach word $words {
    if {[regexp {^(.*)\[([0-9]+):([0-9]+)\]$} $word - base high low]} {
      for {set bit $high} {$bit >= $low} {incr bit -1} {
        lappend ports "$base\[$bit\]"
      }
    } else {
      lappend ports $word
    }
  }
  return $ports
}
proc pin_edge {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set die [$::block getDieArea]
  set tolerance [expr {round(0.5 * $::dbu)}]
  if {[$box xMin] <= [$die xMin] + $tolerance} { return west }
  if {[$box xMax] >= [$die xMax] - $tolerance} { return east }
  if {[$box yMax] >= [$die yMax] - $tolerance} { return north }
  if {[$box yMin] <= [$die yMin] + $tolerance} { return south }
  return inside
}
set misplaced {}
set listed {}
set handle [open $pin_order_file]
foreach line [split [read $handle] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string match "#*" $line]} continue
  set edge [lindex $line 0]
  set layer [lindex $line 1]
  foreach port [expand_ports [lrange $line 3 end]] {
    lappend listed $port
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || $bterm eq "" || [llength [$bterm getBPins]] == 0} {
      lappend misplaced "$port missing"
      continue
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set actual_edge [pin_edge $bterm]
    set actual_layer [[$box getTechLayer] getName]
    if {$actual_edge ne $edge || $actual_layer ne $layer} {
      lappend misplaced "$port on $actual_edge $actual_layer"
    }
  }
}
close $handle
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] ni $listed} {
    lappend misplaced "[$bterm getName] not in the pin order"
  }
}
verdict pin_sides [expr {[llength $misplaced] == 0}] \
  [expr {[llength $misplaced] ? "[llength $misplaced] wrong, such as [lrange $misplaced 0 2]" : "[llength $listed] ports on their edges"}]
set offsets_differ 0
set command_bits [concat valid [lmap bit [lsearch -all [lrepeat 64 x] x] { string cat "data\[" [expr {63 - $bit}] "\]" }]]
foreach suffix $command_bits {
  set west_pin [$block findBTerm "cmd_in_$suffix"]
  set east_pin [$block findBTerm "cmd_out_$suffix"]
  if {$west_pin eq "NULL" || $east_pin eq "NULL"} {
    incr offsets_differ
    continue
  }
  set west_box [[lindex [$west_pin getBPins] 0] getBBox]
  set east_box [[lindex [$east_pin getBPins] 0] getBBox]
  if {[$west_box yMin] != [$east_box yMin] || [$west_box yMax] != [$east_box yMax]} {
    incr offsets_differ
  }
}
verdict command_offsets [expr {$offsets_differ == 0}] "$offsets_differ of 65 command pins differ between west and east"

# SRAMs fixed in R0 or MX: five 256x64, one 256x32 and one 256x48 a lane
set bad_macros {}
array set macro_count {256x64 0 256x48 0 256x32 0}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  regexp {_(256x[0-9]+)_} [[$inst getMaster] getName] - size
  incr macro_count($size)
  if {[$inst getOrient] ni {R0 MX} || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend bad_macros "[$inst getName] [$inst getOrient] [$inst getPlacementStatus]"
  }
}
set counts_ok [expr {$macro_count(256x64) == 5 && $macro_count(256x32) == 1 && $macro_count(256x48) >= 2 && $macro_count(256x48) <= 5}]
verdict macro_orientation [expr {$counts_ok && [llength $bad_macros] == 0}] \
  [expr {[llength $bad_macros] ? "bad: [lrange $bad_macros 0 2]" : "$macro_count(256x64) + $macro_count(256x48) + $macro_count(256x32) SRAMs in R0 or MX"}]

# Scan chains: trace each from scan_in to scan_out, one clock per chain
set scan_total 0
set other_flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $scan_flop} {
    incr scan_total
  }
  if {[string match sg13g2_*df* [[$inst getMaster] getName]] && [[$inst getMaster] getName] ne $scan_flop} {
    lappend other_flops [$inst getName]
  }
}
verdict scan_swap [expr {[llength $other_flops] == 0}] \
  [expr {[llength $other_flops] ? "[llength $other_flops] flops not $scan_flop, such as [lrange $other_flops 0 2]" : "every flop is $scan_flop"}]

# Follow a net through repair buffers and inverter pairs to the next scan input or scan output port
proc scan_successor {net} {
  set nets [list [list $net 0]]
  for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
    set further {}
    foreach entry $nets {
      lassign $entry current inverted
      foreach bterm [$current getBTerms] {
        if {[string match scan_out* [$bterm getName]] && !$inverted} {
          return [list "" [$bterm getName]]
        }
      }
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {$master eq $::scan_flop && [[$iterm getMTerm] getName] eq "SCD" && !$inverted} {
          return [list $inst ""]
        }
        if {[string match sg13g2_buf_* $master] && [$iterm isInputSignal]} {
          lappend further [list [[$inst findITerm X] getNet] $inverted]
        }
        if {[string match sg13g2_inv_* $master] && [$iterm isInputSignal]} {
          lappend further [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
        }
      }
    }
    set nets $further
  }
  return {"" ""}
}
set chained 0
set chain_faults {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set input [$block findBTerm "scan_in\[$chain\]"]
  set output [$block findBTerm "scan_out\[$chain\]"]
  if {$input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL"} {
    lappend chain_faults "chain $chain has no ports"
    continue
  }
  set net [$input getNet]
  set length 0
  set domains {}
  set last ""
  while {1} {
    lassign [scan_successor $net] next reached_output
    if {$reached_output eq [$output getName]} {
      break
    }
    if {$next eq "" || $length > $scan_total} {
      lappend chain_faults "chain $chain breaks after $length flops"
      break
    }
    set domain [clock_port [$next findITerm CLK]]
    if {$domain ni $domains} {
      lappend domains $domain
    }
    incr length
    set last $next
    set net [[$next findITerm Q] getNet]
  }
  if {[llength $domains] > 1} {
    lappend chain_faults "chain $chain mixes $domains"
  }
  if {$last ne "" && [synchronizer_first $last]} {
    lappend chain_faults "chain $chain ends on the synchronizer stage [$last getName]"
  }
  incr chained $length
  puts "check:      chain $chain: $length flops on $domains"
}
if {$chained != $scan_total} {
  lappend chain_faults "$chained of $scan_total scan flops in chains"
}
verdict scan_chains [expr {[llength $chain_faults] == 0}] \
  [expr {[llength $chain_faults] ? [join [lrange $chain_faults 0 2] "; "] : "$scan_chain_count chains hold all $scan_total flops"}]

# Routing layers: the flow's range, and no signal pin or wire outside it
set layer_names [lmap layer [[ord::get_db_tech] getLayers] { $layer getName }]
set lowest [lsearch $layer_names $min_routing_layer]
set highest [lsearch $layer_names $max_routing_layer]
set outside {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set index [lsearch $layer_names [[$box getTechLayer] getName]]
      if {$index < $lowest || $index > $highest} {
        lappend outside "pin [$bterm getName]"
      }
    }
  }
}
verdict routing_layers [expr {$min_routing_layer eq "Metal2" && $max_routing_layer eq "TopMetal1" && [llength $outside] == 0}] \
  "$min_routing_layer to $max_routing_layer[expr {[llength $outside] ? ", outside: [lrange $outside 0 2]" : ""}]"

# TopMetal2 stays free for the chip's power straps
set top_shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && $layer ne "" && [$layer getName] eq "TopMetal2"} {
        incr top_shapes
      }
    }
  }
}
verdict topmetal2_free [expr {$top_shapes == 0}] "$top_shapes supply shapes on TopMetal2"

if {$failures} {
  puts "check: FAIL $failures items"
  exit 1
}
puts "check: PASS"
