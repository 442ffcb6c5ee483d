# SDC view of one mode

source flow/settings.tcl
set mode $::env(FLOW_MODE)
set out_dir $::env(FLOW_OUT)
file mkdir $out_dir
set_thread_count $thread_count

# Read the final netlist at the slow and the fast corner
read_lef $tech_lef
read_lef $cell_lef
foreach lef $memory_lefs {
  read_lef $lef
}
define_corners slow fast
read_liberty -corner slow $slow_lib
read_liberty -corner fast [string map {slow_1p08V_125C fast_1p32V_m40C} $slow_lib]
foreach lib $memory_slow_libs {
  read_liberty -corner slow $lib
  read_liberty -corner fast [string map {slow_1p08V_125C fast_1p32V_m55C} $lib]
}
read_verilog $::env(FLOW_NETLIST)
link_design spurrite_cfa
read_spef -corner slow $::env(FLOW_SPEF_MAX)
read_spef -corner fast $::env(FLOW_SPEF_MIN)
puts "sdc view: $mode mode, $::env(FLOW_NETLIST) with max RC at slow and min RC at fast"

# Read the view alone, or the project's constraints behind the built tree
# The port budgets then count from the one register nearest the mean clock arrival at both corners, so that
# one view serves both corners.
if {[info exists ::env(FLOW_VIEW)]} {
  set label view
  read_sdc $::env(FLOW_VIEW)
  puts "sdc view: read $::env(FLOW_VIEW) alone"
} else {
  set label source
  set ::clock_tree_built 1
  read_sdc constraints/$mode.sdc
  set_propagated_clock [all_clocks]
  foreach clock {clk s_axi_aclk} {
    foreach corner {slow fast} {
      puts [format "sdc view: mean arrival of %s at %s %.4f ns" $clock $corner [mean_clock_arrival $clock $corner]]
    }
  }
}

# Write the constraints as the session holds them
set held $out_dir/${mode}_$label.held.sdc
write_sdc -no_timestamp -digits 6 $held

# Write the view with a line that names its source
# The values are in the session's units, which the stdcell Liberty sets, so the view states them for a reader
# whose units differ.
if {$label eq "source"} {
  set view $out_dir/spurrite_cfa_$mode.sdc
  set file [open $held]
  set body [read $file]
  close $file
  set file [open $view w]
  puts $file "# SDC view of spurrite_cfa in $mode mode, written by flow/sdc_view.tcl from constraints/$mode.sdc"
  puts $file "set_units -time ns -capacitance pF"
  puts -nonewline $file $body
  close $file
  puts "sdc view: wrote $view"
}

# Report the worst path from every input and to every output at each corner, setup and hold
set report $out_dir/${mode}_$label.ports.rpt
file delete $report
set inputs [lsort [lmap port [all_inputs] {get_full_name $port}]]
set outputs [lsort [lmap port [all_outputs] {get_full_name $port}]]
foreach corner {slow fast} {
  foreach port $inputs {
    report_checks -from [get_ports $port] -path_delay min_max -scenes $corner -format end -digits 4 >> $report
  }
  foreach port $outputs {
    report_checks -to [get_ports $port] -path_delay min_max -scenes $corner -format end -digits 4 >> $report
  }
}
puts "sdc view: [expr {2 * ([llength $inputs] + [llength $outputs])}] port reports in $report"

# Report whole paths on a few ports of each interface
set paths $out_dir/${mode}_$label.paths.rpt
file delete $paths
foreach port {cmd_in_data[0] cur_ready s_axi_awaddr[0] scan_in[7] rst_n} {
  report_checks -from [get_ports $port] -path_delay min_max -format full_clock_expanded -digits 4 >> $paths
}
foreach port {cmd_out_data[0] cur_data[0] s_axi_rdata[0] scan_out[0]} {
  report_checks -to [get_ports $port] -path_delay min_max -format full_clock_expanded -digits 4 >> $paths
}
puts "sdc view: paths in $paths"
if {$label eq "source"} {
  exit 0
}

# Compare the view's session with the source's
proc lines_of {name} {
  set file [open $name]
  set lines [split [read $file] "\n"]
  close $file
  return $lines
}
set failed 0
set source_dir $::env(FLOW_SOURCE)

# Refuse a view that reads or runs anything beside itself
set outside [lsearch -all -inline -regexp [lines_of $::env(FLOW_VIEW)] {^\s*(source|read_\w+|exec|open|load|package)\M}]
if {[llength $outside]} {
  puts "sdc view: FAIL the view reads other files: [lindex $outside 0]"
  set failed 1
}
foreach kind {held.sdc ports.rpt paths.rpt} {
  set ours [lines_of $out_dir/${mode}_view.$kind]
  set theirs [lines_of $source_dir/${mode}_source.$kind]
  set slacks [llength [lsearch -all -regexp $theirs {\((MET|VIOLATED)\)\s*$}]]
  if {$ours ne $theirs} {
    set index 0
    while {[lindex $ours $index] eq [lindex $theirs $index]} {
      incr index
    }
    puts "sdc view: FAIL $kind differs from line [expr {$index + 1}]:"
    puts "  source: [lindex $theirs $index]"
    puts "  view:   [lindex $ours $index]"
    set failed 1
  } elseif {$kind ne "held.sdc" && $slacks == 0} {
    puts "sdc view: FAIL $kind holds no slack to compare"
    set failed 1
  } else {
    puts "sdc view: $kind alike ([llength $theirs] lines, $slacks slacks)"
  }
}
if {$failed} {
  puts "sdc view: FAIL the view of $mode mode does not time as its source"
  exit 1
}
puts "sdc view: PASS the view of $mode mode times as its source"
