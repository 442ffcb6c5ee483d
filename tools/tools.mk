# Tool commands

# Synthesis: tools/synth.tcl FILE_LIST SDC OUT_DIR LANES
SYNTHESIZE := gatesyn tools/synth.tcl

# Place and route: runs one stage script and exits, with the tree options of its own
LAYOUT := FLOW_TOOL_OPTIONS=tools/layout_options.tcl laypnr -exit
