# Detailed routing rounds until clean

# Count the violations in a router report
proc router_violations {report} {
  if {![file exists $report]} {
    return 0
  }
  set file [open $report]
  set count [regexp -all -line {^violation type} [read $file]]
  close $file
  return $count
}

# Route, then repair antennas and route again while either kind of violation is left
# Each later call goes on from the wires that the last one left.
proc route_rounds {report antenna_report prefix rounds} {
  global min_routing_layer max_routing_layer
  set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  for {set round 1} {$round <= $rounds} {incr round} {
    detailed_route -output_drc $report -bottom_routing_layer $min_routing_layer \
      -top_routing_layer $max_routing_layer -droute_end_iter 64 -verbose 1
    set drc_count [router_violations $report]
    set antennas [check_antennas -report_file $antenna_report]
    puts "$prefix: round $round, $drc_count router DRC violations, $antennas antenna violations"
    if {($drc_count == 0 && $antennas == 0) || $round == $rounds} {
      break
    }
    if {$antennas > 0} {
      remove_fillers
      repair_antennas -ratio_margin 20
      filler_placement $fill_cells
      global_connect
    }

    # Reroute the nets of the markers from scratch, since a marker that outlives a round stays in place
    # Rerouting every net within 10 um of a marker as well gave a hundred new markers.
    if {$drc_count > 0} {
      set block [ord::get_db_block]
      set file [open $report]
      set names [lsort -unique [regexp -all -inline {net:\S+} [read $file]]]
      close $file
      global_route -start_incremental
      foreach name $names {
        set net [$block findNet [string range $name 4 end]]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
      global_route -end_incremental
      puts "$prefix: [llength $names] nets of the markers rerouted"
    }
  }
  list $drc_count $antennas
}
