# Timing groups and their slack

set memories [get_cells -filter "ref_name =~ RM_IHPSG13_1P_*" *]
group_path -name sram_read -from $memories
group_path -name inputs -from [all_inputs]
group_path -name outputs -to [all_outputs]
set timing_groups {clk s_axi_aclk sram_read inputs outputs}

# Worst slack, total negative slack and failing endpoints of one group
proc group_slack {group delay} {
  set sum 0.0
  set failing 0
  foreach path_end [find_timing_paths -path_delay $delay -path_group $group -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0] {
    set sum [expr {$sum + [get_property $path_end slack]}]
    incr failing
  }
  set path_end [lindex [find_timing_paths -path_delay $delay -path_group $group -group_path_count 1] 0]
  set worst [expr {$path_end ne "" ? [format %.3f [get_property $path_end slack]] : "none"}]
  list $worst $sum $failing
}

# Write the table of every group, setup and hold, and echo it with a prefix
proc write_timing_table {file prefix} {
  set report [open $file w]
  puts $report [format "%-12s %-6s %10s %12s %8s" group check wns_ns tns_ns failing]
  foreach group $::timing_groups {
    foreach {check delay} {setup max hold min} {
      lassign [group_slack $group $delay] worst sum failing
      puts $report [format "%-12s %-6s %10s %12.3f %8d" $group $check $worst $sum $failing]
      puts [format "%s: %-5s %-12s worst %8s ns, tns %10.3f ns, %d failing endpoints" $prefix $check $group $worst $sum $failing]
    }
  }
  close $report
}
