# GDS merge of spurrite_cfa
#
# Run as: klayout -zz -r flow/gds_merge.py -rd def_file=DEF -rd gds_file=OUT.gds
# The routed DEF is read with the kit's LEF views, and every cell takes its layout from the kit's GDS.

import os
import sys

import klayout.db as db

flow_home = os.environ["FLOW_HOME"]
pdk_root = os.environ["PDK_ROOT"]
platform = os.path.join(flow_home, "platforms", "ihp-sg13g2")
sram_root = os.path.join(pdk_root, "ihp-sg13g2", "libs.ref", "sg13g2_sram")
memories = ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"]


def first_existing(*paths):
    for path in paths:
        if os.path.exists(path):
            return path
    sys.exit(f"gds merge: FAIL none of {paths} exists")


# Collect the views, the platform's copy first as in the flow
lef_files = [os.path.join(platform, "lef", "sg13g2_tech.lef"), os.path.join(platform, "lef", "sg13g2_stdcell.lef")]
gds_files = [first_existing(os.path.join(platform, "gds", "sg13g2_stdcell.gds"),
                            os.path.join(pdk_root, "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"))]
for memory in memories:
    lef_files.append(first_existing(os.path.join(platform, "lef", memory + ".lef"), os.path.join(sram_root, "lef", memory + ".lef")))
    gds_files.append(first_existing(os.path.join(platform, "gds", memory + ".gds"), os.path.join(sram_root, "gds", memory + ".gds")))

# Load the cell layouts
macro_layouts = []
for path in gds_files:
    layout = db.Layout()
    layout.read(path)
    macro_layouts.append(layout)
    print(f"gds merge: read {path}, {layout.cells()} cells")

# Read the DEF with the kit's layer map and take every master from the GDS
technology = db.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.map_file = os.path.join(platform, "sg13g2.map")
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False
lefdef.macro_layouts = macro_layouts
lefdef.macro_resolution_mode = 2

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"gds merge: read {def_file}, top {top.name}, {layout.cells()} cells")

# Fail on any master left without a layout
empty = [cell.name for cell in layout.each_cell() if cell.cell_index() != top.cell_index() and cell.is_empty()
         and not cell.name.startswith("VIA") and "_VIA" not in cell.name.upper()]
missing = sorted(name for name in empty if not name.startswith("RM_IHPSG13_1P_BITKIT"))
if missing:
    print(f"gds merge: FAIL {len(missing)} cells have no layout, first {missing[:10]}")
    sys.exit(1)

layout.write(gds_file)
print(f"gds merge: wrote {gds_file}, {os.path.getsize(gds_file)} bytes")
