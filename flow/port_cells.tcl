# Port cells at their pins

set functional_inputs {cmd_in_* cur_ready s_axi_* rst_n s_axi_aresetn}
set reset_ports {rst_n s_axi_aresetn}
set first_register_reach 25.0
set first_register_limit 48

proc port_is_functional {name} {
  foreach pattern $::functional_inputs {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc port_cell_is_register {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 1
  }
  set name [$master getName]
  expr {[string match {sg13g2_*df*} $name] || [string match {sg13g2_dl[hl]*} $name] || [string match {sg13g2_*lgcp*} $name]}
}

# First registers behind a net, through logic, or through buffers and inverters alone for a reset
proc port_first_registers {net buffers_only} {
  set found {}
  set pending [list $net]
  set seen($net) 1
  set visited 0
  while {[llength $pending]} {
    set current [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match spare_* [$inst getName]]} continue
      if {[port_cell_is_register $inst]} {
        if {$inst ni $found} {
          lappend found $inst
        }
        continue
      }
      set master [[$inst getMaster] getName]
      if {$buffers_only && ![string match {sg13g2_buf_*} $master] && ![string match {sg13g2_inv_*} $master]} continue
      if {[incr visited] > 5000} {
        return {}
      }
      foreach output [$inst getITerms] {
        set next [$output getNet]
        if {[$output isOutputSignal] && $next ne "NULL" && ![info exists seen($next)]} {
          set seen($next) 1
          lappend pending $next
        }
      }
    }
  }
  return $found
}

# The group of the region at a point, or NULL
proc port_region_group {x y} {
  set block [ord::get_db_block]
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        return [$block findGroup [$region getName]]
      }
    }
  }
  return NULL
}

# Move the first registers behind each functional input and reset to their pins
# Global placement pulls a port's first register toward the logic that it feeds, up to 800 um from the pin.
# Each one farther than the reach from the middle of its pins is moved there, 20 um inside the core, and
# joins the region that holds that place. A register behind several ports goes to the place nearest the pins
# of those with the fewest first registers that lies within 65 um of all its pins, or else to those pins.
# A port whose first registers are many is left to placement.
proc first_registers_to_pins {} {
  set ::first_registers {}
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set reach [expr {round($::first_register_reach * $dbu)}]
  set inset [expr {round(20 * $dbu)}]
  set crowded {}
  set registers {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getIoType] ne "INPUT" || ![port_is_functional $name] || $name in {clk s_axi_aclk}} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set found [port_first_registers $net [expr {$name in $::reset_ports}]]
    if {[llength $found] > $::first_register_limit} {
      lappend crowded "$name ([llength $found])"
      continue
    }
    set pin [$bterm getBBox]
    set place [list [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}] [llength $found]]
    foreach inst $found {
      if {[[$inst getMaster] isBlock]} continue
      dict lappend registers $inst $place
    }
  }
  set moved 0
  set shared 0
  dict for {inst places} $registers {
    set count [llength $places]
    # A register behind several ports starts at the middle of the pins of those with the fewest first
    # registers: a data bit's register at its own pin, not halfway to the valid that enables it with 31 others.
    # It moves from there toward the middle of all its pins only as far as it takes to come within 65 um of
    # every one of them, where that is possible, leaving room for the inset from the core edge and legalization.
    set fewest [tcl::mathfunc::min {*}[lmap place $places { lindex $place 2 }]]
    set own [lsearch -all -inline -index 2 -integer $places $fewest]
    set own_x [expr {[tcl::mathop::+ {*}[lmap place $own { lindex $place 0 }]] / double([llength $own])}]
    set own_y [expr {[tcl::mathop::+ {*}[lmap place $own { lindex $place 1 }]] / double([llength $own])}]
    set all_x [expr {[tcl::mathop::+ {*}[lmap place $places { lindex $place 0 }]] / double($count)}]
    set all_y [expr {[tcl::mathop::+ {*}[lmap place $places { lindex $place 1 }]] / double($count)}]
    set pin_x [expr {round($own_x)}]
    set pin_y [expr {round($own_y)}]
    for {set step 0} {$step <= 20} {incr step} {
      set try_x [expr {$own_x + ($all_x - $own_x) * $step / 20.0}]
      set try_y [expr {$own_y + ($all_y - $own_y) * $step / 20.0}]
      set farthest [tcl::mathfunc::max {*}[lmap place $places { expr {abs([lindex $place 0] - $try_x) + abs([lindex $place 1] - $try_y)} }]]
      if {$farthest <= 65.0 * $dbu} {
        set pin_x [expr {round($try_x)}]
        set pin_y [expr {round($try_y)}]
        break
      }
    }
    set box [$inst getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
    if {$distance <= $reach} continue
    set x [expr {min(max($pin_x, [$core xMin] + $inset), [$core xMax] - $inset)}]
    set y [expr {min(max($pin_y, [$core yMin] + $inset), [$core yMax] - $inset)}]
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    set group [port_region_group $x $y]
    if {$group ne "NULL" && $group ne [$inst getGroup]} {
      if {[$inst getGroup] ne "NULL"} {
        [$inst getGroup] removeInst $inst
      }
      $group addInst $inst
    }
    incr moved
    lappend ::first_registers $inst
    if {$count > 1} {
      incr shared
    }
  }
  puts "port cells: $moved first registers moved to their pins, $shared of them behind several ports[expr {[llength $crowded] ? ", left to placement: [join $crowded {, }]" : ""}]"
}

# The one buffer that a port drives or that drives a port
proc port_buffer {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  set cells {}
  foreach iterm [$net getITerms] {
    lappend cells [$iterm getInst]
  }
  if {[llength $cells] != 1} {
    return NULL
  }
  set inst [lindex $cells 0]
  set master [[$inst getMaster] getName]
  if {![string match {sg13g2_buf_*} $master] && ![string match {sg13g2_dlygate*} $master]} {
    return NULL
  }
  return $inst
}

# Pack every port buffer onto free sites of the row at its pin, fixed while the rest is legalized
# Sixty-five command pins stand 2.52 um apart, closer than a row, and the legalizer had carried their
# buffers up to 100 um from the pins into the rows that the unit's cells already held.
proc port_buffers_to_pins {} {
  set block [ord::get_db_block]
  set site_width 480
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
  }
  # Sites under a placement blockage, such as an SRAM's halo, take no buffer
  set blocked {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set buffers {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] in {clk s_axi_aclk}} continue
    set buffer [port_buffer $bterm]
    if {$buffer eq "NULL"} continue
    set pin [$bterm getBBox]
    lappend buffers [list $buffer [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}]]
  }

  # Nearest rows first, then the nearest free stretch along the row
  set taken {}
  set fixed {}
  foreach entry [lsort -integer -index 2 $buffers] {
    lassign $entry buffer pin_x pin_y
    set width [[$buffer getMaster] getWidth]
    set height [[$buffer getMaster] getHeight]
    set best {}
    foreach row $rows {
      lassign $row row_y row_left row_right orient
      set dy [expr {abs($row_y - $pin_y)}]
      if {[llength $best] && $dy > [lindex $best 0]} continue
      set x [expr {$row_left + $site_width * round((min(max($pin_x - $width / 2, $row_left), $row_right - $width) - $row_left) / double($site_width))}]
      foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8 9 -9 10 -10 11 -11 12 -12} {
        set left [expr {$x + $step * $width}]
        set left [expr {$row_left + $site_width * (($left - $row_left) / $site_width)}]
        if {$left < $row_left || $left + $width > $row_right} continue
        set clash 0
        foreach box $blocked {
          lassign $box block_left block_bottom block_right block_top
          if {$left < $block_right && $left + $width > $block_left && $row_y < $block_top && $row_y + $height > $block_bottom} {
            set clash 1
            break
          }
        }
        if {$clash} continue
        if {[dict exists $taken $row_y]} {
          foreach span [dict get $taken $row_y] {
            if {$left < [lindex $span 1] && $left + $width > [lindex $span 0]} {
              set clash 1
              break
            }
          }
        }
        if {$clash} continue
        set cost [expr {$dy + abs($left + $width / 2 - $pin_x)}]
        if {![llength $best] || $cost < [lindex $best 1]} {
          set best [list $dy $cost $row_y $left $orient]
        }
        break
      }
    }
    if {![llength $best]} continue
    lassign $best dy cost row_y left orient
    dict lappend taken $row_y [list $left [expr {$left + $width}]]
    $buffer setOrient $orient
    $buffer setLocation $left $row_y
    $buffer setPlacementStatus FIRM
    lappend fixed $buffer
  }
  return $fixed
}
