# Synthesis of spurrite_cfa

# Arguments: file list, constraints, output folder, lane count
lassign $argv file_list sdc_file out_dir lanes
file mkdir $out_dir

# Kit views at the slow corner, macros last
source flow/settings.tcl
set_thread_count $thread_count
read_lef -tech $tech_lef
read_lef -library $cell_lef
read_liberty $slow_lib
foreach lef $memory_lefs lib $memory_slow_libs {
  read_lef -library $lef
  read_liberty $lib
}

# Keep every flop a plain dfrbp_1 so that the scan swap finds its twin. Latches, tri-states, the other
# clock gate and the scan flops themselves are barred too.
set_dont_use {sg13g2_dfrbp_2 sg13g2_dfrbpq_* sg13g2_sdf* sg13g2_dlh* sg13g2_dll* sg13g2_lgcp_1 sg13g2_sighold
  sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_* sg13g2_dlygate*}

# Register policy, fixed before the outline
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
# Registers that keep their multiplexer, one pattern a line, for enables that miss the gating margin below
set gating_except {}
set handle [open tools/gating_except.txt]
foreach line [split [read $handle] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line]} {
    lappend gating_except $line
  }
}
close $handle
if {[llength $gating_except] > 0} {
  set_clock_gating -cells sg13g2_slgcp_1 -min_bits 8 -max_bits 64 -not_behind_gates -except $gating_except
} else {
  set_clock_gating -cells sg13g2_slgcp_1 -min_bits 8 -max_bits 64 -not_behind_gates
}

# Optimise across modules but keep each cell's module path in its name, which the floorplan's regions read
set_keep_hierarchy -all -across
set_flatten_separator .

# Read the design
set files {}
set handle [open $file_list]
foreach line [split [read $handle] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line] && ![string match "//*" $line]} {
    lappend files $line
  }
}
close $handle
read_rtl -top spurrite_cfa -parameter LANES=$lanes {*}$files
link_design spurrite_cfa

# Constraints for synthesis
# Synthesis keeps the multiplexer of every enable that is read behind a clear reached by a path exception,
# which the reset ports' max-delay and hold exceptions make of every unit reset (the test-mode bypass passes
# the port to the clears). The reset ports are timed here as inputs of their clocks instead.
set handle [open $sdc_file]
set lines [split [read $handle] "\n"]
close $handle
set kept {}
set dropped 0
foreach line $lines {
  if {[regexp {^set_(max_delay|false_path) .*-from \[get_ports \{rst_n s_axi_aresetn\}\]} $line]} {
    incr dropped
  } else {
    lappend kept $line
  }
}
if {$dropped != 2} {
  error "synthesis: expected the two reset port exceptions in $sdc_file, found $dropped"
}
lappend kept "set_input_delay 0.0 -clock clk \[get_ports rst_n\]"
lappend kept "set_input_delay 0.0 -clock s_axi_aclk \[get_ports s_axi_aresetn\]"
set handle [open $out_dir/synth.sdc w]
puts $handle [join $kept "\n"]
close $handle
read_sdc -read_dir /opt/signoff $out_dir/synth.sdc

# Build and write
synthesize

# Gating margin
# A gate's clock pin runs ahead of its registers by the gate and its buffers, 0.36 to 0.93 ns at the slow
# corner in the first layout with these gates, so an enable launched beside those registers loses that lead
# and its 5% derate: 1.05 x 0.93 + 0.03 ns. Synthesis does not weigh a gating check margin when it picks
# enables, so every inferred gate's enable slack is checked here; the registers behind a late one go into
# tools/gating_except.txt and keep their multiplexer.
set gating_setup_margin 1.01
if {[info exists ::env(GATING_MARGIN)]} {
  set gating_setup_margin $::env(GATING_MARGIN)
}
set late_gates {}
set worst_enable 1e30
set handle [open $out_dir/gating_slack.txt w]
puts $handle "# enable slack at each clock gate by synthesis's timing (ideal clocks), margin $gating_setup_margin ns"
foreach cell [get_cells -filter "ref_name == sg13g2_slgcp_1" *] {
  set name [get_full_name $cell]
  set slack [get_property [get_pins $name/GATE] slack_max]
  puts $handle "$name $slack"
  if {[string match *clockgate* $name]} {
    set worst_enable [expr {min($worst_enable, $slack)}]
    if {$slack < $gating_setup_margin} {
      lappend late_gates $name
    }
  }
}
close $handle
puts "synthesis: worst enable slack at an inferred clock gate [format %.3f $worst_enable] ns, margin $gating_setup_margin ns"
if {[llength $late_gates] > 0} {
  puts "synthesis: FAIL [llength $late_gates] inferred clock gates miss the gating margin, such as [lindex $late_gates 0];\
 list their registers in tools/gating_except.txt (build/synth/registers.tsv names them)"
  exit 1
}
write_netlist -flat -paths $out_dir/spurrite_cfa.v
write_register_record $out_dir/registers.tsv
report_results
report_checks -path_count 5 > $out_dir/timing.rpt
report_cell_usage -flat > $out_dir/cells.rpt

# Count cells, registers, logic and macro area per unit
set units {u_axi u_cmd u_pose u_select}
for {set lane 0} {$lane < $lanes} {incr lane} {
  lappend units "u_lane\[$lane\]"
}
lappend units u_gram u_solver u_output top
foreach unit [concat $units total] {
  set cells($unit) 0
  set registers($unit) 0
  set logic($unit) 0.0
  set macros($unit) 0.0
}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set master [get_lib_cells -of_objects $cell]
  set master_name [get_name $master]
  set area [get_property $master area]
  set owner top
  foreach unit $units {
    if {[string first "$unit." $name] == 0 || [string first "$unit/" $name] == 0} {
      set owner $unit
      break
    }
  }
  foreach key [list $owner total] {
    incr cells($key)
    if {[string match RM_IHPSG13_* $master_name]} {
      set macros($key) [expr {$macros($key) + $area}]
    } else {
      set logic($key) [expr {$logic($key) + $area}]
    }
    if {$master_name eq "sg13g2_dfrbp_1"} {
      incr registers($key)
    }
  }
}

# Write the unit table that the outline is derived from
set report [open $out_dir/units.rpt w]
puts $report [format "%-10s %8s %9s %12s %12s" unit cells registers logic_um2 macro_um2]
foreach unit [concat $units total] {
  puts $report [format "%-10s %8d %9d %12.1f %12.1f" $unit $cells($unit) $registers($unit) $logic($unit) $macros($unit)]
}
close $report
set gates [llength [get_cells -quiet -filter "ref_name == sg13g2_slgcp_1" *]]
puts "synthesis: $cells(total) cells, $registers(total) registers, $gates clock gates, [format %.0f $logic(total)] um2 of logic, units in $out_dir/units.rpt"
