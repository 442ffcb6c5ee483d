# Keep-out check on the GDS

import os
import sys

import pya

gds_file = os.environ["KEEPOUT_GDS"]
size = float(os.environ.get("KEEPOUT_SIZE", "250"))
# The placement boundary covers the whole die, the keep-out included
boundary_layers = {(189, 4)}

# Read the layout and take the die from its outline
layout = pya.Layout()
layout.read(gds_file)
top = layout.top_cell()
die = top.dbbox()
keepout = pya.DBox(die.right - size, die.top - size, die.right, die.top)
area = pya.Region(keepout.to_itype(layout.dbu))
print(f"keep-out check: {gds_file}, die {die.width():.2f} x {die.height():.2f} um, keep-out {keepout}")

# Count the shapes of every other layer that reach into the keep-out
found = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if (info.layer, info.datatype) in boundary_layers:
        continue
    inside = pya.Region(top.begin_shapes_rec_touching(index, keepout.to_itype(layout.dbu))) & area
    if not inside.is_empty():
        found += inside.count()
        box = inside.bbox().to_dtype(layout.dbu)
        print(f"keep-out check: layer {info.layer}/{info.datatype}, {inside.count()} shapes inside, within {box}")
if found:
    print(f"keep-out check: FAIL {found} shapes inside the keep-out")
    sys.exit(1)
print("keep-out check: PASS nothing inside the keep-out")
