# Start cells of a change

# Read a list of cell names, one a line
proc read_cell_list {path} {
  set names {}
  set file [open $path]
  foreach name [split [read $file] \n] {
    set name [string trim $name]
    if {$name ne "" && [string index $name 0] ne "#"} {
      dict set names $name 1
    }
  }
  close $file
  return $names
}

# Lock every placed cell that the change left out of its list and give back the statuses that they had
# The in-place route locks only the cells that it finds placed, so a start cell in any other status could move
# while the changed cells are legalized.
proc lock_start_cells {block changed} {
  set statuses {}
  foreach inst [$block getInsts] {
    if {![dict exists $changed [$inst getName]] && [$inst getPlacementStatus] ni {LOCKED FIRM_LOCKED NONE UNPLACED}} {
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
