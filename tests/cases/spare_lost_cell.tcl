# Bad input for the spare check: one spare gate taken out of the first group

source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $memory_lefs {
  read_lef $lef
}
read_def $::env(FLOW_DEF)
set block [ord::get_db_block]
set victim [$block findInst spare_000_nand2_b]
if {$victim eq "NULL"} {
  puts "spare case: FAIL no spare_000_nand2_b in $::env(FLOW_DEF)"
  exit 1
}
odb::dbInst_destroy $victim
puts "spare case: spare_000_nand2_b taken out"
write_def $::env(BAD_DEF)
