# Placed slack against the pending list

lassign $argv timing_report pending_file

# Read the worst slack of each path group
set handle [open $timing_report]
set groups {}
foreach line [split [read $handle] "\n"] {
  if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+([0-9]+)$} $line -> group wns tns failing]} {
    lappend groups $group $wns $tns
  }
}
close $handle
if {[llength $groups] == 0} {
  puts "check_slack: FAIL no path group found in $timing_report"
  exit 1
}

# Read the pending rows
set listed {}
if {[file exists $pending_file]} {
  set handle [open $pending_file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^(\S+)\s} $line -> key]} {
      lappend listed $key
    }
  }
  close $handle
}

# Fail on a negative group that the list does not hold
set failed 0
foreach {group wns tns} $groups {
  set key "place_setup_slack"
  if {$wns >= 0} {
    puts [format "check_slack: %-12s WNS %8.3f ns  met" $group $wns]
  } elseif {$key in $listed} {
    puts [format "check_slack: %-12s WNS %8.3f ns  TNS %10.1f ns  pending" $group $wns $tns]
  } else {
    puts [format "check_slack: %-12s WNS %8.3f ns  TNS %10.1f ns  FAIL, not on the pending list" $group $wns $tns]
    set failed 1
  }
}
exit $failed
