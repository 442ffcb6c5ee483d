# Scan flop swap

source flow/settings.tcl
set in_dir $::env(FLOW_IN)
set out_dir $::env(FLOW_OUT)
file mkdir $out_dir

# Read the floorplan
read_lef $tech_lef
read_lef $cell_lef
foreach lef $memory_lefs {
  read_lef $lef
}
read_liberty $slow_lib
foreach lib $memory_slow_libs {
  read_liberty $lib
}
read_db $in_dir/floorplan.odb
set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster $scan_flop]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL" || $scan_enable eq ""} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# Replace each plain flop by its scan twin, keeping name, group and nets
set swapped 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $plain_flop} continue
  set name [$inst getName]
  set group [$inst getGroup]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && $net ne ""} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  if {$group ne "NULL" && $group ne ""} {
    $group addInst $scan_inst
  }

  # Hold the chain input on the flop's own output until the chains are stitched
  set output [$scan_inst findITerm Q]
  if {[$output getNet] eq "NULL" || [$output getNet] eq ""} {
    $output connect [odb::dbNet_create $block "${name}_scan_q"]
  }
  [$scan_inst findITerm SCD] connect [$output getNet]
  [$scan_inst findITerm SCE] connect $scan_enable
  incr swapped
}
puts "scan swap: $swapped flops now $scan_flop"

# Join the inferred gates of each enable into gates of up to 64 registers
source flow/gate_merge.tcl
lassign [merge_clock_gates $block $clock_gate_cell 64] gates_before gates_after
puts "scan swap: $gates_before inferred clock gates joined into $gates_after of up to 64 registers"

# Open every clock gate in shift, inferred ones included
set gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate_cell} continue
  set test_enable [$inst findITerm SCE]
  if {[$test_enable getNet] ne $scan_enable} {
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr gates
  }
}
puts "scan swap: $gates clock gates moved to scan_en"

# Every flop must now be a scan flop
set left 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_df* [[$inst getMaster] getName]]} {
    incr left
  }
}
if {$left > 0} {
  puts "scan swap: FAIL $left flops without scan remain"
  exit 1
}

write_db $out_dir/scan.odb
write_def $out_dir/scan.def
puts "scan swap: saved $out_dir/scan.odb"
