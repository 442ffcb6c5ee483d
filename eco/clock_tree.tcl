# Leaf buffers of the ungated clk tree

# Walk the tree from the clk port and give each leaf buffer with its count of sinks
# A walk stops at a clock gate, so no leaf behind one is taken.
proc ungated_leaves {block} {
  set leaves {}
  set pending [list [[$block findBTerm clk] getNet]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} continue
      set child [[$inst findITerm [expr {[string match sg13g2_buf_* $master] ? "X" : "Y"}]] getNet]
      if {$child eq "NULL"} continue
      set sinks 0
      set buffers 0
      foreach load [$child getITerms] {
        if {[$load isOutputSignal]} continue
        set load_master [[$load getInst] getMaster]
        if {[$load_master getName] eq $::scan_flop || [$load_master isBlock]} {
          incr sinks
        } else {
          incr buffers
        }
      }
      if {$buffers == 0 && $sinks > 0 && [string match sg13g2_buf_* $master]} {
        dict set leaves [$inst getName] $sinks
      }
      lappend pending $child
    }
  }
  return $leaves
}

# Leaf of each new register: the one that eco/clock_leaves.tcl names, else the nearest with room, reported
# Each leaf drives fewer than eight sinks ahead of the change and at most eight after it.
proc choose_leaves {block leaves registers positions named} {
  set added {}
  set chosen {}
  foreach name $registers {
    # The database keeps register names with escaped brackets, the list names them as the netlist does
    set key [string map {\\ ""} $name]
    if {[dict exists $named $key]} {
      set leaf [dict get $named $key]
    } else {
      lassign [dict get $positions $name] x y
      set leaf ""
      set best_distance 0
      dict for {candidate sinks} $leaves {
        set extra [expr {[dict exists $added $candidate] ? [dict get $added $candidate] : 0}]
        if {$sinks + $extra >= 8} continue
        set box [[$block findInst $candidate] getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$leaf eq "" || $distance < $best_distance} {
          set leaf $candidate
          set best_distance $distance
        }
      }
      puts "eco clock leaves: no leaf named for $key, the nearest with room is $leaf"
    }
    if {![dict exists $leaves $leaf]} {
      error "$leaf is not a leaf buffer of the ungated clk tree"
    }
    dict incr added $leaf
    if {[dict get $leaves $leaf] >= 8 || [dict get $leaves $leaf] + [dict get $added $leaf] > 8} {
      error "$leaf drives [dict get $leaves $leaf] sinks and can't take [dict get $added $leaf] more"
    }
    dict set chosen $key $leaf
  }
  return $chosen
}
