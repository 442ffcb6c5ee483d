# Model with one arc moved

# Raise the setup arc of cmd_in_data[5] by more than the 0.1875 ns allowed on clk
lassign $argv good_file bad_file
set shift 0.25
set file [open $good_file]
set lines [split [read $file] "\n"]
close $file

# Find the pin, then its setup group, then raise the numbers of its tables
set state outside
set moved 0
set result {}
foreach line $lines {
  if {[regexp {^    pin\("([^"]+)"\)} $line -> pin]} {
    set state [expr {$pin eq "cmd_in_data\[5\]" ? "pin" : "outside"}]
  } elseif {$state eq "pin" && [regexp {timing_type : setup_rising;} $line]} {
    set state setup
  } elseif {$state eq "setup" && [regexp {^      \}} $line]} {
    set state done
  } elseif {$state eq "setup" && [regexp {^(\s*(?:values\()?)"([^"]*)"(.*)$} $line -> head numbers tail]} {
    set numbers [lmap value [split $numbers ,] { format %.5f [expr {$value + $shift}] }]
    set line "$head\"[join $numbers ,]\"$tail"
    incr moved
  }
  lappend result $line
}
if {!$moved} {
  puts "model_moved_arc: no setup arc of cmd_in_data\[5\] in $good_file"
  exit 1
}
file mkdir [file dirname $bad_file]
set file [open $bad_file w]
puts -nonewline $file [join $result "\n"]
close $file
puts "model_moved_arc: $moved rows of the setup arc of cmd_in_data\[5\] raised by $shift ns in $bad_file"
