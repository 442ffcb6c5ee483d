# Netlist copy without some output ports

lassign $argv in_file out_file
set ports [lrange $argv 2 end]

set handle [open $in_file]
set text [read $handle]
close $handle

# Drop the ports from the module header
if {![regexp -indices {module\s+[^\s(]+\s*\(([^;]*)\)\s*;} $text -> header]} {
  puts "remove ports: FAIL no module header in $in_file"
  exit 1
}
lassign $header first last
set names {}
foreach name [split [string range $text $first $last] ","] {
  set name [string trim $name]
  if {[lsearch -exact $ports $name] < 0} {
    lappend names $name
  }
}
set text [string replace $text $first $last [join $names ",\n    "]]

# Keep each port's net as a plain wire, so that the cells that drove it stay valid
foreach port $ports {
  set pattern "\\moutput(\\s+(?:wire\\s+)?\\\[\[^\]\]*\\\])?\\s+$port\\s*;"
  if {[regsub $pattern $text "wire\\1 $port;" text] != 1} {
    puts "remove ports: FAIL output $port not found in $in_file"
    exit 1
  }
}

set handle [open $out_file w]
puts -nonewline $handle $text
close $handle
puts "remove ports: [join $ports {, }] taken off [file tail $out_file]"
