#!/usr/bin/env python3
"""Fan-in cones of the ECO's changed and new registers

Reads the reference netlist of the patched RTL and the netlist of the start database, finds the registers
that the patch adds and those that eco/changed_registers.txt names, and writes the cells of their data cones
as a Tcl file that eco/copy_cones.tcl reads. A cone net whose function a net of the start database already
gives, by random simulation over the registers, memories and ports that both netlists share, is taken from
the database instead of copied; the equivalence check of the ECO's netlist proves every such choice.

Without --rectify the changed registers' cones are copied too, and the old cones are swept once their
registers take the new ones. With --rectify FILE the changed registers keep their start data logic, and the
file's patch gates join the change to it; the rectified data of each changed register must equal the
reference's on the main set of patterns and on 24 further sets, or the script fails. Also writes the
estimate of cells added and removed.

usage: cones.py REFERENCE START CHANGED LIBERTY LEF... --tcl OUT.tcl --report OUT.txt [--rectify FILE]
"""

import argparse
import random
import re
import sys
from collections import defaultdict

FLOP_MASTERS = {"sg13g2_dfrbp_1", "sg13g2_sdfrbp_1"}
GATE_MASTER = "sg13g2_slgcp_1"
TIE_MASTERS = {"sg13g2_tiehi", "sg13g2_tielo"}
FLOP_DATA_PINS = {"D"}
FLOP_OUTPUTS = {"Q", "Q_N"}
PATTERN_BITS = 2048
MASK = (1 << PATTERN_BITS) - 1


def fail(message):
    print(f"cones: FAIL {message}")
    sys.exit(1)


def read_directions(lef_files):
    """Pin directions of every master in the LEF files"""
    directions = defaultdict(dict)
    for path in lef_files:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].rstrip(";").upper()
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return directions


def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


def read_netlist(path):
    """Instances (master, {pin: net}), input ports and output ports of a flat netlist"""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    instances = {}
    inputs = set()
    outputs = set()
    statement_pattern = re.compile(r"([^;]*);")
    connection_pattern = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", flags=re.S)
    for match in statement_pattern.finditer(text):
        statement = match.group(1).strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head in ("module", "endmodule", "wire"):
            if head == "endmodule" and "endmodule" not in statement:
                continue
            continue
        if head in ("input", "output"):
            body = statement.split(None, 1)[1]
            width = re.match(r"\[(\d+):(\d+)\]\s*(.*)", body)
            names = []
            if width:
                high, low, rest = int(width.group(1)), int(width.group(2)), width.group(3)
                for base in rest.split(","):
                    for bit in range(min(high, low), max(high, low) + 1):
                        names.append(f"{base.strip()}[{bit}]")
            else:
                names = [name.strip() for name in body.split(",")]
            (inputs if head == "input" else outputs).update(names)
            continue
        if head == "assign":
            fail(f"unparsed assignment in {path}: {statement[:100]}")
        instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, flags=re.S)
        if not instance:
            if statement.startswith("endmodule"):
                continue
            fail(f"unparsed statement in {path}: {statement[:100]}")
        master, name, body = instance.group(1), unescape(instance.group(2)), instance.group(3)
        pins = {}
        for pin, net in connection_pattern.findall(body):
            net = net.strip()
            if net.startswith("{"):
                # A bus, most significant bit first
                bits = [bit.strip() for bit in net.strip("{} \n").split(",")]
                for index, bit in enumerate(bits):
                    if bit:
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = unescape(bit)
            elif net:
                pins[pin] = unescape(net)
        instances[name] = (master, pins)
    return instances, inputs, outputs


def drivers_of(instances, directions):
    drivers = {}
    loads = defaultdict(list)
    for name, (master, pins) in instances.items():
        if master not in directions:
            fail(f"no LEF for master {master} of {name}")
        for pin, net in pins.items():
            direction = directions[master].get(pin)
            if direction is None:
                fail(f"no direction for {master}/{pin}")
            if direction == "OUTPUT":
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    return drivers, loads


def is_flop(master):
    return master in FLOP_MASTERS


def is_macro(master):
    return master.startswith("RM_")


def read_functions(liberty):
    """Python expressions of each cell's combinational outputs, from Liberty's function strings"""
    functions = defaultdict(dict)
    cell = None
    pin = None
    with open(liberty) as handle:
        for line in handle:
            match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and cell and pin:
                text = match.group(1)
                if "IQ" in text:
                    continue
                expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
                functions[cell][pin] = compile(f"({expression}) & MASK", f"{cell}/{pin}", "eval")
    return functions


def simulate(instances, drivers, functions, directions, seeds, salt="", density=2):
    """Values of every net over random patterns; register, memory and port values come from their names

    A salt gives another set of patterns, and a density of 1 or 3 makes an input 1 in one or seven of eight
    patterns, which reaches the rare cases of a wide decode."""
    values = {}

    def source(name):
        if name not in seeds:
            generator = random.Random(salt + name)
            words = [generator.getrandbits(PATTERN_BITS) for _ in range(3)]
            if density == 1:
                seeds[name] = words[0] & words[1] & words[2]
            elif density == 3:
                seeds[name] = words[0] | words[1] | words[2]
            else:
                seeds[name] = words[0]
        return seeds[name]

    def value(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            if current not in drivers:
                values[current] = source("port " + current)
                stack.pop()
                continue
            instance, pin = drivers[current]
            master, pins = instances[instance]
            if master in FLOP_MASTERS:
                base = source("register " + instance)
                values[current] = base if pin == "Q" else (~base) & MASK
                stack.pop()
                continue
            if pin not in functions.get(master, {}):
                values[current] = source(f"output {instance} {pin}")
                stack.pop()
                continue
            inputs = {name: net_name for name, net_name in pins.items() if directions[master][name] != "OUTPUT"}
            missing = [net_name for net_name in inputs.values() if net_name not in values]
            if missing:
                stack.extend(missing)
                continue
            arguments = {name: values[net_name] for name, net_name in inputs.items()}
            arguments["MASK"] = MASK
            values[current] = eval(functions[master][pin], {}, arguments)
            stack.pop()
        return values[net]

    return value


def data_net_name(text):
    """The net name that the check's patched netlist gives a connection text"""
    kind, rest = text.split(" ", 1)
    if kind == "new":
        return rest
    return f"rectify {text}"


def rectify(path, start, start_drivers, start_flops, new_flops, reference, directions, functions, new_nets,
            changed):
    """Patch gates of a rectify file: their cells, with the check's net names and the copy's connection texts

    Lines: 'gate NAME MASTER OUTPUT PIN=SIGNAL...' makes a gate whose output is net:NAME; 'patch REGISTER MASTER
    OUTPUT OLDPIN PIN=SIGNAL...' puts a gate between a changed register's start data net, on OLDPIN, and its D.
    A SIGNAL is reg:REGISTER/PIN (a start or new register's output), start:NET (a net of the start database)
    or net:NAME."""
    cells = []
    outputs = []
    patched = []
    nets = {}

    def signal(text, check_nets):
        kind, name = text.split(":", 1)
        if kind == "reg":
            register, pin = name.rsplit("/", 1)
            if register in start_flops:
                if pin not in start[register][1]:
                    fail(f"rectify: start register {register} has no net on {pin}")
                return start[register][1][pin], f"output {register} {pin}"
            if register in new_flops:
                return f"rectify flop {register} {pin}", f"flop {register} {pin}"
            fail(f"rectify: no register {register}")
        if kind == "start":
            if name not in start_drivers:
                fail(f"rectify: start net {name} has no driver")
            driver, pin = start_drivers[name]
            return name, f"output {driver} {pin}"
        if kind == "net":
            if name not in nets:
                fail(f"rectify: net:{name} is used before its gate")
            return nets[name]
        fail(f"rectify: signal {text} not understood")

    with open(path) as handle:
        for line in handle:
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if words[0] == "gate" and len(words) >= 5:
                name, master, output_pin, assignments = words[1], words[2], words[3], words[4:]
                old_pin = None
            elif words[0] == "patch" and len(words) >= 6:
                name, master, output_pin, old_pin, assignments = words[1], words[2], words[3], words[4], words[5:]
                if name not in changed:
                    fail(f"rectify: {name} is not a changed register")
            else:
                fail(f"rectify: line not understood: {line.strip()}")
            if master not in directions or output_pin not in functions.get(master, {}):
                fail(f"rectify: {master} has no output {output_pin}")
            cell_name = f"eco12_patch_{len(cells)}"
            output_net = f"eco12_net_patch_{len(cells)}"
            check_pins = {}
            texts = {}
            for assignment in assignments:
                pin, text = assignment.split("=", 1)
                check_pins[pin], texts[pin] = signal(text, nets)
            if old_pin:
                old_net = start[name][1]["D"]
                check_pins[old_pin], texts[old_pin] = signal(f"start:{old_net}", nets)
            inputs = {pin for pin, direction in directions[master].items()
                      if direction != "OUTPUT" and pin not in ("VDD", "VSS")}
            if set(check_pins) != inputs:
                fail(f"rectify: {cell_name} ({master}) connects {sorted(check_pins)}, the cell has {sorted(inputs)}")
            cells.append((cell_name, master, check_pins, output_pin, output_net))
            outputs.append((cell_name, master, texts))
            if old_pin:
                patched.append((name, f"new {output_net}"))
            else:
                nets[name] = (output_net, f"new {output_net}")
    missing = sorted(set(changed) - {name for name, _ in patched})
    if missing:
        fail(f"rectify: {len(missing)} changed registers have no patch, first {missing[0]}")
    return cells, outputs, patched


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("start")
    parser.add_argument("changed")
    parser.add_argument("liberty")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--rectify", help="patch gates for the changed registers, in place of copying their cones")
    arguments = parser.parse_args()

    directions = read_directions(arguments.lefs)
    print(f"cones: reading {arguments.reference}")
    reference, reference_inputs, _ = read_netlist(arguments.reference)
    print(f"cones: reading {arguments.start}")
    start, _, _ = read_netlist(arguments.start)
    reference_drivers, reference_loads = drivers_of(reference, directions)
    start_drivers, start_loads = drivers_of(start, directions)

    # Simulate both netlists on the same random values of their shared registers, memories and ports
    functions = read_functions(arguments.liberty)
    seeds = {}
    reference_value = simulate(reference, reference_drivers, functions, directions, seeds)
    start_value = simulate(start, start_drivers, functions, directions, seeds)
    start_nets = {}
    for net, (driver, pin) in sorted(start_drivers.items()):
        master = start[driver][0]
        if master in FLOP_MASTERS or is_macro(master) or master == GATE_MASTER or pin not in functions.get(master, {}):
            continue
        if driver.startswith(("clkbuf", "clkload", "clock_", "clk_")):
            continue
        start_nets.setdefault(start_value(net), net)

    # Check each start net that could stand in for a reference net on further sets of patterns, sparse and
    # dense as well as even, and keep a function only where every set agrees
    checks = []
    for round_index in range(24):
        salt = f"check {round_index} "
        density = (1, 2, 3)[round_index % 3]
        checks.append((simulate(reference, reference_drivers, functions, directions, {}, salt, density),
                       simulate(start, start_drivers, functions, directions, {}, salt, density)))

    def same_function(reference_net, start_net, inverted):
        for reference_check, start_check in checks:
            wanted = reference_check(reference_net)
            if inverted:
                wanted = (~wanted) & MASK
            if start_check(start_net) != wanted:
                return False
        return True

    # Registers of both netlists, by instance name
    reference_flops = {name for name, (master, _) in reference.items() if is_flop(master)}
    start_flops = {name for name, (master, _) in start.items() if is_flop(master)}
    new_flops = sorted(reference_flops - start_flops)
    lost_flops = sorted(start_flops - reference_flops)
    if lost_flops:
        fail(f"{len(lost_flops)} registers of the start database are not in the reference, first {lost_flops[0]}")

    # Changed registers, named by pattern
    patterns = []
    with open(arguments.changed) as handle:
        for line in handle:
            line = line.split("#", 1)[0].strip()
            if line:
                patterns.append(line)
    # Patterns take '*' alone as a wildcard, since register names hold brackets
    expressions = [re.compile(re.escape(pattern).replace(r"\*", ".*") + "$") for pattern in patterns]
    changed = sorted(name for name in reference_flops & start_flops
                     if any(expression.match(name) for expression in expressions))
    for pattern, expression in zip(patterns, expressions):
        if not any(expression.match(name) for name in changed):
            fail(f"pattern {pattern} matches no register of both netlists")
    print(f"cones: {len(new_flops)} new registers, {len(changed)} changed registers")

    # New registers must be clocked straight from clk, with no gate
    for name in new_flops:
        master, pins = reference[name]
        if pins.get("CLK") != "clk":
            fail(f"new register {name} is clocked by {pins.get('CLK')}, not by clk")

    # Copy the data cones, cell by cell, from the reference
    copied = {}
    new_nets = {}
    boundary = defaultdict(int)
    reused = set()
    inverters = []

    def reuse_allowed(net, inverted):
        """A start net of the same function or its complement, where that function is not near a constant"""
        pattern = reference_value(net)
        ones = bin(pattern).count("1")
        wanted = (~pattern) & MASK if inverted else pattern
        if wanted not in start_nets or not 16 <= ones <= PATTERN_BITS - 16:
            return False
        if not same_function(net, start_nets[wanted], inverted):
            boundary["start nets that a further check refused"] += 1
            return False
        return True

    def net_reference(net):
        """What the copy connects for a reference net: a new net or an existing driver"""
        if net in new_nets:
            return new_nets[net]
        if net not in reference_drivers:
            if net in reference_inputs:
                fail(f"a cone reaches input port {net}")
            fail(f"net {net} of the reference has no driver")
        driver, pin = reference_drivers[net]
        master = reference[driver][0]
        if is_flop(master) and driver in start_flops:
            reference_text = f"output {driver} {pin}"
            boundary["register outputs"] += 1
        elif is_macro(master):
            if driver not in start:
                fail(f"macro {driver} is not in the start database")
            reference_text = f"output {driver} {pin}"
            boundary["memory outputs"] += 1
        elif master == GATE_MASTER:
            fail(f"a data cone reaches clock gate {driver}")
        elif reuse_allowed(net, False):
            start_net = start_nets[reference_value(net)]
            driver, pin = start_drivers[start_net]
            reference_text = f"output {driver} {pin}"
            reused.add(start_net)
            boundary["start nets taken"] += 1
        elif reuse_allowed(net, True):
            # The complement of a start net, through one new inverter
            start_net = start_nets[(~reference_value(net)) & MASK]
            driver, pin = start_drivers[start_net]
            reference_text = f"new eco12_net_{len(new_nets)}"
            inverters.append((f"eco12_inverter_{len(inverters)}", f"output {driver} {pin}", reference_text))
            reused.add(start_net)
            boundary["start nets taken inverted"] += 1
        else:
            reference_text = f"new eco12_net_{len(new_nets)}"
            new_nets[net] = reference_text
            copy_cell(driver)
            return reference_text
        new_nets[net] = reference_text
        return reference_text

    def copy_cell(name):
        if name in copied:
            return
        master, pins = reference[name]
        cell_name = name if is_flop(master) else f"eco12_cell_{len(copied)}"
        copied[name] = (cell_name, master, {})
        for pin, net in sorted(pins.items()):
            if directions[master][pin] == "OUTPUT":
                continue
            copied[name][2][pin] = net_reference(net)

    # Outputs of the new registers are new nets before any cone reaches them
    for name in new_flops:
        for pin in FLOP_OUTPUTS:
            net = reference[name][1].get(pin)
            if net:
                new_nets[net] = f"flop {name} {pin}"
    targets = []
    for name in new_flops + ([] if arguments.rectify else changed):
        master, pins = reference[name]
        data = net_reference(pins["D"])
        targets.append((name, data, name in new_flops))

    # Rectification: each changed register keeps its start data logic, and the patch gates of the rectify file
    # join the change to it. Checked here on every set of patterns against the reference, and proved later by
    # the equivalence checks of the ECO's netlist.
    patch_cells = []
    patch_outputs = []
    if arguments.rectify:
        patch_cells, patch_outputs, patched = rectify(arguments.rectify, start, start_drivers, start_flops, new_flops,
                                                      reference, directions, functions, new_nets, changed)
        for name, data in patched:
            targets.append((name, data, False))
        checks_passed = 0
        for round_index, salt, density in [(-1, "", 2)] + [(index, f"check {index} ", (1, 2, 3)[index % 3])
                                                           for index in range(24)]:
            patched_start = dict(start)
            for name in new_flops:
                patched_start[name] = (reference[name][0], {pin: f"rectify flop {name} {pin}"
                                                            for pin in FLOP_OUTPUTS})
            for cell_name, master, pins, output_pin, output_net in patch_cells:
                patched_start[cell_name] = (master, dict(pins, **{output_pin: output_net}))
            for name, data in patched:
                master, pins = patched_start[name]
                patched_start[name] = (master, dict(pins, D=data_net_name(data)))
            patched_drivers, _ = drivers_of(patched_start, directions)
            patched_value = simulate(patched_start, patched_drivers, functions, directions, {}, salt, density)
            reference_check = simulate(reference, reference_drivers, functions, directions, {}, salt, density)
            for name in changed:
                if patched_value(patched_start[name][1]["D"]) != reference_check(reference[name][1]["D"]):
                    which = "the main pattern set" if round_index < 0 else f"further pattern set {round_index}"
                    fail(f"the rectified data of {name} differs from the reference on {which}")
            checks_passed += 1
        print(f"cones: {len(changed)} changed registers rectified by {len(patch_cells)} patch gates, "
              f"equal to the reference on {checks_passed} pattern sets")

    # Reset of each new register: the reset net of an existing register on the same reference net
    resets = {}
    for name in new_flops:
        net = reference[name][1]["RESET_B"]
        peers = sorted(load for load, pin in reference_loads[net]
                       if pin == "RESET_B" and load in start_flops)
        if not peers:
            fail(f"no existing register shares the reset of {name}")
        unit = name.split(".", 1)[0]
        same_unit = [peer for peer in peers if peer.split(".", 1)[0] == unit]
        resets[name] = (same_unit or peers)[0]

    # Old cones swept once the changed registers take new data: follow the start netlist's drivers back from
    # each changed register's data pin and remove a cell once none of its outputs has a load left
    removed = set()
    load_count = {net: len(items) for net, items in start_loads.items()}
    for net in reused:
        load_count[net] = load_count.get(net, 0) + 1
    stack = []
    for name in ([] if arguments.rectify else changed):
        net = start[name][1]["D"]
        load_count[net] -= 1
        stack.append(net)
    while stack:
        net = stack.pop()
        if load_count.get(net, 0) > 0 or net not in start_drivers:
            continue
        driver, _ = start_drivers[net]
        master, pins = start[driver]
        if driver in removed or is_flop(master) or is_macro(master) or master == GATE_MASTER:
            continue
        outputs = [pins[pin] for pin in pins if directions[master][pin] == "OUTPUT"]
        if any(load_count.get(output, 0) > 0 for output in outputs):
            continue
        removed.add(driver)
        for pin, input_net in pins.items():
            if directions[master][pin] != "OUTPUT":
                load_count[input_net] -= 1
                stack.append(input_net)

    # Tcl for the copy
    combinational = [entry for name, entry in copied.items() if not is_flop(entry[1])]
    with open(arguments.tcl, "w") as handle:
        handle.write(f"# generated by eco/cones.py from {arguments.reference} and {arguments.start}; do not edit\n")
        handle.write("set eco_cells {\n")
        for cell_name, master, pins in combinational:
            connections = " ".join(f"{{{pin} {{{reference_text}}}}}" for pin, reference_text in sorted(pins.items()))
            handle.write(f"  {{{cell_name} {master} {{{connections}}}}}\n")
        for cell_name, source_text, output_text in inverters:
            handle.write(f"  {{{cell_name} sg13g2_inv_1 {{{{A {{{source_text}}}}}}}}}\n")
        for cell_name, master, texts in patch_outputs:
            connections = " ".join(f"{{{pin} {{{text}}}}}" for pin, text in sorted(texts.items()))
            handle.write(f"  {{{cell_name} {master} {{{connections}}}}}\n")
        handle.write("}\n")
        handle.write("set eco_outputs {\n")
        for name, (cell_name, master, pins) in copied.items():
            if is_flop(master):
                continue
            for pin, net in reference[name][1].items():
                if directions[master][pin] == "OUTPUT":
                    handle.write(f"  {{{cell_name} {pin} {{{new_nets.get(net, 'unloaded')}}}}}\n")
        for cell_name, source_text, output_text in inverters:
            handle.write(f"  {{{cell_name} Y {{{output_text}}}}}\n")
        for cell_name, master, pins, output_pin, output_net in patch_cells:
            handle.write(f"  {{{cell_name} {output_pin} {{new {output_net}}}}}\n")
        handle.write("}\n")
        handle.write("set eco_registers {\n")
        for name, data, is_new in targets:
            reset = resets.get(name, "")
            handle.write(f"  {{{{{name}}} {{{data}}} {int(is_new)} {{{reset}}}}}\n")
        handle.write("}\n")
        handle.write("set eco_swept {\n")
        for name in sorted(removed):
            handle.write(f"  {{{name}}}\n")
        handle.write("}\n")

    # Estimate
    masters = defaultdict(int)
    for cell_name, master, pins in combinational:
        masters[master] += 1
    with open(arguments.report, "w") as handle:
        handle.write(f"# generated by eco/cones.py from {arguments.reference} and {arguments.start}\n")
        handle.write(f"new registers\t{len(new_flops)}\n")
        handle.write(f"changed registers\t{len(changed)}\n")
        handle.write(f"cone cells copied, inverters included\t{len(combinational) + len(inverters)}\n")
        handle.write(f"patch gates of the rectified registers\t{len(patch_cells)}\n")
        handle.write(f"old cone cells swept\t{len(removed)}\n")
        handle.write(f"cone inputs from start registers\t{boundary['register outputs']}\n")
        handle.write(f"cone inputs from memories\t{boundary['memory outputs']}\n")
        handle.write(f"cone nets taken from the start database\t{boundary['start nets taken']}\n")
        handle.write(f"cone nets taken inverted, through a new inverter\t{boundary['start nets taken inverted']}\n")
        handle.write(f"start nets refused by the further checks\t{boundary['start nets that a further check refused']}\n")
        for master, count in sorted(masters.items(), key=lambda item: -item[1]):
            handle.write(f"copied {master}\t{count}\n")
        for name in new_flops:
            handle.write(f"new register\t{name}\n")
        for name in changed:
            handle.write(f"changed register\t{name}\n")
    print(f"cones: {boundary['start nets taken']} cone nets taken from the start database, "
          f"{boundary['start nets that a further check refused']} refused by the further checks")
    print(f"cones: {boundary['start nets taken inverted']} more taken inverted, through a new inverter each")
    print(f"cones: {len(combinational) + len(inverters) + len(patch_cells)} cells to add "
          f"({len(patch_cells)} of them patch gates), {len(removed)} old cone cells to sweep, "
          f"{len(new_flops)} new registers, {len(changed)} changed registers")


if __name__ == "__main__":
    main()
