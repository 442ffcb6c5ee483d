# Die outline with one NWell shape reaching into the keep-out

import os

import pya

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("spurrite_cfa")
top.shapes(layout.layer(189, 4)).insert(pya.DBox(0, 0, 1909.44, 2855.16))
top.shapes(layout.layer(31, 0)).insert(pya.DBox(1650.0, 2606.17, 1659.60, 2844.59))
layout.write(os.environ["KEEPOUT_GDS"])
print(f"keep-out case: wrote {os.environ['KEEPOUT_GDS']}")
