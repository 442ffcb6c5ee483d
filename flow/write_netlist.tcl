# Netlist of a layout database

set database $::env(FLOW_DB)
set netlist $::env(FLOW_NETLIST)
if {![file exists $database]} {
  puts "netlist: FAIL $database is missing"
  exit 1
}
file mkdir [file dirname $netlist]

read_db $database
write_verilog $netlist
puts "netlist: wrote $netlist from $database"
