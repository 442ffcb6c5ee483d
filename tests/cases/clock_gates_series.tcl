# Bad input for the clock-gate check: one gate's clock taken from another gate's output

source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $memory_lefs {
  read_lef $lef
}
read_def $::env(FLOW_DEF)
set block [ord::get_db_block]
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $clock_gate_cell} {
    lappend gates $inst
  }
}
set first [lindex $gates 0]
set second [lindex $gates 1]
set clock [$second findITerm CLK]
$clock disconnect
$clock connect [[$first findITerm GCLK] getNet]
puts "clock gates case: [$second getName] now clocked by [$first getName]"
write_def $::env(BAD_DEF)
