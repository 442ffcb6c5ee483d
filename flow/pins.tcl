# Pin placement from release 1.2's pin-placement view

set pin_view [expr {[info exists ::env(FLOW_PIN_VIEW)] ? $::env(FLOW_PIN_VIEW) : "flow/pins_1.2.def"}]
if {![file readable $pin_view]} {
  puts "pins: FAIL the pin-placement view $pin_view is missing"
  exit 1
}
set handle [open $pin_view]
set view_text [read $handle]
close $handle

# Check that the view counts in the design's units
if {![regexp {UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;} $view_text - view_dbu] || $view_dbu != $dbu} {
  puts "pins: FAIL $pin_view does not count $dbu units per micron"
  exit 1
}

# Read each pin's shapes, made absolute, from the PINS section
set pins_start [string first "\nPINS " $view_text]
set pins_end [string first "\nEND PINS" $view_text]
if {$pins_start < 0 || $pins_end < $pins_start} {
  puts "pins: FAIL $pin_view has no PINS section"
  exit 1
}
set view_pins {}
set view_uses {}
foreach statement [lrange [split [string range $view_text $pins_start $pins_end] ";"] 1 end] {
  set words [regsub -all {[()]} [string trim $statement] " "]
  if {[llength $words] == 0} continue
  if {[lindex $words 0] ne "-"} {
    puts "pins: FAIL pin statement not understood in $pin_view: [string range $statement 0 80]"
    exit 1
  }
  set name [lindex $words 1]
  set use SIGNAL
  set shapes {}
  set port_shapes {}
  for {set index 2} {$index < [llength $words]} {incr index} {
    switch -- [lindex $words $index] {
      USE {
        set use [lindex $words [incr index]]
      }
      LAYER {
        lappend port_shapes [lrange $words [expr {$index + 1}] [expr {$index + 5}]]
        incr index 5
      }
      FIXED - PLACED {
        lassign [lrange $words [expr {$index + 1}] [expr {$index + 3}]] x y orient
        incr index 3
        if {$orient ne "N"} {
          puts "pins: FAIL $name stands in orientation $orient in $pin_view, only N is read"
          exit 1
        }
        foreach shape $port_shapes {
          lassign $shape layer left bottom right top
          lappend shapes [list $layer [expr {$x + $left}] [expr {$y + $bottom}] [expr {$x + $right}] [expr {$y + $top}]]
        }
        set port_shapes {}
      }
    }
  }
  if {[llength $shapes] == 0 || [llength $port_shapes] > 0} {
    puts "pins: FAIL $name has no placed shape in $pin_view"
    exit 1
  }
  dict set view_pins $name $shapes
  dict set view_uses $name $use
}

# Every signal port needs a pin of the view, and every signal pin of the view a port
# Supply pins are left to the power grid.
set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![dict exists $view_pins [$bterm getName]]} {
    lappend missing [$bterm getName]
  }
}
set extra {}
dict for {name use} $view_uses {
  if {$use ni {POWER GROUND} && [$block findBTerm $name] eq "NULL"} {
    lappend extra $name
  }
}
if {[llength $missing] > 0} {
  puts "pins: FAIL [llength $missing] ports have no pin in $pin_view: [lrange $missing 0 9]"
}
if {[llength $extra] > 0} {
  puts "pins: FAIL [llength $extra] pins of $pin_view are no port of the design: [lrange $extra 0 9]"
}
if {[llength $missing] > 0 || [llength $extra] > 0} {
  exit 1
}

# Place each signal pin with its own layer, shape and place
set placed 0
set layers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  foreach shape [dict get $view_pins [$bterm getName]] {
    lassign $shape layer_name left bottom right top
    set layer [[ord::get_db_tech] findLayer $layer_name]
    if {$layer eq "NULL"} {
      puts "pins: FAIL [$bterm getName] is on $layer_name, which the technology lacks"
      exit 1
    }
    odb::dbBox_create $bpin $layer $left $bottom $right $top
    dict incr layers $layer_name
  }
  $bpin setPlacementStatus FIRM
  incr placed
}
puts "pins: $placed placed from $pin_view ([join [lmap {layer count} $layers {string cat "$count on $layer"}] {, }])"
