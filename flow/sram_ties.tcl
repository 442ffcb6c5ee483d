# Constant SRAM inputs on tie cells beside their pins
# The wrappers tie the bit masks and the BIST inputs, and synthesis drives 1,432 such SRAM pins through
# buffers and inverters from tie cells that it shares with unrelated registers. Those buffers were placed with
# the logic, up to 400 um from the pins: the bit-mask nets of the upper tables crossed the table band and
# broke the SRAMs' slew limit (1.773 ns on harmonic 0's A_BM[32] at sign-off on commit f0ecce6's layout).
# Each such pin gets a tie cell of its own, 10 um outside the SRAM's pin edge, and the buffers and ties
# that then drive nothing are removed.

proc sram_tie_source {net} {
  # The constant that a chain of buffers and inverters carries from a tie cell, or "" if it is no such chain
  set inverted 0
  for {set depth 0} {$depth < 20} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_tiehi"} {
      return [expr {$inverted ? 0 : 1}]
    }
    if {$master eq "sg13g2_tielo"} {
      return [expr {$inverted ? 1 : 0}]
    }
    if {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![string match sg13g2_buf_* $master]} {
      return ""
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc tie_sram_constants {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set gap [expr {round(10 * $dbu)}]
  set masters [dict create 1 [[ord::get_db] findMaster sg13g2_tiehi] 0 [[ord::get_db] findMaster sg13g2_tielo]]
  set outputs [dict create 1 L_HI 0 L_LO]
  set tied 0
  set touched {}
  foreach memory [$block getInsts] {
    if {![[$memory getMaster] isBlock]} continue
    set memory_box [$memory getBBox]
    foreach iterm [$memory getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      set driver NULL
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      if {$driver eq "NULL" || [string match sg13g2_tie* [[$driver getMaster] getName]]} continue
      set value [sram_tie_source $net]
      if {$value eq ""} continue
      $iterm disconnect
      dict set touched [$net getName] 1
      set master [dict get $masters $value]
      set tie [odb::dbInst_create $block $master "sram_tie_$tied"]
      set tie_net [odb::dbNet_create $block "sram_tie_${tied}_net"]
      [$tie findITerm [dict get $outputs $value]] connect $tie_net
      $iterm connect $tie_net
      set pin_box [$iterm getBBox]
      if {[$pin_box yMin] - [$memory_box yMin] < [$memory_box yMax] - [$pin_box yMax]} {
        set tie_y [expr {[$memory_box yMin] - $gap - [$master getHeight]}]
      } else {
        set tie_y [expr {[$memory_box yMax] + $gap}]
      }
      $tie setLocation [$pin_box xMin] $tie_y
      $tie setPlacementStatus PLACED
      incr tied
    }
  }
  # Remove the buffers, inverters and ties left without loads, back along each chain
  set removed 0
  set pending [dict keys $touched]
  while {[llength $pending]} {
    set net [$block findNet [lindex $pending end]]
    set pending [lrange $pending 0 end-1]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
    set loads 0
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq "NULL"} continue
    set master [[$driver getMaster] getName]
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master] && ![string match sg13g2_tie* $master]} continue
    set input [$driver findITerm A]
    set upstream [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    if {$upstream ne "NULL" && $upstream eq $net} {
      set upstream NULL
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    if {$upstream ne "NULL" && [$upstream getName] ni $pending} {
      lappend pending [$upstream getName]
    }
  }
  return "$tied SRAM pins tied beside the pin, $removed buffers, inverters and ties removed"
}

# A buffer at each SRAM write-data input whose driver stands far away
# The write data of the lower tables comes from the register file's staging registers in the north band, and the
# addresses of the upper tables from selection, across a row of tables that no buffer can stand in. Repair put
# the last buffer on the driver's side, and on commit 8a9e39b's layout 19 to 21 write-data pins of the lower
# tables broke the SRAM slew limit (1.21 ns against 0.595 ns at the slow corner). A write-data input whose driver
# stands over 150 um away gets a buffer beside the pin, kept from repair, and the long wire ends at that buffer's
# input. Buffered too, the address and enable pins of the table fetch, whose paths have no time to spare, ended
# 1.8 ns short before the first repair pass and did not converge.
proc buffer_far_sram_inputs {buffer_cell reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $buffer_cell]
  set gap [expr {round(4 * $dbu)}]
  set added 0
  foreach memory [$block getInsts] {
    if {![[$memory getMaster] isBlock]} continue
    set memory_box [$memory getBBox]
    foreach iterm [$memory getITerms] {
      if {![$iterm isInputSignal] || ![string match A_DIN* [[$iterm getMTerm] getName]]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set driver_inst [$driver getInst]
      if {[string match sg13g2_tie* [[$driver_inst getMaster] getName]]} continue
      set pin_box [$iterm getBBox]
      set driver_box [$driver_inst getBBox]
      set distance [expr {(abs([$pin_box xMin] - [$driver_box xMin]) + abs([$pin_box yMin] - [$driver_box yMin])) / double($dbu)}]
      if {$distance <= $reach} continue
      set buffer [odb::dbInst_create $block $master "sram_pin_buf_$added"]
      set pin_net [odb::dbNet_create $block "sram_pin_buf_${added}_net"]
      $iterm disconnect
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $pin_net
      $iterm connect $pin_net
      if {[$pin_box yMin] - [$memory_box yMin] < [$memory_box yMax] - [$pin_box yMax]} {
        set y [expr {[$memory_box yMin] - $gap - [$master getHeight]}]
      } else {
        set y [expr {[$memory_box yMax] + $gap}]
      }
      $buffer setLocation [$pin_box xMin] $y
      $buffer setPlacementStatus PLACED
      lappend ::sram_pin_buffers $buffer
      incr added
    }
  }
  return "$added SRAM write-data inputs with a driver over $reach um away buffered beside the pin"
}
