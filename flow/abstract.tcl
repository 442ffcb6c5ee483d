# LEF abstract of spurrite_cfa

source flow/settings.tcl
set_thread_count $thread_count

# Read the final layout
read_lef $tech_lef
read_lef $cell_lef
foreach lef $memory_lefs {
  read_lef $lef
}
read_def $::env(FLOW_DEF)

# Write the pins and block every layer in use
write_abstract_lef -bloat_occupied_layers $::env(FLOW_RAW_LEF)
puts "abstract: wrote [llength [[ord::get_db_block] getBTerms]] pins to $::env(FLOW_RAW_LEF)"

# Rewrite the obstructions around the keep-out
# The blockage over the keep-out counts TopMetal2 as a layer in use, and the whole die is blocked on every layer,
# so the obstructions are drawn afresh over the die less the keep-out, up to the top routing layer only.
puts [exec python3 flow/lef_keepout.py $::env(FLOW_RAW_LEF) $tech_lef flow/settings.tcl $::env(FLOW_LEF)]
