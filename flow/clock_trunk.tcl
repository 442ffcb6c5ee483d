# Clock trunks and H-tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set centre_x [expr {$die_width / 2.0}]
set centre_y [expr {$die_height / 2.0}]
set trunk_cell sg13g2_buf_16

# Repeat the trunk and the H-tree about every 800 um
# buf_16's own delay is most of a stage, so stages of 250 um reached the taps 0.5 ns later than stages of 700 um.
# At 700 um the first level's 714 um runs took a repeater each for the last 14 um and the 1,552 um trunk took
# two, which put the latest flops at 3.30 ns at the tree stage against the limit of 3.0 ns.
set repeater_spacing 800.0

# Keep clock cells off the SRAMs and their halos
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] / double($dbu) - $macro_halo}] [expr {[$box yMin] / double($dbu) - $macro_halo}] \
      [expr {[$box xMax] / double($dbu) + $macro_halo}] [expr {[$box yMax] / double($dbu) + $macro_halo}]]
  }
}

proc clear_of_macros {x y} {
  global macro_boxes core dbu
  set low [expr {[$core yMin] / double($dbu) + 5.0}]
  set high [expr {[$core yMax] / double($dbu) - 5.0}]
  for {set pass 0} {$pass < 4} {incr pass} {
    set moved 0
    foreach box $macro_boxes {
      lassign $box x0 y0 x1 y1
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        set below [expr {$y0 - 2.0}]
        set above [expr {$y1 + 2.0}]
        if {($y - $below <= $above - $y && $below > $low) || $above > $high} {
          set y $below
        } else {
          set y $above
        }
        set moved 1
      }
    }
    if {!$moved} break
  }
  list $x $y
}

# Put one buffer at a place, driving the given pins, and return its input pin
proc clock_buffer {pins place name} {
  global trunk_cell clock_cells
  lassign [clear_of_macros {*}$place] x y
  set buffer [insert_buffer -buffer_cell $trunk_cell -load_pins $pins -location [list $x $y] \
    -buffer_name $name -net_name ${name}_net]
  lappend clock_cells $buffer
  return [get_pins -of_objects $buffer -filter "direction==input"]
}

# Repeat a wire from a pin at one place back to another place, along x first, then y
proc clock_wire {pin from to name} {
  global repeater_spacing
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {int(ceil($length / $repeater_spacing)) - 1}]
  for {set step $count} {$step >= 1} {incr step -1} {
    set along [expr {$length * $step / ($count + 1)}]
    set run_x [expr {abs($x1 - $x0)}]
    if {$along <= $run_x} {
      set place [list [expr {$x0 + ($x1 > $x0 ? $along : -$along)}] $y0]
    } else {
      set place [list $x1 [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($along - $run_x)}]]
    }
    set pin [clock_buffer $pin $place ${name}_$step]
  }
  return $pin
}

# Share the clk sinks among sixteen taps on a 4 x 4 grid
# Gates with large trees of their own are kept apart, to be fed from a higher level of the H-tree.
set tap_columns 4
set tap_rows 4
set tap_width [expr {$die_width / $tap_columns}]
set tap_height [expr {$die_height / $tap_rows}]
set large_gate_fanout 100
set large_gates {}

proc grid_cell {inst} {
  global dbu tap_width tap_height tap_columns tap_rows
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  list [expr {min($tap_columns - 1, int($x / $tap_width))}] [expr {min($tap_rows - 1, int($y / $tap_height))}] $x $y
}

foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  set inst [$iterm getInst]
  lassign [grid_cell $inst] column row
  if {[[$inst getMaster] getName] eq $clock_gate_cell} {
    set fanout [expr {[llength [[[$inst findITerm GCLK] getNet] getITerms]] - 1}]
    if {$fanout > $large_gate_fanout} {
      lappend large_gates [list $inst $fanout {*}[grid_cell $inst]]
      continue
    }
  }
  lappend tap_sinks($column,$row) [get_pins [$iterm getName]]
}

# Pick the levels that may feed each large gate
# A gate that drives over 400 registers hangs from the root or from the node of its half, whichever is nearer,
# the others from the node of their quadrant, so a gate's own tree starts about as much earlier as it is deeper.
# The command unit's gate, at 425 registers, set the whole tree's aim from its quadrant node.
proc feed_levels {fanout} {
  expr {$fanout > 400 ? {0 1} : {2}}
}

# Feed one large gate through a wire of its own from a node of the H-tree
proc gate_feed {gate x y name} {
  global clock_feeds
  lassign [grid_cell $gate] column row gate_x gate_y
  set gate_pin [clock_buffer [get_pins [[$gate findITerm CLK] getName]] [list $gate_x $gate_y] $name]
  lappend clock_feeds [get_cells -of_objects $gate_pin]
  return [clock_wire $gate_pin [list $x $y] [list $gate_x $gate_y] ${name}_wire]
}

# Build the H-tree from the taps up to its root
# Levels split the die north and south, then west and east, twice over, so every tap lies the same length of
# wire from the root at the die centre.
set clock_cells {}
set clock_taps {}
set clock_feeds {}
proc h_node {level x y column row name} {
  global tap_sinks die_width die_height clock_taps large_gates
  if {$level == 4} {
    if {![info exists tap_sinks($column,$row)]} {
      return ""
    }
    set tap_pin [clock_buffer $tap_sinks($column,$row) [list $x $y] $name]
    lappend clock_taps [get_cells -of_objects $tap_pin]
    return $tap_pin
  }
  set span [expr {1 << (1 - $level / 2)}]
  if {$level % 2 == 0} {
    set offset [expr {$die_height / (4 << ($level / 2))}]
    set children [list [list $x [expr {$y - $offset}] $column $row s] \
      [list $x [expr {$y + $offset}] $column [expr {$row + $span}] n]]
  } else {
    set offset [expr {$die_width / (4 << ($level / 2))}]
    set children [list [list [expr {$x - $offset}] $y $column $row w] \
      [list [expr {$x + $offset}] $y [expr {$column + $span}] $row e]]
  }
  set heads {}
  foreach child $children {
    lassign $child child_x child_y child_column child_row side
    set head [h_node [expr {$level + 1}] $child_x $child_y $child_column $child_row ${name}$side]
    if {$head ne ""} {
      lappend heads [clock_wire $head [list $x $y] [list $child_x $child_y] ${name}${side}_wire]
    }
  }
  set columns [expr {4 >> ($level / 2)}]
  set rows [expr {4 >> (($level + 1) / 2)}]
  foreach entry $large_gates {
    lassign $entry gate fanout gate_column gate_row gate_x gate_y
    set levels [feed_levels $fanout]
    if {$level ni $levels || $gate_column < $column || $gate_column >= $column + $columns \
        || $gate_row < $row || $gate_row >= $row + $rows} continue
    set nearest 1
    if {$level == [lindex $levels 0] && [llength $levels] > 1} {
      set offset [expr {$die_height / 4}]
      set child_y [expr {$gate_row < $row + $rows / 2 ? $y - $offset : $y + $offset}]
      set nearest [expr {abs($gate_x - $x) + abs($gate_y - $y) <= abs($gate_x - $x) + abs($gate_y - $child_y)}]
    } elseif {$level == [lindex $levels end] && [llength $levels] > 1} {
      set parent_y [expr {$row < 2 ? $y + $die_height / 4 : $y - $die_height / 4}]
      set nearest [expr {abs($gate_x - $x) + abs($gate_y - $y) < abs($gate_x - $x) + abs($gate_y - $parent_y)}]
    }
    if {$nearest} {
      lappend heads [gate_feed $gate $x $y clk_feed_[llength $heads]_$name]
    }
  }
  if {[llength $heads] == 0} {
    return ""
  }
  return [clock_buffer $heads [list $x $y] $name]
}
set root_pin [h_node 0 $centre_x $centre_y 0 0 clk_tree_]

# Run the clk trunk from the north pin down the central column to the root
set pin_box [[$block findBTerm clk] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set entry_y [expr {[$pin_box yMin] / double($dbu) - 15.0}]
set root_pin [clock_wire $root_pin [list $pin_x $entry_y] [list $centre_x $centre_y] clk_trunk]
clock_buffer $root_pin [list $pin_x $entry_y] clk_trunk_entry
puts "clock trunk: clk has [llength $clock_cells] trunk and H-tree buffers, [llength $clock_taps] taps, [llength $clock_feeds] gate feeds"

# Run the s_axi_aclk trunk beside the clk trunk and along the H-tree to its registers
# Its registers lie in the north band, so it follows the clk branch to the tap in the second column of the top row,
# with a buffer at each node as there, which keeps the two clocks in step at every corner.
set axi_sinks {}
foreach iterm [[[$block findBTerm s_axi_aclk] getNet] getITerms] {
  lappend axi_sinks [get_pins [$iterm getName]]
}
set axi_offset 10.0
set axi_x [expr {$centre_x + $axi_offset}]
set axi_path [list [list $axi_x $centre_y] [list $axi_x [expr {$die_height * 3 / 4}]] \
  [list [expr {$die_width / 4 + $axi_offset}] [expr {$die_height * 3 / 4}]] \
  [list [expr {$die_width / 4 + $axi_offset}] [expr {$die_height * 7 / 8}]] \
  [list [expr {$die_width * 3 / 8 + $axi_offset}] [expr {$die_height * 7 / 8}]]]
set axi_pin [clock_buffer $axi_sinks [lindex $axi_path end] axi_tree_tap]
set axi_tap [get_cells -of_objects $axi_pin]
for {set index [expr {[llength $axi_path] - 2}]} {$index >= 0} {incr index -1} {
  set axi_pin [clock_wire $axi_pin [lindex $axi_path $index] [lindex $axi_path [expr {$index + 1}]] axi_tree_${index}_wire]
  set axi_pin [clock_buffer $axi_pin [lindex $axi_path $index] axi_tree_$index]
}
set pin_box [[$block findBTerm s_axi_aclk] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set axi_pin [clock_wire $axi_pin [list $pin_x $entry_y] [list $axi_x $centre_y] axi_trunk]
clock_buffer $axi_pin [list $pin_x $entry_y] axi_trunk_entry
puts "clock trunk: [llength $clock_cells] buffers in both trunks"
