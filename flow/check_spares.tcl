# Spare cell check

source flow/settings.tcl
set def build/final/spurrite_cfa.def
if {[info exists ::env(CHECK_DEF)]} {
  set def $::env(CHECK_DEF)
}
set leaf_room 6
set leaf_reach_um 120.0

proc check_fail {message} {
  puts "check spares: FAIL $message"
  exit 1
}

if {![file readable $def]} {
  check_fail "$def is missing"
}
read_lef $tech_lef
read_lef $cell_lef
foreach lef $memory_lefs {
  read_lef $lef
}
read_def $def
set block [ord::get_db_block]
if {$block eq "NULL"} {
  check_fail "no design read from $def"
}
set dbu [$block getDbUnitsPerMicron]
set leaf_reach [expr {$leaf_reach_um * $dbu}]
puts "check spares: read $def"

# Group contents by role
set spare_roles {
  flop_a sg13g2_sdfrbp_1 flop_b sg13g2_sdfrbp_1 inv_a sg13g2_inv_2 inv_b sg13g2_inv_2
  nand2_a sg13g2_nand2_2 nand2_b sg13g2_nand2_2 nor2_a sg13g2_nor2_2 nor2_b sg13g2_nor2_2
  a21oi sg13g2_a21oi_1 o21ai sg13g2_o21ai_1 xor2 sg13g2_xor2_1 mux2 sg13g2_mux2_1 and2 sg13g2_and2_1
  buf sg13g2_buf_4 diode sg13g2_antennanp tielo sg13g2_tielo tiehi sg13g2_tiehi
}

proc cell_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Note a fault, printing the first few of each kind
set faults {}
proc fault {kind message} {
  global faults
  dict lappend faults $kind $message
  if {[llength [dict get $faults $kind]] <= 5} {
    puts "check spares: $message"
  }
}

# Collect the groups
set groups {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  if {![regexp {^(spare_\d+)_(\w+)$} $name -> group role] || ![dict exists $spare_roles $role]} {
    fault unknown "$name is no cell of a spare group"
    continue
  }
  dict set groups $group $role $inst
}
if {[dict size $groups] == 0} {
  check_fail "no spare cells in $def"
}

# Check each group's cells, ties and open outputs
set cell_count 0
set group_centre {}
foreach group [lsort [dict keys $groups]] {
  set cells [dict get $groups $group]
  foreach {role master} $spare_roles {
    if {![dict exists $cells $role]} {
      fault lost "group $group has lost ${group}_$role"
    } elseif {[[[dict get $cells $role] getMaster] getName] ne $master} {
      fault master "${group}_$role is [[[dict get $cells $role] getMaster] getName], not $master"
    }
  }
  set ties {}
  foreach {role pin} {tielo L_LO tiehi L_HI} {
    set net NULL
    if {[dict exists $cells $role]} {
      set net [[[dict get $cells $role] findITerm $pin] getNet]
    }
    dict set ties $role $net
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![string match ${group}_* [[$iterm getInst] getName]]} {
        fault tie "the $role of $group also drives [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
    if {[$net getBTermCount] > 0} {
      fault tie "the $role of $group drives a port"
    }
  }
  set sum_x 0.0
  set sum_y 0.0
  dict for {role inst} $cells {
    incr cell_count
    lassign [cell_centre $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    if {$role in {tielo tiehi}} continue
    set flop [string match flop_* $role]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set pin [$mterm getName]
      set net [$iterm getNet]
      set net_name [expr {$net eq "NULL" ? "no net" : "net [$net getName]"}]
      if {[$mterm getIoType] eq "OUTPUT"} {
        if {$net eq "NULL"} continue
        if {$flop} {
          fault chain "[$inst getName] is on a chain, its $pin drives $net_name"
        } else {
          fault output "[$inst getName]/$pin drives $net_name"
        }
        continue
      }
      set tie [expr {$pin eq "RESET_B" ? "tiehi" : "tielo"}]
      if {$net ne "NULL" && $net eq [dict get $ties $tie]} continue
      if {$flop && $pin in {SCD SCE}} {
        fault chain "[$inst getName] is on a chain, its $pin is on $net_name"
      } else {
        fault input "[$inst getName]/$pin is on $net_name, not on the $tie of $group"
      }
    }
  }
  dict set group_centre $group [list [expr {$sum_x / [dict size $cells]}] [expr {$sum_y / [dict size $cells]}]]
}
puts "check spares: [dict size $groups] groups, $cell_count cells"

# Find the clock port above a buffer and the first clock gate on the way, or nothing where other logic stands
proc leaf_clock {inst} {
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

# Collect the clock leaves: buffers that drive clock pins alone
set leaves {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
  set output [$inst findITerm X]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getBTermCount] > 0} continue
  set sinks 0
  foreach iterm [[$output getNet] getITerms] {
    if {$iterm eq $output} continue
    if {[[$iterm getMTerm] getName] ni {CLK A_CLK}} {
      set sinks 0
      break
    }
    incr sinks
  }
  if {$sinks == 0} continue
  set source [leaf_clock $inst]
  if {$source eq ""} continue
  dict set leaves [$inst getName] [list [cell_centre $inst] $sinks {*}$source]
}
puts "check spares: [dict size $leaves] clock leaves"

# Find the nearest leaf with room, one under no clock gate first, and the nearest leaf of all
proc nearest_leaf {centre} {
  global leaves leaf_room leaf_reach
  set best ""
  set nearest ""
  dict for {name leaf} $leaves {
    lassign $leaf place sinks clock gate
    set length [distance $centre $place]
    if {$nearest eq "" || $length < [lindex $nearest 0]} {
      set nearest [list $length $name $sinks]
    }
    if {$sinks > $leaf_room || $length > $leaf_reach} continue
    set rank [list [expr {$gate ne ""}] $length]
    if {$best eq "" || [lindex $rank 0] < [lindex $best 0 0] ||
        ([lindex $rank 0] == [lindex $best 0 0] && $length < [lindex $best 0 1])} {
      set best [list $rank $name]
    }
  }
  list [lindex $best 1] $nearest
}

set group_leaf {}
foreach group [lsort [dict keys $group_centre]] {
  set centre [dict get $group_centre $group]
  lassign [nearest_leaf $centre] name nearest
  if {$name eq ""} {
    set shown [expr {$nearest eq "" ? "none" : [format "%s with %d sinks at %.1f um" [lindex $nearest 1] \
      [lindex $nearest 2] [expr {[lindex $nearest 0] / $dbu}]]}]
    fault leaf "group $group has no clock leaf with at most $leaf_room sinks within $leaf_reach_um um, the nearest is $shown"
    continue
  }
  lassign [dict get $leaves $name] place sinks clock gate
  dict set group_leaf $group [list $name [expr {[distance $centre $place] / $dbu}] $sinks $clock $gate]
}

# Verdict
set total 0
dict for {kind messages} $faults {
  incr total [llength $messages]
  puts "check spares: [llength $messages] faults of kind $kind"
}
if {$total > 0} {
  puts "check spares: FAIL $total faults in [dict size $groups] groups"
  exit 1
}
set gated [llength [lmap entry [dict values $group_leaf] { expr {[lindex $entry 4] ne "" ? 1 : [continue]} }]]
puts "check spares: PASS [dict size $groups] groups whole, tied and open, each with a clock leaf of at most $leaf_room\
  sinks within $leaf_reach_um um ($gated of them under a clock gate)"
