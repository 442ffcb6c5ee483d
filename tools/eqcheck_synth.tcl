# Synthesis with stages for the equivalence check

# Arguments: those of synth.tcl, then the folder for stages and hints
set stages_dir [lindex $argv 4]
set argv [lrange $argv 0 3]

# Run the synthesis script as it stands, with its one synthesize call writing stages and hints. The netlist
# must come out identical to that of synth.tcl, which the layout is built from.
rename synthesize plain_synthesize
proc synthesize {args} {
  plain_synthesize {*}$args -stages $::stages_dir
  write_hints $::stages_dir
}
source tools/synth.tcl
