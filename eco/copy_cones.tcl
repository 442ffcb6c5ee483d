# ECO cone copy

source flow/settings.tcl
set out_dir $::env(FLOW_OUT)
file mkdir $out_dir
set_thread_count $thread_count

# Read release 1.1's final database and the cones to copy
read_lef $tech_lef
read_lef $cell_lef
foreach lef $memory_lefs {
  read_lef $lef
}
read_liberty $slow_lib
foreach lib $memory_slow_libs {
  read_liberty $lib
}
read_db $::env(ECO_START)
source $::env(ECO_CONES)
set db [ord::get_db]
set block [ord::get_db_block]

# Note the start cells, which later stages hold in place
set start_names {}
set file [open $out_dir/start_cells.txt w]
foreach inst [$block getInsts] {
  puts $file [$inst getName]
  dict set start_names [$inst getName] 1
}
close $file

proc fail {message} {
  puts "eco copy: FAIL $message"
  exit 1
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    fail "instance $name is not in the database"
  }
  return $inst
}

# Name for a new net, without the brackets, dots and dollars of register names
proc plain_name {name} {
  return [string map {\\ "" [ _ ] _ . _ $ _} $name]
}

# Name of a new register as the database keeps names read from a netlist, with its brackets escaped
# A name with bare brackets reads as a bus bit in the DEF and the extracted SPEF, and sign-off then finds
# its pins without parasitics.
proc database_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# Net of an existing cell's output pin, made if the pin has none
proc output_net {inst_name pin} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "$inst_name has no pin $pin"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [plain_name "eco12_${inst_name}_$pin"]]
    $iterm connect $net
  }
  return $net
}

# Net for a reference of the cone file: a new net, an existing cell's output, or a new register's output
set new_nets {}
proc resolve {reference} {
  global new_nets
  lassign $reference kind first second
  switch $kind {
    new {
      if {![dict exists $new_nets $first]} {
        dict set new_nets $first [odb::dbNet_create [ord::get_db_block] $first]
      }
      return [dict get $new_nets $first]
    }
    output {
      return [output_net $first $second]
    }
    flop {
      return [output_net $first $second]
    }
    default {
      fail "unknown reference $reference"
    }
  }
}

set eco_register_names [lmap entry $eco_registers {lindex $entry 0}]

# Make the new registers, as scan flops like every other register
set added_registers 0
set reset_peers {}
foreach entry $eco_registers {
  lassign $entry name data is_new reset_peer
  if {!$is_new} continue
  if {[$block findInst $name] ne "NULL"} {
    fail "new register $name is already in the database"
  }
  set inst [odb::dbInst_create $block [$db findMaster $scan_flop] [database_name $name]]
  find_inst $reset_peer
  lappend reset_peers [list [$inst getName] $reset_peer]
  incr added_registers
}

# The reset and scan enable of each new register come from the buffer trees of a register that shares them; the
# clock and scan stage connects them once the new register is placed
set file [open $out_dir/reset_peers.txt w]
puts $file "# new register\tregister that shares its reset"
foreach pair $reset_peers {
  puts $file [join $pair \t]
}
close $file

# Make the cone cells and their output nets
set added_cells 0
foreach entry $eco_cells {
  lassign $entry name master connections
  set master_object [$db findMaster $master]
  if {$master_object eq "NULL"} {
    fail "no master $master"
  }
  odb::dbInst_create $block $master_object $name
  incr added_cells
}
foreach entry $eco_outputs {
  lassign $entry name pin reference
  if {$reference eq "unloaded"} continue
  [[find_inst $name] findITerm $pin] connect [resolve $reference]
}

# Connect the cone cells' inputs
foreach entry $eco_cells {
  lassign $entry name master connections
  set inst [find_inst $name]
  foreach connection $connections {
    lassign $connection pin reference
    [$inst findITerm $pin] connect [resolve $reference]
  }
}

# Give each changed register its new data, keeping the old data net for the sweep
set old_data_nets {}
foreach entry $eco_registers {
  lassign $entry name data is_new reset_peer
  set iterm [[find_inst $name] findITerm D]
  if {!$is_new} {
    lappend old_data_nets [[$iterm getNet] getName]
    $iterm disconnect
  }
  $iterm connect [resolve $data]
}

# Supplies of the new cells
global_connect

# Sweep the cells that drive nothing now, back from the old data nets
# Registers, memories, clock gates and the clock tree stay, however they end.
set touched {}
set swept {}
set pending $old_data_nets
while {[llength $pending] > 0} {
  set net [$block findNet [lindex $pending 0]]
  set pending [lrange $pending 1 end]
  if {$net eq "NULL"} continue
  if {[$net isSpecial] || [$net getSigType] ni {SIGNAL}} continue
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0} continue
  if {$driver eq ""} {
    odb::dbNet_destroy $net
    continue
  }
  set master [[$driver getMaster] getName]
  if {$master eq $scan_flop || [[$driver getMaster] isBlock] || $master eq $clock_gate_cell} continue
  set driver_loads 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isInputSignal]} {
          incr driver_loads
        }
      }
    }
  }
  if {$driver_loads > 0} continue
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [[$iterm getNet] getName]
    }
  }
  lappend swept [$driver getName]
  foreach input $inputs {
    dict set touched $input 1
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  set pending [concat $pending $inputs]
}

# Note the nets that the copy changed, which the route stage takes up and routes again
# A changed register's only new connection is its data pin.
set register_names {}
foreach name $eco_register_names {
  dict set register_names $name 1
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^eco12_} $name] && ![dict exists $register_names [string map {\\ ""} $name]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[dict exists $start_names $name] && [[$iterm getMTerm] getName] ne "D"} continue
    dict set touched [$net getName] 1
  }
}
set file [open $out_dir/touched_nets.txt w]
puts $file [join [lsort [dict keys $touched]] \n]
close $file

# Compare with the estimate of the cone file
if {[llength $swept] != [llength $eco_swept]} {
  puts "eco copy: swept [llength $swept] cells where the cone file expects [llength $eco_swept]"
}
set file [open $out_dir/swept.txt w]
puts $file [join [lsort $swept] \n]
close $file
puts "eco copy: $added_registers registers and $added_cells cone cells added, [llength $swept] cells swept"

# Save
write_db $out_dir/copy.odb
puts "eco copy: saved $out_dir/copy.odb"
