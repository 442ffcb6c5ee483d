# ECO route in a scratch session: only the changed nets move, every other wire is held
#
# The design is read from the DEF that the ECO stage wrote (a scratch session read from the database stops the
# router). Every routed net that is not to be routed is made special, with each of its wire shapes as a special
# wire, so that the router treats it as fixed and neither rips it up nor moves it. The changed nets are routed
# on the guides of the stage's incremental global route, and their wires are written as the wire encoder's
# operations, which the stage replays into its own database.

source flow/settings.tcl
set def_file $::env(HELD_DEF)
set guide_file $::env(HELD_GUIDES)
set net_file $::env(HELD_NETS)
set ops_file $::env(HELD_OPS)
set drc_report $::env(HELD_DRC)
set_thread_count $thread_count

read_lef $tech_lef
read_lef $cell_lef
foreach lef $memory_lefs {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]

set file [open $net_file]
set route_names {}
foreach name [split [read $file] \n] {
  if {$name ne ""} {
    dict set route_names $name 1
  }
}
close $file

# Decoder operations, by name
foreach op {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE} {
  set ::op_$op [set ::odb::dbWireDecoder_$op]
}

# A wire as the encoder's operations, with the decoder's junction numbers
proc wire_ops {net} {
  set lines {}
  set dec [odb::dbWireDecoder]
  $dec begin [$net getWire]
  while {1} {
    set op [$dec next]
    if {$op == $::op_END_DECODE} {
      break
    } elseif {$op == $::op_PATH} {
      lappend lines "path [[$dec getLayer] getName] [$dec getWireType]"
    } elseif {$op == $::op_JUNCTION} {
      lappend lines "junction [$dec getJunctionValue] [$dec getWireType]"
    } elseif {$op == $::op_POINT} {
      lappend lines "point [$dec getJunctionId] [$dec getPoint]"
    } elseif {$op == $::op_TECH_VIA} {
      lappend lines "techvia [$dec getJunctionId] [[$dec getTechVia] getName]"
    } elseif {$op == $::op_RECT} {
      lappend lines "rect [$dec getRect]"
    } elseif {$op == $::op_RULE} {
      set rule [$dec getRule]
      lappend lines "rule [[$rule getNonDefaultRule] getName] [[$rule getLayer] getName]"
    } else {
      error "route scratch: wire operation $op on [$net getName] is not handled"
    }
  }
  return $lines
}

# The shapes of one wire as boxes and vias: a segment reaches half its width past each end point unless the
# point gives its own extension; a patch is relative to the point before it
proc wire_boxes {net} {
  set wire [$net getWire]
  set boxes {}
  set dec [odb::dbWireDecoder]
  $dec begin $wire
  set points {}
  set layer NULL
  set width 0
  set last {}
  set count 0
  while {1} {
    set op [$dec next]
    if {$op == $::op_END_DECODE} {
      break
    } elseif {$op == $::op_PATH} {
      set layer [$dec getLayer]
      set width [$layer getWidth]
      set last {}
    } elseif {$op == $::op_JUNCTION} {
      lassign [dict get $points [$dec getJunctionValue]] x y layer
      set width [$layer getWidth]
      set last [list $x $y [expr {$width / 2}]]
    } elseif {$op == $::op_RULE} {
      set width [[$dec getRule] getWidth]
    } elseif {$op == $::op_POINT || $op == $::op_POINT_EXT} {
      if {$op == $::op_POINT} {
        lassign [$dec getPoint] x y
        set ext [expr {$width / 2}]
      } else {
        lassign [$dec getPoint_ext] x y ext
      }
      if {$last ne ""} {
        lassign $last x0 y0 ext0
        set half [expr {$width / 2}]
        if {$x0 == $x && $y0 == $y} {
          # a repeated point adds nothing
        } elseif {$x0 == $x} {
          set ylo [expr {min($y0, $y)}]
          set yhi [expr {max($y0, $y)}]
          set elo [expr {$y0 < $y ? $ext0 : $ext}]
          set ehi [expr {$y0 < $y ? $ext : $ext0}]
          lappend boxes [list $layer [expr {$x - $half}] [expr {$ylo - $elo}] [expr {$x + $half}] [expr {$yhi + $ehi}]]
        } elseif {$y0 == $y} {
          set xlo [expr {min($x0, $x)}]
          set xhi [expr {max($x0, $x)}]
          set elo [expr {$x0 < $x ? $ext0 : $ext}]
          set ehi [expr {$x0 < $x ? $ext : $ext0}]
          lappend boxes [list $layer [expr {$xlo - $elo}] [expr {$y - $half}] [expr {$xhi + $ehi}] [expr {$y + $half}]]
        } else {
          error "route scratch: diagonal segment on [$net getName]"
        }
      }
      set last [list $x $y $ext]
      dict set points [$dec getJunctionId] [list $x $y $layer]
    } elseif {$op == $::op_TECH_VIA || $op == $::op_VIA} {
      set via [expr {$op == $::op_TECH_VIA ? [$dec getTechVia] : [$dec getVia]}]
      lassign $last x y
      lappend boxes [list $via $x $y]
      set bottom [$via getBottomLayer]
      set layer [expr {[$layer getName] eq [$bottom getName] ? [$via getTopLayer] : $bottom}]
      set width [$layer getWidth]
      set last [list $x $y [expr {$width / 2}]]
      dict set points [$dec getJunctionId] [list $x $y $layer]
    } elseif {$op == $::op_RECT} {
      lassign [$dec getRect] x1 y1 x2 y2
      lassign $last x y
      lappend boxes [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
    } elseif {$op == $::op_ITERM || $op == $::op_BTERM} {
      # a connection mark, no shape
    } else {
      error "route scratch: wire operation $op on [$net getName] is not handled"
    }
  }
  return $boxes
}

# Hold a net: its shapes become special wires
proc hold_wire {net boxes} {
  set swire [odb::dbSWire_create $net ROUTED]
  foreach box $boxes {
    odb::dbSBox_create $swire {*}$box NONE
  }
  odb::dbWire_destroy [$net getWire]
  $net setSpecial
}

# A shape's boxes on each layer: a box is itself, a via gives its boxes on its three layers
set via_boxes {}
proc layer_boxes {box} {
  if {[llength $box] == 5} {
    lassign $box layer x1 y1 x2 y2
    return [list [list [$layer getName] $x1 $y1 $x2 $y2]]
  }
  lassign $box via x y
  set name [$via getName]
  if {![dict exists $::via_boxes $name]} {
    set list {}
    foreach via_box [$via getBoxes] {
      lappend list [list [[$via_box getTechLayer] getName] [$via_box xMin] [$via_box yMin] [$via_box xMax] [$via_box yMax]]
    }
    dict set ::via_boxes $name $list
  }
  set result {}
  foreach via_box [dict get $::via_boxes $name] {
    lassign $via_box layer x1 y1 x2 y2
    lappend result [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
  }
  return $result
}

# Pins of the new cells
# A held wire on Metal1 or Metal2 over a new cell's pin can leave the router no access point to it, and the router
# stops. Such a net stays free, so that the router may move it aside. With the rule "blocked", only the nets over
# a pin that has no free access point are left free: a point on the Metal2 tracks (and the pin's middle) within the
# pin, free while no held Metal2 shape comes within a via pad and a spacing of it, nor Metal1 or Via1 shape.
# Pins that an earlier attempt's router found without access are taken as blocked. With the rule "overlap", every
# net over any new pin is left free.
set rule $::env(HELD_RULE)
set bin 5000
set pin_boxes {}
set pin_bins {}
proc bins_of {x1 y1 x2 y2} {
  set bins {}
  for {set i [expr {$x1 / $::bin}]} {$i <= $x2 / $::bin} {incr i} {
    for {set j [expr {$y1 / $::bin}]} {$j <= $y2 / $::bin} {incr j} {
      lappend bins $i,$j
    }
  }
  return $bins
}
set file [open $::env(HELD_CELLS)]
set new_names {}
foreach name [split [read $file] \n] {
  if {$name ne ""} {
    dict set new_names $name 1
  }
}
close $file
set file [open $::env(HELD_FORCE)]
set forced {}
foreach name [split [read $file] \n] {
  if {$name ne ""} {
    dict set forced [string map {\\ ""} $name] 1
  }
}
close $file
set to_route 0
set cells {}
foreach name [dict keys $route_names] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr to_route
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![dict exists $new_names [$inst getName]]} continue
    dict set cells [$inst getName] 1
    set box [$iterm getBBox]
    set pin [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [dict exists $forced [string map {\\ ""} [$inst getName]/[[$iterm getMTerm] getName]]]]
    lappend pin_boxes $pin
    lassign $pin x1 y1 x2 y2
    foreach b [bins_of [expr {$x1 - 500}] [expr {$y1 - 500}] [expr {$x2 + 500}] [expr {$y2 + 500}]] {
      dict set pin_bins $b 1
    }
  }
}

# Zones around the markers of an earlier round, in which every net is left free
set zones {}
if {[info exists ::env(HELD_ZONES)] && [file exists $::env(HELD_ZONES)]} {
  set file [open $::env(HELD_ZONES)]
  foreach line [split [read $file] \n] {
    if {[llength $line] == 4} {
      lappend zones $line
    }
  }
  close $file
}
proc in_zone {x1 y1 x2 y2} {
  foreach zone $::zones {
    lassign $zone zx1 zy1 zx2 zy2
    if {$x1 < $zx2 && $x2 > $zx1 && $y1 < $zy2 && $y2 > $zy1} {
      return 1
    }
  }
  return 0
}
set zoned {}

# Every other routed net's shapes, those on the pin layers near a new pin indexed by bin
set net_boxes {}
set near {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $route_names [$net getName]]} continue
  set name [$net getName]
  set boxes [wire_boxes $net]
  dict set net_boxes $name $boxes
  foreach box $boxes {
    foreach layer_box [layer_boxes $box] {
      lassign $layer_box layer x1 y1 x2 y2
      if {[llength $zones] > 0 && [in_zone $x1 $y1 $x2 $y2]} {
        dict set zoned $name 1
      }
      if {$layer ni {Metal1 Via1 Metal2}} continue
      foreach b [bins_of $x1 $y1 $x2 $y2] {
        if {[dict exists $pin_bins $b]} {
          dict lappend near $b [list $layer $x1 $y1 $x2 $y2 $name]
        }
      }
    }
  }
}

# Reach of a held shape around an access point, by layer: half a via pad and the layer's spacing
set reach {Metal1 330 Via1 410 Metal2 355}
proc point_blocked {x y} {
  foreach b [bins_of [expr {$x - 410}] [expr {$y - 410}] [expr {$x + 410}] [expr {$y + 410}]] {
    if {![dict exists $::near $b]} continue
    foreach shape [dict get $::near $b] {
      lassign $shape layer x1 y1 x2 y2
      set d [dict get $::reach $layer]
      if {$x1 < $x + $d && $x2 > $x - $d && $y1 < $y + $d && $y2 > $y - $d} {
        return 1
      }
    }
  }
  return 0
}
set free_names {}
set blocked_pins 0
foreach pin $pin_boxes {
  lassign $pin x1 y1 x2 y2 is_forced
  set blocked 1
  if {$rule eq "blocked" && !$is_forced} {
    set xs [list [expr {($x1 + $x2) / 2}]]
    for {set x [expr {(($x1 + 479) / 480) * 480}]} {$x <= $x2} {incr x 480} {
      lappend xs $x
    }
    set ys [list [expr {($y1 + $y2) / 2}]]
    for {set y [expr {(($y1 + 419) / 420) * 420}]} {$y <= $y2} {incr y 420} {
      lappend ys $y
    }
    foreach x $xs {
      foreach y $ys {
        if {![point_blocked $x $y]} {
          set blocked 0
          break
        }
      }
      if {!$blocked} break
    }
  }
  if {!$blocked} continue
  incr blocked_pins
  # The nets over the pin, or for a forced pin every net within reach of it
  foreach b [bins_of [expr {$x1 - 410}] [expr {$y1 - 410}] [expr {$x2 + 410}] [expr {$y2 + 410}]] {
    if {![dict exists $near $b]} continue
    foreach shape [dict get $near $b] {
      lassign $shape layer sx1 sy1 sx2 sy2 name
      set d [expr {$is_forced ? [dict get $reach $layer] : 0}]
      if {($is_forced || $layer in {Metal1 Metal2})
          && $sx1 < $x2 + $d && $sx2 > $x1 - $d && $sy1 < $y2 + $d && $sy2 > $y1 - $d} {
        dict set free_names $name {}
      }
    }
  }
}

dict for {name value} $zoned {
  dict set free_names $name {}
}

# Hold the rest
set held 0
set boxes 0
dict for {name shapes} $net_boxes {
  set net [$block findNet $name]
  if {[dict exists $free_names $name]} {
    dict set free_names $name [wire_ops $net]
    continue
  }
  hold_wire $net $shapes
  incr held
  incr boxes [llength $shapes]
}
set free [dict size $free_names]
puts "route scratch: $held nets held as $boxes special shapes, $free nets left free over $blocked_pins of [llength $pin_boxes] pins of [dict size $cells] new cells (rule $rule) and in [llength $zones] zones of markers, $to_route nets to route"

read_guides $guide_file
detailed_route -output_drc $drc_report -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -droute_end_iter 64 -verbose 1

# The routed nets' wires, and those of the free nets that the router changed
set out [open $ops_file w]
set routed 0
set moved 0
foreach name [concat [dict keys $route_names] [dict keys $free_names]] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
  set lines [wire_ops $net]
  if {[dict exists $free_names $name]} {
    if {$lines eq [dict get $free_names $name]} continue
    incr moved
  } else {
    incr routed
  }
  puts $out "net $name"
  puts $out [join $lines \n]
  puts $out "end"
}
close $out
set markers 0
if {[file exists $drc_report]} {
  set file [open $drc_report]
  set markers [regexp -all -line {^violation type} [read $file]]
  close $file
}
puts "route scratch: $routed nets routed, $moved free nets moved, $markers router DRC violations"
