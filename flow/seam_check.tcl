# Abutment seam between two instances

source flow/settings.tcl
set lef_file $::env(FLOW_SEAM_LEF)
set seam_dir $::env(FLOW_SEAM_DIR)
set models [list slow $::env(FLOW_SLOW_MODEL) fast $::env(FLOW_FAST_MODEL)]
set period 6.25
if {[info exists ::env(FLOW_SEAM_PERIOD)]} {
  set period $::env(FLOW_SEAM_PERIOD)
}
file mkdir $seam_dir
set failures {}

# Read the abstract
read_lef $tech_lef
read_lef $lef_file
set master [[ord::get_db] findMaster spurrite_cfa]
if {$master eq "NULL"} {
  puts "seam check: FAIL no macro spurrite_cfa in $lef_file"
  exit 1
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [$master getWidth]
puts "seam check: pins of $lef_file, macro [expr {double($width) / $dbu}] um wide"

# Collect the shapes of each command pin
proc pin_shapes {master name} {
  set term [$master findMTerm $name]
  if {$term eq "NULL"} {
    return {}
  }
  set shapes {}
  foreach pin [$term getMPins] {
    foreach box [$pin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort $shapes]
}

# Match each west input to its east output
# A pin meets its neighbour only if it touches its own edge and has the same layer and the same span along the
# edge as its partner, so both are compared shape for shape.
set pairs {cmd_in_valid cmd_out_valid}
for {set bit 0} {$bit < 64} {incr bit} {
  lappend pairs "cmd_in_data\[$bit\]" "cmd_out_data\[$bit\]"
}
set matched 0
foreach {west east} $pairs {
  set west_shapes [pin_shapes $master $west]
  set east_shapes [pin_shapes $master $east]
  if {![llength $west_shapes] || ![llength $east_shapes]} {
    lappend failures "pin $west or $east missing"
    continue
  }
  set west_edge [lmap shape $west_shapes { expr {[lindex $shape 1] == 0} }]
  set east_edge [lmap shape $east_shapes { expr {[lindex $shape 3] == $width} }]
  set west_span [lmap shape $west_shapes { list [lindex $shape 0] [lindex $shape 2] [lindex $shape 4] }]
  set east_span [lmap shape $east_shapes { list [lindex $shape 0] [lindex $shape 2] [lindex $shape 4] }]
  if {0 in $west_edge} {
    lappend failures "pin $west does not reach the west edge: $west_shapes"
  } elseif {0 in $east_edge} {
    lappend failures "pin $east does not reach the east edge: $east_shapes"
  } elseif {$west_span ne $east_span} {
    set describe [lmap span [list $west_span $east_span] {
      join [lmap shape $span {
        format "%s y %.3f to %.3f" [lindex $shape 0] [expr {double([lindex $shape 1]) / $dbu}] \
          [expr {double([lindex $shape 2]) / $dbu}]
      }] ", "
    }]
    lappend failures "pin $west ([lindex $describe 0]) and $east ([lindex $describe 1]) differ"
  } else {
    incr matched
  }
}
puts "seam check: [llength $pairs] pins, [expr {[llength $pairs] / 2}] pairs, $matched meet across the seam"

# Write the row of two
# The west instance drives the east one over the shared edge, and one clock port feeds both clk pins.
set netlist $seam_dir/spurrite_cfa_seam.v
set file [open $netlist w]
puts $file "// Two abutted instances for the seam check, written by flow/seam_check.tcl"
puts $file "module spurrite_cfa_seam (clk);"
puts $file "  input clk;"
puts $file "  wire cmd_valid;"
puts $file "  wire \[63:0\] cmd_data;"
puts $file "  spurrite_cfa west (.clk(clk), .cmd_out_valid(cmd_valid), .cmd_out_data(cmd_data));"
puts $file "  spurrite_cfa east (.clk(clk), .cmd_in_valid(cmd_valid), .cmd_in_data(cmd_data));"
puts $file "endmodule"
close $file

# Read both corner models
define_corners {*}[dict keys $models]
dict for {corner model} $models {
  read_liberty -corner $corner $model
}
read_verilog $netlist
link_design spurrite_cfa_seam

# Clock the row
# The chip's tree is taken as ideal up to each clk pin, with the two pins up to 0.2 ns apart. That skew is
# charged on top of the uncertainty of the macro's own constraints. Each instance's tree comes from its model.
set skew 0.2
set setup_uncertainty [expr {0.19 + $skew}]
set hold_uncertainty [expr {0.05 + $skew}]
create_clock -name clk -period $period [get_ports clk]
set_propagated_clock [all_clocks]
set_input_transition 0.1 [get_ports clk]
set_clock_uncertainty -setup $setup_uncertainty [all_clocks]
set_clock_uncertainty -hold $hold_uncertainty [all_clocks]
puts "seam check: clk $period ns, ideal to both clk pins, skew $skew ns"
puts "seam check: uncertainty $setup_uncertainty ns setup and $hold_uncertainty ns hold"

# Time the seam at each corner
set seam_pins [get_pins {east/cmd_in_valid east/cmd_in_data*}]
set pin_count [llength $seam_pins]
dict for {corner model} $models {
  foreach {check delay} {setup max hold min} {
    set ends [find_timing_paths -corner $corner -path_delay $delay -to $seam_pins -group_path_count $pin_count \
      -endpoint_path_count 1]
    set timed [llength $ends]
    set worst [expr {$timed ? [get_property [lindex $ends 0] slack] : "none"}]
    foreach end $ends {
      set worst [expr {min($worst, [get_property $end slack])}]
    }
    set status ok
    if {$timed != $pin_count} {
      set status "FAIL, [expr {$pin_count - $timed}] pins untimed"
      lappend failures "$corner $check: $timed of $pin_count pins timed"
    } elseif {$worst < 0} {
      set status FAIL
      lappend failures [format "%s %s: slack %.3f ns" $corner $check $worst]
    }
    set shown [expr {$timed ? [format %.3f $worst] : "none"}]
    puts [format "seam check: %-4s %-5s worst slack %7s ns over %d pins %s" $corner $check $shown $timed $status]
  }
  report_checks -corner $corner -path_delay min_max -to $seam_pins -format full_clock -digits 3 \
    > $seam_dir/seam_$corner.rpt
}

# Give the verdict
foreach failure [lrange $failures 0 19] {
  puts "seam check: $failure"
}
if {[llength $failures]} {
  puts "seam check: FAIL [llength $failures] faults"
  exit 1
}
puts "seam check: PASS pins meet and the seam holds setup and hold at both corners"
