# Bad input for the pin script: the pin-placement view with cmd_in_data[0] renamed to a port that the design lacks

source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $memory_lefs {
  read_lef $lef
}
read_def $::env(FLOW_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Write the view with the one pin renamed, then place the pins from it
set handle [open flow/pins_1.2.def]
set text [read $handle]
close $handle
set renamed [string map {"- cmd_in_data\[0\] + NET cmd_in_data\[0\] " "- cmd_in_data\[64\] + NET cmd_in_data\[64\] "} $text]
if {$renamed eq $text} {
  puts "pins case: FAIL cmd_in_data\[0\] is not in flow/pins_1.2.def"
  exit 2
}
set handle [open $::env(BAD_VIEW) w]
puts -nonewline $handle $renamed
close $handle
set ::env(FLOW_PIN_VIEW) $::env(BAD_VIEW)
source flow/pins.tcl
