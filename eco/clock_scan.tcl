# ECO clock and scan connections of the new registers

source flow/settings.tcl
set in_dir $::env(FLOW_IN)
set out_dir $::env(FLOW_OUT)
file mkdir $out_dir
set_thread_count $thread_count

# Read the placed ECO
read_lef $tech_lef
read_lef $cell_lef
foreach lef $memory_lefs {
  read_lef $lef
}
read_liberty $slow_lib
foreach lib $memory_slow_libs {
  read_liberty $lib
}
read_db $in_dir/place.odb
set block [ord::get_db_block]

proc fail {message} {
  puts "eco clock and scan: FAIL $message"
  exit 1
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Leaf buffer of each new register, as the placement chose them
source eco/clock_tree.tcl
source eco/clock_leaves.tcl
set leaves [ungated_leaves $block]
puts "eco clock and scan: [dict size $leaves] leaf buffers on the ungated clk tree"
set new_registers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $scan_flop && [[$inst findITerm CLK] getNet] eq "NULL"} {
    lappend new_registers $inst
  }
}
set new_registers [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $new_registers]
set names [lmap inst $new_registers {$inst getName}]
if {[catch {choose_leaves $block $leaves $names {} $clock_leaves} chosen]} {
  fail $chosen
}
foreach name $names {
  if {![dict exists $clock_leaves $name]} {
    fail "eco/clock_leaves.tcl names no leaf for $name"
  }
}

# Connect each new register to its leaf
set added {}
set file [open $out_dir/clock_leaves.txt w]
puts $file "# register\tleaf buffer\tsinks before the ECO\tdistance um"
foreach inst $new_registers {
  set leaf [$block findInst [dict get $chosen [$inst getName]]]
  [$inst findITerm CLK] connect [[$leaf findITerm X] getNet]
  dict incr added [$leaf getName]
  lassign [center $inst] x y
  lassign [center $leaf] leaf_x leaf_y
  puts $file [join [list [$inst getName] [$leaf getName] [dict get $leaves [$leaf getName]] \
    [expr {(abs($leaf_x - $x) + abs($leaf_y - $y)) / 1000.0}]] \t]
}
close $file

# Follow a scan link from an output net through buffers and inverters to the scan input that it reaches
proc link_load {net depth} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[[$iterm getMTerm] getName] eq "SCD" && [$master getName] eq $::scan_flop} {
      return $iterm
    }
    if {$depth < 16 && [regexp {^sg13g2_(buf_|dlygate|inv_)} [$master getName]]} {
      set output [[$iterm getInst] findITerm [expr {[string match sg13g2_inv_* [$master getName]] ? "Y" : "X"}]]
      if {[$output getNet] ne "NULL" && [link_load [$output getNet] [expr {$depth + 1}]] ne ""} {
        return $iterm
      }
    }
  }
  return ""
}

# Scan input that a link reaches
proc link_end {iterm} {
  while {[[$iterm getMTerm] getName] ne "SCD"} {
    set inst [$iterm getInst]
    set output [$inst findITerm [expr {[string match sg13g2_inv_* [[$inst getMaster] getName]] ? "Y" : "X"}]]
    set iterm [link_load [$output getNet] 0]
  }
  return $iterm
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create [ord::get_db_block] "eco12_[$inst getName]_$pin"]
  }
  return [$iterm getNet]
}

# Put each new register into a chain behind a register of its own leaf
# The link that left that register now leaves the new one, so each chain grows by the registers put into it.
set touched {}
set stitched {}
foreach inst $new_registers {
  set leaf_net [[$inst findITerm CLK] getNet]
  set previous ""
  foreach iterm [$leaf_net getITerms] {
    set other [$iterm getInst]
    if {$other eq $inst || [[$other getMaster] getName] ne $scan_flop} continue
    if {[$other findITerm Q] eq "NULL" || [$other findITerm Q] eq ""} continue
    set q_net [[$other findITerm Q] getNet]
    if {$q_net eq "NULL" || [link_load $q_net 0] eq ""} continue
    if {$previous eq "" || [string compare [$other getName] [$previous getName]] < 0} {
      set previous $other
    }
  }
  if {$previous eq ""} {
    fail "no chained register shares the leaf of [$inst getName]"
  }
  set from_net [[$previous findITerm Q] getNet]
  set link [link_load $from_net 0]
  set next_net [output_net $inst Q]
  $link disconnect
  $link connect $next_net
  [$inst findITerm SCD] connect $from_net
  dict set touched [$from_net getName] 1
  dict set touched [$next_net getName] 1
  lappend stitched [list [$inst getName] [$previous getName]]
}

# Trace every chain from its scan input to its scan output
set new_names {}
foreach inst $new_registers {
  dict set new_names [$inst getName] 1
}
set chains {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL"} {
    fail "no port scan_in\[$chain\]"
  }
  set net [$port getNet]
  set length 0
  set inserted 0
  set seen {}
  set nets [list $net]
  while {1} {
    set link ""
    foreach net $nets {
      if {$net ne "NULL"} {
        set link [link_load $net 0]
      }
      if {$link ne ""} break
    }
    if {$link eq ""} break
    set flop [[link_end $link] getInst]
    if {[dict exists $seen [$flop getName]]} {
      fail "chain $chain loops at [$flop getName]"
    }
    dict set seen [$flop getName] 1
    incr length
    if {[dict exists $new_names [$flop getName]]} {
      incr inserted
    }
    set nets [list [[$flop findITerm Q] getNet] [[$flop findITerm Q_N] getNet]]
  }
  lappend chains [list $length [expr {$length - $inserted}]]
}
set file [open $out_dir/chains.txt w]
puts $file "# chain\tregisters after the ECO\tbefore"
set chain 0
foreach entry $chains {
  puts $file "$chain\t[join $entry \t]"
  incr chain
}
puts $file "# new register\tafter"
foreach entry $stitched {
  puts $file [join $entry \t]
}
close $file
puts "eco clock and scan: [llength $new_registers] registers on [dict size $added] leaf buffers, chains of [join [lmap entry $chains {lindex $entry 0}] {, }] registers"

# Note the nets to route again: the leaves and the scan links
dict for {leaf count} $added {
  dict set touched [[[[$block findInst $leaf] findITerm X] getNet] getName] 1
}
set file [open $out_dir/touched_nets.txt w]
puts $file [join [lsort [dict keys $touched]] \n]
close $file

# Save
write_db $out_dir/clock.odb
puts "eco clock and scan: saved $out_dir/clock.odb"
