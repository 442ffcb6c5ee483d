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
