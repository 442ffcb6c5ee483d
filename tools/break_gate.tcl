# Netlist copy with one gate broken

lassign $argv in_file out_file

set handle [open $in_file]
set text [read $handle]
close $handle

# Turn the first two-input AND into an OR, which has the same pins
if {![regexp -indices -line {^\s*sg13g2_and2_1\s+(\S+)\s*\(} $text match name]} {
  puts "break gate: FAIL no sg13g2_and2_1 in $in_file"
  exit 1
}
set instance [string range $text {*}$name]
set cell_first [string first sg13g2_and2_1 $text [lindex $match 0]]
set text [string replace $text $cell_first [expr {$cell_first + 12}] sg13g2_or2_1]

set handle [open $out_file w]
puts -nonewline $handle $text
close $handle
puts "break gate: $instance is now sg13g2_or2_1 in [file tail $out_file]"
