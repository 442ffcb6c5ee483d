# Abstract with one east pin moved

# Move cmd_out_data[5] 0.42 um north, so that it misses cmd_in_data[5] of the east neighbour
lassign $argv good_file bad_file
set step 0.42
set file [open $good_file]
set lines [split [read $file] "\n"]
close $file

# Move every rectangle inside the pin
set inside 0
set moved 0
set result {}
foreach line $lines {
  if {[regexp {^\s*PIN cmd_out_data\[5\]\s*$} $line]} {
    set inside 1
  } elseif {$inside && [regexp {^\s*END cmd_out_data\[5\]} $line]} {
    set inside 0
  } elseif {$inside && [regexp {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(\s*;.*)$} $line -> head x1 y1 x2 y2 tail]} {
    set line [format "%s%s %.3f %s %.3f%s" $head $x1 [expr {$y1 + $step}] $x2 [expr {$y2 + $step}] $tail]
    incr moved
  }
  lappend result $line
}
if {!$moved} {
  puts "lef_moved_pin: no shape of cmd_out_data\[5\] in $good_file"
  exit 1
}
file mkdir [file dirname $bad_file]
set file [open $bad_file w]
puts -nonewline $file [join $result "\n"]
close $file
puts "lef_moved_pin: $moved shapes of cmd_out_data\[5\] moved $step um north in $bad_file"
