include = ["signoff/spurrite_cfa.limits.toml", "signoff/power_sources.toml"]
design = "design.json"

# clk and s_axi_aclk come from one root, with aligned rising edges
related_clocks = [["clk", "s_axi_aclk"]]

[files]
synth = "build/synth/spurrite_cfa.v"
def = "build/final/spurrite_cfa.def"
gds = "build/final/spurrite_cfa.gds"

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

# release 1.3, from the specification's estimate (Floorplan, Release 1.3 estimate): release 1.2's area plus
# the spare cells, its power, its clock power plus the balancing, less wire, and the repair margin
[[goal]]
figure = "cell_area_um2"
max = 2893000

[[goal]]
figure = "power_mw"
max = 83.8

[[goal]]
figure = "clock_power_mw"
max = 30.0

[[goal]]
figure = "wire_length_um"
max = 8800000

[[goal]]
figure = "setup_slack_ns"
min = 0.10

# the deck's extra rules too, since this GDS is the hand-off that chip integration merges
[decks]
extra_rules = true

# release 1.2's ports, pins and outline, held against its pin-placement view
[frozen]
start = "flow/pins_1.2.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the chip's floorplan abuts four instances of release 1.2, and release 1.3 must drop into it unchanged"

# released views, written by make handoff and make models
[[rebuilt]]
committed = "views/spurrite_cfa.lef"
built = "build/handoff/spurrite_cfa.lef"

[[rebuilt]]
committed = "views/spurrite_cfa_*.lib"
built = "build/models/spurrite_cfa_*.lib"

[[rebuilt]]
committed = "views/spurrite_cfa_pins.def"
built = "build/handoff/spurrite_cfa_pins.def"

[[rebuilt]]
committed = "views/spurrite_cfa_spares.txt"
built = "build/handoff/spurrite_cfa_spares.txt"
