# Placement with a far input buffer and a stray block of the command decode

source flow/settings.tcl
set good_def $::env(CHECK_DEF)
set bad_def $::env(BAD_DEF)
read_lef $tech_lef
read_lef $cell_lef
foreach lef $memory_lefs {
  read_lef $lef
}
read_def $good_def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Stand every input buffer at its pin, so that the one moved below is the only far one
set standing 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in {clk s_axi_aclk} || [$bterm getNet] eq "NULL"} continue
  set loads {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] != 1} continue
  set pin [$bterm getBBox]
  set master [[lindex $loads 0] getMaster]
  [lindex $loads 0] setLocation [expr {([$pin xMin] + [$pin xMax] - [$master getWidth]) / 2}] \
    [expr {([$pin yMin] + [$pin yMax] - [$master getHeight]) / 2}]
  incr standing
}
puts "floorplan_bad_placement: stood $standing input buffers at their pins"

# Move the buffer of cmd_in_data[0] 200 um east of its pin
set port [$block findBTerm "cmd_in_data\[0\]"]
set buffer ""
foreach iterm [[$port getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    set buffer [$iterm getInst]
  }
}
if {$buffer eq ""} {
  puts "floorplan_bad_placement: FAIL cmd_in_data\[0\] drives no cell"
  exit 1
}
set pin [$port getBBox]
set master [$buffer getMaster]
set x [expr {([$pin xMin] + [$pin xMax]) / 2 + round(200.0 * $dbu) - [$master getWidth] / 2}]
set y [expr {([$pin yMin] + [$pin yMax]) / 2 - [$master getHeight] / 2}]
$buffer setLocation $x $y
puts "floorplan_bad_placement: moved [$buffer getName] of cmd_in_data\[0\] 200 um east of its pin"

# Take the southern fifth of the command decode's cells
set cells {}
foreach inst [$block getInsts] {
  if {[string first "u_cmd." [$inst getName]] == 0} {
    lappend cells [list [[$inst getBBox] yMin] $inst]
  }
}
set cells [lsort -integer -index 0 $cells]
set count [expr {[llength $cells] / 5}]
set pitch [expr {round(10.0 * $dbu)}]
set row_height [expr {round(3.78 * $dbu)}]
set block_width [expr {21 * $pitch}]
set block_height [expr {($count / 20 + 2) * $row_height}]

# Find room for them clear of every box of the command region
set command_boxes {}
foreach region [$block getRegions] {
  if {[$region getName] eq "command"} {
    set command_boxes [$region getBoundaries]
  }
}
set die [$block getDieArea]
set spot ""
for {set step 1} {$step < 10 && $spot eq ""} {incr step} {
  for {set column 9} {$column > 0 && $spot eq ""} {incr column -1} {
    set left [expr {round([$die xMin] + 0.1 * $column * ([$die dx] - $block_width))}]
    set bottom [expr {round([$die yMin] + 0.1 * $step * ([$die dy] - $block_height))}]
    set clear 1
    foreach box $command_boxes {
      if {$left < [$box xMax] && $left + $block_width > [$box xMin] && \
          $bottom < [$box yMax] && $bottom + $block_height > [$box yMin]} {
        set clear 0
      }
    }
    if {$clear} {
      set spot [list $left $bottom]
    }
  }
}
if {$spot eq ""} {
  puts "floorplan_bad_placement: FAIL no room clear of the command region"
  exit 1
}

# Stack them there in rows of twenty
set index 0
foreach entry [lrange $cells 0 [expr {$count - 1}]] {
  set inst [lindex $entry 1]
  $inst setLocation [expr {[lindex $spot 0] + ($index % 20) * $pitch}] [expr {[lindex $spot 1] + ($index / 20) * $row_height}]
  incr index
}
puts [format "floorplan_bad_placement: moved %d of %d u_cmd cells to (%.0f, %.0f) um" $count [llength $cells] \
  [expr {[lindex $spot 0] / double($dbu)}] [expr {[lindex $spot 1] / double($dbu)}]]

# Save
write_def $bad_def
puts "floorplan_bad_placement: wrote $bad_def"
