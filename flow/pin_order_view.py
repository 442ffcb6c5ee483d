# Pin order of the final layout

import re
import sys

def_file, out_file = sys.argv[1:3]

# Read the die and the pin section
text = open(def_file).read()
scale = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
die = [int(value) for value in re.search(r"^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \) ;", text, re.M).groups()]
section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
if not section:
    sys.exit(f"pin order: FAIL no PINS section in {def_file}")
del text
entries = [entry for entry in section.group(2).split(";\n") if entry.strip()]
if len(entries) != int(section.group(1)):
    sys.exit(f"pin order: FAIL {len(entries)} pins read, the section declares {section.group(1)}")

# Place each signal pin on its edge
sides = {"west": [], "east": [], "south": [], "north": []}
for entry in entries:
    head = re.match(r"\s*- (\S+) \+ NET \S+.*?\+ DIRECTION (\S+).*?\+ USE (\S+)", entry, re.S)
    if not head:
        sys.exit(f"pin order: FAIL unread pin entry: {entry.split()[:4]}")
    name, direction, use = head.groups()
    if use in ("POWER", "GROUND"):
        continue
    shapes = re.findall(r"\+ LAYER (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", entry)
    place = re.search(r"\+ (?:FIXED|PLACED) \( (\S+) (\S+) \) (\S+)", entry)
    if len(shapes) != 1 or not place:
        sys.exit(f"pin order: FAIL pin {name} has {len(shapes)} shapes or no placement")
    layer, *box = shapes[0]
    x0, y0, x1, y1 = (int(value) for value in box)
    x, y, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
    if orientation == "S":
        x0, y0, x1, y1 = -x1, -y1, -x0, -y0
    elif orientation in ("E", "W"):
        x0, y0, x1, y1 = (-y1, x0, -y0, x1) if orientation == "E" else (y0, -x1, y1, -x0)
    elif orientation != "N":
        sys.exit(f"pin order: FAIL pin {name} has orientation {orientation}")
    x0, y0, x1, y1 = x0 + x, y0 + y, x1 + x, y1 + y
    touched = [side for side, on in (("west", x0 == die[0]), ("east", x1 == die[2]),
                                     ("south", y0 == die[1]), ("north", y1 == die[3])) if on]
    if len(touched) != 1:
        sys.exit(f"pin order: FAIL pin {name} touches {touched or 'no edge'}")
    side = touched[0]
    if side in ("west", "east"):
        offset, width = (y0 + y1) / 2, y1 - y0
    else:
        offset, width = (x0 + x1) / 2, x1 - x0
    sides[side].append((offset, name, direction.lower(), layer, width))

# Write the sides in order along each edge
with open(out_file, "w") as out:
    out.write(f"# Pin order of spurrite_cfa, written by flow/pin_order_view.py from {def_file}\n")
    out.write("# Offsets are pin centres in um from the south-west corner: y on the west and east edges, x on the\n")
    out.write("# south and north edges. Width is the pin's extent along its edge.\n")
    out.write(f"# {'side':<6} {'index':>5}  {'pin':<18} {'direction':<9} {'offset':>9}  {'layer':<9} {'width':>6}\n")
    for side, pins in sides.items():
        for index, (offset, name, direction, layer, width) in enumerate(sorted(pins), 1):
            out.write(f"  {side:<6} {index:>5}  {name:<18} {direction:<9} {offset / scale:>9.3f}  {layer:<9} {width / scale:>6.3f}\n")
summary = ", ".join(f"{side} {len(pins)}" for side, pins in sides.items())
print(f"pin order: {sum(len(pins) for pins in sides.values())} signal pins ({summary}) in {out_file}")
