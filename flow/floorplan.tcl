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
foreach unit {u_axi u_pose} {
  lappend owners [list "$unit." north]
}
lappend owners {u_select. select} {u_cmd. command} {u_gram. centre} {u_solver. centre} {u_output. south}
for {set lane 0} {$lane < $lanes} {incr lane} {
  lappend owners [list "u_lane\[$lane\]." lane$lane]
}
set logic_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set name [plain_name $inst]
  set region north
  foreach owner $owners {
    if {[string first [lindex $owner 0] $name] == 0} {
      set region [lindex $owner 1]
      break
    }
  }
  lappend members($region) $inst
  set area [cell_area $inst]
  set logic_area [expr {$logic_area + $area}]
  if {![info exists need($region)]} {
    set need($region) 0.0
  }
  set need($region) [expr {$need($region) + $area}]
}

# Derive the mean density from the room left by keep-out, SRAMs and their halos
set memory_height [expr {[[$geometry getMaster] getHeight] / double($dbu)}]
proc memory_width {inst} {
  return [expr {[[$inst getMaster] getWidth] / double($::dbu)}]
}
set blocked_total [expr {($keepout_size - $core_margin) * ($keepout_size - $core_margin)}]
foreach memory $memories {
  set blocked_total [expr {$blocked_total + ([memory_width $memory] + $macro_halo) * ($memory_height + 2 * $macro_halo)}]
}
set usable_total [expr {$core_width * $core_height - $blocked_total}]
set mean_density [expr {$logic_area / $usable_total}]
puts [format "floorplan: %.3f mm2 of cells in %.3f mm2 of free core, mean density %.1f%%" \
  [expr {$logic_area / 1e6}] [expr {$usable_total / 1e6}] [expr {100 * $mean_density}]]

# Band heights, north to south
set keepout_x [expr {$die_width - $keepout_size}]
set keepout_y [expr {$die_height - $keepout_size}]
set north_need [expr {$need(north) / $mean_density / ($keepout_x - $x0)}]
set north_height [expr {max($y1 - $keepout_y, $north_need)}]

set front_rows [list [list $geometry west] [list [lindex $harmonic 0] east] [list [lindex $harmonic 1] west] \
  [list [lindex $harmonic 2] east] [list [lindex $harmonic 3] west]]
set upper_stack [expr {2 * $macro_halo + 7 * $memory_height + 6 * $macro_channel}]
set upper_blocked 0.0
# Lanes 0 and 1 sit in the upper band, the others in the lower band
set lower_lanes {}
for {set lane 2} {$lane < $lanes} {incr lane} {
  lappend lower_lanes $lane
}
set lower_memories [lmap lane $lower_lanes { set column($lane) }]
foreach memory $memories {
  if {$memory ne $limits && $memory ni $lower_memories} {
    set upper_blocked [expr {$upper_blocked + ([memory_width $memory] + $macro_halo) * ($memory_height + $macro_halo)}]
  }
}
set upper_cells [expr {$need(select) + $need(lane0) + $need(lane1)}]
set upper_need [expr {($upper_cells / $mean_density + $upper_blocked) / $core_width}]
set centre_need [expr {($need(centre) + $need(command)) / $mean_density / $core_width}]
set lower_blocked 0.0
set lower_cells 0.0
foreach lane $lower_lanes {
  set lower_blocked [expr {$lower_blocked + ([memory_width $column($lane)] + $macro_halo) * ($memory_height + 2 * $macro_halo)}]
  set lower_cells [expr {$lower_cells + $need(lane$lane)}]
}
set lower_need [expr {($lower_cells / $mean_density + $lower_blocked) / $core_width}]
set south_blocked [expr {([memory_width $limits] + 2 * $macro_halo) * ($memory_height + $macro_halo)}]
set south_need [expr {max($memory_height + 2 * $macro_halo, ($need(south) / $mean_density + $south_blocked) / $core_width)}]

# North and upper bands are set by the keep-out and the SRAM rows; the rest share what is left by need
set upper_height [expr {max($upper_stack, $upper_need)}]
set south_least [expr {$memory_height + $macro_halo}]
set left [expr {$core_height - $north_height - $upper_height}]
set scale [expr {$left / ($centre_need + $lower_need + $south_need)}]
set south_height [expr {max($south_least, $south_need * $scale)}]
set scale [expr {($left - $south_height) / ($centre_need + $lower_need)}]
set centre_height [expr {$centre_need * $scale}]
set lower_height [expr {$lower_need * $scale}]
puts [format "floorplan: bands north %.0f, upper %.0f, centre %.0f, lower %.0f, south %.0f um (flexible bands at %.2f of their need)" \
  $north_height $upper_height $centre_height $lower_height $south_height $scale]
if {$scale <= 0} {
  puts "floorplan: FAIL no height is left for the centre and lower bands"
  exit 1
}

set north_bottom [expr {$y1 - $north_height}]
set upper_bottom [expr {$north_bottom - $upper_height}]
set centre_bottom [expr {$upper_bottom - $centre_height}]
set lower_bottom [expr {$centre_bottom - $lower_height}]

# Snap a length to the site grid and a height to the rows
proc snap_x {x} {
  return [expr {$::x0 + 0.48 * round(($x - $::x0) / 0.48)}]
}
proc snap_y {y} {
  return [expr {$::y0 + 3.78 * round(($y - $::y0) / 3.78)}]
}

# Place an SRAM flush with an edge, and record its blocked box and pin side
proc place_memory {inst edge y orientation} {
  set width [memory_width $inst]
  switch $edge {
    west { set x $::x0 }
    east { set x [expr {$::x1 - $width}] }
    centre { set x [snap_x [expr {($::x0 + $::x1 - $width) / 2}]] }
  }
  set y [snap_y $y]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  lappend ::placed_memories [list $inst $edge $x $y [expr {$x + $width}] [expr {$y + $::memory_height}] $orientation]
}

# Front-end memories alternate sides down the upper band, pins to the south
set placed_memories {}
set top [expr {$north_bottom - $macro_halo}]
foreach row $front_rows {
  lassign $row inst edge
  place_memory $inst $edge [expr {$top - $memory_height}] R0
  set top [expr {$top - $memory_height - $macro_channel}]
}

# Lanes 0 and 1 keep their memories below the harmonic rows, pins to the south
# Lane 0's drops one row more. Right under the fourth harmonic memory it left that memory's pins an
# 80 um channel closed at the die edge, and the routes along it broke the SRAM pins' slew limits.
place_memory $column(1) east [expr {$top - $memory_height}] R0
place_memory $column(0) west [expr {$top - 2 * $memory_height - $macro_channel}] R0

# Lower lanes keep theirs at the top of the lower band, pins to the south
foreach lane $lower_lanes {
  set edge [expr {$lane == 2 ? "west" : "east"}]
  place_memory $column($lane) $edge [expr {$centre_bottom - $macro_halo - $memory_height}] R0
}

# Limits memory flush with the south edge, pins to the north
place_memory $limits centre $y0 MX

# Halos toward logic and capture boxes at the pins
set blocked [list [list $keepout_x $keepout_y $die_width $die_height]]
foreach entry $placed_memories {
  lassign $entry inst edge left bottom right top orientation
  set pins_north [expr {$orientation eq "MX"}]
  set halo_left [expr {$edge eq "west" ? $left : $left - $macro_halo}]
  set halo_right [expr {$edge eq "east" ? $right : $right + $macro_halo}]
  set halo_bottom [expr {$bottom <= $y0 + 0.01 ? $bottom : $bottom - $macro_halo}]
  set halo_top [expr {$top + $macro_halo}]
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

# Split the upper band into lane 0, selection and lane 1 at equal density, the select column as wide as its cells need
set middle [expr {($x0 + $x1) / 2}]
set select_width [expr {max($dispatch_channel, $need(select) / $mean_density / $upper_height)}]
set west_blocked 0.0
set east_blocked 0.0
foreach entry $placed_memories {
  lassign $entry inst edge left bottom right top
  if {$bottom < $upper_bottom} continue
  set area [expr {($right - $left + $macro_halo) * ($top - $bottom + $macro_halo)}]
  if {$edge eq "west"} {
    set west_blocked [expr {$west_blocked + $area}]
  } else {
    set east_blocked [expr {$east_blocked + $area}]
  }
}
set side_density [expr {($need(lane0) + $need(lane1)) / (($core_width - $select_width) * $upper_height - $west_blocked - $east_blocked)}]
set west_width [expr {($need(lane0) / $side_density + $west_blocked) / $upper_height}]
set select_left [snap_x [expr {$x0 + $west_width}]]
set select_right [snap_x [expr {$select_left + $select_width}]]
set boxes(north) [list [list $x0 $north_bottom $keepout_x $y1]]
if {$north_bottom < $keepout_y} {
  lappend boxes(north) [list $keepout_x $north_bottom $x1 $keepout_y]
}
set boxes(lane0) [list [list $x0 $upper_bottom $select_left $north_bottom]]
set boxes(select) [list [list $select_left $upper_bottom $select_right $north_bottom]]
set boxes(lane1) [list [list $select_right $upper_bottom $x1 $north_bottom]]

# Centre band holds the command decode at the west edge, then the Gram reduction and the solver
set command_width [snap_x [expr {$x0 + max(60.0, $need(command) / $mean_density / $centre_height)}]]
set boxes(command) [list [list $x0 $centre_bottom $command_width $upper_bottom]]
set boxes(centre) [list [list $command_width $centre_bottom $x1 $upper_bottom]]

# Lower band splits west and east, and the south band holds the output unit
switch [llength $lower_lanes] {
  1 {
    set boxes(lane2) [list [list $x0 $lower_bottom $x1 $centre_bottom]]
  }
  2 {
    set boxes(lane2) [list [list $x0 $lower_bottom $middle $centre_bottom]]
    set boxes(lane3) [list [list $middle $lower_bottom $x1 $centre_bottom]]
  }
}
set boxes(south) [list [list $x0 $y0 $x1 $lower_bottom]]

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
foreach region [array names boxes] {
  if {[string match u_* $region]} continue
  foreach cut $capture_boxes {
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
    if {![string match u_* $region]} {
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
  puts [format "floorplan: region %-36s %9.0f um2 of cells in %9.0f um2, density %5.1f%% %s" \
    $region $area $room [expr {100 * $density}] $verdict]
}
if {$failed} {
  puts "floorplan: FAIL some regions are denser than [expr {100 * $max_region_density}]%"
  exit 1
}

# Fence the capture flops at their SRAM pins
# The unit regions stay a sizing plan only. Fenced, they cut the lanes into strips between the SRAM rows,
# and global route found a fifth of the die over capacity. Unfenced, the placer packs the units by their
# connections instead.
foreach region [array names boxes] {
  if {![info exists members($region)]} continue
  if {![string match u_* $region]} continue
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

# Dispatch channel: the straight run between the upper band's SRAMs and halos
set free_left $x0
set free_right $x1
foreach entry $placed_memories {
  lassign $entry inst edge left bottom right top
  if {$bottom < $upper_bottom} continue
  if {$edge eq "west"} {
    set free_left [expr {max($free_left, $right + $macro_halo)}]
  } else {
    set free_right [expr {min($free_right, $left - $macro_halo)}]
  }
}
set channel [expr {max(0.0, $free_right - $free_left)}]
set row_free [expr {$core_width - [memory_width $geometry] - $macro_halo}]
puts [format "floorplan: dispatch channel %.0f um straight (%d tracks each on Metal2 and Metal4), %.0f um beside each SRAM row (%d tracks)" \
  $channel [expr {int($channel / 0.48)}] $row_free [expr {int($row_free / 0.48)}]]
if {$row_free < $dispatch_channel} {
  puts "floorplan: FAIL less than $dispatch_channel um beside a front-end SRAM row"
  exit 1
}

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

# Centre band limits for the command pins
set command_bottom $centre_bottom
set command_top $upper_bottom

# Pins and power grid
source flow/pins.tcl
source flow/pdn.tcl

# Save
write_db $out_dir/floorplan.odb
write_def $out_dir/floorplan.def
puts "floorplan: saved $out_dir/floorplan.odb"
