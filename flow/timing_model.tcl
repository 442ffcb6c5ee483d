# Liberty model of the routed macro

source flow/settings.tcl
set corner $::env(FLOW_CORNER)
set model_file $::env(FLOW_MODEL)
file mkdir [file dirname $model_file]
set_thread_count $thread_count

# Pick the corner's Liberty
switch $corner {
  slow {
    set corner_name slow_1p08V_125C
    set cell_lib $slow_lib
    set memory_libs $memory_slow_libs
  }
  fast {
    set corner_name fast_1p32V_m40C
    set cell_lib [string map {slow_1p08V_125C fast_1p32V_m40C} $slow_lib]
    set memory_libs [lmap lib $memory_slow_libs { string map {slow_1p08V_125C fast_1p32V_m55C} $lib }]
  }
  default {
    puts "timing model: FAIL unknown corner $corner"
    exit 1
  }
}

# Read the routed design at this corner alone
# With several corners loaded the fast model took the slow corner's delays, so each corner has a session of its own.
read_lef $tech_lef
read_lef $cell_lef
foreach lef $memory_lefs {
  read_lef $lef
}
read_liberty $cell_lib
foreach lib $memory_libs {
  read_liberty $lib
}
read_def $::env(FLOW_DEF)

# Derive the model constraints from the main mode
# The driving cell comes off the clock ports, because the model would otherwise count it into every arc.
# set_drive 0 after set_driving_cell leaves the cell in place, so the line itself is changed.
# The scan controls are left free, so that scan_en and test_mode get their arcs in the model.
set file [open constraints/func.sdc]
set text [read $file]
close $file
set edits {
  {set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]}
  {set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]}
  {set_case_analysis 0 [get_ports scan_en]}
  {}
  {set_case_analysis 0 [get_ports test_mode]}
  {}
}
foreach {old new} $edits {
  set count [expr {([string length $text] - [string length [string map [list $old ""] $text]]) / [string length $old]}]
  if {$count != 1} {
    puts "timing model: FAIL constraints/func.sdc has $count lines '$old', expected one"
    exit 1
  }
  set text [string map [list $old $new] $text]
}
set sdc_text $text
set sdc_file [file rootname $model_file].sdc
set file [open $sdc_file w]
puts $file "# Model constraints derived by flow/timing_model.tcl from constraints/func.sdc"
puts -nonewline $file $text
close $file
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Keep the reset ports off the test-mode bypass
# In the main mode each reset port reaches only the first flop of its synchronizer. With test_mode free, each
# bypass mux would add a path from its reset port through the whole reset tree. The mux passes A1 only while S
# (test_mode) is high, so its A1 to X arc is disabled. The writer leaves out exceptions with -through.
# Follow test_mode through the buffers that the repair put on it.
set bypass_count 0
set nets [list [get_nets test_mode]]
while {[llength $nets] > 0} {
  set nets [lassign $nets net]
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $load]
    set master [get_property $cell ref_name]
    if {[string match sg13g2_antenna* $master]} continue
    if {[string match sg13g2_buf_* $master]} {
      lappend nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      continue
    }
    if {![string match sg13g2_mux2_* $master] || [get_full_name $load] ne "[get_full_name $cell]/S"} {
      puts "timing model: FAIL test_mode drives [get_full_name $load] ($master), expected only buffers and mux selects"
      exit 1
    }
    set_disable_timing -from A1 -to X $cell
    puts "timing model: bypass arc A1 to X of [get_full_name $cell] ($master) disabled"
    incr bypass_count
  }
}
if {$bypass_count != 2} {
  puts "timing model: FAIL test_mode drives $bypass_count muxes, expected the 2 reset bypass muxes"
  exit 1
}

# Read the extracted wires
read_spef $::env(FLOW_SPEF)
puts "timing model: $corner_name, parasitics from $::env(FLOW_SPEF)"

# Write the model
set raw_file [file rootname $model_file].raw.lib
write_timing_model -library_name spurrite_cfa_$corner_name -cell_name spurrite_cfa $raw_file

# Set the area to the die
# The writer gives the core's cell area, and the chip places the whole die.
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_area [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]
set file [open $raw_file]
set text [read $file]
close $file
if {![regsub {(\n  cell \("spurrite_cfa"\) \{\n    area : )[0-9.]+;} $text "\\1[format %.3f $die_area];" text]} {
  puts "timing model: FAIL no area line in the written model"
  exit 1
}

# Derate the clock-to-output arcs
# The writer leaves the derate off the output arcs and writes nominal delays in both the early group (the one with
# an sdf_cond) and the late one, while its input checks carry it. Every delay of such a path is derated alike, so
# the early and late tables are the nominal ones times the early and late derates.
foreach {side kind} {early cell late cell early net late net} {
  if {![regexp "set_timing_derate -$side (\[0-9.\]+) -${kind}_delay" $sdc_text -> factor]} {
    puts "timing model: FAIL no $side $kind derate in $sdc_file"
    exit 1
  }
  dict set derates $side $kind $factor
}
foreach side {early late} {
  if {[dict get $derates $side cell] != [dict get $derates $side net]} {
    puts "timing model: FAIL $side cell and net derates differ, so one factor can't scale the output arcs"
    exit 1
  }
}
set direction ""
set factor 1.0
set table ""
set scaled 0
set lines {}
foreach line [split $text "\n"] {
  if {[regexp {^    pin\(} $line]} {
    set direction ""
  } elseif {[regexp {^      direction : (\w+);} $line -> direction]} {
  } elseif {$direction eq "output" && [regexp {^      timing\(\) \{} $line]} {
    set factor [dict get $derates late cell]
  } elseif {$direction eq "output" && [regexp {^        sdf_cond : } $line]} {
    set factor [dict get $derates early cell]
  } elseif {$direction eq "output" && [regexp {^        (cell_rise|cell_fall)\(} $line]} {
    set table delay
  } elseif {[regexp {^        \}} $line]} {
    set table ""
  } elseif {$table eq "delay" && [regexp {^(\s*(?:values\()?)"([^"]*)"(.*)$} $line -> head numbers tail]} {
    set numbers [lmap value [split $numbers ,] { format %.5f [expr {$value * $factor}] }]
    set line "$head\"[join $numbers ,]\"$tail"
    incr scaled
  }
  lappend lines $line
}
set text [join $lines "\n"]
set late [dict get $derates late cell]
set early [dict get $derates early cell]
puts "timing model: $scaled rows of output delay scaled by $late (late) and $early (early)"

# State the corner and the reset ports in the model
set note "spurrite_cfa at $corner_name, from the routed layout with [file tail $::env(FLOW_SPEF)]"
if {![regsub {\n  comment : "";} $text "\n  comment : \"$note\";" text]} {
  puts "timing model: FAIL no comment line in the written model"
  exit 1
}
set reset_note {      /* Asynchronous input into a two-flop synchronizer: setup only, which bounds the wire. */}
foreach port {rst_n s_axi_aresetn} {
  set head "    pin(\"$port\") \{\n"
  if {[string first $head $text] < 0} {
    puts "timing model: FAIL no pin $port in the written model"
    exit 1
  }
  set text [string map [list $head "$head$reset_note\n"] $text]
}

# Mark the inputs that reach nothing inside
set unconnected {}
foreach term [$block getBTerms] {
  set net [$term getNet]
  if {[$term getIoType] eq "INPUT" && ($net eq "NULL" || [llength [$net getITerms]] == 0)} {
    lappend unconnected [$term getName]
  }
}
foreach port $unconnected {
  set head "    pin(\"$port\") \{\n"
  set text [string map [list $head "$head      /* Not connected inside the macro, so it has no arcs. */\n"] $text]
}

# Name the project's script as the generator in place of the writer's own line
set first [string first "\n" $text]
if {![string match "/\* generated-by: *" [string range $text 0 $first-1]]} {
  puts "timing model: FAIL the written model does not start with its writer's line"
  exit 1
}
set file [open $model_file w]
puts $file "/* Written by flow/timing_model.tcl with the router's timing model writer (make models): area set to the die, output derates and notes added */"
puts -nonewline $file [string range $text $first+1 end]
close $file
file delete $raw_file
puts "timing model: wrote $model_file, area [format %.1f $die_area] um2"

# Count the arcs of every port
set file [open $model_file]
set pin ""
set related ""
set arcs {}
set supplies {}
while {[gets $file line] >= 0} {
  if {[regexp {^    pin\("([^"]+)"\)} $line -> pin]} {
    dict set arcs $pin {}
  } elseif {[regexp {^    pg_pin\("([^"]+)"\)} $line -> supply]} {
    lappend supplies $supply
    set pin ""
  } elseif {$pin ne "" && [regexp {related_pin : "([^"]+)";} $line -> related]} {
  } elseif {$pin ne "" && [regexp {timing_type : (\w+);} $line -> type]} {
    if {![string match *clock_tree_path $type] && $type ne "minimum_period"} {
      append type " $related"
    }
    dict lappend arcs $pin $type
    set related ""
  }
}
close $file
set missing {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $supplies} continue
  if {![dict exists $arcs $name]} {
    lappend missing "$name (no pin)"
  } elseif {![llength [dict get $arcs $name]] && $name ni $unconnected} {
    lappend missing "$name (no arc)"
  }
}
set report [open [file rootname $model_file].arcs w]
dict for {name types} $arcs {
  set counts {}
  foreach type [lsort -unique $types] {
    lappend counts "$type [llength [lsearch -all -exact $types $type]]"
  }
  if {$name in $unconnected} {
    set counts {not connected}
  }
  puts $report [format "%-20s %s" $name [join $counts ", "]]
}
close $report
set arc_count [llength [concat {*}[dict values $arcs]]]
puts "timing model: [dict size $arcs] pins, $arc_count arcs, listed in [file rootname $model_file].arcs"
puts "timing model: [llength $unconnected] inputs not connected inside, without arcs: [join $unconnected {, }]"
if {[llength $missing]} {
  puts "timing model: FAIL ports without arcs: [join $missing {, }]"
  exit 1
}
puts "timing model: $corner_name pass, every connected port has arcs"
