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

# Hold every start cell and every net that the ECO did not change
# The repair may then only buffer the changed nets and size the ECO's own cells, so no start cell moves or
# changes. The flags are taken off again before the database is saved.
set start_names {}
set file [open $::env(ECO_START_CELLS)]
foreach name [split [read $file] \n] {
  if {$name ne ""} {
    dict set start_names $name 1
  }
}
close $file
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
foreach net [$block getNets] {
  if {[dict exists $changed_nets [$net getName]] && [$net getSigType] eq "SIGNAL"} continue
  if {![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
puts "eco repair: [llength $held_cells] start cells and [llength $held_nets] nets held"

# Repair slew, capacitance and fanout, then hold and setup, or hold alone in shift mode
set hold_margin 0.02
set setup_margin 0.1
source flow/route_changes.tcl
set before [changes_begin]
if {$mode eq "func"} {
  repair_design -slew_margin 20 -cap_margin 20
  repair_timing -setup -setup_margin $setup_margin -sequence "sizeup,swap,buffer"
  repair_timing -hold -hold_margin $hold_margin
} else {
  repair_timing -hold -hold_margin $hold_margin
}
foreach inst $held_cells {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}

# Route the changed nets in place
lassign [changes_route $before "eco repair" $out_dir/route_drc_$mode.rpt $out_dir/antenna_$mode.rpt] added changed nets drc_count antennas

# Save
write_db $saved
write_def [file rootname $saved].def
puts "eco repair: saved $saved"
