# Start cells of the ECO

# Names of the cells of release 1.1's final database, as the copy stage listed them
proc read_start_cells {path} {
  set names {}
  set file [open $path]
  foreach name [split [read $file] \n] {
    if {$name ne ""} {
      dict set names $name 1
    }
  }
  close $file
  return $names
}

# Lock every start cell that is still in the database and give back the statuses that they had
# The flow's in-place route locks only the cells that it finds placed, so a start cell in any other status
# could move while the new cells are legalized.
proc lock_start_cells {block names} {
  set statuses {}
  foreach inst [$block getInsts] {
    if {[dict exists $names [$inst getName]] && [$inst getPlacementStatus] ni {LOCKED FIRM_LOCKED NONE UNPLACED}} {
      dict set statuses [$inst getName] [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  return $statuses
}
proc restore_start_cells {block statuses} {
  dict for {name status} $statuses {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus $status
    }
  }
}
