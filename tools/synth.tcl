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
set_clock_gating -cells sg13g2_slgcp_1 -min_bits 8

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
read_sdc -read_dir /opt/signoff $sdc_file

# Build and write
synthesize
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
puts "synthesis: $cells(total) cells, $registers(total) registers, [format %.0f $logic(total)] um2 of logic, units in $out_dir/units.rpt"
