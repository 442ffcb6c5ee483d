# Reset clear paths into the other domain and the SRAM inputs

source flow/settings.tcl
set_thread_count $thread_count
set corner $::env(FLOW_CORNER)
set mode $::env(FLOW_MODE)
set out_dir $::env(FLOW_OUT)
set session ${corner}_$mode
file mkdir $out_dir

# Stop the session on a check that can't run
proc fail {message} {
  puts "clear paths: $::session FAIL $message"
  exit 1
}

# Pick the Liberty and parasitics of the corner
set lib_dir [file dirname $slow_lib]
switch -- $corner {
  slow {
    set corner_name slow_1p08V_125C
    set memory_corner_name slow_1p08V_125C
    set spef_suffix _max
  }
  typical {
    set corner_name typ_1p20V_25C
    set memory_corner_name typ_1p20V_25C
    set spef_suffix ""
  }
  fast {
    set corner_name fast_1p32V_m40C
    set memory_corner_name fast_1p32V_m55C
    set spef_suffix _min
  }
  default {
    fail "unknown corner $corner"
  }
}
set cell_lib $lib_dir/sg13g2_stdcell_$corner_name.lib
set memory_libs [lmap lib $memory_slow_libs { string map [list slow_1p08V_125C $memory_corner_name] $lib }]
set def $::env(FLOW_FINAL_DIR)/spurrite_cfa.def
set spef $::env(FLOW_FINAL_DIR)/spurrite_cfa$spef_suffix.spef
if {$mode ni {func shift}} {
  fail "unknown mode $mode"
}
set sdc constraints/$mode.sdc
if {[info exists ::env(FLOW_SDC)]} {
  set sdc $::env(FLOW_SDC)
}
foreach file [list $def $spef $sdc $cell_lib {*}$memory_libs] {
  if {![file readable $file]} {
    fail "missing $file"
  }
}

# Read the final layout
read_lef $tech_lef
read_lef $cell_lef
foreach lef $memory_lefs {
  read_lef $lef
}
read_liberty $cell_lib
foreach lib $memory_libs {
  read_liberty $lib
}
read_def $def
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
puts "clear paths: $session read $def, $spef and $sdc"

# Time through the clear pins to the flop outputs, which the timer leaves off by default
sta::set_preset_clr_arcs_enabled 1
if {![sta::preset_clr_arcs_enabled]} {
  fail "the timer did not take the clear-to-output arcs"
}

# Clear pins of the flops that a reset drives
set clear_pins {}
foreach pin [get_pins -hierarchical */RESET_B] {
  set net [get_nets -of_objects $pin]
  if {[llength $net] == 0} continue
  set drivers [get_pins -of_objects $net -filter "direction == output"]
  set tied 0
  foreach driver $drivers {
    if {[string match "*sg13g2_tiehi*" [get_property [get_cells -of_objects $driver] ref_name]]} {
      set tied 1
    }
  }
  if {!$tied} {
    lappend clear_pins $pin
  }
}
if {[llength $clear_pins] == 0} {
  fail "no clear pin driven by a reset"
}

# SRAM inputs, and the data inputs of every flop, judged by the clock of each path's end
set memory_pins {}
foreach cell [get_cells -hierarchical] {
  if {[string match "RM_IHPSG13_*" [get_property $cell ref_name]]} {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {![string match "*_CLK" [get_full_name $pin]]} {
        lappend memory_pins $pin
      }
    }
  }
}
if {[llength $memory_pins] == 0} {
  fail "no SRAM input"
}
set flop_pins [get_pins -hierarchical */D]
set flop_pins [concat $flop_pins [get_pins -hierarchical */SCD] [get_pins -hierarchical */SCE]]
set endpoints [concat $memory_pins $flop_pins]
set memory_names [dict create]
foreach pin $memory_pins {
  dict set memory_names [get_full_name $pin] 1
}
puts "clear paths: $session [llength $clear_pins] clear pins, [llength $memory_pins] SRAM inputs, [llength $flop_pins] flop data inputs"

# Flop whose clear pin a path passes
proc clear_flop_of {path_end} {
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin lib_pin_name] eq "RESET_B"} {
      return [get_full_name [get_cells -of_objects $pin]]
    }
  }
  return "?"
}

# Worst path to each end through a clear pin; keep the SRAM inputs and the ends in the other clock
set summary [open $out_dir/$session.tsv w]
set details [open $out_dir/$session.txt w]
puts $details "== $corner corner, $mode mode: paths through a clear pin to an SRAM input or a flop of the other clock =="
set failures 0
foreach delay {max min} {
  set check [expr {$delay eq "max" ? "setup" : "hold"}]
  set path_ends [find_timing_paths -path_delay $delay -through $clear_pins -to $endpoints \
    -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach kind {sram crossing} {
    set worst($kind) ""
    set count($kind) 0
    set failing($kind) 0
    set unmet($kind) {}
  }
  foreach path_end $path_ends {
    set end_pin [get_full_name [$path_end pin]]
    set start_clock [get_property $path_end startpoint_clock]
    set end_clock [get_property $path_end endpoint_clock]
    set start_name [expr {$start_clock eq "" || $start_clock eq "NULL" ? "" : [get_name $start_clock]}]
    set end_name [expr {$end_clock eq "" || $end_clock eq "NULL" ? "" : [get_name $end_clock]}]
    if {[dict exists $memory_names $end_pin]} {
      set kind sram
    } elseif {$start_name ne "" && $end_name ne "" && $start_name ne $end_name} {
      set kind crossing
    } else {
      continue
    }
    set slack [get_property $path_end slack]
    incr count($kind)
    if {$slack < 0} {
      incr failing($kind)
      lappend unmet($kind) [list $slack $end_pin [clear_flop_of $path_end]]
    }
    if {$worst($kind) eq "" || $slack < [lindex $worst($kind) 0]} {
      set worst($kind) [list $slack $end_pin $start_name $end_name]
    }
  }
  foreach kind {sram crossing} {
    if {$worst($kind) eq ""} {
      set status [expr {$kind eq "sram" ? "FAIL, no path timed" : "met, no path"}]
      if {$kind eq "sram"} {
        incr failures
      }
      puts $summary [join [list $check $corner $mode $kind - 0 0 $status] \t]
      puts [format "clear paths: %-7s %-5s %-5s %-8s no path" $corner $mode $check $kind]
      continue
    }
    lassign $worst($kind) slack end_pin start_name end_name
    set status [expr {$failing($kind) == 0 ? "met" : "FAIL"}]
    if {$failing($kind)} {
      incr failures
    }
    puts $summary [join [list $check $corner $mode $kind [format %.3f $slack] $failing($kind) $count($kind) $status] \t]
    puts [format "clear paths: %-7s %-5s %-5s %-8s worst %7.3f ns at %s (%s to %s), %d of %d ends failing" \
      $corner $mode $check $kind $slack $end_pin $start_name $end_name $failing($kind) $count($kind)]
    puts $details "\n$check, $kind: worst slack [format %.3f $slack] ns, $failing($kind) of $count($kind) ends failing"
    foreach entry [lsort -real -index 0 $unmet($kind)] {
      puts $details [format "  %8.3f  %s  through the clear of %s" {*}$entry]
    }
  }
  set ::sta_report_default_digits 3
  report_checks -path_delay $delay -through $clear_pins -to $endpoints -group_path_count 3 -format full_clock_expanded \
    -fields {fanout cap slew} > $out_dir/${session}_$check.rpt
}
close $summary
close $details
puts "clear paths: $session done, $failures rows unmet"
