# Pin placement from the pin-order file

# Expand msb:lsb buses
proc expand_ports {words} {
  set ports {}
  foreach word $words {
    if {[regexp {^(.*)\[([0-9]+):([0-9]+)\]$} $word - base high low]} {
      for {set bit $high} {$bit >= $low} {incr bit -1} {
        lappend ports "$base\[$bit\]"
      }
    } else {
      lappend ports $word
    }
  }
  return $ports
}

# Read the pin-order file
set pin_lines {}
set handle [open flow/pin_order.cfg]
foreach line [split [read $handle] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string match "#*" $line]} continue
  lappend pin_lines [list [lindex $line 0] [lindex $line 1] [lindex $line 2] [expand_ports [lrange $line 3 end]]]
}
close $handle

# Pitches leave five free tracks between neighbours
set command_pitch 2.52
set edge_pitch 2.88
set north_end [expr {$die_width - $keepout_size - $macro_halo}]

# Clock group centred on the north edge west of the keep-out
set clock_middle [expr {$north_end / 2}]
set clock_span 40.0

proc put_pin {port edge layer position} {
  set half [expr {$::pin_depth / 2}]
  switch $edge {
    west  { set location [list $half $position] }
    east  { set location [list [expr {$::die_width - $half}] $position] }
    north { set location [list $position [expr {$::die_height - $half}]] }
    south { set location [list $position $half] }
  }
  place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
}

foreach entry $pin_lines {
  lassign $entry edge layer placement ports
  set count [llength $ports]
  switch $placement {
    command {
      set first [expr {($command_bottom + $command_top) / 2 - ($count - 1) * $command_pitch / 2}]
      if {$first < $command_bottom || $first + ($count - 1) * $command_pitch > $command_top} {
        puts "pins: FAIL the command pins do not fit the centre band"
        exit 1
      }
      set positions [lmap index [lsearch -all $ports *] { expr {$first + $index * $command_pitch} }]
    }
    clock {
      set step [expr {$clock_span / max(1, $count - 1)}]
      set first [expr {$clock_middle - $clock_span / 2}]
      set positions [lmap index [lsearch -all $ports *] { expr {$first + $index * $step} }]
    }
    spread {
      set spans [list [list [expr {$x0 + $macro_halo}] [expr {$x1 - $macro_halo}]]]
      if {$edge eq "north"} {
        set spans [list [list [expr {$x0 + $macro_halo}] [expr {$clock_middle - $clock_span}]] \
          [list [expr {$clock_middle + $clock_span}] $north_end]]
      }
      set length [tcl::mathop::+ {*}[lmap span $spans { expr {[lindex $span 1] - [lindex $span 0]} }]]
      set step [expr {$length / ($count + 1)}]
      if {$step < $edge_pitch} {
        puts "pins: FAIL $count pins do not fit the $edge edge"
        exit 1
      }
      set positions {}
      foreach index [lsearch -all $ports *] {
        set offset [expr {($index + 1) * $step}]
        foreach span $spans {
          lassign $span left right
          if {$offset <= $right - $left} {
            lappend positions [expr {$left + $offset}]
            break
          }
          set offset [expr {$offset - ($right - $left)}]
        }
      }
    }
  }
  foreach port $ports position $positions {
    put_pin $port $edge $layer $position
  }
  puts "pins: $count on the $edge edge ($placement, $layer)"
}

# Every port must be placed
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    puts "pins: FAIL [$bterm getName] has no place in the pin-order file"
    exit 1
  }
}
