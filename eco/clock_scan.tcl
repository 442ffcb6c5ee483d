# Clock and scan connections of the registers of a change

source flow/settings.tcl
set in_dir $::env(FLOW_IN)
set out_dir $::env(FLOW_OUT)
file mkdir $out_dir
set_thread_count $thread_count

# Read the placed change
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

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Registers of the change: listed flops whose clock pin is open or tied, which are new cells and spare flops
source eco/clock_tree.tcl
source eco/clock_leaves.tcl
source eco/start_cells.tcl
set leaves [ungated_leaves $block]
puts "eco clock and scan: [dict size $leaves] leaf buffers on the ungated clk tree"
set new_registers {}
dict for {name flag} [read_cell_list $::env(ECO_CELLS)] {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $scan_flop} continue
  set clock [[$inst findITerm CLK] getNet]
  if {$clock ne "NULL"} {
    set driver [driver_of $clock]
    if {$driver eq "" || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
  }
  lappend new_registers $inst
}
set new_registers [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $new_registers]
set names [lmap inst $new_registers {$inst getName}]

# Leaf of each register, as the change or the placement named it
foreach name $names {
  if {![dict exists $clock_leaves [string map {\\ ""} $name]]} {
    fail "the clock-leaf list names no leaf for $name"
  }
}
if {[catch {choose_leaves $block $leaves $names {} $clock_leaves} chosen]} {
  fail $chosen
}

# Connect each register to its leaf
# A spare flop's clock pin is tied low until the change takes it, so its tie is cut first.
set added {}
set file [open $out_dir/clock_leaves.txt w]
puts $file "# register\tleaf buffer\tsinks before the change\tdistance um"
foreach inst $new_registers {
  set leaf [$block findInst [dict get $chosen [string map {\\ ""} [$inst getName]]]]
  [$inst findITerm CLK] disconnect
  [$inst findITerm CLK] connect [[$leaf findITerm X] getNet]
  dict incr added [$leaf getName]
  lassign [center $inst] x y
  lassign [center $leaf] leaf_x leaf_y
  puts $file [join [list [$inst getName] [$leaf getName] [dict get $leaves [$leaf getName]] \
    [expr {(abs($leaf_x - $x) + abs($leaf_y - $y)) / 1000.0}]] \t]
}
close $file

# Scan links, walked back once from every scan input through buffers and inverters to the register output
# or port that starts them. Each link is kept by its start as the pin that leaves it and the load on its net.
set links {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $scan_flop} continue
  set load [$inst findITerm SCD]
  set net [$load getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      dict set links "port [[lindex [$net getBTerms] 0] getName]" [list $load $inst]
      break
    }
    set driver [driver_of $net]
    if {$driver eq ""} break
    set driver_inst [$driver getInst]
    set master [[$driver_inst getMaster] getName]
    if {$master eq $scan_flop} {
      dict set links "[$driver_inst getName] [[$driver getMTerm] getName]" [list $load $inst]
      break
    }
    if {![regexp {^sg13g2_(buf_|dlygate|inv_)} $master]} break
    set load [$driver_inst findITerm A]
    set net [$load getNet]
  }
}

# Output pin of a register that starts a scan link, Q first
proc chained_output {inst} {
  foreach pin {Q Q_N} {
    if {[dict exists $::links "[$inst getName] $pin"]} {
      return [$inst findITerm $pin]
    }
  }
  return ""
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create [ord::get_db_block] [string map {\\ "" [ _ ] _ . _ $ _} "eco_[$inst getName]_$pin"]]
  }
  return [$iterm getNet]
}

# Put each new register into a chain behind a chained register of its own leaf, or else behind the nearest
# chained register of any ungated leaf. The link that left that register now leaves the new one, so each
# chain grows by the registers put into it.
set ungated_flops {}
dict for {leaf sinks} $leaves {
  foreach iterm [[[[$block findInst $leaf] findITerm X] getNet] getITerms] {
    set other [$iterm getInst]
    if {[[$other getMaster] getName] eq $scan_flop && [chained_output $other] ne ""} {
      lappend ungated_flops $other
    }
  }
}
set touched {}
set stitched {}
foreach inst $new_registers {
  set leaf_net [[$inst findITerm CLK] getNet]
  set previous ""
  foreach iterm [$leaf_net getITerms] {
    set other [$iterm getInst]
    if {$other eq $inst || [[$other getMaster] getName] ne $scan_flop || [chained_output $other] eq ""} continue
    if {$previous eq "" || [string compare [$other getName] [$previous getName]] < 0} {
      set previous $other
    }
  }
  if {$previous eq ""} {
    lassign [center $inst] x y
    set best_distance 0
    foreach other $ungated_flops {
      if {$other eq $inst} continue
      lassign [center $other] other_x other_y
      set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$previous eq "" || $distance < $best_distance} {
        set previous $other
        set best_distance $distance
      }
    }
  }
  if {$previous eq ""} {
    fail "no chained register for [$inst getName]"
  }
  set from [chained_output $previous]
  set from_net [$from getNet]
  set key "[$previous getName] [[$from getMTerm] getName]"
  lassign [dict get $links $key] link next
  set next_net [output_net $inst Q]
  $link disconnect
  $link connect $next_net
  [$inst findITerm SCD] disconnect
  [$inst findITerm SCD] connect $from_net
  dict unset links $key
  dict set links "[$inst getName] Q" [list $link $next]
  dict set links $key [list [$inst findITerm SCD] $inst]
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
  set key "port scan_in\[$chain\]"
  if {![dict exists $links $key]} {
    fail "no chain starts at scan_in\[$chain\]"
  }
  set length 0
  set inserted 0
  set seen {}
  while {[dict exists $links $key]} {
    set flop [lindex [dict get $links $key] 1]
    if {[dict exists $seen [$flop getName]]} {
      fail "chain $chain loops at [$flop getName]"
    }
    dict set seen [$flop getName] 1
    incr length
    if {[dict exists $new_names [$flop getName]]} {
      incr inserted
    }
    set key ""
    foreach pin {Q Q_N} {
      if {[dict exists $links "[$flop getName] $pin"]} {
        set key "[$flop getName] $pin"
      }
    }
  }
  lappend chains [list $length [expr {$length - $inserted}]]
}
set file [open $out_dir/chains.txt w]
puts $file "# chain\tregisters after the change\tbefore"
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

# Reset and scan enable of each register, from the buffer trees of the start register that the change names for it
# Each new register takes the net, of all those reached from the tree's root through buffers, whose driver lies
# nearest to it among those that stay within the fanout limit of 8 with it, so that the new registers spread
# over the tree's buffers rather than load one.
proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
proc net_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}
proc buffer_tree {net} {
  while {1} {
    set driver [driver_iterm $net]
    if {$driver eq "" || ![string match "sg13g2_buf_*" [[[$driver getInst] getMaster] getName]]} break
    set input [[[$driver getInst] findITerm A] getNet]
    if {$input eq "NULL"} break
    set net $input
  }
  set nets [list $net]
  set pending [list $net]
  while {[llength $pending] > 0} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match "sg13g2_buf_*" [[$inst getMaster] getName]]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL" && $output ni $nets} {
          lappend nets $output
          lappend pending $output
        }
      }
    }
  }
  return $nets
}
set peers {}
if {[llength $new_registers] > 0 && (![info exists ::env(ECO_RESET_PEERS)] || $::env(ECO_RESET_PEERS) eq "")} {
  fail "the change has registers but names no start register for their resets (ECO_RESET_PEERS)"
}
set file [open [expr {[llength $new_registers] > 0 ? $::env(ECO_RESET_PEERS) : "/dev/null"}]]
foreach line [split [read $file] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lassign [split $line \t] name peer
  dict set peers $name $peer
}
close $file
set tree_nets {}
set file [open $out_dir/resets.txt w]
puts $file "# register\tpin\tnet\tits loads"
foreach pin {RESET_B SCE} {
  foreach inst $new_registers {
    if {![dict exists $peers [$inst getName]]} {
      fail "no register named for the reset of [$inst getName]"
    }
    set peer [$block findInst [dict get $peers [$inst getName]]]
    if {$peer eq "NULL"} {
      fail "register [dict get $peers [$inst getName]] is not in the database"
    }
    lassign [center $inst] x y
    set best ""
    set best_distance 0
    foreach net [buffer_tree [[$peer findITerm $pin] getNet]] {
      set driver [driver_iterm $net]
      if {$driver eq "" || [net_loads $net] + 1 > 8} continue
      lassign [center [$driver getInst]] driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      fail "no $pin net within the fanout limit for [$inst getName]"
    }
    [$inst findITerm $pin] disconnect
    [$inst findITerm $pin] connect $best
    dict set tree_nets $pin,[$best getName] 1
    dict set touched [$best getName] 1
  }
  foreach inst $new_registers {
    set net [[$inst findITerm $pin] getNet]
    puts $file [join [list [$inst getName] $pin [$net getName] [net_loads $net]] \t]
  }
}
close $file
set reset_count [llength [lsearch -all [dict keys $tree_nets] RESET_B,*]]
set enable_count [llength [lsearch -all [dict keys $tree_nets] SCE,*]]
puts "eco clock and scan: [llength $new_registers] registers on $reset_count reset nets and $enable_count scan enable nets"

# Note the nets to route again: the leaves, the scan links and the resets
dict for {leaf count} $added {
  dict set touched [[[[$block findInst $leaf] findITerm X] getNet] getName] 1
}
set file [open $out_dir/touched_nets.txt w]
puts $file [join [lsort [dict keys $touched]] \n]
close $file

# Save
write_db $out_dir/clock.odb
puts "eco clock and scan: saved $out_dir/clock.odb"
