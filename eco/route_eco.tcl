# Route of the nets that a change touched

source flow/settings.tcl
set in_dir $::env(FLOW_IN)
set out_dir $::env(FLOW_OUT)
file mkdir $out_dir
set_thread_count $thread_count

# Read the stitched change
read_lef $tech_lef
read_lef $cell_lef
foreach lef $memory_lefs {
  read_lef $lef
}
read_liberty $slow_lib
foreach lib $memory_slow_libs {
  read_liberty $lib
}
read_db $in_dir/clock.odb
set block [ord::get_db_block]

# Nets that the change and its clock and scan stage touched
set names {}
foreach list [split $::env(ECO_TOUCHED) :] {
  set file [open $list]
  foreach name [split [read $file] \n] {
    if {$name ne ""} {
      dict set names $name 1
    }
  }
  close $file
}
set nets {}
foreach name [dict keys $names] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
    lappend nets $net
  }
}

# Take up their wires and route them again in place, below TopMetal1 for the signal nets as in the flow's repairs
# Each net is marked for the incremental global route by taking one pin of a cell that may be touched off and
# back on, since a net that was made in an earlier session has no guide for the route to start from.
source eco/route_held.tcl
set before [held_begin]
set signal_nets {}
foreach net $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  foreach iterm [$net getITerms] {
    if {![[$iterm getInst] isDoNotTouch]} {
      $iterm disconnect
      $iterm connect $net
      break
    }
  }
  if {[$net getSigType] eq "SIGNAL"} {
    lappend signal_nets [get_nets [$net getName]]
  }
}
if {[llength $signal_nets] > 0} {
  set_net_routing -layers $::min_routing_layer-Metal5 $signal_nets
}
puts "eco route: [llength $nets] changed nets to route, [llength $signal_nets] of them signal nets"
source eco/start_cells.tcl
set statuses [lock_start_cells $block [read_cell_list $::env(ECO_CELLS)]]
lassign [held_changes_route $before "eco route" $out_dir $out_dir/route_drc.rpt $out_dir/antenna.rpt $nets] \
  added changed routed drc_count antennas
restore_start_cells $block $statuses

# Save
write_db $out_dir/route.odb
write_def $out_dir/route.def
puts "eco route: saved $out_dir/route.odb"
