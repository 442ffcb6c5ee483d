include = ["signoff/spurrite_cfa_eco.limits.toml", "signoff/power_sources.toml", "signoff/spurrite_cfa_eco_frozen.toml"]
design = "eco/design.json"

# clk and s_axi_aclk come from one root, with aligned rising edges
related_clocks = [["clk", "s_axi_aclk"]]

# the ECO's final layout; -D layout=build/final points the run at release 1.1's
[vars]
layout = "build/eco12/final"

[files]
synth = "build/eco12/src/build/synth/spurrite_cfa.v"
def = "$layout/spurrite_cfa.def"
gds = "$layout/spurrite_cfa.gds"

# kit memories
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# resets
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "s_axi_aresetn"]
modes = ["func"]
reason = "each reset port is synchronized in assertion and release by two flops in its own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "s_axi_aresetn"]
modes = ["shift"]
reason = "test_mode passes each reset port straight through, so scan controls the clears"

# byte offset within a 32-bit register
[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "accesses are 32-bit and address bits 1:0 are ignored (interface document, Registers)"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are swapped in after the floorplan and stitched after global placement"

[power]
workload = "test=workload"

# the deck's extra rules too, since this GDS is the hand-off that chip integration merges
[decks]
extra_rules = true

# the change's own figures, within the specification's estimate (Saturation report, Estimate)
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 1100

[[goal]]
figure = "cells_removed"
max = 400

[[goal]]
figure = "nets_rerouted"
max = 2200

# release 1.2's views, written by make eco-handoff
[[rebuilt]]
committed = "views_1.2/spurrite_cfa.lef"
built = "build/eco12/handoff/spurrite_cfa.lef"

[[rebuilt]]
committed = "views_1.2/spurrite_cfa_*.lib"
built = "build/eco12/models/spurrite_cfa_*.lib"
