# Unit picture of the final layout

import os
import re

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
def_file = os.environ["PICTURE_DEF"]
png_file = os.environ["PICTURE_PNG"]
height_px = int(os.environ.get("PICTURE_HEIGHT", "800"))

# Units by instance name prefix, in legend order
units = [
    ("u_lane[0]", "lane 0", 0x1F77B4),
    ("u_lane[1]", "lane 1", 0x6BAED6),
    ("u_select", "geometry and selection", 0x2CA02C),
    ("u_gram", "Gram reduction", 0xD62728),
    ("u_solver", "LDL solver", 0xFF7F0E),
    ("u_pose", "pose", 0x9467BD),
    ("u_cmd", "command input", 0xE377C2),
    ("u_axi", "AXI4-Lite and registers", 0xBCBD22),
    ("u_output", "current output", 0x8C564B),
    ("repair", "buffers added by repair", 0xC8C8C8),
    ("clock", "clock tree", 0x404040),
    ("spare", "spare cell groups", 0xFF00FF),
]
# Cells that an ECO added, drawn apart when a list of them is given
added_cells = set()
if os.environ.get("PICTURE_ADDED"):
    added_cells = set(open(os.environ["PICTURE_ADDED"]).read().split())
    units.append(("added", "cells added by the ECO", 0x00C0C0))
memory_names = [
    ("u_select.u_geometry_ram", "geometry"),
    ("u_select.u_harmonic_ram[0]", "harmonic 0"),
    ("u_select.u_harmonic_ram[1]", "harmonic 1"),
    ("u_select.u_harmonic_ram[2]", "harmonic 2"),
    ("u_select.u_harmonic_ram[3]", "harmonic 3"),
    ("u_lane[0]", "lane 0"),
    ("u_lane[1]", "lane 1"),
    ("u_output.u_limits_ram", "limits"),
]
edges = {
    "west": "command in",
    "east": "command out",
    "north": "AXI4-Lite, clocks, resets",
    "south": "current stream, scan",
}


def setting(name):
    text = open(os.path.join("flow", "settings.tcl")).read()
    return re.search(rf"^set {name} (\S+)", text, re.M).group(1)


# Read the cell sizes
lefs = [os.path.join(platform, "lef", "sg13g2_stdcell.lef")]
for width in (64, 48, 32):
    name = f"RM_IHPSG13_1P_256x{width}_c2_bm_bist.lef"
    own = os.path.join(platform, "lef", name)
    lefs.append(own if os.path.exists(own) else os.path.join(kit, "sg13g2_sram", "lef", name))
sizes = {}
for lef in lefs:
    macro = None
    for line in open(lef):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["SIZE"] and macro:
            sizes[macro] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))

# Read the die, the cells and the pins of the final layout
text = open(def_file).read()
scale = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
area = re.search(r"^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \) ;", text, re.M).groups()
left, bottom, right, top_edge = (int(value) * 1000 // scale for value in area)
components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
pins = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S).group(1)
del text

# Sort the cells into units, leaving out fill
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("spurrite_cfa_units")
regions = {key: pya.Region() for key, _, _ in units}
counts = {key: 0 for key, _, _ in units}
memories = []
placement = re.compile(r"^\s*- (\S+) (\S+)(?:\s.*?)? \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", re.M)
for match in placement.finditer(components):
    name, master, x, y, orientation = match.groups()
    if master.startswith(("sg13g2_fill", "sg13g2_decap")):
        continue
    x, y = int(x) * 1000 // scale, int(y) * 1000 // scale
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = pya.Box(x, y, x + width, y + height)
    name = name.replace("\\", "")
    if master.startswith("RM_"):
        memories.append((name, master, box))
        continue
    # Spare cells are drawn 4 um larger, so that each group shows at the picture's scale
    if name.startswith("spare_"):
        regions["spare"].insert(box.enlarged(4000, 4000))
        counts["spare"] += 1
        continue
    key = "added" if name in added_cells else None
    if key is None:
        key = next((prefix for prefix, _, _ in units if name.startswith(prefix + ".")), None)
    if key is None:
        key = "clock" if name.startswith(("clkbuf", "clkload", "clock_")) else "repair"
    regions[key].insert(box)
    counts[key] += 1
print("picture units: " + ", ".join(f"{key} {count}" for key, count in counts.items()))

# Draw the cells of each unit
layers = {}
for index, (key, _, _) in enumerate(units):
    layers[key] = layout.layer(index + 1, 0)
    top.shapes(layers[key]).insert(regions[key].merged())

# Size the frame in pixels, since the labels are drawn in a bitmap font of fixed size
margin = 150000
per_pixel = (top_edge - bottom + 2 * margin) / height_px
def pixels(count):
    return round(count * per_pixel)


frame = pya.Box(left - pixels(100), bottom - margin, right + pixels(420), top_edge + margin)

# Draw the SRAMs with their names
memory_layer = layout.layer(100, 0)
label_layer = layout.layer(101, 0)
def label(words, x, y, halign=1, valign=1):
    text = pya.Text(words, pya.Trans(x, y))
    text.halign = halign
    text.valign = valign
    top.shapes(label_layer).insert(text)


for name, master, box in memories:
    top.shapes(memory_layer).insert(box)
    words = next((words for prefix, words in memory_names if name.startswith(prefix + ".")), name)
    label(f"{words} {master.split('_')[3]}", box.center().x, box.center().y)

# Outline the keep-out
keepout = round(float(setting("keepout_size")) * 1000)
keepout_layer = layout.layer(102, 0)
keepout_box = pya.Box(right - keepout, top_edge - keepout, right, top_edge)
top.shapes(keepout_layer).insert(keepout_box)
label("keep-out", keepout_box.center().x, keepout_box.center().y)

# Mark each signal pin on its edge and name the interface of each edge
tick = pixels(8)
pin_layer = layout.layer(103, 0)
spans = {}
for entry in pins.split(";\n"):
    head = re.match(r"\s*- (\S+) .*?\+ USE (\S+)", entry, re.S)
    place = re.search(r"\+ (?:FIXED|PLACED) \( (\S+) (\S+) \)", entry)
    if not head or not place or head.group(2) in ("POWER", "GROUND"):
        continue
    x, y = int(place.group(1)) * 1000 // scale, int(place.group(2)) * 1000 // scale
    if x - left < 2000:
        side, box, along = "west", pya.Box(left - tick, y - 1000, left, y + 1000), y
    elif right - x < 2000:
        side, box, along = "east", pya.Box(right, y - 1000, right + tick, y + 1000), y
    elif y - bottom < 2000:
        side, box, along = "south", pya.Box(x - 1000, bottom - tick, x + 1000, bottom), x
    else:
        side, box, along = "north", pya.Box(x - 1000, top_edge, x + 1000, top_edge + tick), x
    top.shapes(pin_layer).insert(box)
    low, high = spans.get(side, (along, along))
    spans[side] = (min(low, along), max(high, along))
for side in ("west", "east"):
    middle = sum(spans[side]) // 2
    label(edges[side], left - pixels(12) if side == "west" else right + pixels(12), middle + pixels(14),
          2 if side == "west" else 0, 1)
label(edges["north"], sum(spans["north"]) // 2, top_edge + pixels(20))
label(edges["south"], sum(spans["south"]) // 2, bottom - pixels(20))

# Draw the legend east of the die
legend_x = right + pixels(100)
step = pixels(22)
swatch = pixels(13)
y = top_edge
for key, words, _ in units:
    top.shapes(layers[key]).insert(pya.Box(legend_x, y - swatch, legend_x + swatch, y))
    label(f"{words} ({counts[key]:,} cells)", legend_x + swatch + pixels(6), y - swatch // 2, 0, 1)
    y -= step
top.shapes(memory_layer).insert(pya.Box(legend_x, y - swatch, legend_x + swatch, y))
label("SRAM macro", legend_x + swatch + pixels(6), y - swatch // 2, 0, 1)
y -= step
top.shapes(keepout_layer).insert(pya.Box(legend_x, y - swatch, legend_x + swatch, y))
label("keep-out for the chip's monitor", legend_x + swatch + pixels(6), y - swatch // 2, 0, 1)
y -= step
top.shapes(pin_layer).insert(pya.Box(legend_x, y - swatch // 2 - pixels(1), legend_x + swatch, y - swatch // 2 + pixels(1)))
label("signal pins", legend_x + swatch + pixels(6), y - swatch // 2, 0, 1)

# Set the colours and write the picture
view = pya.LayoutView()
view.show_layout(layout, False)
view.max_hier()
view.add_missing_layers()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "0")
view.set_config("text-color", "#000000")
view.set_config("text-point-mode", "false")
view.set_config("apply-text-trans", "true")
view.set_config("bitmap-oversampling", "2")
fill = {layout.get_info(layers[key]).layer: colour for key, _, colour in units}
style = view.begin_layers()
while not style.at_end():
    properties = style.current()
    number = properties.source_layer
    properties.dither_pattern = 0
    properties.width = 1
    if number in fill:
        properties.fill_color = fill[number]
        properties.frame_color = fill[number]
    elif number == 100:
        properties.dither_pattern = 1
        properties.frame_color = 0x000000
        properties.width = 2
    elif number == 101:
        properties.frame_color = 0xFFFFFF
        properties.fill_color = 0xFFFFFF
    elif number == 102:
        properties.dither_pattern = 1
        properties.frame_color = 0xC00000
        properties.width = 2
        properties.line_style = 2
    elif number == 103:
        properties.fill_color = 0x000000
        properties.frame_color = 0x000000
    view.set_layer_properties(style, properties)
    style.next()
view.zoom_box(pya.DBox(frame.left / 1000, frame.bottom / 1000, frame.right / 1000, frame.top / 1000))
width_px = round(frame.width() / per_pixel)
view.save_image(png_file, width_px, height_px)
print(f"picture units: {png_file}, {width_px} x {height_px} px")
