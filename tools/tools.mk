# Tool commands

# Synthesis: tools/synth.tcl FILE_LIST SDC OUT_DIR LANES
SYNTHESIZE := gatesyn tools/synth.tcl

# Place and route: runs one stage script and exits
LAYOUT := laypnr -exit
