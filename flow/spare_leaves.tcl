# Clock leaves beside the spare groups

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set leaf_room 6
set leaf_limit 8
# Leaves are sought within 110 um although the spare check allows 120 um, so that later legalization
# cannot carry a group and its leaf apart past the limit
set leaf_reach [expr {110.0 * $dbu}]
set move_reach [expr {110.0 * $dbu}]

proc spare_leaves_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc spare_leaves_distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Find the clock port above a buffer and the first clock gate on the way, or nothing where other logic stands
proc spare_leaves_clock {inst} {
  global clock_gate_cell
  set gate ""
  for {set depth 0} {$depth < 64} {incr depth} {
    set input [$inst findITerm [expr {[[$inst getMaster] getName] eq $clock_gate_cell ? "CLK" : "A"}]]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $gate]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$master eq $clock_gate_cell} {
      if {$gate eq ""} {
        set gate [$inst getName]
      }
    } elseif {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
      return ""
    }
  }
  return ""
}

# Collect the spare groups and their centres
set group_cells {}
foreach inst [$block getInsts] {
  if {[regexp {^(spare_\d+)_} [$inst getName] -> group]} {
    dict lappend group_cells $group $inst
  }
}
if {[dict size $group_cells] == 0} {
  puts "spare leaves: FAIL the design holds no spare cells"
  exit 1
}
set group_centre {}
dict for {group cells} $group_cells {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $cells {
    lassign [spare_leaves_centre $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  dict set group_centre $group [list [expr {$sum_x / [llength $cells]}] [expr {$sum_y / [llength $cells]}]]
}

# Collect the leaves: buffers that drive clock pins alone
set leaves {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
  set output [$inst findITerm X]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getBTermCount] > 0} continue
  set sinks {}
  foreach iterm [[$output getNet] getITerms] {
    if {$iterm eq $output} continue
    if {[[$iterm getMTerm] getName] ni {CLK A_CLK}} {
      set sinks {}
      break
    }
    lappend sinks $iterm
  }
  if {[llength $sinks] == 0} continue
  set source [spare_leaves_clock $inst]
  if {$source eq ""} continue
  lassign $source clock gate
  dict set leaves [$inst getName] [dict create inst $inst net [$output getNet] clock $clock gate $gate \
    parent [[$inst findITerm A] getNet] centre [spare_leaves_centre $inst] sinks [llength $sinks]]
}
set ungated [llength [lmap leaf [dict values $leaves] { expr {[dict get $leaf gate] eq "" ? 1 : [continue]} }]]
puts "spare leaves: [dict size $leaves] leaves, $ungated of them under no clock gate"

# Sort the leaves within reach of a point, those under no clock gate first, then by distance
proc spare_leaves_near {point reach {low 0} {high 999}} {
  global leaves
  set found {}
  dict for {name leaf} $leaves {
    set distance [spare_leaves_distance $point [dict get $leaf centre]]
    set sinks [dict get $leaf sinks]
    if {$distance <= $reach && $sinks >= $low && $sinks <= $high} {
      lappend found [list [expr {[dict get $leaf gate] ne ""}] $distance $name]
    }
  }
  lmap entry [lsort -integer -index 0 [lsort -real -index 1 $found]] { lrange $entry 1 2 }
}

# Give each group the nearest leaf with room, or make room on the nearest full one
# The sinks farthest from the full leaf go to the nearest leaf with room behind the same clock gate, a sibling
# first, since a sibling's clock arrives at nearly the same time and the move then costs little skew.
set reserved {}
set ready 0
set made 0
set moved 0
set split 0
set missing {}
foreach group [lsort [dict keys $group_centre]] {
  set centre [dict get $group_centre $group]
  set near [spare_leaves_near $centre $leaf_reach 1 $leaf_room]
  if {[llength $near] > 0} {
    dict set reserved [lindex $near 0 1] $group
    incr ready
    continue
  }
  set served 0
  foreach candidate [spare_leaves_near $centre $leaf_reach [expr {$leaf_room + 1}] $leaf_limit] {
    set name [lindex $candidate 1]
    if {[dict exists $reserved $name]} continue
    set leaf [dict get $leaves $name]
    set flops {}
    foreach iterm [[dict get $leaf net] getITerms] {
      set inst [$iterm getInst]
      if {$inst eq [dict get $leaf inst] || [$inst isDoNotTouch] || [[$inst getMaster] getName] ne $scan_flop} continue
      lappend flops [list [spare_leaves_distance [dict get $leaf centre] [spare_leaves_centre $inst]] $iterm]
    }
    set excess [expr {[dict get $leaf sinks] - $leaf_room}]
    set moves {}
    foreach entry [lsort -real -decreasing -index 0 $flops] {
      if {[llength $moves] == $excess} break
      set iterm [lindex $entry 1]
      set sink_centre [spare_leaves_centre [$iterm getInst]]
      set best ""
      foreach target [spare_leaves_near $sink_centre $move_reach 1 [expr {$leaf_limit - 1}]] {
        set target_name [lindex $target 1]
        set target_leaf [dict get $leaves $target_name]
        if {$target_name eq $name || [dict exists $reserved $target_name]} continue
        if {[dict get $target_leaf clock] ne [dict get $leaf clock] || [dict get $target_leaf gate] ne [dict get $leaf gate]} continue
        set rank [list [expr {[dict get $target_leaf parent] eq [dict get $leaf parent] ? 0 : 1}] [lindex $target 0]]
        if {$best eq "" || [lindex $rank 0] < [lindex $best 0 0] ||
            ([lindex $rank 0] == [lindex $best 0 0] && [lindex $rank 1] < [lindex $best 0 1])} {
          set best [list $rank $target_name]
        }
      }
      if {$best eq ""} continue
      lappend moves [list $iterm [lindex $best 1]]
      dict set leaves [lindex $best 1] sinks [expr {[dict get $leaves [lindex $best 1] sinks] + 1}]
    }
    if {[llength $moves] < $excess} {
      foreach move $moves {
        set target_name [lindex $move 1]
        dict set leaves $target_name sinks [expr {[dict get $leaves $target_name sinks] - 1}]
      }
      continue
    }
    foreach move $moves {
      lassign $move iterm target_name
      $iterm disconnect
      $iterm connect [dict get $leaves $target_name net]
      puts "spare leaves: [[$iterm getInst] getName] moved from $name to $target_name for $group"
    }
    dict set leaves $name sinks $leaf_room
    dict set reserved $name $group
    incr moved $excess
    incr made
    set served 1
    break
  }
  if {$served} continue

  # Split the nearest full leaf in two where no sink can move
  # The new buffer hangs on the same parent net, so its clock arrives with its sibling's. It takes the flops
  # nearest the group, and it is placed at their centre for the legalizer that follows.
  foreach candidate [spare_leaves_near $centre $leaf_reach [expr {$leaf_room + 1}] $leaf_limit] {
    set name [lindex $candidate 1]
    if {[dict exists $reserved $name]} continue
    set leaf [dict get $leaves $name]
    set parent [dict get $leaf parent]
    if {[$parent getITermCount] > $leaf_limit} continue
    set flops {}
    foreach iterm [[dict get $leaf net] getITerms] {
      set inst [$iterm getInst]
      if {$inst eq [dict get $leaf inst] || [$inst isDoNotTouch] || [[$inst getMaster] getName] ne $scan_flop} continue
      lappend flops [list [spare_leaves_distance $centre [spare_leaves_centre $inst]] $iterm]
    }
    set taken [lrange [lsort -real -index 0 $flops] 0 [expr {[dict get $leaf sinks] / 2 - 1}]]
    if {[llength $taken] == 0} continue
    set sum_x 0.0
    set sum_y 0.0
    foreach entry $taken {
      lassign [spare_leaves_centre [[lindex $entry 1] getInst]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set split_centre [list [expr {$sum_x / [llength $taken]}] [expr {$sum_y / [llength $taken]}]]
    if {[spare_leaves_distance $centre $split_centre] > $leaf_reach} continue
    set buffer [odb::dbInst_create $block [[dict get $leaf inst] getMaster] clkbuf_$group]
    set net [odb::dbNet_create $block clknet_$group]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm X] connect $net
    $buffer setLocation [expr {round([lindex $split_centre 0])}] [expr {round([lindex $split_centre 1])}]
    $buffer setPlacementStatus PLACED
    foreach entry $taken {
      set iterm [lindex $entry 1]
      $iterm disconnect
      $iterm connect $net
    }
    $buffer setDoNotTouch 1
    dict set leaves $name sinks [expr {[dict get $leaf sinks] - [llength $taken]}]
    dict set leaves clkbuf_$group [dict create inst $buffer net $net clock [dict get $leaf clock] gate [dict get $leaf gate] \
      parent $parent centre [spare_leaves_centre $buffer] sinks [llength $taken]]
    dict set reserved clkbuf_$group $group
    puts "spare leaves: $name split, [llength $taken] of its sinks now on clkbuf_$group"
    incr split
    set served 1
    break
  }
  if {!$served} {
    lappend missing $group
  }
}
if {$split > 0} {
  global_connect
}

puts "spare leaves: [dict size $group_centre] groups, $ready beside a leaf with at most $leaf_room sinks as built,\
  $made more after $moved sinks moved, $split more on a split leaf, [llength $missing] without one"
foreach group $missing {
  puts "spare leaves: no leaf with room within [expr {$leaf_reach / $dbu}] um of $group"
}
