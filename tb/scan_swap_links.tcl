# Netlist with two scan links swapped

source [file join [file dirname [info script]] .. flow settings.tcl]

proc fail {message} {
  puts "scan swap links: FAIL $message"
  exit 1
}

if {[llength $argv] != 3} {
  fail "usage: tclsh tb/scan_swap_links.tcl NETLIST LISTING OUTPUT"
}
lassign $argv netlist listing output

# Pick flop 1000 of chain 2 and flop 1500 of chain 5, so both chains change length and input
set picks {{2 1000} {5 1500}}
set handle [open $listing r]
set flops {}
foreach line [split [read $handle] "\n"] {
  set fields [split $line " "]
  set chain [lindex $fields 0]
  set position [lindex $fields 1]
  set name [join [lrange $fields 2 end] " "]
  if {[lsearch -exact $picks [list $chain $position]] >= 0} {
    lappend flops $name
  }
}
close $handle
if {[llength $flops] != 2} {
  fail "the listing holds [llength $flops] of the two picked flops"
}

# Find each flop's scan input connection
set handle [open $netlist r]
set text [read $handle]
close $handle
set ranges {}
set nets {}
foreach name $flops {
  set start [string first "$scan_flop $name " $text]
  if {$start < 0} {
    fail "$name is not in $netlist"
  }
  set pin [string first ".SCD(" $text $start]
  set end [string first ")" $text $pin]
  set statement_end [string first ";" $text $start]
  if {$pin < 0 || $pin > $statement_end} {
    fail "$name has no scan input connection"
  }
  lappend ranges [list [expr {$pin + 5}] [expr {$end - 1}]]
  lappend nets [string range $text [expr {$pin + 5}] [expr {$end - 1}]]
}

# Swap the two nets, the later connection first so the earlier offsets hold
set order [lsort -integer -decreasing -indices [lmap range $ranges {lindex $range 0}]]
foreach index $order {
  lassign [lindex $ranges $index] first last
  set text [string replace $text $first $last [lindex $nets [expr {1 - $index}]]]
}
set handle [open $output w]
puts -nonewline $handle $text
close $handle
puts "scan swap links: [lindex $flops 0] now takes [string trim [lindex $nets 1]]"
puts "scan swap links: [lindex $flops 1] now takes [string trim [lindex $nets 0]]"
