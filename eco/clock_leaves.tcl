# Clock leaf of each register of a change

# Read the register and leaf pairs that the change names, one pair a line
# A spare flop takes its group's leaf from the spare map. A register left out takes the nearest leaf with room.
set clock_leaves {}
if {[info exists ::env(ECO_CLOCK_LEAVES)] && $::env(ECO_CLOCK_LEAVES) ne ""} {
  set file [open $::env(ECO_CLOCK_LEAVES)]
  foreach line [split [read $file] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[llength $line] != 2} {
      puts "eco clock leaves: FAIL line not understood in $::env(ECO_CLOCK_LEAVES): $line"
      exit 1
    }
    dict set clock_leaves {*}$line
  }
  close $file
}
