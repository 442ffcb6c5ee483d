# ECO repair of the changed nets on the routed ECO

source flow/settings.tcl
set in_dir $::env(FLOW_IN)
set out_dir $::env(FLOW_OUT)
file mkdir $out_dir
set mode [expr {[info exists ::env(FLOW_MODE)] ? $::env(FLOW_MODE) : "func"}]
set database [expr {[info exists ::env(FLOW_DB)] ? $::env(FLOW_DB) : "$in_dir/route.odb"}]
set saved [expr {[info exists ::env(FLOW_SAVE)] ? $::env(FLOW_SAVE) : "$out_dir/repaired.odb"}]
set_thread_count $thread_count

# Read the routed ECO at both corners
read_lef $tech_lef
read_lef $cell_lef
foreach lef $memory_lefs {
  read_lef $lef
}
define_corners slow fast
read_liberty -corner slow $slow_lib
foreach lib $memory_slow_libs {
  read_liberty -corner slow $lib
}
read_liberty -corner fast [string map {slow_1p08V_125C fast_1p32V_m40C} $slow_lib]
foreach lib $memory_slow_libs {
  read_liberty -corner fast [string map {slow_1p08V_125C fast_1p32V_m55C} $lib]
}
read_db $database
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_dont_use $dont_use_cells
set block [ord::get_db_block]
read_spef -corner slow $in_dir/route_max.spef
read_spef -corner fast $in_dir/route_min.spef

proc worst_slack {corner delay} {
  set path_end [lindex [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack] 0]
  return [format %.3f [get_property $path_end slack]]
}
puts "eco repair: $mode mode, $database"
foreach corner {slow fast} {
  puts "eco repair: before, $corner corner, setup [worst_slack $corner max] ns, hold [worst_slack $corner min] ns"
}

# Take the fill out and open the incremental route first, since the fill is placed again afterwards
source eco/route_held.tcl
set before [held_begin]

# Hold every start cell and every net that the ECO did not change
# The repair may then only buffer the changed nets and size the ECO's own cells, so no start cell moves or
# changes. The flags are taken off again before the database is saved.
source eco/start_cells.tcl
set start_names [read_start_cells $::env(ECO_START_CELLS)]
set changed_nets {}
foreach list [split $::env(ECO_TOUCHED) :] {
  set file [open $list]
  foreach name [split [read $file] \n] {
    if {$name ne ""} {
      dict set changed_nets $name 1
    }
  }
  close $file
}
set held_cells {}
foreach inst [$block getInsts] {
  if {[dict exists $start_names [$inst getName]]} {
    if {![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held_cells $inst
    }
  } else {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set changed_nets [[$iterm getNet] getName] 1
      }
    }
  }
}
set held_nets {}
set held_net_names {}
foreach net [$block getNets] {
  if {[dict exists $changed_nets [$net getName]] && [$net getSigType] eq "SIGNAL"} continue
  if {![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
    dict set held_net_names [$net getName] 1
  }
}
puts "eco repair: [llength $held_cells] start cells and [llength $held_nets] nets held"

# Lock every start cell as well, since the repairs legalize what they insert and would shift a neighbour
set statuses [lock_start_cells $block $start_names]

# Repair slew, capacitance and fanout, then hold and setup, or hold alone in shift mode
# The setup margin covers the routes of the cells that a pass adds, which are estimated until the next pass.
set hold_margin 0.02
set setup_margin 0.1
if {$mode eq "func"} {
  repair_design -slew_margin 20 -cap_margin 20
  repair_timing -setup -setup_margin $setup_margin -sequence "sizeup,swap,buffer"

  # Free the nets of the paths still failing and buffer them too
  # The router moves neighbouring wires as it routes the changed nets, and the extracted capacitance of some
  # untouched nets on the read path of the register file grew by up to half. Their cells stay held.
  set freed {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -slack_max 0.0] {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [dict exists $held_net_names [$net getName]]} {
        $net setDoNotTouch 0
        dict set freed [$net getName] 1
      }
    }
  }
  if {[dict size $freed] > 0} {
    puts "eco repair: [dict size $freed] nets of failing paths freed for buffering"
    repair_timing -setup -setup_margin $setup_margin -sequence "buffer"
    set file [open $out_dir/freed_nets_$mode.txt w]
    puts $file [join [lsort [dict keys $freed]] \n]
    close $file
  }
  repair_timing -hold -hold_margin $hold_margin
} else {
  repair_timing -hold -hold_margin $hold_margin
}
foreach inst $held_cells {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
  }
}

# Route the changed nets in place
lassign [held_changes_route $before "eco repair" $out_dir $out_dir/route_drc_$mode.rpt $out_dir/antenna_$mode.rpt] added changed nets drc_count antennas
restore_start_cells $block $statuses

# Save
write_db $saved
write_def [file rootname $saved].def
puts "eco repair: saved $saved"
