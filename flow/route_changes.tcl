# Repair on a routed design, with only the changed nets routed again

# Note every cell's master and place, free the rows and open an incremental global route
proc changes_begin {} {
  global min_routing_layer max_routing_layer
  set block [ord::get_db_block]
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  set_routing_layers -signal $min_routing_layer-$max_routing_layer
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4-$max_routing_layer 0.15
  remove_fillers
  global_route -start_incremental
  return $before
}

# Legalize the new and resized cells, take up the wires of their nets and route those again
# Every other cell is locked, so that no untouched wire loses its pin. Returns cells added, cells changed,
# nets routed again, router markers and antenna violations.
proc changes_route {before prefix drc_report antenna_report} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  puts "regions: [join_regions] added cells moved to the group of the region where they stand"
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set added 0
  set changed 0
  set nets {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      incr added
    } elseif {[dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
      incr changed
    } else {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set nets [$net getName] $net
      }
    }
  }
  # Nets that a step before the repair joined, such as clock nets whose delay buffers were taken out
  if {[info exists ::changes_extra_nets]} {
    foreach name [dict keys $::changes_extra_nets] {
      set net [$block findNet $name]
      if {$net ne "NULL"} {
        dict set nets $name $net
      }
    }
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }

  # Keep the changed nets below TopMetal1, whose tracks over the SRAM rows the standing wires fill
  # Routed in place up there, the changes of a repair pass left 80 to 95 spacing and short markers over a
  # harmonic SRAM that four rounds did not clear. Below it a changed net that must cross a row goes round it,
  # and the next pass repairs what that costs.
  set signal_nets {}
  dict for {name net} $nets {
    if {[$net getSigType] eq "SIGNAL"} {
      lappend signal_nets [get_nets [$net getName]]
    }
  }
  if {[llength $signal_nets] > 0} {
    set_net_routing -layers $::min_routing_layer-Metal5 $signal_nets
  }
  puts "$prefix: $added cells added, $changed cells resized or moved, [dict size $nets] nets to route again"
  global_route -end_incremental

  set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  filler_placement $fill_cells
  check_placement -verbose
  global_connect
  source flow/route_rounds.tcl
  lassign [route_rounds $drc_report $antenna_report $prefix 2] drc_count antennas

  # Take the nets of any markers left below TopMetal1 as well and route them again
  if {$drc_count > 0} {
    set file [open $drc_report]
    set names [lsort -unique [regexp -all -inline {net:\S+} [read $file]]]
    close $file
    set held {}
    global_route -start_incremental
    foreach name $names {
      set net [$block findNet [string range $name 4 end]]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend held [get_nets [$net getName]]
    }
    if {[llength $held] > 0} {
      set_net_routing -layers $::min_routing_layer-Metal5 $held
    }
    global_route -end_incremental
    puts "$prefix: [llength $held] nets of the markers held below TopMetal1"
    lassign [route_rounds $drc_report $antenna_report $prefix 2] drc_count antennas
  }
  puts "$prefix: $drc_count router DRC violations, $antennas antenna violations"
  return [list $added $changed [dict size $nets] $drc_count $antennas]
}
