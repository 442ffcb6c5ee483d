# Abstract obstructions around the keep-out

import re
import sys

import klayout.db as db

raw_lef, tech_lef, settings, out_lef = sys.argv[1:5]


def setting(name):
    match = re.search(rf"^set {name} (\S+)", open(settings).read(), re.M)
    if not match:
        sys.exit(f"abstract: FAIL {settings} sets no {name}")
    return match.group(1)


def microns(text):
    return round(float(text) * 1000)


# Read the routing layers and their track pitch
layers = []
pitch = {}
layer = None
for line in open(tech_lef):
    words = line.split()
    if words[:1] == ["LAYER"] and len(words) == 2:
        layer = words[1]
    elif words[:2] == ["TYPE", "ROUTING"] and layer:
        layers.append(layer)
    elif words[:1] == ["PITCH"] and layer:
        pitch[layer] = microns(words[1])
    elif words[:1] == ["END"]:
        layer = None
top_layer = setting("max_routing_layer")
if top_layer not in layers:
    sys.exit(f"abstract: FAIL {top_layer} is no routing layer of {tech_lef}")
blocked = layers[: layers.index(top_layer) + 1]
free = layers[len(blocked):]

# Read the macro size and the pin shapes
text = open(raw_lef).read()
size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", text, re.M)
if not size:
    sys.exit(f"abstract: FAIL no SIZE in {raw_lef}")
width, height = microns(size.group(1)), microns(size.group(2))
pins = {name: db.Region() for name in layers}
pin_count = 0
for block in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S):
    pin_count += 1
    layer = None
    for line in block.group(2).splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and layer in pins:
            x0, y0, x1, y1 = (microns(word) for word in words[1:5])
            pins[layer].insert(db.Box(x0, y0, x1, y1))
        elif words[:1] in (["POLYGON"], ["VIA"]):
            sys.exit(f"abstract: FAIL pin {block.group(1)} has a {words[0]}, which this script does not open")

# Build the macro's area, the die less the north-east keep-out
keepout = microns(setting("keepout_size"))
die = db.Region(db.Box(0, 0, width, height))
corner = db.Region(db.Box(width - keepout, height - keepout, width, height))
area = die - corner

# Open each pin by one track pitch of its layer, so a wire of minimum width that lands on it keeps its spacing to
# the obstruction.
obstructions = {}
for name in blocked:
    opening = pins[name].sized(pitch.get(name, 0)) & die
    obstructions[name] = (area - opening).merged()

# Write the abstract with the new obstructions
def rectangles(region):
    lines = []
    for polygon in region.decompose_trapezoids(db.Polygon.TD_htrapezoids).each():
        box = polygon.bbox()
        if db.Polygon(box).area() != polygon.area():
            sys.exit("abstract: FAIL an obstruction is not rectilinear")
        lines.append(f"     RECT  {box.left / 1000:.3f} {box.bottom / 1000:.3f} {box.right / 1000:.3f} {box.top / 1000:.3f} ;")
    return lines


start = re.search(r"^  OBS\n", text, re.M)
end = re.search(r"^  END\nEND spurrite_cfa\n", text, re.M)
if not start or not end:
    sys.exit(f"abstract: FAIL no obstruction section in {raw_lef}")
section = ["  OBS"]
for name in blocked:
    section.append(f"    LAYER {name} ;")
    section += rectangles(obstructions[name])
section.append("    LAYER OVERLAP ;")
section += rectangles(area.merged())
section.append("  END")
# Name the project's scripts as the generator in place of the writer's own line
header = "# written by flow/abstract.tcl with the router's abstract writer, obstructions by flow/lef_keepout.py (make handoff)\n"
lef = header + text[: start.start()] + "\n".join(section) + "\n" + text[end.start() + len("  END\n"):]
lef = re.sub(r"^# generated-by: .*\n", "", lef, count=1, flags=re.M)
with open(out_lef, "w") as out:
    out.write(lef)

counts = ", ".join(f"{name} {len(rectangles(obstructions[name]))}" for name in blocked)
print(f"abstract: {pin_count} pins, obstructions on {counts}, OVERLAP {len(rectangles(area.merged()))}, free {' '.join(free)}")
print(f"abstract: wrote {out_lef}")
