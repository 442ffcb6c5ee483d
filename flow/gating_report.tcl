# Clock gating and cross-branch timing

source flow/settings.tcl
set_thread_count $thread_count
set corner $::env(FLOW_CORNER)
set mode $::env(FLOW_MODE)
set out_dir $::env(FLOW_OUT)
set session ${corner}_$mode
file mkdir $out_dir
set max_insertion 3.0
set max_skew 0.6

# Stop the session on a check that can't run
proc fail {message} {
  puts "gating report: $::session FAIL $message"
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

# Pick the constraints of the mode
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
puts "gating report: $session read $def, $spef and $sdc"

set summary [open $out_dir/$session.tsv w]
set details [open $out_dir/$session.txt w]
puts $details "== $corner corner, $mode mode =="
puts $details "Layout $def, parasitics $spef, constraints $sdc, cell Liberty [file tail $cell_lib]."

# Add a row to the summary and echo it
proc row {check class value total failing count limit status} {
  puts $::summary [join [list $check $::corner $::mode $class $value $total $failing $count $limit $status] \t]
  puts [format "gating report: %-7s %-5s %-12s %-38s %9s %8s %7s %6s %s" $::corner $::mode $check $class $value \
    $total $failing $count $status]
}

# Worst slack, total negative slack and failing count over one path per endpoint
proc slack_figures {delay arguments} {
  set worst ""
  set total 0.0
  set failing 0
  set path_ends [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 {*}$arguments]
  foreach path_end $path_ends {
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0.0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  list $worst $total $failing [llength $path_ends] $path_ends
}

# Find the gates and the registers behind each
set gates [get_cells -filter "ref_name == $clock_gate_cell" *]
if {[llength $gates] == 0} {
  fail "no $clock_gate_cell in the layout"
}
set gated {}
set gate_sinks {}
set gates_in_series {}
foreach gate $gates {
  set gate_name [get_full_name $gate]
  set sinks {}
  foreach pin [get_fanout -from [get_pins -of_objects $gate -filter "lib_pin_name == GCLK"] -flat] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {$master eq $clock_gate_cell} {
      if {[get_full_name $cell] ne $gate_name} {
        dict set gates_in_series [get_full_name $cell] $gate_name
      }
      continue
    }
    if {[get_property $pin is_register_clock]} {
      lappend sinks $pin
      dict set gated [get_full_name $pin] $gate_name
    }
  }
  dict set gate_sinks $gate_name $sinks
}

# Sort the flop and SRAM clock pins by clock and by gating
set clocks {clk s_axi_aclk}
set cell_kind {}
set gate_clock {}
foreach clock $clocks {
  foreach kind {gated ungated} {
    set clock_pins($clock,$kind) {}
    set data_pins($clock,$kind) {}
    set scan_pins($clock,$kind) {}
  }
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set kind [expr {[dict exists $gated [get_full_name $pin]] ? "gated" : "ungated"}]
    lappend clock_pins($clock,$kind) $pin
    if {$kind eq "gated"} {
      dict set gate_clock [dict get $gated [get_full_name $pin]] $clock
    }
    dict set cell_kind [get_full_name [get_cells -of_objects $pin]] $kind
  }
  foreach pin [all_registers -clock $clock -edge_triggered -data_pins] {
    set kind [dict get $cell_kind [get_full_name [get_cells -of_objects $pin]]]
    switch -- [get_property $pin lib_pin_name] {
      SCD {
        lappend scan_pins($clock,$kind) $pin
      }
      SCE {
      }
      default {
        lappend data_pins($clock,$kind) $pin
      }
    }
  }
}
set gates_on {}
foreach clock $clocks {
  dict set gates_on $clock [llength [lsearch -all -exact [dict values $gate_clock] $clock]]
}
set sink_count 0
foreach clock $clocks {
  foreach kind {gated ungated} {
    set count [llength $clock_pins($clock,$kind)]
    incr sink_count $count
    set names {}
    foreach pin $data_pins($clock,$kind) {
      dict incr names [get_property $pin lib_pin_name]
    }
    set names [lrange [lsort -stride 2 -index 1 -integer -decreasing $names] 0 5]
    puts $details [format "%-10s %-8s %6d clock pins, %6d data pins (%s), %6d scan data pins" $clock $kind $count \
      [llength $data_pins($clock,$kind)] [join [lmap {name number} $names { list $name $number }] ", "] \
      [llength $scan_pins($clock,$kind)]]
  }
}
puts $details [format "%d gates, %d of %d clock pins behind a gate, %d gates behind another gate" [llength $gates] \
  [dict size $gated] $sink_count [dict size $gates_in_series]]

# Check the enable of every gate against its clock pin
puts $details "\nClock-gating checks (GATE against CLK of $clock_gate_cell)"
set gate_pins [get_pins -of_objects $gates -filter "lib_pin_name == GATE"]
foreach {check delay} {setup max hold min} {
  lassign [slack_figures $delay [list -to $gate_pins]] worst total failing count path_ends
  if {$count == 0} {
    fail "no $check path reaches a GATE pin"
  }
  set status [expr {$failing == 0 && $count == [llength $gates] ? "met" : "FAIL"}]
  row "gating $check" gates [format %.3f $worst] [format %.3f $total] $failing "$count/[llength $gates]" "slack >= 0" $status
  puts $details [format "%-5s worst %.3f ns, TNS %.3f ns, %d failing, %d of %d gates timed" $check $worst $total \
    $failing $count [llength $gates]]
  set timed {}
  foreach path_end $path_ends {
    dict set timed [get_full_name [get_property $path_end endpoint]] 1
  }
  foreach pin $gate_pins {
    if {![dict exists $timed [get_full_name $pin]]} {
      puts $details "  untimed $check [get_full_name $pin]"
    }
  }
  report_checks -path_delay $delay -to $gate_pins -format full_clock_expanded -digits 3 > $out_dir/${session}_gating_$check.rpt
}

# Time hold between the gated and ungated branches at the fast corner
# Each class must hold paths, except that a class is empty by construction when its clock has no gate, and a
# gated class across the clocks may be empty as long as the crossing as a whole is timed. No chain crosses the clocks.
set hold_classes {}
if {$corner eq "fast" && $mode eq "func"} {
  set check hold
  puts $details "\nHold between branches (one path per endpoint, the worst from the launching class)"
  foreach launch $clocks {
    foreach capture $clocks {
      set rule [expr {$launch eq $capture ? "required" : "across"}]
      if {$rule eq "across"} {
        lappend hold_classes "$launch > $capture" [concat $clock_pins($launch,gated) $clock_pins($launch,ungated)] \
          [concat $data_pins($capture,gated) $data_pins($capture,ungated)] required ""
      }
      foreach {from to gated_clock} [list ungated gated $capture gated ungated $launch] {
        lappend hold_classes "$launch $from > $capture $to" $clock_pins($launch,$from) $data_pins($capture,$to) $rule \
          $gated_clock
      }
    }
  }
} elseif {$corner eq "fast" && $mode eq "shift"} {
  set check "scan hold"
  puts $details "\nHold along the scan chains (paths into SCD, one per endpoint)"
  foreach clock $clocks {
    foreach {from to} {ungated gated gated ungated} {
      lappend hold_classes "$clock $from > $clock $to" $clock_pins($clock,$from) $scan_pins($clock,$to) required $clock
    }
  }
  foreach {launch capture} {clk s_axi_aclk s_axi_aclk clk} {
    lappend hold_classes "$launch > $capture" [concat $clock_pins($launch,gated) $clock_pins($launch,ungated)] \
      [concat $scan_pins($capture,gated) $scan_pins($capture,ungated)] none ""
  }
}
file delete $out_dir/${session}_hold.rpt
foreach {class from to rule gated_clock} $hold_classes {
  if {[llength $from] == 0 || [llength $to] == 0} {
    if {$gated_clock eq "" || [dict get $gates_on $gated_clock] > 0} {
      fail "$check class $class has no registers at one end"
    }
    row $check $class - - - 0 "slack >= 0" "empty, no gate on $gated_clock"
    puts $details [format "%-34s empty by construction, no gate on %s" $class $gated_clock]
    continue
  }
  lassign [slack_figures min [list -from $from -to $to]] worst total failing count path_ends
  if {$count == 0} {
    switch -- $rule {
      required {
        fail "$check class $class has no timed path"
      }
      across {
        row $check $class - - - 0 "slack >= 0" "no path timed"
        puts $details [format "%-34s no path timed" $class]
      }
      none {
        row $check $class - - - 0 "no path" "met"
        puts $details [format "%-34s no path, as no chain mixes the two clocks" $class]
      }
    }
    continue
  }
  if {$rule eq "none"} {
    set status "FAIL, chain crosses the clocks"
  } else {
    set status [expr {$failing == 0 ? "met" : "FAIL"}]
  }
  row $check $class [format %.3f $worst] [format %.3f $total] $failing $count "slack >= 0" $status
  puts $details [format "%-34s worst %.3f ns, TNS %.3f ns, %d failing of %d paths" $class $worst $total $failing $count]
  set worst_end [lindex [lsort -real -index 0 [lmap path_end $path_ends { list [get_property $path_end slack] $path_end }]] 0 1]
  puts $details [format "%-34s worst from %s to %s" "" [get_full_name [get_property $worst_end startpoint]] \
    [get_full_name [get_property $worst_end endpoint]]]
  report_checks -path_delay min -from [get_property $worst_end startpoint] -to [get_property $worst_end endpoint] \
    -format full_clock_expanded -digits 3 >> $out_dir/${session}_hold.rpt
}

# Measure insertion and skew at the flop and SRAM clock pins
# Skew is taken between the late arrivals of the rising edge, as the tree was balanced. The shift mode runs on the
# same tree, so only the func sessions measure it.
if {$mode eq "func"} {
  puts $details "\nClock arrival at flop and SRAM clock pins (late rising edge, both clocks)"
  foreach kind {all gated ungated} {
    set arrivals($kind) {}
  }
  foreach clock $clocks {
    foreach kind {gated ungated} {
      foreach pin $clock_pins($clock,$kind) {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq ""} {
          fail "no clock arrival at [get_full_name $pin]"
        }
        dict set arrival_of [get_full_name $pin] $arrival
        lappend arrivals($kind) $arrival
        lappend arrivals(all) $arrival
      }
    }
  }
  foreach kind {all gated ungated} {
    if {[llength $arrivals($kind)] == 0} {
      fail "no $kind clock pin"
    }
    set latest [tcl::mathfunc::max {*}$arrivals($kind)]
    set earliest [tcl::mathfunc::min {*}$arrivals($kind)]
    set skew [expr {$latest - $earliest}]
    set late [llength [lmap arrival $arrivals($kind) { expr {$arrival > $max_insertion ? 1 : [continue]} }]]
    set status [expr {$late == 0 ? "met" : "FAIL"}]
    row insertion $kind [format %.3f $latest] - $late [llength $arrivals($kind)] "<= $max_insertion" $status
    if {$kind eq "all"} {
      set status [expr {$skew <= $max_skew ? "met" : "FAIL"}]
      row skew $kind [format %.3f $skew] - - [llength $arrivals($kind)] "<= $max_skew" $status
    } else {
      row skew $kind [format %.3f $skew] - - [llength $arrivals($kind)] - -
    }
    puts $details [format "%-8s %6d pins, arrival %.3f to %.3f ns, skew %.3f ns" $kind [llength $arrivals($kind)] \
      $earliest $latest $skew]
  }

  # Compare each gate's clock pin with the mean arrival at its registers
  set leads {}
  foreach gate $gates {
    set gate_name [get_full_name $gate]
    set sinks [dict get $gate_sinks $gate_name]
    if {[llength $sinks] == 0} {
      puts $details "  gate $gate_name drives no register"
      continue
    }
    set gate_arrival [get_property [get_pins -of_objects $gate -filter "lib_pin_name == CLK"] arrival_max_rise]
    set sum 0.0
    foreach pin $sinks {
      set sum [expr {$sum + [dict get $arrival_of [get_full_name $pin]]}]
    }
    lappend leads [list [expr {$sum / [llength $sinks] - $gate_arrival}] $gate_name $gate_arrival [llength $sinks]]
  }
  if {[llength $leads] == 0} {
    fail "no gate drives a register"
  }
  set leads [lsort -real -index 0 $leads]
  set lead_values [lmap lead $leads { lindex $lead 0 }]
  set mean [expr {[tcl::mathop::+ 0.0 {*}$lead_values] / [llength $lead_values]}]
  row "gate lead" "min/mean/max" [format "%.3f/%.3f/%.3f" [lindex $lead_values 0] $mean [lindex $lead_values end]] \
    - - [llength $leads] - -
  puts $details [format "gate lead over %d gates: min %.3f, mean %.3f, max %.3f ns" [llength $leads] \
    [lindex $lead_values 0] $mean [lindex $lead_values end]]

  # The inferred gates alone, whose lead the synthesis gating margin stands for
  set inferred_values [lmap lead $leads { expr {[string match *clockgate* [lindex $lead 1]] ? [lindex $lead 0] : [continue]} }]
  if {[llength $inferred_values] > 0} {
    set inferred_mean [expr {[tcl::mathop::+ 0.0 {*}$inferred_values] / [llength $inferred_values]}]
    row "gate lead" "inferred min/mean/max" [format "%.3f/%.3f/%.3f" [lindex $inferred_values 0] $inferred_mean \
      [lindex $inferred_values end]] - - [llength $inferred_values] - -
  }
  foreach lead [concat [lrange $leads 0 2] [lrange $leads end-2 end]] {
    lassign $lead value name arrival count
    puts $details [format "  lead %.3f ns at %s (clock pin %.3f ns, %d registers)" $value $name $arrival $count]
  }
}

close $summary
close $details
puts "gating report: $session done"
