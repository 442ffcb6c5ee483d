# Floorplan of spurrite_cfa

source flow/settings.tcl
source flow/outline.tcl
set netlist $::env(FLOW_NETLIST)
set out_dir $::env(FLOW_OUT)
file mkdir $out_dir
set_thread_count $thread_count

# Read the netlist
read_lef $tech_lef
read_lef $cell_lef
foreach lef $memory_lefs {
  read_lef $lef
}
read_liberty $slow_lib
foreach lib $memory_slow_libs {
  read_liberty $lib
}
read_verilog $netlist
link_design spurrite_cfa
read_sdc constraints/func.sdc

# Die and core from the frozen outline
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set x0 $core_margin
set y0 [expr {3.78 * ceil($core_margin / 3.78)}]
set x1 [expr {$x0 + $core_width}]
set y1 [expr {$y0 + $core_height}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area [list $x0 $y0 $x1 $y1] -site $site

# Take the core as the rows snapped it
set core_box [$block getCoreArea]
set x0 [expr {[$core_box xMin] / double($dbu)}]
set y0 [expr {[$core_box yMin] / double($dbu)}]
set x1 [expr {[$core_box xMax] / double($dbu)}]
set y1 [expr {[$core_box yMax] / double($dbu)}]
set core_height [expr {$y1 - $y0}]

# Tracks on the cells' grid
make_tracks Metal1 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal2 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal3 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal4 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal5 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Area of each cell as it will stand after the scan swap
set scan_master [[ord::get_db] findMaster $scan_flop]
set scan_growth [expr {([$scan_master getWidth] * [$scan_master getHeight] - \
  [[[ord::get_db] findMaster $plain_flop] getWidth] * [[[ord::get_db] findMaster $plain_flop] getHeight]) / double($dbu * $dbu)}]
proc cell_area {inst} {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}]
  if {[$master getName] eq $::plain_flop} {
    set area [expr {$area + $::scan_growth}]
  }
  return $area
}

# Find the SRAMs by master and classify them by their path, read without escapes
proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}
set memories {}
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_1P_* [[$inst getMaster] getName]]} {
    lappend memories $inst
  }
}
set harmonic {}
foreach inst $memories {
  set name [plain_name $inst]
  set master [[$inst getMaster] getName]
  if {[string match *geometry* $name] && [string match *256x64* $master]} {
    set geometry $inst
  } elseif {[string match *harmonic* $name] && [string match *256x64* $master]} {
    regexp {harmonic[^0-9]*([0-9]+)} $name - index
    lappend harmonic [list $index $inst]
  } elseif {[string match *column* $name] && [string match *256x48* $master]} {
    regexp {u_lane[^0-9]*([0-9]+)} $name - index
    set column($index) $inst
  } elseif {[string match *limits* $name] && [string match *256x32* $master]} {
    set limits $inst
  } else {
    puts "floorplan: FAIL unknown SRAM $name ($master)"
    exit 1
  }
}
set harmonic [lmap entry [lsort -integer -index 0 $harmonic] { lindex $entry 1 }]
set lanes [array size column]
if {![info exists geometry] || ![info exists limits] || [llength $harmonic] != 4 || $lanes < 2 || $lanes > 4} {
  puts "floorplan: FAIL expected one geometry, four harmonic, two to four lane and one limits SRAM, found [llength $memories]"
  exit 1
}
puts "floorplan: [llength $memories] SRAMs, $lanes lanes"

# Give every cell to its region: the SRAM wrappers first, then the units
proc wrapper_of {memory} {
  regsub {\.[^.]+\.u_macro$} [plain_name $memory] {} wrapper
  return $wrapper
}
set owners {}
foreach memory $memories {
  lappend owners [list "[wrapper_of $memory]." [wrapper_of $memory]]
}
foreach unit {u_axi u_core_reset_sync u_axi_reset_sync} {
  lappend owners [list "$unit." north]
}
# Pose shares the selection band. In the north band its wires to the command unit and to selection were 106 of
# the 823 nets across the table band, whose 240 um column overflowed; moved, global routing overflowed on 10,393
# edges instead of 22,109 and its worst setup went from -4.19 to -2.01 ns.
lappend owners {u_select. select} {u_pose. select} {u_cmd. command} {u_gram. gram} {u_solver. solver} {u_output. output}
for {set lane 0} {$lane < $lanes} {incr lane} {
  lappend owners [list "u_lane\[$lane\]." lane$lane]
}
if {$lanes != 2} {
  puts "floorplan: FAIL the bands are planned for two lanes, the netlist has $lanes"
  exit 1
}
set logic_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set name [plain_name $inst]
  set region top
  foreach owner $owners {
    if {[string first [lindex $owner 0] $name] == 0} {
      set region [lindex $owner 1]
      break
    }
  }
  # Only an SRAM wrapper's registers go to its capture box. Its gates also serve the unit's logic: fenced
  # at the SRAM, a column register's inverter sent lane 0's multiplier path to the lane memory and back.
  if {[string match u_* $region] && ![[$inst getMaster] isSequential]} {
    foreach owner $owners {
      if {![string match u_* [lindex $owner 1]] && [string first [lindex $owner 0] $name] == 0} {
        set region [lindex $owner 1]
        break
      }
    }
  }
  # The top's own cells join the units that they connect, below
  lappend members($region) $inst
  set region_of($inst) $region
  if {$region eq "top"} continue
  set area [cell_area $inst]
  set logic_area [expr {$logic_area + $area}]
  if {![info exists need($region)]} {
    set need($region) 0.0
  }
  set need($region) [expr {$need($region) + $area}]
}
set units {north select lane0 lane1 gram solver output command}

# Give each of the top's own cells to the unit that most of its neighbours belong to
# Global placement closes every region to cells of no region, which then stand in the column between the
# tables. Only the two tie cells stay there, since placement gives every tied pin a tie of its own.
foreach inst $members(top) {
  if {[string match sg13g2_tie* [[$inst getMaster] getName]]} continue
  set votes {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || [[$other_inst getMaster] isBlock]} continue
      set group [expr {[info exists region_of($other_inst)] ? $region_of($other_inst) : ""}]
      if {$group ne "" && $group ne "top"} {
        dict incr votes $group
      }
    }
  }
  set region north
  if {[dict size $votes] > 0} {
    set region [lindex [lsort -integer -decreasing -stride 2 -index 1 $votes] 0]
  }
  lappend members($region) $inst
  set need($region) [expr {$need($region) + [cell_area $inst]}]
  set logic_area [expr {$logic_area + [cell_area $inst]}]
}
set unit_need 0.0
foreach unit $units {
  set unit_need [expr {$unit_need + $need($unit)}]
}

# Fixed sizes of the SRAM rows
set memory_height [expr {[[$geometry getMaster] getHeight] / double($dbu)}]
proc memory_width {inst} {
  return [expr {[[$inst getMaster] getWidth] / double($::dbu)}]
}
set table_width [memory_width $geometry]
set lane_memory_width [memory_width $column(0)]
set limits_width [memory_width $limits]
# Two facing tables share a row, back to back with the other row, with a gap of two cell rows between them
set table_gap 7.56
set table_band [expr {2 * $macro_halo + 2 * $memory_height + $table_gap}]
set column_left [expr {$x0 + $table_width + $macro_halo}]
set column_right [expr {$x1 - $table_width - $macro_halo}]
set keepout_x [expr {$die_width - $keepout_size}]
set keepout_y [expr {$die_height - $keepout_size}]

# Room for unit cells: the core less the keep-out, the table band and each other SRAM with its halos and capture box
# The column between the tables is left to the clock trunk and the north-south wires.
set keepout_area [expr {($x1 - $keepout_x) * ($y1 - $keepout_y)}]
set memory_box [expr {2 * $macro_halo + $memory_height}]
set fifth_blocked [expr {($table_width + 2 * $macro_halo) * $memory_box}]
set lane_blocked [expr {($lane_memory_width + $macro_halo) * $memory_box}]
set limits_blocked [expr {($limits_width + 2 * $macro_halo) * $memory_box}]
set unit_room [expr {$core_width * ($core_height - $table_band) - $keepout_area - $fifth_blocked \
  - 2 * $lane_blocked - $limits_blocked}]
set mean_density [expr {$unit_need / $unit_room}]
puts [format "floorplan: %.3f mm2 of cells, %.3f mm2 of it in units, in %.3f mm2 of room for units, mean density %.1f%%" \
  [expr {$logic_area / 1e6}] [expr {$unit_need / 1e6}] [expr {$unit_room / 1e6}] [expr {100 * $mean_density}]]

# Band heights at the mean density, north to south
# The north band is at least as tall as the keep-out, so that the upper tables clear it; the rest share what
# is left in proportion to their need.
set north_west [expr {$keepout_x - $x0}]
set north_height [expr {$y1 - $keepout_y}]
set north_extra [expr {$need(north) / $mean_density - $north_west * $north_height}]
if {$north_extra > 0} {
  set north_height [expr {$north_height + $north_extra / $core_width}]
}
set output_height [expr {($need(output) / $mean_density + $limits_width * $macro_halo) / $core_width}]
set output_height [expr {min(100.0, max(2 * $macro_halo + 10.0, $output_height))}]
set wanted(select) [expr {($need(select) / $mean_density + $fifth_blocked) / $core_width}]
set wanted(lane) [expr {(($need(lane0) + $need(lane1) + $need(gram)) / $mean_density + 2 * $lane_blocked) / $core_width}]
set wanted(south) [expr {(($need(solver) + $need(command)) / $mean_density \
  + ($limits_width + 2 * $macro_halo) * ($memory_height + $macro_halo)) / $core_width}]
set left [expr {$core_height - $north_height - $table_band - $output_height}]
set scale [expr {$left / ($wanted(select) + $wanted(lane) + $wanted(south))}]
foreach band {select lane south} {
  set height($band) [expr {3.78 * round($wanted($band) * $scale / 3.78)}]
}
set height(lane) [expr {$left - $height(select) - $height(south)}]

set north_bottom [expr {$y1 - $north_height}]
set table_bottom [expr {$north_bottom - $table_band}]
set select_bottom [expr {$table_bottom - $height(select)}]
set lane_bottom [expr {$select_bottom - $height(lane)}]
set output_top [expr {$y0 + $output_height}]
puts [format "floorplan: bands north %.1f, tables %.1f, selection %.1f, lanes %.1f, solver %.1f, output %.1f um (flexible bands at %.3f of their need)" \
  $north_height $table_band $height(select) $height(lane) $height(south) $output_height $scale]
if {$north_bottom > $keepout_y + 0.01 || $scale <= 0} {
  puts "floorplan: FAIL the bands do not fit the core"
  exit 1
}

# Snap a length to the site grid and a height to the rows
proc snap_x {x} {
  return [expr {$::x0 + 0.48 * round(($x - $::x0) / 0.48)}]
}
proc snap_y {y} {
  return [expr {$::y0 + 3.78 * round(($y - $::y0) / 3.78)}]
}

# Place an SRAM, and record its box, the side it is flush with and where its pins face
proc place_memory {inst edge y orientation} {
  set width [memory_width $inst]
  switch $edge {
    west { set x $::x0 }
    east { set x [expr {$::x1 - $width}] }
    centre { set x [snap_x [expr {($::x0 + $::x1 - $width) / 2}]] }
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  lappend ::placed_memories [list $inst $edge $x $y [expr {$x + $width}] [expr {$y + $::memory_height}] $orientation]
}
set placed_memories {}

# Table rows back to back: the upper row mirrored to face the north band, the lower row facing selection
# The upper row's top is snapped down and the lower row's bottom up, so that both capture boxes stay whole.
set upper_bottom [expr {$north_bottom - $macro_halo - $memory_height}]
set upper_bottom [expr {$y0 + 3.78 * floor(($upper_bottom - $y0) / 3.78)}]
set lower_bottom [expr {$upper_bottom - $table_gap - $memory_height}]
set lower_bottom [expr {$y0 + 3.78 * floor(($lower_bottom - $y0) / 3.78)}]
place_memory $geometry west $upper_bottom MX
place_memory [lindex $harmonic 0] east $upper_bottom MX
place_memory [lindex $harmonic 1] west $lower_bottom R0
place_memory [lindex $harmonic 2] east $lower_bottom R0

# Fifth table at the foot of the selection band, facing it
place_memory [lindex $harmonic 3] centre [snap_y [expr {$select_bottom + $macro_halo}]] MX

# Lane memories flush with their outer edges at the foot of the lane band, facing their lanes
place_memory $column(0) west [snap_y [expr {$lane_bottom + $macro_halo}]] MX
place_memory $column(1) east [snap_y [expr {$lane_bottom + $macro_halo}]] MX

# Limits memory over the output strip, facing the current stream pins
# Flush with the south edge it would stand between the output registers and 20 of the current pins.
place_memory $limits centre [expr {$y0 + 3.78 * ceil(($output_top - $y0) / 3.78)}] R0

# Halos toward logic and capture boxes at the pins
set blocked [list [list $keepout_x $keepout_y $die_width $die_height]]
foreach entry $placed_memories {
  lassign $entry inst edge left bottom right top orientation
  set pins_north [expr {$orientation eq "MX"}]
  set halo_left [expr {$edge eq "west" ? $left : $left - $macro_halo}]
  set halo_right [expr {$edge eq "east" ? $right : $right + $macro_halo}]
  set halo_bottom [expr {$bottom - $macro_halo}]
  set halo_top [expr {$top + $macro_halo}]
  # Back to back tables share the gap between them, which holds no rows
  if {$inst eq $geometry || $inst eq [lindex $harmonic 0]} {
    set halo_bottom [expr {$lower_bottom + $memory_height}]
  }
  if {$inst eq [lindex $harmonic 1] || $inst eq [lindex $harmonic 2]} {
    set halo_top $upper_bottom
  }
  # Keep the side halos beside the capture band as well. Cells at an SRAM's lower corner broke the
  # 1.8 um well spacing rule (NW.b1) against the SRAM's own wells.
  set side_bottom $halo_bottom
  set side_top $halo_top
  if {$pins_north} {
    set capture [list $left $top $right $halo_top]
    set halo_top $top
  } else {
    set capture [list $left $halo_bottom $right $bottom]
    set halo_bottom $bottom
  }
  if {$halo_left < $left} {
    create_blockage -region [list $halo_left $side_bottom $left $side_top]
  }
  if {$halo_right > $right} {
    create_blockage -region [list $right $side_bottom $halo_right $side_top]
  }
  if {$pins_north && $halo_bottom < $bottom} {
    create_blockage -region [list $left $halo_bottom $right $bottom]
  }
  if {!$pins_north && $halo_top > $top} {
    create_blockage -region [list $left $top $right $halo_top]
  }
  lappend blocked [list $halo_left $halo_bottom $halo_right $halo_top]
  set boxes([wrapper_of $inst]) [list $capture]
}
# Leave a micron of rows clear, since SRAM heights miss the row grid and a rail would touch their edge
cut_rows -halo_width_x 1.0 -halo_width_y 1.0

# Unit regions
set middle [snap_x [expr {($x0 + $x1) / 2}]]
set boxes(north) [list [list $x0 $north_bottom $keepout_x $y1]]
if {$north_bottom < $keepout_y - 0.01} {
  lappend boxes(north) [list $keepout_x $north_bottom $x1 $keepout_y]
}
set boxes(select) [list [list $x0 $select_bottom $x1 [expr {$lower_bottom - $macro_halo}]]]

# Gram reduction in the middle of the lane band's foot, between the lanes and over the solver
set gram_width [snap_x [expr {$x0 + $column_right - $column_left}]]
set gram_width [expr {$gram_width - $x0}]
set gram_height [expr {3.78 * ceil($need(gram) / $mean_density / $gram_width / 3.78)}]
set gram_left [snap_x [expr {$middle - $gram_width / 2}]]
set gram_right [expr {$gram_left + $gram_width}]
set gram_top [expr {$lane_bottom + $gram_height}]
set boxes(gram) [list [list $gram_left $lane_bottom $gram_right $gram_top]]
set boxes(lane0) [list [list $x0 $gram_top $middle $select_bottom] [list $x0 $lane_bottom $gram_left $gram_top]]
set boxes(lane1) [list [list $middle $gram_top $x1 $select_bottom] [list $gram_right $lane_bottom $x1 $gram_top]]

# Solver band: the command decode at the west edge beside the command pins, the solver beside it
set command_width [snap_x [expr {$x0 + $need(command) / $mean_density / ($lane_bottom - $output_top)}]]
set boxes(command) [list [list $x0 $output_top $command_width $lane_bottom]]
set boxes(solver) [list [list $command_width $output_top $x1 $lane_bottom]]
set boxes(output) [list [list $x0 $y0 $x1 $output_top]]

# Keep the unit regions off the capture boxes, so that no two fences share a site
proc subtract_box {box cut} {
  lassign $box left bottom right top
  lassign $cut cut_left cut_bottom cut_right cut_top
  if {$cut_left >= $right || $cut_right <= $left || $cut_bottom >= $top || $cut_top <= $bottom} {
    return [list $box]
  }
  set pieces {}
  if {$cut_bottom > $bottom} {
    lappend pieces [list $left $bottom $right $cut_bottom]
  }
  if {$cut_top < $top} {
    lappend pieces [list $left $cut_top $right $top]
  }
  set middle_bottom [expr {max($bottom, $cut_bottom)}]
  set middle_top [expr {min($top, $cut_top)}]
  if {$cut_left > $left} {
    lappend pieces [list $left $middle_bottom $cut_left $middle_top]
  }
  if {$cut_right < $right} {
    lappend pieces [list $cut_right $middle_bottom $right $middle_top]
  }
  return $pieces
}
set capture_boxes {}
foreach region [array names boxes] {
  if {[string match u_* $region]} {
    lappend capture_boxes [lindex $boxes($region) 0]
  }
}
foreach region $units {
  foreach cut $capture_boxes {
    set pieces {}
    foreach box $boxes($region) {
      lappend pieces {*}[subtract_box $box $cut]
    }
    set boxes($region) $pieces
  }
}

# Keep every region off the SRAMs of other units, with their halos
foreach entry $placed_memories {
  lassign $entry inst edge left bottom right top
  set name [plain_name $inst]
  set owner [expr {[string match u_select.* $name] ? "select" : [string match u_output.* $name] ? "output" : \
    [string match {u_lane\[0\]*} $name] ? "lane0" : "lane1"}]
  set cut [list [expr {$left - $macro_halo}] [expr {$bottom - $macro_halo}] [expr {$right + $macro_halo}] [expr {$top + $macro_halo}]]
  foreach region $units {
    if {$region eq $owner} continue
    set pieces {}
    foreach box $boxes($region) {
      lappend pieces {*}[subtract_box $box $cut]
    }
    set boxes($region) $pieces
  }
}

# Report each region's density over the room that SRAMs, halos and the keep-out leave
proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set width [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set height [expr {min($ay1, $by1) - max($ay0, $by0)}]
  return [expr {$width > 0 && $height > 0 ? $width * $height : 0.0}]
}
set failed 0
foreach region [lsort [array names boxes]] {
  set room 0.0
  foreach box $boxes($region) {
    lassign $box left bottom right top
    set room [expr {$room + ($right - $left) * ($top - $bottom)}]
    if {$region in $units} {
      foreach other $blocked {
        set room [expr {$room - [overlap $box $other]}]
      }
    }
  }
  set area [expr {[info exists need($region)] ? $need($region) : 0.0}]
  set density [expr {$room > 0 ? $area / $room : 99.0}]
  set verdict ok
  if {$density > $max_region_density} {
    set verdict FAIL
    set failed 1
  }
  if {$region in $units && abs($density - $mean_density) > 0.05} {
    set verdict "more than five points from the mean"
  }
  puts [format "floorplan: region %-36s %9.0f um2 of cells in %9.0f um2, density %5.1f%% %s" \
    $region $area $room [expr {100 * $density}] $verdict]
}
if {$failed} {
  puts "floorplan: FAIL some regions are denser than [expr {100 * $max_region_density}]%"
  exit 1
}

# Fence every unit and every capture box
# Regions hold their own cells only. Clock, repair and spare cells join the region where they stand
# before each legalization.
foreach region [array names boxes] {
  if {![info exists members($region)]} continue
  set fence [odb::dbRegion_create $block $region]
  foreach box $boxes($region) {
    lassign [lmap value $box { expr {round($value * $dbu)} }] left bottom right top
    odb::dbBox_create $fence $left $bottom $right $top
  }
  set group [odb::dbGroup_create $fence $region]
  foreach inst $members($region) {
    $group addInst $inst
  }
}

# Column between the tables for the clock trunk and the north-south wires
# The column gets its region only once placement's repairs are done, since the repairs put the tie cells
# that they add outside every region. Its box is kept on the block until then.
odb::dbStringProperty_create $block column_box [lmap value [list $column_left $table_bottom $column_right $north_bottom] \
  { expr {round($value * $dbu)} }]
set column_span [expr {$column_right - $column_left}]
puts [format "floorplan: column between the tables %.0f um wide (%d tracks each on Metal2 and Metal4)" \
  $column_span [expr {int($column_span / 0.48)}]]

# No SRAM may touch the west or east edge at the height of the command pins
set command_low 1e9
set command_high -1e9
set pin_view [expr {[info exists ::env(FLOW_PIN_VIEW)] ? $::env(FLOW_PIN_VIEW) : "flow/pins_1.2.def"}]
if {![file readable $pin_view]} {
  puts "floorplan: FAIL the pin-placement view $pin_view is missing"
  exit 1
}
set handle [open $pin_view]
set view_text [read $handle]
close $handle
set command_pin 0
foreach line [split $view_text "\n"] {
  if {[regexp {^\s*-\s+(\S+)} $line - pin_name]} {
    set command_pin [string match cmd_* $pin_name]
  }
  if {$command_pin && [regexp {(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line - - pin_x pin_y]} {
    set command_low [expr {min($command_low, $pin_y / double($dbu))}]
    set command_high [expr {max($command_high, $pin_y / double($dbu))}]
  }
}
if {$command_low > $command_high} {
  puts "floorplan: FAIL no command pin found in $pin_view"
  exit 1
}
foreach entry $placed_memories {
  lassign $entry inst edge left bottom right top
  if {$edge ne "centre" && $bottom - $macro_halo < $command_high && $top + $macro_halo > $command_low} {
    puts "floorplan: FAIL [plain_name $inst] stands at the edge beside the command pins"
    exit 1
  }
}
puts [format "floorplan: command pins from %.1f to %.1f um, no SRAM at either edge there" $command_low $command_high]

# Keep-out: no cell, wire or power on any layer
create_blockage -region [list $keepout_x $keepout_y $die_width $die_height]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    create_obstruction -region [list $keepout_x $keepout_y $die_width $die_height] -layer [$layer getName]
  }
}
# The rows beside it end 0.24 um or more short, since a cell's NWell reaches that far past its outline
set well_reach 0.24
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_top [expr {[$box yMax] / double($dbu)}]
  set row_right [expr {[$box xMax] / double($dbu)}]
  if {$row_top > $keepout_y && $row_right + $well_reach > $keepout_x} {
    set site_width [[$row getSite] getWidth]
    set sites [expr {int((round(($keepout_x - $well_reach) * $dbu) - [$box xMin]) / $site_width)}]
    set name [$row getName]
    set origin [$row getOrigin]
    set site_object [$row getSite]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    if {$sites > 0} {
      odb::dbRow_create $block $name $site_object [lindex $origin 0] [lindex $origin 1] $orient HORIZONTAL $sites $site_width
    }
  }
}

# Pins and power grid
if {[info exists ::env(FLOW_OLD_PINS)]} { set command_bottom 253.26; set command_top 734.58; source $::env(FLOW_OLD_PINS) } else { source flow/pins.tcl }
source flow/pdn.tcl

# Save
write_db $out_dir/floorplan.odb
write_def $out_dir/floorplan.def
puts "floorplan: saved $out_dir/floorplan.odb"
