# Spare cell groups

set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set sample_step [expr {round(10.0 * $dbu)}]

proc spares_fail {message} {
  puts "spares: FAIL $message"
  exit 1
}

foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    spares_fail "the design already holds spare cells, such as [$inst getName]"
  }
}

# Group contents, two rows of cells by role
set spare_rows {
  {flop_a sg13g2_sdfrbp_1 tielo sg13g2_tielo tiehi sg13g2_tiehi flop_b sg13g2_sdfrbp_1}
  {inv_a sg13g2_inv_2 nand2_a sg13g2_nand2_2 nor2_a sg13g2_nor2_2 a21oi sg13g2_a21oi_1 xor2 sg13g2_xor2_1
   mux2 sg13g2_mux2_1 and2 sg13g2_and2_1 o21ai sg13g2_o21ai_1 nor2_b sg13g2_nor2_2 nand2_b sg13g2_nand2_2
   inv_b sg13g2_inv_2 buf sg13g2_buf_4 diode sg13g2_antennanp}
}
set row_widths {}
foreach row $spare_rows {
  set width 0
  foreach {role master_name} $row {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      spares_fail "no $master_name in the libraries"
    }
    set spare_master($role) $master
    incr width [$master getWidth]
  }
  lappend row_widths $width
}

# Collect the rows by height
set row_height 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  lappend segments($y) [list [$box xMin] [$box xMax]]
  set row_orient($y) [$row getOrient]
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
}
set row_ys [lsort -integer [array names segments]]
if {[llength $row_ys] == 0} {
  spares_fail "the block has no rows"
}

# Collect what no cell may stand in: SRAMs, halos, keep-out and the capture boxes
set blocked {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set unit_regions {north select lane0 lane1 gram solver output command}
set capture_boxes {}
foreach region [$block getRegions] {
  if {[$region getName] in $unit_regions} continue
  foreach box [$region getBoundaries] {
    lappend capture_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc inside_any {x y boxes} {
  foreach box $boxes {
    lassign $box left bottom right top
    if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
      return 1
    }
  }
  return 0
}

# Split the core evenly into tiles of about 150 um
set tile_columns [expr {max(1, round([$core dx] / (150.0 * $dbu)))}]
set tile_rows [expr {max(1, round([$core dy] / (150.0 * $dbu)))}]
set tile_width [expr {([$core dx] + $tile_columns - 1) / $tile_columns}]
set tile_height [expr {([$core dy] + $tile_rows - 1) / $tile_rows}]
proc tile_of {x y} {
  global core tile_width tile_height
  return [expr {($x - [$core xMin]) / $tile_width}],[expr {($y - [$core yMin]) / $tile_height}]
}

# Sample the core every 10 um along every third row
# A sample is logic where a row runs and nothing blocks it. Samples in capture boxes count as logic but
# take no group, since those boxes are packed with capture flops.
array set logic_samples {}
array set tile_sites {}
for {set index 0} {$index < [llength $row_ys]} {incr index 3} {
  set y [lindex $row_ys $index]
  set middle_y [expr {$y + $row_height / 2}]
  foreach segment $segments($y) {
    lassign $segment left right
    set first [expr {int(ceil(double($left - [$core xMin]) / $sample_step - 0.5))}]
    for {set i $first} {1} {incr i} {
      set x [expr {[$core xMin] + $i * $sample_step + $sample_step / 2}]
      if {$x >= $right} break
      if {$x < $left || [inside_any $x $middle_y $blocked]} continue
      set key [tile_of $x $y]
      incr logic_samples($key)
      if {![inside_any $x $middle_y $capture_boxes]} {
        lappend tile_sites($key) [list $x $y]
      }
    }
  }
}
set full_tile [expr {(double($tile_width) / $sample_step) * (double($tile_height) / (3 * $row_height))}]

# Find the free site nearest to a point, away from the sites already taken
set taken_sites {}
set site_spacing [expr {60.0 * $dbu}]
proc nearest_site {x y {limit ""}} {
  global dbu tile_columns tile_rows tile_width tile_height tile_sites taken_sites site_spacing
  lassign [split [tile_of $x $y] ,] tile_x tile_y
  set best ""
  set best_distance 0
  for {set reach 0} {$reach <= max($tile_columns, $tile_rows)} {incr reach} {
    for {set column [expr {$tile_x - $reach}]} {$column <= $tile_x + $reach} {incr column} {
      for {set row [expr {$tile_y - $reach}]} {$row <= $tile_y + $reach} {incr row} {
        if {max(abs($column - $tile_x), abs($row - $tile_y)) != $reach} continue
        if {![info exists tile_sites($column,$row)]} continue
        foreach site $tile_sites($column,$row) {
          lassign $site site_x site_y
          set distance [expr {hypot($site_x - $x, $site_y - $y)}]
          if {$best ne "" && $distance >= $best_distance} continue
          set free 1
          foreach other $taken_sites {
            if {hypot([lindex $other 0] - $site_x, [lindex $other 1] - $site_y) < $site_spacing} {
              set free 0
              break
            }
          }
          if {$free} {
            set best $site
            set best_distance $distance
          }
        }
      }
    }
    # A site one tile further out can still be nearer, so stop a ring after the first find
    if {$best ne "" && $best_distance < $reach * min($tile_width, $tile_height)} break
  }
  if {$limit ne "" && ($best eq "" || $best_distance > $limit)} {
    return ""
  }
  if {$best eq ""} {
    spares_fail "no free site near [expr {$x / $dbu}] [expr {$y / $dbu}] um"
  }
  lappend taken_sites $best
  return $best
}

# Find the cells of the units that need groups of their own, by their RTL names
set register_file {control_enable control_array status_overrun status_incomplete status_fault status_saturated
  table_pending alloc_count offset_x offset_y foot_x foot_y phase_gain phase_offset damping_delta table_coil}
set select_control {selecting issuing window_column window_row column row reserved valid_[1-6] push release_credit
  write_pointer read_pointer queued head_valid started_1 lane_pointer beat lane_engaged lane_linked armed sel_count}
set name_end {(\\?\[|\$|$)}
set unit_patterns [list \
  "u_axi register file" "^u_axi\\.([join $register_file |])$name_end" \
  u_output {^u_output\.} \
  u_cmd {^u_cmd\.} \
  "u_select control" "^u_select\\.([join $select_control |])$name_end"]
set unit_flops_only {"u_axi register file" "u_select control"}
foreach {unit pattern} $unit_patterns {
  set unit_points($unit) {}
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set name [$inst getName]
  foreach {unit pattern} $unit_patterns {
    if {![regexp $pattern $name]} continue
    if {$unit in $unit_flops_only && [$master getName] ne $scan_flop} continue
    set box [$inst getBBox]
    lappend unit_points($unit) [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}

# Cluster each unit's cells into four, by k-means from spread seeds
proc cluster_centres {points count} {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  set mean [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
  set centres {}
  set nearest_mean ""
  foreach point $points {
    set distance [expr {hypot([lindex $point 0] - [lindex $mean 0], [lindex $point 1] - [lindex $mean 1])}]
    if {$nearest_mean eq "" || $distance < [lindex $nearest_mean 0]} {
      set nearest_mean [list $distance $point]
    }
  }
  lappend centres [lindex $nearest_mean 1]
  while {[llength $centres] < $count} {
    set farthest ""
    foreach point $points {
      set gap ""
      foreach centre $centres {
        set distance [expr {hypot([lindex $point 0] - [lindex $centre 0], [lindex $point 1] - [lindex $centre 1])}]
        if {$gap eq "" || $distance < $gap} {
          set gap $distance
        }
      }
      if {$farthest eq "" || $gap > [lindex $farthest 0]} {
        set farthest [list $gap $point]
      }
    }
    lappend centres [lindex $farthest 1]
  }
  for {set round 0} {$round < 30} {incr round} {
    set sums [lrepeat $count {0.0 0.0 0}]
    foreach point $points {
      lassign $point x y
      set nearest 0
      set nearest_distance ""
      for {set index 0} {$index < $count} {incr index} {
        lassign [lindex $centres $index] centre_x centre_y
        set distance [expr {($x - $centre_x) ** 2 + ($y - $centre_y) ** 2}]
        if {$nearest_distance eq "" || $distance < $nearest_distance} {
          set nearest $index
          set nearest_distance $distance
        }
      }
      lassign [lindex $sums $nearest] total_x total_y members
      lset sums $nearest [list [expr {$total_x + $x}] [expr {$total_y + $y}] [incr members]]
    }
    set moved {}
    for {set index 0} {$index < $count} {incr index} {
      lassign [lindex $sums $index] total_x total_y members
      if {$members == 0} {
        lappend moved [lindex $centres $index]
      } else {
        lappend moved [list [expr {round($total_x / $members)}] [expr {round($total_y / $members)}]]
      }
    }
    if {$moved eq $centres} break
    set centres $moved
  }
  return $centres
}

# Seat four groups among the cells of each of those units
set groups_per_unit 4
set group_sites {}
foreach {unit pattern} $unit_patterns {
  if {[llength $unit_points($unit)] < $groups_per_unit} {
    spares_fail "$unit has [llength $unit_points($unit)] cells, too few to find"
  }
  foreach centre [cluster_centres $unit_points($unit) $groups_per_unit] {
    lappend group_sites [nearest_site {*}$centre]
  }
  puts "spares: $unit, [llength $unit_points($unit)] cells, $groups_per_unit groups at their centroids"
}
set unit_site_count [llength $group_sites]

# Seat one group in every tile that is mostly logic
# A group stands at the centre of its tile's flops, since a spare flop needs a clock leaf nearby and the leaves
# follow the flops. A tile of flopless logic, such as a multiplier array, takes its group beside the flop
# nearest to the centre of its cells, unless another group already stands there.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set key [tile_of $x $y]
  set kind [expr {[$master getName] eq $scan_flop ? "flop" : "cell"}]
  if {$kind eq "flop"} {
    lappend tile_flops($key) [list $x $y]
  }
  if {![info exists cell_sum($kind,$key)]} {
    set cell_sum($kind,$key) {0 0 0}
  }
  lassign $cell_sum($kind,$key) sum_x sum_y count
  set cell_sum($kind,$key) [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [incr count]]
}
proc nearest_flop {x y} {
  global tile_flops tile_columns tile_rows
  lassign [split [tile_of $x $y] ,] tile_x tile_y
  set best ""
  for {set reach 1} {$reach <= max($tile_columns, $tile_rows) && $best eq ""} {incr reach} {
    for {set column [expr {$tile_x - $reach}]} {$column <= $tile_x + $reach} {incr column} {
      for {set row [expr {$tile_y - $reach}]} {$row <= $tile_y + $reach} {incr row} {
        if {![info exists tile_flops($column,$row)]} continue
        foreach flop $tile_flops($column,$row) {
          set distance [expr {hypot([lindex $flop 0] - $x, [lindex $flop 1] - $y)}]
          if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $flop]
          }
        }
      }
    }
  }
  if {$best eq ""} {
    return [list $x $y]
  }
  return [lindex $best 1]
}

set flopless_tiles 0
set flop_reach [expr {60.0 * $dbu}]
for {set row 0} {$row < $tile_rows} {incr row} {
  for {set column 0} {$column < $tile_columns} {incr column} {
    set key $column,$row
    if {![info exists logic_samples($key)] || $logic_samples($key) < 0.5 * $full_tile} continue
    if {[info exists cell_sum(flop,$key)]} {
      lassign $cell_sum(flop,$key) sum_x sum_y count
      lappend group_sites [nearest_site [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
      continue
    }
    set centre [list [expr {[$core xMin] + $column * $tile_width + $tile_width / 2}] \
      [expr {[$core yMin] + $row * $tile_height + $tile_height / 2}]]
    if {[info exists cell_sum(cell,$key)]} {
      lassign $cell_sum(cell,$key) sum_x sum_y count
      set centre [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
    set site [nearest_site {*}[nearest_flop {*}$centre] $flop_reach]
    if {$site eq ""} {
      incr flopless_tiles
      continue
    }
    lappend group_sites $site
  }
}
puts "spares: [expr {[llength $group_sites] - $unit_site_count}] tiles of logic take a group,\
  $flopless_tiles more without flops share a neighbour's"

# Number the groups from south-west to north-east
set group_sites [lsort -integer -index 0 $group_sites]
set group_sites [lsort -integer -index 1 $group_sites]

# Build each group: cells in two rows at its site, every input on the group's own tie cells
set cell_count 0
set cell_area 0
set number 0
foreach site $group_sites {
  lassign $site site_x site_y
  set prefix [format spare_%03d $number]
  set low [odb::dbNet_create $block ${prefix}_low]
  set high [odb::dbNet_create $block ${prefix}_high]
  set row_index [lsearch -exact $row_ys $site_y]
  foreach row $spare_rows width $row_widths {
    set y [lindex $row_ys [expr {min($row_index, [llength $row_ys] - 1)}]]
    incr row_index
    set left [lindex $segments($y) 0 0]
    set right [lindex $segments($y) 0 1]
    foreach segment $segments($y) {
      if {$site_x >= [lindex $segment 0] && $site_x < [lindex $segment 1]} {
        lassign $segment left right
      }
    }
    set x [expr {$left + round(double($site_x - $width / 2 - $left) / $site_width) * $site_width}]
    set x [expr {max($left, min($x, $right - $width))}]
    foreach {role master_name} $row {
      set inst [odb::dbInst_create $block $spare_master($role) ${prefix}_$role]
      $inst setOrient $row_orient($y)
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr x [$spare_master($role) getWidth]
      incr cell_area [expr {[$spare_master($role) getWidth] * [$spare_master($role) getHeight]}]
      incr cell_count
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        switch -- [$mterm getIoType] {
          INPUT {
            $iterm connect [expr {[$mterm getName] eq "RESET_B" ? $high : $low}]
          }
          OUTPUT {
            if {$role eq "tielo"} {
              $iterm connect $low
            } elseif {$role eq "tiehi"} {
              $iterm connect $high
            }
          }
        }
      }
      # Keep gates and ties from repair, but never a flop, since a don't-touch flop stops the tree builder
      if {$master_name ne $scan_flop} {
        $inst setDoNotTouch 1
      }
    }
  }
  $low setDoNotTouch 1
  $high setDoNotTouch 1
  incr number
}
global_connect

puts [format "spares: %d groups, %d cells, %.0f um2" $number $cell_count [expr {double($cell_area) / $dbu / $dbu}]]
