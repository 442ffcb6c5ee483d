# Region membership of added cells

# Put every cell that the flow added into the group of the region where it stands
# The legalizer keeps cells outside a group out of every region, and the repairs put a new buffer into its
# driver's group wherever it stands. A reset buffer placed in the south for its loads was then carried back
# to the edge of the north band, and the reset tree ran north and south eight times. The cells of each unit
# keep their unit's group, and the top's own cells join the region where global placement put them.
proc join_regions {} {
  set block [ord::get_db_block]
  set column_box [odb::dbStringProperty_find $block column_box]
  if {$column_box ne "NULL" && [$block findRegion column] eq "NULL"} {
    set column [odb::dbRegion_create $block column]
    odb::dbBox_create $column {*}[$column_box getValue]
  }
  set areas {}
  foreach region [$block getRegions] {
    set group [$block findGroup [$region getName]]
    if {$group eq "NULL"} {
      set group [odb::dbGroup_create $region [$region getName]]
    }
    foreach box [$region getBoundaries] {
      lappend areas [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $group]
    }
  }
  set moved 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    if {[string match u_* [$inst getName]] && [$inst getGroup] ne "NULL"} continue
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    # A cell over an SRAM or its halo joins the nearest region, so that the legalizer keeps it close
    set target NULL
    set nearest -1
    foreach area $areas {
      lassign $area left bottom right top group
      set distance [expr {max(0, $left - $x, $x - $right + 1) + max(0, $bottom - $y, $y - $top + 1)}]
      if {$nearest < 0 || $distance < $nearest} {
        set nearest $distance
        set target $group
      }
      if {$distance == 0} break
    }
    set current [$inst getGroup]
    if {$current eq $target} continue
    if {$current ne "NULL"} {
      $current removeInst $inst
    }
    if {$target ne "NULL"} {
      $target addInst $inst
    }
    incr moved
  }
  return $moved
}

# Send a unit's gate whose neighbours all stand in other regions to the middle of those neighbours
# Repair reuses and reconnects cells by name: after placement's setup repair, a buffer named in the output
# unit's limits memory wrapper drove eight gates of a selection table wrapper, 2 mm away, and carried the
# table-fetch select to the south edge and back (-2.28 ns at sign-off on commit f0ecce6's layout). A gate
# whose own region holds none of its neighbours is moved to the centre of those neighbours and leaves its
# group, so that join_regions gives it the region that it then stands in. Registers, SRAMs, spare cells,
# clock cells and fixed or firm cells keep their place.
proc rehome_cells {} {
  set block [ord::get_db_block]
  set moved 0
  set far 0.0
  foreach inst [$block getInsts] {
    set group [$inst getGroup]
    if {$group eq "NULL"} continue
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [string match spare_* [$inst getName]]} continue
    if {[$inst getPlacementStatus] ni {PLACED}} continue
    set votes 0
    set own 0
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      set pins [$net getITerms]
      if {[llength $pins] > 40} continue
      foreach other $pins {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} continue
        set other_group [$other_inst getGroup]
        if {$other_group eq "NULL"} continue
        incr votes
        if {$other_group eq $group} {
          incr own
          break
        }
        set box [$other_inst getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
      }
      if {$own} break
    }
    if {$own || $votes == 0} continue
    set x [expr {round($sum_x / $votes)}]
    set y [expr {round($sum_y / $votes)}]
    lassign [$inst getLocation] old_x old_y
    set far [expr {max($far, (abs($x - $old_x) + abs($y - $old_y)) / double([$block getDbUnitsPerMicron]))}]
    $inst setLocation $x $y
    $group removeInst $inst
    incr moved
  }
  return [format "%d gates, the farthest moved %.0f um" $moved $far]
}
