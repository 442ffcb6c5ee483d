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
