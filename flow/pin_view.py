#!/usr/bin/env python3
"""Pin-placement view of the macro"""

import argparse
import re
import sys

DESIGN = "spurrite_cfa"
ANCHOR_CELL = "u_output.u_limits_ram.g_256x32.u_macro"
ANCHOR_MASTER = "RM_IHPSG13_1P_256x32_c2_bm_bist"


def fail(message):
    print(f"pin view: FAIL {message}")
    sys.exit(1)


def statements(text):
    """Split DEF text into statements of tokens, without comments."""
    text = re.sub(r"#[^\n]*", "", text)
    result = []
    current = []
    for token in text.split():
        if token == ";":
            result.append(current)
            current = []
        elif token.endswith(";"):
            current.append(token[:-1])
            result.append(current)
            current = []
        else:
            current.append(token)
    if current:
        result.append(current)
    return result


def read_site(path):
    """Width and height in microns of the core site of a cell LEF."""
    with open(path) as handle:
        text = handle.read()
    for match in re.finditer(r"^SITE\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
        body = match.group(2)
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        if re.search(r"CLASS\s+CORE", body) and size:
            return match.group(1), float(size.group(1)), float(size.group(2))
    fail(f"no core site in {path}")


def to_dbu(value, units):
    return int(round(float(value) * units))


# LEF abstract, read line by line as the abstract writer gives it
def read_lef(path):
    with open(path) as handle:
        lines = [line.split("#")[0].strip().rstrip(";").split() for line in handle]
    units = 1000
    die = None
    pins = []
    pin = None
    port = None
    layer = None
    section = None
    for number, words in enumerate(lines, 1):
        if not words:
            continue
        where = f"{path}:{number}"

        # Shapes of a port
        if port is not None:
            if words == ["END"]:
                if not port["shapes"]:
                    fail(f"{where}: a port of pin {pin['name']} has no shapes")
                pin["ports"].append(port)
                port = None
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and len(words) == 5 and layer:
                box = [to_dbu(value, units) for value in words[1:]]
                port["shapes"].append((layer, min(box[0], box[2]), min(box[1], box[3]), max(box[0], box[2]),
                                       max(box[1], box[3])))
            else:
                fail(f"{where}: port statement not understood: {' '.join(words)}")
            continue

        # Statements of a pin
        if pin is not None:
            if words == ["END", pin["name"]]:
                if not pin["ports"]:
                    fail(f"{where}: pin {pin['name']} has no port")
                pin["special"] = pin["use"] in ("POWER", "GROUND")
                pins.append(pin)
                pin = None
            elif words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif words[0] == "USE":
                pin["use"] = words[1]
            elif words[0].startswith("ANTENNA") or words[0] == "SHAPE":
                pass
            elif words == ["PORT"]:
                port = {"status": "FIXED", "shapes": []}
                layer = None
            else:
                fail(f"{where}: pin statement not understood: {' '.join(words)}")
            continue

        # Obstructions and other sections are skipped to their END
        if section is not None:
            if words == ["END"] or words == ["END", section]:
                section = None
            continue
        if words[:2] == ["DATABASE", "MICRONS"]:
            units = int(float(words[2]))
        elif words[0] == "MACRO" and words[1] != DESIGN:
            fail(f"{where}: macro {words[1]} is not {DESIGN}")
        elif words[0] == "SIZE":
            die = (0, 0, to_dbu(words[1], units), to_dbu(words[3], units))
        elif words[0] == "ORIGIN" and (float(words[1]) != 0 or float(words[2]) != 0):
            fail(f"{where}: the origin is {words[1]} {words[2]}, not 0 0")
        elif words[0] == "PIN":
            pin = {"name": words[1], "net": words[1], "direction": "INPUT", "use": "SIGNAL", "ports": []}
        elif words[0] == "OBS":
            section = "OBS"
    if pin is not None or port is not None:
        fail(f"{path} ends inside pin {pin['name'] if pin else ''}")
    if die is None:
        fail(f"{path} gives no SIZE for {DESIGN}")
    return units, die, pins


# Layout DEF
def read_def(path, site_width, site_height):
    # Keep the header, rows and pins, and stop after the pins
    kept = []
    skipping = None
    with open(path) as handle:
        for line in handle:
            word = line.split(None, 1)[0] if line.strip() else ""
            if skipping:
                if line.startswith(f"END {skipping}"):
                    skipping = None
                continue
            if word in ("COMPONENTS", "VIAS", "NONDEFAULTRULES", "PROPERTYDEFINITIONS", "BLOCKAGES", "SPECIALNETS", "NETS",
                        "REGIONS", "GROUPS", "FILLS"):
                skipping = word
                continue
            if word in ("TRACKS", "GCELLGRID"):
                continue
            kept.append(line)
            if line.startswith("END PINS"):
                break
    text = "".join(kept)
    units = None
    die = None
    rows = []
    pins = []
    in_pins = False
    for words in statements(text):
        if not words:
            continue
        if in_pins:
            if words[:2] == ["END", "PINS"]:
                in_pins = False
            elif words[0] == "-":
                pins.append(read_def_pin(words, path))
            else:
                fail(f"{path}: pin statement not understood: {' '.join(words[:8])}")
            continue
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = int(words[3])
        elif words[0] == "DIEAREA":
            points = [int(value) for value in words[1:] if value not in "()"]
            if len(points) != 4:
                fail(f"{path}: the die is not a rectangle")
            die = tuple(points)
        elif words[0] == "ROW":
            rows.append(words)
        elif words[0] == "PINS":
            in_pins = True
    if units is None or die is None:
        fail(f"{path} gives no units or no die area")
    if not rows:
        fail(f"{path} has no rows")

    # Core: the rows' extent
    width = to_dbu(site_width, units)
    height = to_dbu(site_height, units)
    boxes = []
    for words in rows:
        if len(words) < 13 or words[6] != "DO" or words[10] != "STEP":
            fail(f"{path}: row not understood: {' '.join(words)}")
        x, y = int(words[3]), int(words[4])
        count_x, count_y = int(words[7]), int(words[9])
        step_x, step_y = int(words[11]), int(words[12])
        right = x + (count_x - 1) * step_x + width
        top = y + (count_y - 1) * step_y + height
        boxes.append((x, y, right, top))
    core = (min(box[0] for box in boxes), min(box[1] for box in boxes), max(box[2] for box in boxes),
            max(box[3] for box in boxes))
    return units, die, core, pins


def read_def_pin(words, path):
    name = words[1]
    pin = {"name": name, "net": name, "direction": "INPUT", "use": "SIGNAL", "special": False, "ports": []}
    port = None
    index = 2
    while index < len(words):
        word = words[index]
        if word != "+":
            fail(f"{path}: pin {name}: '{word}' not understood")
        key = words[index + 1]
        index += 2
        if key == "NET":
            pin["net"] = words[index]
            index += 1
        elif key == "SPECIAL":
            pin["special"] = True
        elif key == "DIRECTION":
            pin["direction"] = words[index]
            index += 1
        elif key == "USE":
            pin["use"] = words[index]
            index += 1
        elif key == "PORT":
            port = {"status": None, "shapes": []}
            pin["ports"].append(port)
        elif key == "LAYER":
            if port is None:
                port = {"status": None, "shapes": []}
                pin["ports"].append(port)
            layer = words[index]
            index += 1
            numbers = []
            while len(numbers) < 4:
                if words[index] in ("(", ")"):
                    index += 1
                    continue
                try:
                    numbers.append(int(words[index]))
                except ValueError:
                    fail(f"{path}: pin {name}: layer {layer} shape not understood at '{words[index]}'")
                index += 1
            while index < len(words) and words[index] == ")":
                index += 1
            port["shapes"].append((layer, min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                                   max(numbers[0], numbers[2]), max(numbers[1], numbers[3])))
        elif key in ("FIXED", "PLACED", "COVER"):
            x, y, orient = int(words[index + 1]), int(words[index + 2]), words[index + 4]
            index += 5
            if orient != "N":
                fail(f"{path}: pin {name} is placed in orientation {orient}, only N is read")
            if port is None:
                fail(f"{path}: pin {name} is placed before any shape")
            port["status"] = key
            # Shapes are kept relative to the die, as the LEF gives them
            port["shapes"] = [(layer, x + left, y + bottom, x + right, y + top)
                              for layer, left, bottom, right, top in port["shapes"]]
        else:
            fail(f"{path}: pin {name}: '+ {key}' not understood")
    for port in pin["ports"]:
        if port["status"] is None or not port["shapes"]:
            fail(f"{path}: pin {name} has an unplaced or empty port")
    if not pin["ports"]:
        fail(f"{path}: pin {name} has no shape")
    return pin


def write_view(path, title, units, die, core, site, pins):
    name, site_width, site_height = site
    width = to_dbu(site_width, units)
    height = to_dbu(site_height, units)
    columns = (core[2] - core[0]) // width
    lines = (core[3] - core[1]) // height
    if columns * width != core[2] - core[0] or lines * height != core[3] - core[1]:
        fail(f"the core {core} is not a whole number of {name} sites")
    top_orient = "N" if (lines - 1) % 2 == 0 else "FS"

    with open(path, "w") as handle:
        handle.write(f"# {title}\n")
        handle.write("VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\n")
        handle.write(f"DESIGN {DESIGN} ;\nUNITS DISTANCE MICRONS {units} ;\n\n")
        handle.write(f"DIEAREA ( {die[0]} {die[1]} ) ( {die[2]} {die[3]} ) ;\n\n")
        # The lowest and highest rows of the core, whose box is the core
        handle.write(f"ROW CORE_BOTTOM {name} {core[0]} {core[1]} N DO {columns} BY 1 STEP {width} 0 ;\n")
        handle.write(f"ROW CORE_TOP {name} {core[0]} {core[3] - height} {top_orient} DO {columns} BY 1 "
                     f"STEP {width} 0 ;\n\n")
        # One unplaced cell, since the sign-off command reads a start view only when it holds a cell
        handle.write(f"COMPONENTS 1 ;\n    - {ANCHOR_CELL} {ANCHOR_MASTER} ;\nEND COMPONENTS\n\n")
        handle.write(f"PINS {len(pins)} ;\n")
        for pin in sorted(pins, key=lambda item: item["name"]):
            special = " + SPECIAL" if pin["special"] else ""
            handle.write(f"    - {pin['name']} + NET {pin['net']}{special} + DIRECTION {pin['direction']} "
                         f"+ USE {pin['use']}\n")
            for port in pin["ports"]:
                # Each port stands at the middle of its first shape
                first = port["shapes"][0]
                x = (first[1] + first[3]) // 2
                y = (first[2] + first[4]) // 2
                handle.write("      + PORT\n")
                for layer, left, bottom, right, top in port["shapes"]:
                    handle.write(f"        + LAYER {layer} ( {left - x} {bottom - y} ) ( {right - x} {top - y} )\n")
                handle.write(f"        + {port['status']} ( {x} {y} ) N")
                handle.write("\n" if port is not pin["ports"][-1] else " ;\n")
        handle.write("END PINS\n\nEND DESIGN\n")


def main():
    parser = argparse.ArgumentParser(description="Write a DEF of the die and pins alone from a layout DEF or a LEF abstract")
    parser.add_argument("source", help="layout DEF, or LEF abstract of the macro")
    parser.add_argument("view", help="DEF to write")
    parser.add_argument("--site-lef", required=True, help="cell LEF that gives the core site")
    parser.add_argument("--core", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"),
                        help="core box in um, for an abstract, which has no rows")
    arguments = parser.parse_args()

    site = read_site(arguments.site_lef)
    if arguments.source.endswith(".lef"):
        if arguments.core is None:
            fail("an abstract needs --core, since it has no rows")
        units, die, pins = read_lef(arguments.source)
        core = tuple(to_dbu(value, units) for value in arguments.core)
    else:
        units, die, core, pins = read_def(arguments.source, site[1], site[2])
        if arguments.core is not None:
            given = tuple(to_dbu(value, units) for value in arguments.core)
            if given != core:
                fail(f"the rows span {core}, not the given core {given}")

    # Check the pins before writing
    if not pins:
        fail(f"{arguments.source} has no pins")
    names = [pin["name"] for pin in pins]
    if len(set(names)) != len(names):
        fail(f"{arguments.source} names a pin twice")
    for pin in pins:
        for port in pin["ports"]:
            for layer, left, bottom, right, top in port["shapes"]:
                if left < die[0] or bottom < die[1] or right > die[2] or top > die[3]:
                    fail(f"pin {pin['name']} reaches outside the die")

    title = f"pin-placement view of {DESIGN}, written by flow/pin_view.py from {arguments.source}"
    write_view(arguments.view, title, units, die, core, site, pins)
    signal = sum(1 for pin in pins if pin["use"] not in ("POWER", "GROUND"))
    print(f"pin view: {len(pins)} pins ({signal} signal, {len(pins) - signal} supply), die "
          f"{die[2] / units:.2f} x {die[3] / units:.2f} um, core {core[0] / units:.2f} {core[1] / units:.2f} "
          f"{core[2] / units:.2f} {core[3] / units:.2f} um, written to {arguments.view}")


if __name__ == "__main__":
    main()
