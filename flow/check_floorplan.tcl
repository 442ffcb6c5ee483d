# Floorplan and scan check

source flow/settings.tcl
source flow/outline.tcl
source flow/trace.tcl
set def_file $::env(CHECK_DEF)
set pin_order_file [expr {[info exists ::env(CHECK_PIN_ORDER)] ? $::env(CHECK_PIN_ORDER) : "flow/pin_order.cfg"}]
set failures 0

# A failing item is listed, not failed, when a pending row "check-floorplan ITEM NAME:FIGURE,... reason" names
# every one of its faults with a figure no better than the fault's own (distances in um)
set pending_file [expr {[info exists ::env(CHECK_PENDING)] ? $::env(CHECK_PENDING) : "signoff/pending"}]
set pending_rows [dict create]
if {[file exists $pending_file]} {
  set handle [open $pending_file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^check-floorplan\s+(\S+)\s+(\S+)} $line -> item names]} {
      foreach entry [split $names ","] {
        if {[regexp {^([^:]+):(-?[0-9.]+)$} $entry -> name figure]} {
          dict set pending_rows $item $name $figure
        }
      }
    }
  }
  close $handle
}
set listed_failures {}
proc covered {item faults} {
  if {![dict exists $::pending_rows $item] || [llength $faults] == 0} {
    return 0
  }
  foreach fault $faults {
    lassign $fault name figure
    if {![dict exists $::pending_rows $item $name] || $figure > [dict get $::pending_rows $item $name]} {
      return 0
    }
  }
  return 1
}
proc verdict {item ok detail {faults {}}} {
  set listed [expr {!$ok && [covered $item $faults]}]
  puts [format "check: %-4s %-22s %s%s" [expr {$ok ? "ok" : "FAIL"}] $item $detail [expr {$listed ? " (listed in $::pending_file)" : ""}]]
  if {$listed} {
    lappend ::listed_failures $item
  } elseif {!$ok} {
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
# Spare flops sit on no chain by design
set scan_total 0
set other_flops {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} continue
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

# Names, places and cell kinds for the data-flow rules
proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}
proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc distance {a b} {
  return [microns [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]]
}
proc is_register {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 1
  }
  set name [$master getName]
  return [expr {[string match {sg13g2_*df*} $name] || [string match {sg13g2_dl[hl]*} $name] || [string match {sg13g2_*lgcp*} $name]}]
}
proc is_buffer {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match {sg13g2_buf_*} $name] || [string match {sg13g2_dlygate*} $name]}]
}
proc median {values} {
  set values [lsort -real $values]
  set count [llength $values]
  if {$count == 0} {
    return 0.0
  }
  return [expr {($count % 2) ? [lindex $values [expr {$count / 2}]] : \
    ([lindex $values [expr {$count / 2 - 1}]] + [lindex $values [expr {$count / 2}]]) / 2.0}]
}

# SRAMs, their wrappers and the units that own them
set memories {}
set lanes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend memories $inst
  if {[regexp {^u_lane\[([0-9]+)\]\.} [plain_name $inst] - lane] && $lane ni $lanes} {
    lappend lanes $lane
  }
}
set lanes [lsort -integer $lanes]
proc wrapper_of {memory} {
  regsub {\.[^.]+\.u_macro$} [plain_name $memory] {} wrapper
  return $wrapper
}
set wrappers [lmap memory $memories { wrapper_of $memory }]
array set unit_of_head {u_axi north u_pose select u_select select u_gram gram u_solver solver u_output output u_cmd command}
foreach lane $lanes {
  set unit_of_head(u_lane\[$lane\]) lane$lane
}
set units [list north select {*}[lmap lane $lanes { string cat lane $lane }] gram solver output command]

# Other top-level instances, such as the reset synchronizers, go north. Cells that the
# flow added, such as repair and port buffers, carry no unit prefix and are not judged.
proc unit_of {name} {
  if {[regexp {^([^.]+)\.} $name - head]} {
    return [expr {[info exists ::unit_of_head($head)] ? $::unit_of_head($head) : "north"}]
  }
  # The top's own cells join the unit of most of their neighbours, so they count for none
  return ""
}

# Regions as the floorplan wrote them
array set region_boxes {}
foreach region [$block getRegions] {
  set boxes {}
  foreach box [$region getBoundaries] {
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set region_boxes([$region getName]) $boxes
}
puts "check:      [array size region_boxes] regions: [lsort [array names region_boxes]]"
proc point_inside {point boxes} {
  lassign $point x y
  foreach box $boxes {
    lassign $box left bottom right top
    if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
      return 1
    }
  }
  return 0
}
proc boxes_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {min($ax1, $bx1) > max($ax0, $bx0) && min($ay1, $by1) > max($ay0, $by0)}]
}

# Count the connected pieces of a region, joining boxes that share some length of edge
proc region_pieces {boxes} {
  set count [llength $boxes]
  for {set index 0} {$index < $count} {incr index} {
    set label($index) $index
  }
  set changed 1
  while {$changed} {
    set changed 0
    for {set first 0} {$first < $count} {incr first} {
      lassign [lindex $boxes $first] ax0 ay0 ax1 ay1
      for {set second [expr {$first + 1}]} {$second < $count} {incr second} {
        lassign [lindex $boxes $second] bx0 by0 bx1 by1
        set width [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
        set height [expr {min($ay1, $by1) - max($ay0, $by0)}]
        if {!(($width >= 0 && $height > 0) || ($width > 0 && $height >= 0))} continue
        if {$label($first) != $label($second)} {
          set low [expr {min($label($first), $label($second))}]
          set label($first) $low
          set label($second) $low
          set changed 1
        }
      }
    }
  }
  set labels {}
  for {set index 0} {$index < $count} {incr index} {
    lappend labels $label($index)
  }
  return [llength [lsort -unique $labels]]
}

# Units: one connected region each, holding 95% of the cells that carry the unit prefix
foreach unit $units {
  set inside($unit) 0
  set judged($unit) 0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match {sg13g2_fill*} [$master getName]] || [string match {sg13g2_decap*} [$master getName]]} continue
  set name [plain_name $inst]
  if {[string match spare_* $name]} continue
  set unit [unit_of $name]
  if {$unit eq ""} continue
  set in_wrapper 0
  foreach wrapper $wrappers {
    if {[string first "$wrapper." $name] == 0} {
      set in_wrapper 1
      break
    }
  }
  if {$in_wrapper} continue
  incr judged($unit)
  if {[info exists region_boxes($unit)] && [point_inside [centre [$inst getBBox]] $region_boxes($unit)]} {
    incr inside($unit)
  }
}
foreach unit $units {
  if {![info exists region_boxes($unit)]} {
    verdict unit_$unit 0 "no region named $unit for its $judged($unit) cells"
    continue
  }
  set boxes $region_boxes($unit)
  set pieces [region_pieces $boxes]
  set share [expr {$judged($unit) ? double($inside($unit)) / $judged($unit) : 0.0}]
  verdict unit_$unit [expr {$pieces == 1 && $judged($unit) > 0 && $share >= 0.95}] \
    [format "%d box%s in %d piece%s, %.1f%% of %d cells inside" [llength $boxes] [expr {[llength $boxes] == 1 ? "" : "es"}] \
    $pieces [expr {$pieces == 1 ? "" : "s"}] \
    [expr {100 * $share}] $judged($unit)]
}

# SRAMs: no box of another unit's region, nor another SRAM's capture box, over an SRAM
set intrusions {}
foreach memory $memories {
  set box [$memory getBBox]
  set memory_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set own [list [unit_of [plain_name $memory]] [wrapper_of $memory]]
  foreach region [array names region_boxes] {
    if {$region in $own} continue
    foreach region_box $region_boxes($region) {
      if {[boxes_overlap $memory_box $region_box]} {
        lappend intrusions "$region over [wrapper_of $memory]"
        break
      }
    }
  }
}
verdict sram_regions [expr {[llength $memories] > 0 && [llength $intrusions] == 0}] \
  [expr {[llength $intrusions] ? "[llength $intrusions] overlaps, such as [join [lrange $intrusions 0 2] {, }]" : "[llength $memories] SRAMs clear of other units' regions"}]

# Lanes: sine stage and product registers on one side of the lane memory
foreach lane $lanes {
  set prefix "u_lane\[$lane\].u_unit."
  set memory ""
  foreach candidate $memories {
    if {[string first "${prefix}u_column_ram." [plain_name $candidate]] == 0} {
      set memory $candidate
    }
  }
  set registers {}
  foreach inst [$block getInsts] {
    set name [plain_name $inst]
    if {[string first $prefix $name] != 0} continue
    if {[string first "${prefix}u_sine." $name] != 0 && [string first "${prefix}product_" $name] != 0} continue
    if {[is_register $inst]} {
      lappend registers $inst
    }
  }
  if {$memory eq "" || [llength $registers] == 0} {
    verdict lane${lane}_pipeline 0 "found [llength $registers] registers and [expr {$memory eq "" ? "no" : "the"}] lane memory"
    continue
  }
  set box [$memory getBBox]
  foreach side {west east south north} {
    set count($side) 0
  }
  foreach inst $registers {
    set cell [$inst getBBox]
    if {[$cell xMax] <= [$box xMin]} { incr count(west) }
    if {[$cell xMin] >= [$box xMax]} { incr count(east) }
    if {[$cell yMax] <= [$box yMin]} { incr count(south) }
    if {[$cell yMin] >= [$box yMax]} { incr count(north) }
  }
  set best west
  foreach side {east south north} {
    if {$count($side) > $count($best)} {
      set best $side
    }
  }
  verdict lane${lane}_pipeline [expr {$count($best) == [llength $registers]}] \
    "$count($best) of [llength $registers] sine and product registers $best of [wrapper_of $memory]"
}

# Ports by role, with the scan and test ports exempt from the register rules
set clock_ports {clk s_axi_aclk}
set functional_inputs {cmd_in_* cur_ready s_axi_* rst_n}
set functional_outputs {cmd_out_* cur_valid cur_last cur_data* s_axi_*}
set exempt_ports {scan_in* scan_out* scan_en test_mode}
proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
set unclassified {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {$name in $clock_ports || [matches_any $name $exempt_ports]} continue
  set patterns [expr {[$bterm getIoType] eq "INPUT" ? $functional_inputs : $functional_outputs}]
  if {![matches_any $name $patterns]} {
    lappend unclassified $name
  }
}
verdict port_roles [expr {[llength $unclassified] == 0}] \
  [expr {[llength $unclassified] ? "[llength $unclassified] ports of no known role, such as [join [lrange $unclassified 0 2] {, }]" : "every port has a known role"}]

# Input buffers: one buffer on every input but the clocks, within 50 um of its pin
# An input that synthesis left without loads (the AXI byte offsets) has no buffer to hold, so it is listed, not failed.
set buffer_distances {}
set buffer_faults {}
set unused_inputs {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} continue
  set net [$bterm getNet]
  set loads {}
  if {$net ne "NULL" && $net ne ""} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![string match spare_* [[$iterm getInst] getName]]} {
        lappend loads [$iterm getInst]
      }
    }
  }
  if {[llength $loads] == 0} {
    lappend unused_inputs [$bterm getName]
    continue
  }
  if {[llength $loads] != 1 || ![is_buffer [lindex $loads 0]]} {
    lappend buffer_faults [list 1e9 "[$bterm getName] drives [llength $loads] cells[expr {[llength $loads] == 1 ? ", not a buffer" : ""}]"]
    continue
  }
  set length [distance [centre [$bterm getBBox]] [centre [[lindex $loads 0] getBBox]]]
  lappend buffer_distances $length
  if {$length > 50.0} {
    lappend buffer_faults [list $length [format "%s %.0f um" [$bterm getName] $length]]
  }
}
set buffer_faults [lmap fault [lsort -real -decreasing -index 0 $buffer_faults] { lindex $fault 1 }]
verdict input_buffers [expr {[llength $buffer_distances] > 0 && [llength $buffer_faults] == 0}] \
  [format "%d buffers, median %.0f um, largest %.0f um%s%s" [llength $buffer_distances] [median $buffer_distances] \
  [tcl::mathfunc::max 0 {*}$buffer_distances] [expr {[llength $unused_inputs] ? ", unused: [join $unused_inputs {, }]" : ""}] \
  [expr {[llength $buffer_faults] ? ", faults at [llength $buffer_faults] ports such as [join [lrange $buffer_faults 0 2] {, }]" : ""}]]

# First registers behind each functional input, through buffers and logic
proc first_registers {net buffers_only} {
  set found {}
  set pending [list $net]
  set seen($net) 1
  set visited 0
  while {[llength $pending]} {
    set current [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match spare_* [$inst getName]]} continue
      if {[is_register $inst]} {
        if {$inst ni $found} {
          lappend found $inst
        }
        continue
      }
      if {$buffers_only && ![is_buffer $inst] && ![string match {sg13g2_inv_*} [[$inst getMaster] getName]]} continue
      if {[incr visited] > 50000} {
        return ""
      }
      foreach output [$inst getITerms] {
        set next [$output getNet]
        if {[$output isOutputSignal] && $next ne "NULL" && $next ne "" && ![info exists seen($next)]} {
          set seen($next) 1
          lappend pending $next
        }
      }
    }
  }
  return $found
}
# A far register that also stands behind another port whose pin is more than 200 um away can be within
# 100 um of both pins nowhere: such a port is bound by the frozen pins and is judged in an item of its own.
set worst_input {0.0 none}
set input_faults {}
set bound_faults {}
set bound_named {}
set input_count 0
set traced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getIoType] ne "INPUT" || $name in $clock_ports || $name in $unused_inputs || ![matches_any $name $functional_inputs]} continue
  incr input_count
  set net [$bterm getNet]
  # A reset reaches logic only through its synchronizer's test-mode bypass, so its trace takes buffers alone
  set buffers_only [expr {$name in {rst_n s_axi_aresetn}}]
  set registers [expr {$net eq "NULL" || $net eq "" ? "" : [first_registers $net $buffers_only]}]
  set pin [centre [$bterm getBBox]]
  lappend traced [list $name $pin $registers]
  foreach inst $registers {
    dict lappend behind $inst $pin
  }
}
foreach entry $traced {
  lassign $entry name pin registers
  if {[llength $registers] == 0} {
    lappend input_faults [list 1e9 "$name reaches no register within 50000 cells"]
    continue
  }
  set farthest 0.0
  set farthest_register ""
  set bound 0
  foreach inst $registers {
    set length [distance $pin [centre [$inst getBBox]]]
    if {$length >= $farthest} {
      set farthest $length
      set farthest_register [plain_name $inst]
    }
    if {$length > 100.0} {
      foreach other [dict get $behind $inst] {
        if {[distance $pin $other] > 200.0} {
          set bound 1
        }
      }
    }
  }
  if {!$bound && $farthest > [lindex $worst_input 0]} {
    set worst_input [list $farthest "$name to $farthest_register"]
  }
  if {$farthest > 100.0} {
    set fault [list $farthest [format "%s %.0f um" $name $farthest]]
    if {$bound} {
      lappend bound_faults $fault
      lappend bound_named [list $name [format %.0f $farthest]]
    } else {
      lappend input_faults $fault
    }
  }
}
set input_faults [lmap fault [lsort -real -decreasing -index 0 $input_faults] { lindex $fault 1 }]
set bound_faults [lmap fault [lsort -real -decreasing -index 0 $bound_faults] { lindex $fault 1 }]
verdict input_registers [expr {$input_count > 0 && [llength $input_faults] == 0}] \
  [format "%d ports, worst %.0f um (%s) of those not bound by the pins%s" $input_count {*}$worst_input \
  [expr {[llength $input_faults] ? ", [llength $input_faults] ports over 100 um such as [join [lrange $input_faults 0 2] {, }]" : ""}]]
verdict input_registers_pins [expr {[llength $bound_faults] == 0}] \
  [expr {[llength $bound_faults] ? "[llength $bound_faults] ports over 100 um whose far register also stands behind a pin over 200 um away: [join $bound_faults {, }]" : "no port has a far register behind two pins over 200 um apart"}] \
  $bound_named

# Last register or buffer in front of each functional output, back through logic
proc last_cells {net} {
  set found {}
  set pending [list $net]
  set seen($net) 1
  set visited 0
  while {[llength $pending]} {
    set current [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[is_register $inst] || [is_buffer $inst]} {
        lappend found $inst
        continue
      }
      if {[incr visited] > 50000} {
        return ""
      }
      foreach input [$inst getITerms] {
        set next [$input getNet]
        if {[$input isInputSignal] && $next ne "NULL" && $next ne "" && ![info exists seen($next)]} {
          set seen($next) 1
          lappend pending $next
        }
      }
    }
  }
  return $found
}
set worst_output {0.0 none}
set output_faults {}
set output_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getIoType] ne "OUTPUT" || ![matches_any $name $functional_outputs]} continue
  incr output_count
  set net [$bterm getNet]
  set cells [expr {$net eq "NULL" || $net eq "" ? "" : [last_cells $net]}]
  if {[llength $cells] == 0} {
    lappend output_faults [list 1e9 "$name has no register or buffer in front"]
    continue
  }
  set pin [centre [$bterm getBBox]]
  set farthest 0.0
  foreach inst $cells {
    set length [distance $pin [centre [$inst getBBox]]]
    set farthest [expr {max($farthest, $length)}]
    if {$length > [lindex $worst_output 0]} {
      set worst_output [list $length "$name from [plain_name $inst]"]
    }
  }
  if {$farthest > 100.0} {
    lappend output_faults [list $farthest [format "%s %.0f um" $name $farthest]]
  }
}
set output_faults [lmap fault [lsort -real -decreasing -index 0 $output_faults] { lindex $fault 1 }]
verdict output_cells [expr {$output_count > 0 && [llength $output_faults] == 0}] \
  [format "%d ports, worst %.0f um (%s)%s" $output_count {*}$worst_output \
  [expr {[llength $output_faults] ? ", [llength $output_faults] ports over 100 um such as [join [lrange $output_faults 0 2] {, }]" : ""}]]

# Pins as release 1.2 left them: same names, layers and shapes
set pin_view [expr {[info exists ::env(CHECK_PIN_VIEW)] ? $::env(CHECK_PIN_VIEW) : "flow/pins_1.2.def"}]
proc pin_shapes {bterm} {
  set shapes {}
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort $shapes]
}
set view_block ""
if {![file exists $pin_view]} {
  verdict pin_view 0 "$pin_view is missing"
} else {
  set view_db [odb::dbDatabase_create]
  foreach lef [list $tech_lef $cell_lef {*}$memory_lefs] {
    odb::read_lef $view_db $lef
  }
  if {[catch {odb::read_def [$view_db getTech] $pin_view} message]} {
    verdict pin_view 0 "$pin_view does not read: $message"
  } else {
    set view_block [[$view_db getChip] getBlock]
  }
}
if {$view_block ne ""} {
  set view_scale [expr {double($dbu) / [$view_block getDbUnitsPerMicron]}]
  set pin_changes {}
  set supply_changes {}
  set view_names {}
  # Supply pins are the grid's TopMetal1 stripes, which the chip's straps cross anywhere along their length,
  # so a changed stripe end is noted and not failed
  foreach view_bterm [$view_block getBTerms] {
    set name [$view_bterm getName]
    lappend view_names $name
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || $bterm eq ""} {
      lappend pin_changes "$name missing"
      continue
    }
    set expected [lsort [lmap shape [pin_shapes $view_bterm] {
      list [lindex $shape 0] {*}[lmap value [lrange $shape 1 end] { expr {round($value * $view_scale)} }]
    }]]
    set actual [pin_shapes $bterm]
    if {$expected ne $actual} {
      set changed 0
      foreach shape $expected {
        if {$shape ni $actual} {
          incr changed
        }
      }
      if {[$view_bterm getSigType] in {POWER GROUND}} {
        lappend supply_changes "$name ($changed of [llength $expected] stripes)"
      } else {
        lappend pin_changes "$name moved ($changed of [llength $expected] shapes)"
      }
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $view_names} {
      lappend pin_changes "[$bterm getName] not in the view"
    }
  }
  verdict pin_view [expr {[llength $view_names] > 0 && [llength $pin_changes] == 0}] \
    [expr {[llength $pin_changes] ? "[llength $pin_changes] pins differ from $pin_view, such as [join [lrange $pin_changes 0 2] {, }]" : \
    "[llength $view_names] pins as in $pin_view"}]
  if {[llength $supply_changes]} {
    puts "check:      supply stripes that differ from the view in length or end: [join $supply_changes {, }]"
  }
}

if {$failures} {
  puts "check: FAIL $failures items[expr {[llength $listed_failures] ? ", and [llength $listed_failures] failing items listed as pending: [join $listed_failures {, }]" : ""}]"
  exit 1
}
if {[llength $listed_failures]} {
  puts "check: no unlisted failure; [llength $listed_failures] failing items listed as pending: [join $listed_failures {, }]"
  exit 0
}
puts "check: PASS"
