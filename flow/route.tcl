# Routing of spurrite_cfa

source flow/settings.tcl
source flow/regions.tcl
set in_dir $::env(FLOW_IN)
set out_dir $::env(FLOW_OUT)
file mkdir $out_dir
set_thread_count $thread_count

# Read the clock tree at the slow corner
read_lef $tech_lef
read_lef $cell_lef
foreach lef $memory_lefs {
  read_lef $lef
}
read_liberty $slow_lib
foreach lib $memory_slow_libs {
  read_liberty $lib
}
set database $in_dir/cts.odb
if {[info exists ::env(FLOW_DB)]} {
  set database $::env(FLOW_DB)
}
read_db $database
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Guard the SRAM edges against antenna charge
# The SRAM abstracts carry no antenna area, so the router cannot see a long wire into an SRAM input
# or a long SRAM output wire into a gate. A diode cell beside each SRAM input and beside each gate
# that an SRAM drives protects both, and detailed placement makes room for it.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_count 0
proc add_diode {net x y} {
  global block diode_master diode_count
  set diode [odb::dbInst_create $block $diode_master "sram_diode_$diode_count"]
  incr diode_count
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$diode findITerm A] connect $net
  $net setDoNotTouch $held
}

# Add them once, since the route after the timing repair starts from a design that has them
foreach inst [$block getInsts] {
  if {[string match sram_diode_* [$inst getName]]} {
    incr diode_count
  }
}
if {$diode_count == 0} {
  foreach memory [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$memory getMaster] getName]]} continue
    foreach iterm [$memory getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set pin_box [$iterm getBBox]
      set pin_x [$pin_box xMin]
      set pin_y [expr {[$pin_box yMin] - int(4 * $dbu)}]
      if {[$iterm isInputSignal]} {
        # A tie cell beside the pin drives the net from its own diffusion over a few microns
        set tied 0
        foreach other [$net getITerms] {
          if {[$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
            set tied 1
          }
        }
        if {$tied} continue
        add_diode $net $pin_x $pin_y
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          if {![$load isInputSignal]} continue
          set load_inst [$load getInst]
          if {$load_inst eq $memory} continue
          lassign [$load_inst getLocation] load_x load_y
          add_diode $net $load_x $load_y
        }
      }
    }
  }
}
puts "route: $diode_count antenna diodes at the SRAM edges"
global_connect
puts "regions: [join_regions] added cells moved to the group of the region where they stand"
detailed_placement
check_placement -verbose

# Global route with the capacity the placer counted on
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$max_routing_layer 0.15
global_route -congestion_report_file $out_dir/congestion.rpt -congestion_iterations 100 -verbose
puts "route: global route done"

# Log the slack that the global routes give
# Timing is repaired after detailed routing, on extracted wires. A setup repair here, on the global routes'
# estimate (4 ns worse than extraction), took out 1,500 buffers, hold buffers among them, and sized 4,000 cells down.
estimate_parasitics -global_routing
puts [format "route: worst setup slack at global route %.3f ns, hold %.3f ns" [sta::worst_slack -max] [sta::worst_slack -min]]
write_db $out_dir/global_route.odb

# Repair antennas on the global routes
repair_antennas -ratio_margin 20
check_antennas -report_file $out_dir/antenna_global.rpt

# Fill the rows before detailed routing
# Plain fill only, since the decap cells break rule M1.b beside other cells
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
check_placement -verbose
global_connect

# Detailed route, with antenna repair between rounds
source flow/route_rounds.tcl
lassign [route_rounds $out_dir/route_drc.rpt $out_dir/antenna.rpt route 4] drc_count antennas
puts "route: $drc_count router DRC violations, $antennas antenna violations"
report_design_area

# Save
write_db $out_dir/route.odb
write_def $out_dir/route.def
puts "route: saved $out_dir/route.odb"
