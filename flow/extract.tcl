# Parasitics of a routed DEF

source flow/settings.tcl
set_thread_count $thread_count

# Read the routed design
read_lef $tech_lef
read_lef $cell_lef
foreach lef $memory_lefs {
  read_lef $lef
}
read_def $::env(FLOW_DEF)

# Extract with the kit's rules
# The router's own extraction gave a tenth of this capacitance on long nets (10 fF for 136 fF on the clock root),
# so the repair and the reports read these parasitics instead.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $::env(FLOW_SPEF)
puts "extract: wrote $::env(FLOW_SPEF)"

# Write the RC corners that sign-off times: the kit's rules are nominal only, and sign-off widens the capacitance
# by 12% at the slow corner and narrows it by 12% at the fast one (its SPEF's C_UNIT of 1.12 and 0.88 pF).
# Resistance stays nominal in both.
set file [open $::env(FLOW_SPEF)]
set text [read $file]
close $file
foreach {corner scale} {max 1.12 min 0.88} {
  set unit_line "*C_UNIT $scale PF"
  set count [regsub {\*C_UNIT 1 PF} $text $unit_line scaled]
  if {$count != 1} {
    puts "extract: no C_UNIT line of 1 PF in $::env(FLOW_SPEF)"
    exit 1
  }
  set path [file rootname $::env(FLOW_SPEF)]_$corner.spef
  set file [open $path w]
  puts -nonewline $file $scaled
  close $file
  puts "extract: wrote $path, capacitance scaled by $scale"
}
