# Picture of timing paths on the die

import os
import re
import sys

import pya

def_file = os.environ["PICTURE_DEF"]
report_file = os.environ["PICTURE_PATHS"]
png_file = os.environ["PICTURE_PNG"]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
colors = [0xd62728, 0x1f77b4, 0x2ca02c, 0x9467bd, 0xff7f0e, 0x8c564b]

# Read the SRAM outlines from their LEF views
memory_size = {}
for width in (64, 48, 32):
    name = f"RM_IHPSG13_1P_256x{width}_c2_bm_bist"
    lef = os.path.join(platform, "lef", name + ".lef")
    if not os.path.exists(lef):
        lef = os.path.join(kit, "sg13g2_sram", "lef", name + ".lef")
    with open(lef) as view:
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", view.read())
    memory_size[name] = (float(size.group(1)), float(size.group(2)))
# Read the instances of each path, in path order, from a timing report
paths = []
with open(report_file) as report:
    for line in report:
        if line.startswith("Startpoint:"):
            paths.append({"name": line.split()[1], "cells": []})
        elif "data arrival time" in line and paths:
            paths[-1]["done"] = True
        match = re.search(r"[v^] (\S+)/(\w+) \((\w+)\)", line)
        if match and paths and not paths[-1].get("done"):
            cell = match.group(1)
            if not paths[-1]["cells"] and cell != paths[-1]["name"]:
                continue
            if not paths[-1]["cells"] or paths[-1]["cells"][-1] != cell:
                paths[-1]["cells"].append(cell)
for path in [path for path in paths if len(path["cells"]) < 2]:
    print(f"path picture: left out the path from {path['name']}, whose start is not a cell")
paths = [path for path in paths if len(path["cells"]) >= 2]
if not paths:
    print(f"path picture: no path in {report_file}")
    sys.exit(1)
wanted = {cell for path in paths for cell in path["cells"]}

# Read the die, the SRAMs and the path cells from the DEF
places = {}
memories = []
units = 1000
die = None
with open(def_file) as layout:
    for line in layout:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = (numbers[0] / units, numbers[1] / units, numbers[2] / units, numbers[3] / units)
        match = re.match(r"\s*- (\S+) (\S+) (?:\+ SOURCE \w+ )?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
        if match:
            name = match.group(1).replace("\\", "")
            x, y = int(match.group(3)) / units, int(match.group(4)) / units
            if name in wanted:
                places[name] = (x, y)
            if match.group(2) in memory_size:
                width, height = memory_size[match.group(2)]
                if match.group(5) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                memories.append((name, x, y, width, height))
missing = sorted(wanted - set(places))
if die is None or missing:
    print(f"path picture: {len(missing)} path cells not found in {def_file}, such as {missing[:3]}")
    sys.exit(1)

# Draw the die, the SRAMs and each path as a line through its cells
layout = pya.Layout()
layout.dbu = 0.01
top = layout.create_cell("paths")
die_layer = layout.layer(1, 0)
memory_layer = layout.layer(2, 0)
path_layers = [layout.layer(10 + index, 0) for index in range(len(paths))]
corners = [pya.DPoint(die[0], die[1]), pya.DPoint(die[2], die[1]), pya.DPoint(die[2], die[3]), pya.DPoint(die[0], die[3])]
top.shapes(die_layer).insert(pya.DPath(corners + corners[:1], 6.0))
for name, x, y, width, height in memories:
    top.shapes(memory_layer).insert(pya.DBox(x, y, x + width, y + height))
for index, path in enumerate(paths):
    layer = path_layers[index % len(path_layers)]
    points = [pya.DPoint(*places[cell]) for cell in path["cells"]]
    top.shapes(layer).insert(pya.DPath(points, 4.0))
    for point in points:
        top.shapes(layer).insert(pya.DBox(point.x - 8, point.y - 8, point.x + 8, point.y + 8))
    start, end = points[0], points[-1]
    top.shapes(layer).insert(pya.DBox(start.x - 20, start.y - 20, start.x + 20, start.y + 20))
    top.shapes(layer).insert(pya.DPolygon([pya.DPoint(end.x, end.y + 28), pya.DPoint(end.x - 28, end.y - 20),
                                           pya.DPoint(end.x + 28, end.y - 20)]))
    print(f"path picture: path {index + 1} from {path['name']}, {len(points)} cells, color #{colors[index % len(colors)]:06x}")

# Render
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
for layer_index, color, fill in [(die_layer, 0x000000, True), (memory_layer, 0xb0b0b0, True)] + \
        [(layer, colors[index % len(colors)], True) for index, layer in enumerate(path_layers)]:
    info = layout.get_info(layer_index)
    properties = pya.LayerPropertiesNode()
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.frame_color = color
    properties.fill_color = color
    properties.dither_pattern = 0 if fill else 1
    properties.width = 2
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 560, 800)
print(f"path picture: {png_file}")
