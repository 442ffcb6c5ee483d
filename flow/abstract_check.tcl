# Abstract read back

source flow/settings.tcl
set lef $::env(FLOW_LEF)
set failed 0
proc fail {message} {
  puts "abstract check: FAIL $message"
  set ::failed 1
}

# Read the kit's technology and the abstract alone
read_lef $tech_lef
read_lef $lef
set db [ord::get_db]
set master [$db findMaster spurrite_cfa]
if {$master eq "NULL"} {
  puts "abstract check: FAIL $lef holds no macro spurrite_cfa"
  exit 1
}
set scale [$db getDbuPerMicron]
set width [$master getWidth]
set height [$master getHeight]
set keepout [expr {round($keepout_size * $scale)}]
set keepout_box [list [expr {$width - $keepout}] [expr {$height - $keepout}] $width $height]
set macro_area [expr {double($width) * $height - double($keepout) * $keepout}]
puts [format "abstract check: %s, %.2f x %.2f um, keep-out %.0f um at the north-east" $lef \
  [expr {$width / double($scale)}] [expr {$height / double($scale)}] $keepout_size]

proc in_keepout {box} {
  lassign $::keepout_box x0 y0 x1 y1
  expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
}

# Read the pin order file, the pins as the final layout places them
set expected {}
set file [open $::env(FLOW_PINS)]
foreach line [split [read $file] "\n"] {
  if {[string match "#*" $line] || [string trim $line] eq ""} continue
  if {[llength $line] != 7} {
    fail "unread line in $::env(FLOW_PINS): $line"
    continue
  }
  lassign $line side index name direction offset layer pin_width
  dict set expected $name [list $side $offset $layer $pin_width]
}
close $file

# Check the signal pins against the pin order, and the supply pins
set signals 0
set pin_boxes {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set type [$mterm getSigType]
  set boxes {}
  foreach mpin [$mterm getMPins] {
    lappend boxes {*}[$mpin getGeometry]
  }
  foreach box $boxes {
    dict lappend pin_boxes [[$box getTechLayer] getName] $box
    if {[in_keepout $box]} {
      fail "pin $name has a shape in the keep-out"
    }
  }
  if {$type in {POWER GROUND}} {
    set layers [lsort -unique [lmap box $boxes {[$box getTechLayer] getName}]]
    puts "abstract check: supply pin $name, USE $type, [llength $boxes] shapes on $layers"
    if {[dict get {VDD POWER VSS GROUND} $name] ne $type || $layers ne $max_routing_layer} {
      fail "supply pin $name is not USE [dict get {VDD POWER VSS GROUND} $name] on $max_routing_layer alone"
    }
    continue
  }
  incr signals
  if {![dict exists $expected $name]} {
    fail "pin $name is not in the pin order"
    continue
  }
  lassign [dict get $expected $name] side offset layer pin_width
  dict unset expected $name
  if {[llength $boxes] != 1} {
    fail "pin $name has [llength $boxes] shapes"
    continue
  }
  set box [lindex $boxes 0]
  if {$side in {west east}} {
    set centre [expr {([$box yMin] + [$box yMax]) / 2.0 / $scale}]
    set along [expr {([$box yMax] - [$box yMin]) / double($scale)}]
  } else {
    set centre [expr {([$box xMin] + [$box xMax]) / 2.0 / $scale}]
    set along [expr {([$box xMax] - [$box xMin]) / double($scale)}]
  }
  set edge [dict get [list west [$box xMin] east [expr {$width - [$box xMax]}] south [$box yMin] \
    north [expr {$height - [$box yMax]}]] $side]
  if {[[$box getTechLayer] getName] ne $layer || abs($centre - $offset) > 0.001 || abs($along - $pin_width) > 0.001 || $edge != 0} {
    fail [format "pin %s is %s at %.3f, %.3f wide, %d from the %s edge, where the layout has %s at %.3f, %.3f wide" \
      $name [[$box getTechLayer] getName] $centre $along $edge $side $layer $offset $pin_width]
  }
}
foreach name [dict keys $expected] {
  fail "pin $name of the pin order is missing"
}
puts "abstract check: [llength [$master getMTerms]] pins, $signals signal pins checked against $::env(FLOW_PINS)"

# Sum the obstructions by layer
# Each layer up to the top routing layer must be blocked over the macro but for openings of at most two
# track pitches around its own pins, and no obstruction may cover a pin.
proc overlap {a b} {
  expr {[$a xMin] < [$b xMax] && [$a xMax] > [$b xMin] && [$a yMin] < [$b yMax] && [$a yMax] > [$b yMin]}
}
set blocked {}
foreach layer [[$db getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend blocked [$layer getName]
  }
  if {[$layer getName] eq $max_routing_layer} break
}
set shapes {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  dict lappend shapes $layer $box
  if {[in_keepout $box]} {
    fail "an obstruction on $layer lies in the keep-out"
  }
}
foreach layer [concat $blocked [lsort [dict keys $shapes]]] {
  if {[info exists seen($layer)]} continue
  set seen($layer) 1
  set boxes [expr {[dict exists $shapes $layer] ? [dict get $shapes $layer] : {}}]
  set area 0.0
  foreach box $boxes {
    set area [expr {$area + double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
  }
  set share [expr {100.0 * $area / $macro_area}]
  puts [format "abstract check: %-9s %4d rectangles, %.4f mm2, %.2f%% of the macro less the keep-out" \
    $layer [llength $boxes] [expr {$area / $scale / $scale / 1e6}] $share]
  set openings 0.0
  set pins_here [expr {[dict exists $pin_boxes $layer] ? [dict get $pin_boxes $layer] : {}}]
  if {$layer in $blocked} {
    set pitch [[[$db getTech] findLayer $layer] getPitch]
    foreach pin $pins_here {
      set openings [expr {$openings + double([$pin xMax] - [$pin xMin] + 4 * $pitch) * ([$pin yMax] - [$pin yMin] + 4 * $pitch)}]
      foreach box $boxes {
        if {[overlap $pin $box]} {
          fail "an obstruction on $layer covers a pin"
          break
        }
      }
    }
  }
  if {$layer in $blocked && $macro_area - $area > $openings} {
    fail [format "%s is open over %.4f mm2, more than the %.4f mm2 that its pins may open" $layer \
      [expr {($macro_area - $area) / $scale / $scale / 1e6}] [expr {$openings / $scale / $scale / 1e6}]]
  } elseif {$layer eq "OVERLAP" && abs($share - 100.0) > 1e-6} {
    fail "the OVERLAP shapes cover $share% of the macro less the keep-out"
  } elseif {$layer ni $blocked && $layer ne "OVERLAP"} {
    fail "$layer is obstructed, which the chip keeps for its own wires"
  }
}
if {![dict exists $shapes OVERLAP]} {
  fail "no OVERLAP shape describes the macro's outline"
}

if {$failed} {
  puts "abstract check: FAIL $lef"
  exit 1
}
puts "abstract check: PASS $lef"
