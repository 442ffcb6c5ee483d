# Placement of the cells that a change adds

source flow/settings.tcl
set in_dir $::env(FLOW_IN)
set out_dir $::env(FLOW_OUT)
file mkdir $out_dir
set_thread_count $thread_count

# Read the changed database
read_lef $tech_lef
read_lef $cell_lef
foreach lef $memory_lefs {
  read_lef $lef
}
read_liberty $slow_lib
foreach lib $memory_slow_libs {
  read_liberty $lib
}
read_db $in_dir/change.odb
set block [ord::get_db_block]
source eco/start_cells.tcl
set changed [read_cell_list $::env(ECO_CELLS)]

# New cells are the listed ones without a place; spare cells that the change wired keep theirs
set new_cells {}
set new_names {}
dict for {name flag} $changed {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    puts "eco place: FAIL $name of $::env(ECO_CELLS) is not in the database"
    exit 1
  }
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    lappend new_cells $inst
    dict set new_names $name 1
  }
}
puts "eco place: [dict size $changed] changed cells, [llength $new_cells] of them new"
if {[llength $new_cells] == 0} {
  write_db $out_dir/place.odb
  puts "eco place: nothing to place, saved $out_dir/place.odb"
  exit
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Anchors of each new cell: the start cells on its nets, and its new neighbours
# A net with many start loads anchors by its driver alone. A new register is drawn only by its data input,
# so that the report registers stay beside the output unit rather than move towards the register file.
set fixed {}
set neighbours {}
foreach inst $new_cells {
  set name [$inst getName]
  set is_flop [expr {[[$inst getMaster] getName] eq $scan_flop}]
  dict set fixed $name {}
  dict set neighbours $name {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set pin [[$iterm getMTerm] getName]
    if {$is_flop && $pin ne "D"} continue
    set others {}
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend others $other
      }
    }
    if {[llength $others] > 24} {
      set drivers {}
      foreach other $others {
        if {[$other isOutputSignal]} {
          lappend drivers $other
        }
      }
      set others $drivers
    }
    foreach other $others {
      set other_inst [$other getInst]
      if {![dict exists $new_names [$other_inst getName]]} {
        dict lappend fixed $name [center $other_inst]
      } else {
        dict lappend neighbours $name [$other_inst getName]
      }
    }
  }
}

# Anchor each new register also at the middle of its unit's registers, so that it stands beside its unit
set unit_points {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $scan_flop || [dict exists $new_names [$inst getName]]} continue
  dict lappend unit_points [lindex [split [$inst getName] .] 0] [center $inst]
}
set unit_middle {}
dict for {unit points} $unit_points {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  dict set unit_middle $unit [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}
foreach inst $new_cells {
  if {[[$inst getMaster] getName] ne $scan_flop} continue
  set middle [dict get $unit_middle [lindex [split [$inst getName] .] 0]]
  dict lappend fixed [$inst getName] $middle $middle
}

# Anchor each cone cell at the middle of the units whose registers it feeds, so that a cone stays by its
# registers rather than spread towards a far source such as alloc_start
set units {}
foreach inst $new_cells {
  if {[[$inst getMaster] getName] eq $scan_flop} {
    dict set units [$inst getName] [list [lindex [split [$inst getName] .] 0]]
  }
}
# A start register whose data a new cell drives counts as changed, so the cone stays by it too
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $scan_flop || [dict exists $new_names [$inst getName]]} continue
  set data [[$inst findITerm D] getNet]
  if {$data eq "NULL"} continue
  foreach iterm [$data getITerms] {
    if {[$iterm isOutputSignal] && [dict exists $new_names [[$iterm getInst] getName]]} {
      dict set units [$inst getName] [list [lindex [split [$inst getName] .] 0]]
    }
  }
}
for {set round 0} {$round < 40} {incr round} {
  foreach inst $new_cells {
    if {[[$inst getMaster] getName] eq $scan_flop} continue
    set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    if {$output eq "" || [$output getNet] eq "NULL"} continue
    set reached {}
    foreach load [[$output getNet] getITerms] {
      set name [[$load getInst] getName]
      if {[dict exists $units $name]} {
        set reached [lsort -unique [concat $reached [dict get $units $name]]]
      }
    }
    if {[llength $reached] > 0} {
      dict set units [$inst getName] $reached
    }
  }
}
foreach inst $new_cells {
  if {[[$inst getMaster] getName] eq $scan_flop || ![dict exists $units [$inst getName]]} continue
  foreach unit [dict get $units [$inst getName]] {
    dict lappend fixed [$inst getName] [dict get $unit_middle $unit]
  }
}

# Start every new cell at the mean of all fixed anchors, then relax towards its own anchors
set sum_x 0.0
set sum_y 0.0
set count 0
dict for {name points} $fixed {
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
    incr count
  }
}
set position {}
foreach inst $new_cells {
  dict set position [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
# Move each new cell to the mean of its anchors, sixty times over, leaving the held ones in place
proc relax {new_cells held} {
  global fixed neighbours position
  for {set round 0} {$round < 60} {incr round} {
    foreach inst $new_cells {
      set name [$inst getName]
      if {[dict exists $held $name]} continue
      set x 0.0
      set y 0.0
      set weight 0
      foreach point [dict get $fixed $name] {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
        incr weight
      }
      foreach other [dict get $neighbours $name] {
        lassign [dict get $position $other] other_x other_y
        set x [expr {$x + $other_x}]
        set y [expr {$y + $other_y}]
        incr weight
      }
      if {$weight > 0} {
        dict set position $name [list [expr {$x / $weight}] [expr {$y / $weight}]]
      }
    }
  }
}
relax $new_cells {}

# Put each new register at its clock leaf, then relax the cone cells again around them
source eco/clock_tree.tcl
source eco/clock_leaves.tcl
set registers {}
foreach inst $new_cells {
  if {[[$inst getMaster] getName] eq $scan_flop} {
    lappend registers [$inst getName]
  }
}
set registers [lsort $registers]
if {[catch {choose_leaves $block [ungated_leaves $block] $registers $position $clock_leaves} chosen]} {
  puts "eco place: FAIL $chosen"
  exit 1
}

# Write the pairs in the form that the clock and scan stage reads
set file [open $out_dir/clock_leaves.txt w]
foreach name $registers {
  set leaf [dict get $chosen [string map {\\ ""} $name]]
  puts $file "{[string map {\\ ""} $name]} $leaf"
  set box [[$block findInst $leaf] getBBox]
  dict set position $name [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
close $file
set held {}
foreach name $registers {
  dict set held $name 1
}
relax $new_cells $held

# Set each new cell down at its place, then legalize the new cells alone on free sites
remove_fillers
foreach inst $new_cells {
  lassign [dict get $position [$inst getName]] x y
  set width [[$inst getMaster] getWidth]
  $inst setLocation [expr {int($x - $width / 2)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}
set statuses [lock_start_cells $block $new_names]
detailed_placement -max_displacement {400 200}
restore_start_cells $block $statuses
check_placement -verbose

# Report how far legalizing took each cell from its place
set moves {}
foreach inst $new_cells {
  lassign [dict get $position [$inst getName]] x y
  lassign [center $inst] center_x center_y
  lappend moves [expr {(abs($center_x - $x) + abs($center_y - $y)) / 1000.0}]
}
set moves [lsort -real $moves]
puts [format "eco place: %d new cells placed, legalizing moved them by %.1f um at the median and %.1f um at most" \
  [llength $new_cells] [lindex $moves [expr {[llength $moves] / 2}]] [lindex $moves end]]

# Save
write_db $out_dir/place.odb
puts "eco place: saved $out_dir/place.odb"
