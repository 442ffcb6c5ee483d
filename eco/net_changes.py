#!/usr/bin/env python3
"""Nets that differ between two DEFs of one design"""

import re
import sys


def nets(path):
    with open(path) as handle:
        text = handle.read()
    start = text.index("\nNETS ")
    end = text.index("END NETS", start)
    result = {}
    for statement in text[start:end].split(";")[1:]:
        statement = statement.strip()
        if not statement.startswith("-"):
            continue
        name = statement.split()[1]
        attributes = statement.find("+ ")
        head = statement[:attributes] if attributes >= 0 else statement
        connections = " ".join(sorted(re.findall(r"\(\s*(\S+\s+\S+)\s*\)", head)))
        routed = statement.find("+ ROUTED")
        wires = " ".join(statement[routed:].split()) if routed >= 0 else ""
        result[name] = (connections, wires)
    return result


def main():
    if len(sys.argv) not in (3, 4):
        print("usage: net_changes.py START.def FINAL.def [LIST_OF_NETS_WHOSE_WIRES_ALONE_CHANGED]")
        sys.exit(2)
    start, final = nets(sys.argv[1]), nets(sys.argv[2])
    pins = [name for name in final if name in start and start[name][0] != final[name][0]]
    wires = [name for name in final if name in start and start[name][0] == final[name][0]
             and start[name][1] != final[name][1]]
    new = [name for name in final if name not in start]
    gone = [name for name in start if name not in final]
    print(f"net changes: {len(pins)} with other pins, {len(wires)} with other wires alone, {len(new)} new, "
          f"{len(gone)} removed, {len(pins) + len(wires) + len(new) + len(gone)} in all")
    if len(sys.argv) == 4:
        with open(sys.argv[3], "w") as handle:
            handle.write("".join(f"{name}\n" for name in sorted(wires)))


if __name__ == "__main__":
    main()
