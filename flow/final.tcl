# Final views of spurrite_cfa

source flow/settings.tcl
set in_dir $::env(FLOW_IN)
set out_dir $::env(FLOW_OUT)
file mkdir $out_dir
set_thread_count $thread_count

# Read the repaired design
read_lef $tech_lef
read_lef $cell_lef
foreach lef $memory_lefs {
  read_lef $lef
}
read_liberty $slow_lib
foreach lib $memory_slow_libs {
  read_liberty $lib
}
read_db $in_dir/route.odb
set block [ord::get_db_block]

# Count the nets that have pins to join but no wire
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  if {[$net getITermCount] + [$net getBTermCount] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr unrouted
    if {$unrouted <= 10} {
      puts "final: unrouted net [$net getName]"
    }
  }
}
puts "final: $unrouted unrouted nets"

# Count the supply pins left off a supply net
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
      if {$floating <= 10} {
        puts "final: unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
puts "final: $floating unconnected supply pins"

# Write the views that sign-off reads
write_def $out_dir/spurrite_cfa.def
write_db $out_dir/spurrite_cfa.odb
write_verilog -remove_cells [get_lib_cells {sg13g2_fill_* sg13g2_decap_*}] $out_dir/spurrite_cfa.v
puts "final: wrote $out_dir/spurrite_cfa.def, .odb and .v"
if {$unrouted > 0 || $floating > 0} {
  puts "final: FAIL the layout has unrouted nets or unconnected supply pins"
  exit 1
}
