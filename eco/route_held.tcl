# ECO routing that holds every wire the change did not touch
#
# The router, routing changed nets in place, also rips up and moves neighbouring wires, and marking them fixed
# or don't-touch does not stop it. Here the stage legalizes its new cells, takes up the wires of the changed
# nets and routes them globally as before, then hands the detailed route to a scratch session
# (eco/route_scratch.tcl) in which every other net is special and so fixed. The routed nets' wires come back
# as the wire encoder's operations and are replayed into this database; no other wire changes.

source flow/route_changes.tcl

# The pins of a net, as a sorted list
proc held_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Open the change as the flow's own in-place route does, and note every net's pins as well, so that a net whose
# pins the repair changed and gave back is routed again too
proc held_begin {} {
  set before [changes_begin]
  set ::held_pins_before {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK}} {
      dict set ::held_pins_before [$net getName] [held_net_pins $net]
    }
  }
  return $before
}

# Replay the wires of a scratch session's operations file into the current database
proc held_import {ops_file} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set file [open $ops_file]
  set nets 0
  set enc {}
  # A path's first line is held until the next shows whether the path has a non-default rule
  set pending {}
  while {[gets $file line] >= 0} {
    set fields [split $line]
    if {$pending ne ""} {
      if {[lindex $fields 0] eq "rule"} {
        set ndr [$block findNonDefaultRule [lindex $fields 1]]
        if {$ndr eq "NULL"} {
          error "held route: no non-default rule [lindex $fields 1]"
        }
        set rule [$ndr getLayerRule [$tech findLayer [lindex $fields 2]]]
        $enc newPath {*}$pending $rule
        set pending {}
        continue
      }
      $enc newPath {*}$pending
      set pending {}
    }
    switch [lindex $fields 0] {
      net {
        set net [$block findNet [lindex $fields 1]]
        if {$net eq "NULL"} {
          error "held route: net [lindex $fields 1] of the scratch route is not in the database"
        }
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
        set enc [odb::dbWireEncoder]
        $enc begin [odb::dbWire_create $net]
        set ids {}
        incr nets
      }
      path {
        set layer [$tech findLayer [lindex $fields 1]]
        if {$layer eq "NULL"} {
          error "held route: no layer [lindex $fields 1]"
        }
        set pending [list $layer [lindex $fields 2]]
      }
      junction {
        set pending [list [dict get $ids [lindex $fields 1]] [lindex $fields 2]]
      }
      point {
        dict set ids [lindex $fields 1] [$enc addPoint [lindex $fields 2] [lindex $fields 3]]
      }
      techvia {
        set via [$tech findVia [lindex $fields 2]]
        if {$via eq "NULL"} {
          error "held route: no via [lindex $fields 2]"
        }
        dict set ids [lindex $fields 1] [$enc addTechVia $via]
      }
      rect {
        $enc addRect {*}[lrange $fields 1 4]
      }
      end {
        $enc end
      }
      default {
        error "held route: line not understood: $line"
      }
    }
  }
  close $file
  return $nets
}

# Route the given nets in a scratch session with every other wire held, and replay their wires here
# The nets have no wires and have guides from the incremental global route. Returns the router's markers.
proc held_scratch_route {nets cells zones out_dir tag drc_report} {
  set block [ord::get_db_block]
  set base $out_dir/held_$tag
  set file [open $base.nets w]
  puts $file [join [dict keys $nets] \n]
  close $file
  set file [open $base.cells w]
  puts $file [join $cells \n]
  close $file
  set file [open $base.zones w]
  puts $file [join $zones \n]
  close $file
  write_guides $base.guides
  write_def $base.def
  # First only the nets over pins that the held wires shut in are left free. Should the router still find pins
  # without access (DRT-0073), the nets over the pins that it names are freed too, up to three times, and then
  # every net over a new pin.
  set force [open $base.force w]
  close $force
  set rules {blocked blocked blocked overlap}
  for {set attempt 0} {$attempt < [llength $rules]} {incr attempt} {
    set rule [lindex $rules $attempt]
    if {![catch {exec env HELD_DEF=$base.def HELD_GUIDES=$base.guides HELD_NETS=$base.nets HELD_CELLS=$base.cells \
                   HELD_FORCE=$base.force HELD_ZONES=$base.zones HELD_OPS=$base.ops HELD_DRC=$drc_report HELD_RULE=$rule \
                   {*}$::env(ECO_ROUTER) eco/route_scratch.tcl >& $base.log} message]} {
      break
    }
    set file [open $base.log]
    set log [read $file]
    close $file
    set pins [lsort -unique [regexp -all -inline {No access point for \S+} $log]]
    if {$rule eq "blocked" && [string match "*DRT-0073*" $log]} {
      set force [open $base.force a]
      foreach pin $pins {
        puts $force [lindex $pin end]
      }
      close $force
      puts "held route: [llength $pins] pins without access under the rule blocked, attempt [expr {$attempt + 2}]"
      file rename -force $base.log $base.$attempt.log
      continue
    }
    error "held route: the scratch route stopped ($message), see $base.log"
  }
  set file [open $base.log]
  set log [read $file]
  close $file
  if {![regexp {route scratch: (\d+) nets routed, (\d+) free nets moved, (\d+) router DRC violations} $log -> routed moved markers]} {
    error "held route: no result line in $base.log"
  }
  regexp -line {^route scratch: .* held .*$} $log held_line
  puts "held route: $held_line"
  set imported [held_import $base.ops]
  set open {}
  dict for {name net} $nets {
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend open $name
    }
  }
  if {[llength $open] > 0} {
    error "held route: [llength $open] nets left without wires by the scratch route: [lrange $open 0 9]"
  }
  puts "held route: $routed nets routed and $moved free nets moved in the scratch session, $imported replayed"
  file delete $base.def $base.guides
  return $markers
}

# Legalize the new and resized cells, take up the wires of their nets and of the listed nets, and route them
# with every other wire held. Every other cell is locked, so that no held wire loses its pin. Returns cells
# added, cells changed, nets routed, router markers and antenna violations.
proc held_changes_route {before prefix out_dir drc_report antenna_report {extra {}} {round 1} {zones {}}} {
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
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set added 0
  set changed 0
  set nets {}
  set cells {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      incr added
    } elseif {[dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
      incr changed
    } else {
      continue
    }
    dict set cells $name 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set nets [$net getName] $net
      }
    }
  }
  # The listed nets' changed cells have not been routed to either
  source eco/start_cells.tcl
  set changed_names [read_cell_list $::env(ECO_CELLS)]
  foreach net $extra {
    dict set nets [$net getName] $net
    foreach iterm [$net getITerms] {
      if {[dict exists $changed_names [[$iterm getInst] getName]]} {
        dict set cells [[$iterm getInst] getName] 1
      }
    }
  }
  # Every net whose pins differ from the start of the change, or that has pins to join and no wire
  set other 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [dict exists $nets [$net getName]]} continue
    set name [$net getName]
    if {([$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1)
        || ([dict exists $::held_pins_before $name] && [dict get $::held_pins_before $name] ne [held_net_pins $net])} {
      dict set nets $name $net
      incr other
    }
  }
  if {$other > 0} {
    puts "$prefix: $other more nets with changed pins or no wire"
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }

  # Keep the changed signal nets below TopMetal1, whose tracks over the SRAM rows the standing wires fill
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
  set routed [dict size $nets]
  set markers 0
  if {$routed > 0} {
    set markers [held_scratch_route $nets [dict keys $cells] $zones $out_dir [file rootname [file tail $drc_report]] $drc_report]
  }
  set antennas [check_antennas -report_file $antenna_report]
  puts "$prefix: round $round, $markers router DRC violations, $antennas antenna violations"

  # Up to three more rounds for the nets of any marker, with their neighbours on the marker freed too, and for
  # antenna violations, whose diodes change their nets
  if {($markers > 0 || $antennas > 0) && $round < 4} {
    remove_fillers
    set before2 [held_begin]
    set again {}
    set zones2 {}
    if {$markers > 0} {
      set file [open $drc_report]
      set text [read $file]
      close $file
      foreach name [lsort -unique [regexp -all -inline {net:\S+} $text]] {
        set net [$block findNet [string range $name 4 end]]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
          dict set again [$net getName] $net
        }
      }
      # From the third round on, every held net within a micron of a marker is left free as well
      if {$round >= 2} {
        set unit [$block getDbUnitsPerMicron]
        foreach {all x1 y1 x2 y2} [regexp -all -inline {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $text] {
          lappend zones2 [list [expr {round(($x1 - 1.0) * $unit)}] [expr {round(($y1 - 1.0) * $unit)}] \
                            [expr {round(($x2 + 1.0) * $unit)}] [expr {round(($y2 + 1.0) * $unit)}]]
        }
      }
    }
    if {$antennas > 0} {
      repair_antennas -ratio_margin 20
    }
    puts "$prefix: round [expr {$round + 1}] for [dict size $again] nets of the markers and the antenna repairs"
    lassign [held_changes_route $before2 $prefix $out_dir [file rootname $drc_report]_[expr {$round + 1}].rpt \
               [file rootname $antenna_report]_[expr {$round + 1}].rpt [dict values $again] [expr {$round + 1}] $zones2] \
      added2 changed2 routed2 markers antennas
    incr added $added2
    incr routed $routed2
  }
  if {$round == 1} {
    puts "$prefix: $markers router DRC violations, $antennas antenna violations"
  }
  return [list $added $changed $routed $markers $antennas]
}
