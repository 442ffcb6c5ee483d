#!/usr/bin/env python3
# Clock-gating estimate

import argparse
import collections
import functools
import heapq
import json
import re
import sys

UNITS = ["u_axi", "u_cmd", "u_pose", "u_select", "u_lane[0]", "u_lane[1]", "u_gram", "u_solver", "u_output", "top"]
CONE_LEAVES = 12
CONE_DEPTH = 8
TABLE_COLUMNS = ["instance", "unit", "gate_1p0", "form", "enable_net", "inactive", "load_fraction",
                 "q_toggle_fraction", "mux_cells", "mux_power_w"]
SPLIT_COLUMNS = ["key", "value", "unit", "meaning"]


class EstimateError(Exception):
    pass


def fail(message):
    raise EstimateError(message)


def open_input(path, what):
    try:
        return open(path)
    except OSError as error:
        fail(f"cannot read {what} {path}: {error.strerror}")


def unit_of(instance):
    head = re.split(r"[./]", instance, maxsplit=1)[0]
    if head == "u_lane[0]" or head == "u_lane[1]":
        return head
    return head if head in UNITS else "top"


# Liberty

def compile_function(text, cell):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*+^()&|']|\s+", text)
    if "".join(tokens) != text:
        fail(f"liberty: cannot parse function '{text}' of {cell}")
    names = []
    parts = []
    for token in tokens:
        if token.isspace():
            continue
        if token in ("!",):
            parts.append("~")
        elif token in ("*", "&"):
            parts.append("&")
        elif token in ("+", "|"):
            parts.append("|")
        elif token in ("^", "(", ")"):
            parts.append(token)
        elif token == "0":
            parts.append("0")
        elif token == "1":
            parts.append("ALL")
        elif token == "'":
            fail(f"liberty: postfix negation in {cell} is not handled")
        else:
            if token not in names:
                names.append(token)
            parts.append(f"v[{token!r}]")
    return names, compile(" ".join(parts), cell, "eval")


def read_liberty(path):
    cells = {}
    cell = None
    pin = None
    group = []
    with open_input(path, "Liberty") as handle:
        for line in handle:
            stripped = line.strip()
            opens = stripped.count("{")
            closes = stripped.count("}")
            if opens:
                match = re.match(r"(\w+)\s*\(([^)]*)\)\s*\{", stripped)
                kind, name = (match.group(1), match.group(2).strip().strip('"')) if match else ("other", "")
                group.append(kind)
                if kind == "cell":
                    cell = {"pins": {}, "sequential": False, "name": name}
                    cells[name] = cell
                elif kind == "pin" and cell is not None and group[-2] == "cell":
                    pin = {"direction": None, "function": None, "capacitance": 0.0, "power": []}
                    cell["pins"][name] = pin
                elif kind in ("ff", "latch", "statetable") and cell is not None:
                    cell["sequential"] = True
                elif kind == "internal_power" and pin is not None and group[-2] == "pin":
                    pin["power"].append({"when": "", "rise_power": [], "fall_power": []})
                for _ in range(opens - 1):
                    group.append("other")
            if not opens and pin is not None:
                match = re.match(r"(direction|function|capacitance)\s*:\s*\"?([^\";]*)\"?\s*;", stripped)
                if match and group[-1] == "pin":
                    key, value = match.groups()
                    pin[key] = float(value) if key == "capacitance" else value
                elif stripped.startswith("when") and group[-1] == "internal_power" and pin["power"]:
                    pin["power"][-1]["when"] = stripped.split('"')[1]
                elif stripped.startswith("index_") and group[-1] in ("rise_power", "fall_power") and pin["power"]:
                    pin["power"][-1][group[-1]].append(("index", [float(x) for x in re.findall(r"[-\d.eE]+", stripped.split("(", 1)[1])]))
                elif stripped.startswith('"') and group[-1] in ("rise_power", "fall_power") and pin["power"]:
                    pin["power"][-1][group[-1]].append(("row", [float(x) for x in re.findall(r"[-\d.eE]+", stripped)]))
            for _ in range(closes):
                if not group:
                    fail(f"liberty: unbalanced braces in {path}")
                kind = group.pop()
                if kind == "cell":
                    cell = None
                elif kind == "pin" and group and group[-1] == "cell":
                    pin = None
    for name, cell in cells.items():
        functions = {}
        for pin_name, pin in cell["pins"].items():
            if pin["direction"] == "output" and pin["function"]:
                if re.search(r"\bI[QN]", pin["function"]):
                    cell["sequential"] = True
                else:
                    functions[pin_name] = compile_function(pin["function"], name)
        cell["functions"] = functions
    if not cells:
        fail(f"liberty: no cell in {path}")
    return cells


def table_energy(pin, kind, slew, load=None, when=None):
    groups = [group for group in pin["power"] if when is None or when in group["when"]]
    if not groups:
        fail(f"liberty: no internal power group for '{when}'")

    def interpolate(axis, values, point):
        if len(axis) == 1:
            return values[0]
        for i in range(len(axis) - 1):
            if point <= axis[i + 1] or i == len(axis) - 2:
                share = (point - axis[i]) / (axis[i + 1] - axis[i])
                return values[i] + share * (values[i + 1] - values[i])

    energies = []
    for group in groups:
        indexes = [values for tag, values in group[kind] if tag == "index"]
        rows = [values for tag, values in group[kind] if tag == "row"]
        if not rows:
            fail(f"liberty: empty {kind} table")
        if not indexes:
            energies.append(rows[0][0])
        elif len(rows) == 1:
            energies.append(interpolate(indexes[0], rows[0], slew))
        else:
            column = [interpolate(indexes[1], row, load) for row in rows]
            energies.append(interpolate(indexes[0], column, slew))
    return sum(energies) / len(energies)


# Netlist

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBdhHoO][0-9a-fA-FxXzZ_]+|\d+|\S")


def read_netlist(path, liberty):
    with open_input(path, "netlist") as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    instances = {}
    for statement in text.split(";"):
        tokens = TOKEN.findall(statement)
        if not tokens or tokens[0] in ("module", "input", "output", "inout", "wire", "endmodule"):
            continue
        if tokens[0] == "assign":
            fail(f"netlist: assign statements are not handled: {statement.strip()[:80]}")
        if len(tokens) < 4 or tokens[2] != "(":
            fail(f"netlist: cannot parse statement: {statement.strip()[:80]}")
        cell = tokens[0]
        name = tokens[1].lstrip("\\")
        pins = {}
        index = 3
        while index < len(tokens):
            if tokens[index] != ".":
                index += 1
                continue
            pin = tokens[index + 1]
            if tokens[index + 2] != "(":
                fail(f"netlist: cannot parse pin {pin} of {name}")
            depth = 1
            cursor = index + 3
            parts = []
            while depth:
                token = tokens[cursor]
                depth += (token == "(") - (token == ")")
                if depth:
                    parts.append(token)
                cursor += 1
            if parts and "{" not in parts:
                pins[pin] = "".join(part.lstrip("\\") for part in parts)
            index = cursor
        instances[name] = (cell, pins)
    if not instances:
        fail(f"netlist: no instance in {path}")
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        master = liberty.get(cell)
        for pin, net in pins.items():
            direction = master["pins"].get(pin, {}).get("direction") if master else None
            if direction == "output":
                drivers[net] = (name, pin)
            elif direction == "input" or (master is None and not pin.endswith("DOUT")):
                loads[net].append((name, pin))
    return instances, drivers, loads


def read_activity(path):
    activity = {}
    pattern = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    with open_input(path, "activity") as handle:
        trailer = False
        for number, line in enumerate(handle, 1):
            match = pattern.match(line.rstrip("\n"))
            if match and not trailer:
                activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
                continue

            # Skip the loop that applies the table, which ends the file
            if line.startswith("foreach {objects setter}"):
                trailer = True
            if not trailer:
                fail(f"activity: cannot parse line {number}: {line.strip()[:80]}")
    if not activity:
        fail(f"activity: no pin activity in {path}")
    return activity


def read_registers(path):
    registers = {}
    with open_input(path, "registers") as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"registers: line {number} has {len(fields)} fields, expected 6")
            source, fate, instance, pin, polarity, detail = fields
            if fate == "removed":
                continue
            if fate != "kept":
                fail(f"registers: line {number} has unknown fate '{fate}'")
            if detail == "-":
                gate = None
            elif detail.startswith("behind the clock gate "):
                gate = detail[len("behind the clock gate "):].replace("/", ".")
            else:
                fail(f"registers: line {number} has unknown detail '{detail}'")
            registers[instance.replace("/", ".")] = gate
    if not registers:
        fail(f"registers: no register in {path}")
    return registers


def read_power(path):
    power = {}
    with open_input(path, "instance power") as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"instance power: unexpected header in {path}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"instance power: cannot parse line {number}")
            power[fields[0]] = (fields[1], float(fields[2]), float(fields[3]), float(fields[4]))
    return power


def read_wire_caps(path, nets):
    caps = {}
    names = {}
    with open_input(path, "parasitics") as handle:
        section = None
        for line in handle:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                if line.startswith("*") and " " in line:
                    key, name = line.split(None, 1)
                    names[key] = name.strip().replace("\\", "")
                    continue
                if line.strip():
                    section = None
            if line.startswith("*D_NET"):
                _, key, total = line.split()
                name = names.get(key, key.replace("\\", ""))
                if name in nets:
                    caps[name] = float(total)
    missing = [net for net in nets if net not in caps]
    if missing:
        fail(f"parasitics: {len(missing)} clock nets have no D_NET, first {missing[0]}")
    return caps


# Enable of one register

@functools.lru_cache(maxsize=None)
def variable_table(index, count):
    block = 1 << index
    pattern = ((1 << block) - 1) << block
    period = 2 * block
    table = 0
    for start in range(0, 1 << count, period):
        table |= pattern << start
    return table


def find_enable(register, pins, instances, drivers, loads, liberty):
    data = pins.get("D")
    q_net = pins.get("Q")
    qn_net = pins.get("Q_N")
    if data is None or q_net is None:
        fail(f"netlist: register {register} has no D or Q connection")
    order = [data]
    depth = {data: 0}
    expanded = {}
    leaves = 1

    def inputs_of(net):
        if net in (q_net, qn_net) or net not in drivers:
            return None
        name, pin = drivers[net]
        cell = liberty.get(instances[name][0])
        if cell is None or cell["sequential"] or pin not in cell["functions"]:
            return None
        inputs, code = cell["functions"][pin]
        input_nets = {}
        for input_pin in inputs:
            if input_pin not in instances[name][1]:
                fail(f"netlist: {name} has no net on {input_pin}")
            input_nets[input_pin] = instances[name][1][input_pin]
        return name, input_nets, code

    # Expand first the nets that add the fewest new leaves, so that the select side reconverges
    queue = [(0, 0, data)]
    while queue:
        cost, _, net = heapq.heappop(queue)
        found = inputs_of(net)
        if found is None:
            continue
        name, input_nets, code = found
        fresh = sorted(n for n in set(input_nets.values()) if n not in depth)
        added = len([n for n in fresh if n not in (q_net, qn_net)])
        if added > cost:
            heapq.heappush(queue, (added, depth[net], net))
            continue
        step = 0 if len(input_nets) == 1 else 1
        if depth[net] + step > CONE_DEPTH or leaves - 1 + added > CONE_LEAVES:
            continue
        expanded[net] = found
        leaves += added - 1
        for input_net in fresh:
            depth[input_net] = depth[net] + step
            order.append(input_net)
            heapq.heappush(queue, (0, depth[input_net], input_net))
    variables = [n for n in order if n not in expanded and n not in (q_net, qn_net)]
    count = 1 + len(variables)
    everything = (1 << (1 << count)) - 1
    tables = {q_net: variable_table(0, count)}
    if qn_net:
        tables[qn_net] = everything & ~tables[q_net]

    # Give a flop's Q_N the complement of its Q, since both can reach one cone
    partner = {}
    for net in variables:
        if net in drivers:
            name, pin = drivers[net]
            if pin in ("Q", "Q_N") and liberty.get(instances[name][0], {}).get("sequential"):
                partner[net] = (name, pin)
    index = 1
    slots = {}
    for net in variables:
        if net in partner:
            name, pin = partner[net]
            if name in slots:
                other_index, other_pin = slots[name]
                table = variable_table(other_index, count)
                tables[net] = table if pin == other_pin else everything & ~table
                continue
            slots[name] = (index, pin)
        tables[net] = variable_table(index, count)
        index += 1

    def table_of(net):
        if net in tables:
            return tables[net]
        name, input_nets, code = expanded[net]
        values = {pin: table_of(input_net) for pin, input_net in input_nets.items()}
        tables[net] = eval(code, {"ALL": everything}, {"v": values}) & everything
        return tables[net]

    for net in reversed(order):
        table_of(net)

    # Pick the net whose inactive level holds the register in the most input patterns
    hold = everything & ~(tables[data] ^ tables[q_net])
    best = None
    for net in order:
        table = tables[net]
        if net == data or table in (0, everything, tables[q_net], everything & ~tables[q_net]):
            continue
        for inactive in (0, 1):
            held = table if inactive else everything & ~table
            if held & ~hold:
                continue
            cover = held.bit_count()
            key = (-cover, depth[net], net, inactive)
            if best is None or key < best:
                best = key
    if best is None:
        return None

    # Collect the hold path: cells that see Q and feed this register alone
    on_cone = {expanded[net][0] for net in expanded}
    q_high = tables[q_net]
    q_low = everything & ~q_high
    mux = {}
    for net, (name, input_nets, code) in expanded.items():
        table = tables[net]

        # Q is variable 0, so the two cofactors sit on odd and even bits
        if (table & q_high) >> 1 == table & q_low:
            continue
        outside = [load for load, pin in loads.get(net, [])
                   if load not in on_cone and load != register and not instances[load][0].startswith("sg13g2_antenna")]
        if not outside:
            mux[net] = name

    # Name the form by the cells from D back along the hold path
    path = []
    net = data
    while net in expanded and len(path) < 6:
        name, input_nets, code = expanded[net]
        path.append(instances[name][0].replace("sg13g2_", ""))
        following = [input_net for input_net in input_nets.values() if input_net in mux]
        if not following:
            break
        net = following[0]
    return {"net": best[2], "inactive": best[3], "mux": sorted(mux.values()), "form": "<".join(path) or "direct"}


def boundary_cone(net, instances, drivers, liberty, limit):
    leaves = {}
    nodes = {}
    stack = [net]
    while stack:
        current = stack.pop()
        if current in nodes or current in leaves:
            continue
        driver = drivers.get(current)
        cell = liberty.get(instances[driver[0]][0]) if driver else None
        if driver and cell and cell["sequential"] and driver[1] in ("Q", "Q_N"):
            leaves[current] = (driver[0], driver[1] == "Q_N")
        elif driver and cell and driver[1] in cell["functions"]:
            inputs, code = cell["functions"][driver[1]]
            input_nets = {pin: instances[driver[0]][1][pin] for pin in inputs}
            nodes[current] = (input_nets, code)
            stack.extend(input_nets.values())
        else:
            leaves[current] = (current, False)
        if len({name for name, _ in leaves.values()}) > limit or len(nodes) > 400:
            return None
    return leaves, nodes


def evaluate_cone(net, cone, variables, everything):
    leaves, nodes = cone
    tables = {}
    for leaf, (name, inverted) in leaves.items():
        table = variables[name]
        tables[leaf] = everything & ~table if inverted else table

    def table_of(current):
        if current not in tables:
            input_nets, code = nodes[current]
            values = {pin: table_of(input_net) for pin, input_net in input_nets.items()}
            tables[current] = eval(code, {"ALL": everything}, {"v": values}) & everything
        return tables[current]

    return table_of(net)


def check_enables(rows, instances, drivers, liberty, arguments):
    print("extract: reading the new synthesis to compare enables")
    new_instances, new_drivers, _ = read_netlist(arguments.check_netlist, liberty)
    new_registers = read_registers(arguments.check_registers)
    by_instance = {row[0]: row for row in rows}
    groups = collections.defaultdict(list)
    gate_of = {}
    for register, gate in new_registers.items():
        if gate and "clockgate$" in gate and register in by_instance and by_instance[register][2] == "-":
            groups[new_instances[gate][1]["GATE"]].append(by_instance[register])
            gate_of.setdefault(new_instances[gate][1]["GATE"], gate)
    verdicts = collections.Counter()
    bits = collections.Counter()
    examples = collections.defaultdict(list)
    for enable, members in groups.items():

        # Compare the new gate enable with the one chosen for most of its bits, both down to flops and ports
        chosen = collections.Counter((row[4], row[5]) for row in members if row[4] != "-")
        if not chosen:
            verdicts["unresolved"] += 1
            bits["unresolved"] += len(members)
            continue
        (old_net, inactive), _ = chosen.most_common(1)[0]
        new_cone = boundary_cone(enable, new_instances, new_drivers, liberty, 14)
        old_cone = boundary_cone(old_net, instances, drivers, liberty, 14)
        if new_cone is None or old_cone is None:
            verdicts["too large"] += 1
            bits["too large"] += len(members)
            continue
        names = sorted({name for name, _ in new_cone[0].values()} | {name for name, _ in old_cone[0].values()})
        if len(names) > 16:
            verdicts["too large"] += 1
            bits["too large"] += len(members)
            continue
        everything = (1 << (1 << len(names))) - 1
        variables = {name: variable_table(index, len(names)) for index, name in enumerate(names)}
        new_table = evaluate_cone(enable, new_cone, variables, everything)
        old_table = evaluate_cone(old_net, old_cone, variables, everything)
        if inactive == "1":
            old_table = everything & ~old_table
        if new_table == old_table:
            verdict = "equal"
        elif new_table & ~old_table == 0:
            verdict = "new enable narrower"
        elif old_table & ~new_table == 0:
            verdict = "new enable wider"
        else:
            verdict = "different"
        verdicts[verdict] += 1
        bits[verdict] += len(members)
        if verdict != "equal":
            examples[verdict].append(gate_of[enable])
    for verdict in ("equal", "new enable narrower", "new enable wider", "different", "too large", "unresolved"):
        print(f"extract: enable check {verdict}: {verdicts[verdict]} enable nets, {bits[verdict]} bits")
        for gate in sorted(examples[verdict]):
            print(f"extract:   enable of {gate}")


def net_activity(net, drivers, loads, activity):
    candidates = []
    if net in drivers:
        candidates.append(drivers[net])
    candidates.extend(loads.get(net, []))
    for name, pin in candidates:
        key = f"{name}.{pin}"
        if key in activity:
            return activity[key]
    if net in activity:
        return activity[net]
    return None


# Subcommand: extract

def extract(arguments):
    if bool(arguments.check_netlist) != bool(arguments.check_registers):
        fail("give --check-netlist and --check-registers together")
    print("extract: reading Liberty")
    liberty = read_liberty(arguments.liberty)
    for path in arguments.sram_liberty:
        liberty.update(read_liberty(path))
    print("extract: reading the routed netlist")
    instances, drivers, loads = read_netlist(arguments.netlist, liberty)
    print(f"extract: {len(instances)} instances")
    print("extract: reading registers, activity and instance power")
    registers = read_registers(arguments.registers)
    activity = read_activity(arguments.activity)
    power = read_power(arguments.power)
    with open_input(arguments.report, "sign-off report") as handle:
        figures = json.load(handle)["figures"]
    clock_rate = activity.get("clk", (None,))[0]
    if not clock_rate:
        fail("activity: no toggle rate for clk")
    frequency = clock_rate / 2
    voltage = arguments.voltage
    print(f"extract: clock {frequency / 1e6:.1f} MHz, {voltage} V")

    # Count the synthesized cells of release 1.0
    with open_input(arguments.synth_netlist, "synthesized netlist") as handle:
        synth_cells = sum(1 for line in handle if re.match(r"\s+sg13g2_\w+ \\?\S+\s+\($", line))
    if synth_cells == 0:
        fail("synthesized netlist: no cell found")

    # Resolve the enable of every register with one
    rows = []
    unresolved = 0
    forms = collections.Counter()
    for register, gate in sorted(registers.items()):
        if "$_DFFE_" not in register:
            continue
        if register not in instances:
            fail(f"netlist: register {register} of the register list is not in the routed netlist")
        cell, pins = instances[register]
        q_activity = activity.get(f"{register}.Q")
        if q_activity is None:
            fail(f"activity: register {register} has no Q activity")
        q_fraction = q_activity[0] / frequency

        # Take a register that release 1.0 already gated by inference at its gate's enable
        if gate and "clockgate$" in gate:
            gate_activity = activity.get(f"{gate}.GATE")
            if gate_activity is None:
                fail(f"activity: clock gate {gate} has no GATE activity")
            row = [register, unit_of(register), gate, "clock gate", gate + ".GATE", "0", f"{gate_activity[1]:.6f}",
                   f"{q_fraction:.6f}", "0", "0"]
            forms["clock gate"] += 1
            rows.append(row)
            continue
        found = find_enable(register, pins, instances, drivers, loads, liberty)
        if found:
            duty = net_activity(found["net"], drivers, loads, activity)
            if duty is None:
                fail(f"activity: enable net {found['net']} of {register} has no activity")
            load = duty[1] if found["inactive"] == 0 else 1 - duty[1]
            mux_power = sum(power[name][1] + power[name][2] + power[name][3] for name in found["mux"])
            row = [register, unit_of(register), gate or "-", found["form"], found["net"],
                   str(found["inactive"]), f"{load:.6f}", f"{q_fraction:.6f}", str(len(found["mux"])), f"{mux_power:.4e}"]
            forms[found["form"]] += 1
        else:
            unresolved += 1
            row = [register, unit_of(register), gate or "-", "unresolved", "-", "-", "-", f"{q_fraction:.6f}", "0", "0"]
        rows.append(row)
    resolved = len(rows) - unresolved
    below = sum(1 for row in rows if row[6] != "-" and float(row[6]) + 1e-6 < float(row[7]))
    print(f"extract: {len(rows)} registers with an enable, {resolved} resolved, {unresolved} unresolved")
    print(f"extract: {below} resolved registers toggle Q in more cycles than the enable allows")
    for form, count in forms.most_common(8):
        print(f"extract:   {count:6d} {form}")
    with open(arguments.table, "w") as handle:
        handle.write(f"# generated by flow/gating_estimate.py extract from {arguments.source}\n")
        handle.write("\t".join(TABLE_COLUMNS) + "\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")
    print(f"extract: wrote {arguments.table}")
    if arguments.check_netlist:
        check_enables(rows, instances, drivers, liberty, arguments)
    else:
        print("extract: enable check against a new synthesis not run")

    # Trace both clock trees from their ports
    tree = []
    seen = set()
    stack = ["clk", "s_axi_aclk"]
    tree_nets = []
    net_loads = {}
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        tree_nets.append(net)
        kinds = collections.Counter()
        for name, pin in loads.get(net, []):
            cell = instances[name][0]
            if cell.startswith("sg13g2_sdf"):
                kinds["flop"] += 1
            elif cell.startswith("RM_IHPSG13"):
                kinds["sram"] += 1
            elif cell.startswith("sg13g2_antenna"):
                kinds["antenna"] += 1
            elif cell.startswith("sg13g2_slgcp"):
                if pin != "CLK":
                    fail(f"clock tree: net {net} reaches {name}.{pin}")
                kinds["gate"] += 1
                tree.append(name)
                stack.append(instances[name][1]["GCLK"])
            elif cell.startswith(("sg13g2_buf", "sg13g2_inv")):
                kinds["buffer"] += 1
                tree.append(name)
                stack.append(instances[name][1].get("X") or instances[name][1]["Y"])
            else:
                fail(f"clock tree: net {net} reaches {cell} {name}.{pin}")
        net_loads[net] = kinds
    print(f"extract: clock trees hold {len(tree)} cells on {len(tree_nets)} nets")
    dangling = [net for net in tree_nets if not loads.get(net)]
    print(f"extract: {len(dangling)} clock nets drive nothing and count no wire")
    wire = read_wire_caps(arguments.parasitics, {net for net in tree_nets if loads.get(net)})
    wire.update({net: 0.0 for net in dangling})

    # Split the clock figure
    pin_caps = {
        "flop": liberty["sg13g2_sdfrbp_1"]["pins"]["CLK"]["capacitance"],
        "gate": liberty["sg13g2_slgcp_1"]["pins"]["CLK"]["capacitance"],
    }
    sram_cap = 0.0
    for name, (cell, pins) in instances.items():
        if cell.startswith("RM_IHPSG13") and cell in liberty:
            sram_cap = max(sram_cap, liberty[cell]["pins"].get("A_CLK", {}).get("capacitance", 0.0))
    if sram_cap == 0.0:
        fail("liberty: no A_CLK capacitance for the SRAMs")
    pin_caps["sram"] = sram_cap
    parts = collections.Counter()
    leaf_power = 0.0
    leaf_flops = 0
    leaf_buffers = 0
    leaf_masters = collections.defaultdict(list)
    trunk_cells = 0
    leaf_cells = 0
    for name in tree:
        cell, pins = instances[name]
        if name not in power:
            fail(f"instance power: clock cell {name} has no entry")
        _, internal, switching, leakage = power[name]
        output = pins.get("GCLK") or pins.get("X") or pins.get("Y")
        rate = net_activity(output, drivers, loads, activity)
        if rate is None:
            fail(f"activity: clock net {output} has no activity")
        toggles = rate[0]
        kinds = net_loads[output]
        buffer_cap = sum(liberty[instances[load][0]]["pins"][load_pin]["capacitance"]
                         for load, load_pin in loads.get(output, []) if instances[load][0].startswith(("sg13g2_buf", "sg13g2_inv")))
        energy = voltage * voltage * toggles / 2 * 1e-12
        shares = {
            "flop": kinds["flop"] * pin_caps["flop"] * energy,
            "sram": kinds["sram"] * pin_caps["sram"] * energy,
            "gate": kinds["gate"] * pin_caps["gate"] * energy,
            "buffer": buffer_cap * energy,
            "wire": wire[output] * energy,
        }
        if cell.startswith("sg13g2_slgcp"):
            parts["gate internal"] += internal
            parts["gate leakage"] += leakage
        else:
            parts["buffer internal"] += internal
            parts["buffer leakage"] += leakage
        for kind, value in shares.items():
            parts[f"switching into {kind} pins" if kind != "wire" else "switching into wire"] += value
        parts["switching not attributed"] += switching - sum(shares.values())
        if kinds["flop"] and not kinds["buffer"] and not kinds["gate"]:
            leaf_cells += 1
            if toggles >= clock_rate * 0.999 and not cell.startswith("sg13g2_slgcp"):
                leaf_power += internal + switching + leakage
                leaf_flops += kinds["flop"]
                leaf_buffers += 1
                leaf_masters[cell].append(internal + switching + leakage)
        else:
            trunk_cells += 1
    clock_total = sum(parts.values())

    # Fit flop internal power to clock, Q, D and scan-data rates over every flop
    samples = []
    idle = []
    for register in registers:
        rates = [activity.get(f"{register}.{pin}", (None,))[0] for pin in ("CLK", "Q", "D", "SCD")]
        if None in rates:
            fail(f"activity: register {register} lacks CLK, Q, D or SCD activity")
        internal = power[register][1]
        samples.append(([rates[0] / clock_rate] + [rate / frequency for rate in rates[1:]], internal))
        if rates[1] == 0 and rates[2] == 0 and rates[0] >= clock_rate * 0.999:
            idle.append(internal)
    flop_fit = least_squares(samples)
    flop_clock_total = flop_fit[0] * sum(inputs[0] for inputs, _ in samples)
    idle.sort()
    flop_idle = idle[len(idle) // 2] if idle else 0.0
    flop_clock = flop_fit[0]
    flop_liberty = liberty["sg13g2_sdfrbp_1"]["pins"]["CLK"]
    flop_liberty_power = (table_energy(flop_liberty, "rise_power", arguments.slew, when="!SCE")
                          + table_energy(flop_liberty, "fall_power", arguments.slew, when="!SCE")) * 1e-12 * frequency

    # Count the buffers behind the release 1.0 gates
    gate_buffers = sum(1 for name in tree if instances[name][0].startswith("sg13g2_buf")
                       and toggles_of(name, instances, drivers, loads, activity) < clock_rate * 0.999)
    gate_count = sum(1 for name in tree if instances[name][0].startswith("sg13g2_slgcp"))
    gated_pins = sum(1 for gate in registers.values() if gate)

    # Measure what the tree builder put behind the small inferred gates of release 1.0
    small = collections.Counter()
    for name in tree:
        if "clockgate$" not in name:
            continue
        stack = [instances[name][1]["GCLK"]]
        buffers = []
        flops = 0
        while stack:
            net = stack.pop()
            for load, _ in loads.get(net, []):
                cell = instances[load][0]
                if cell.startswith(("sg13g2_sdf", "RM_IHPSG13")):
                    flops += 1
                elif cell.startswith(("sg13g2_buf", "sg13g2_inv")):
                    buffers.append(load)
                    stack.append(instances[load][1].get("X") or instances[load][1]["Y"])
        rate = toggles_of(name, instances, drivers, loads, activity) / clock_rate
        if flops > 64 or rate == 0:
            continue
        small["gates"] += 1
        small["flops"] += flops
        small["buffers"] += len(buffers)
        small["own"] += sum(power[name][1:])
        small["behind"] += sum(sum(power[buffer][1:]) for buffer in buffers) / rate
    if small["gates"] == 0:
        fail("clock tree: release 1.0 has no small inferred gate to measure")

    split = [
        ("clock_power_reported_w", figures["clock_power_mw"] / 1e3, "W", "clock power of the sign-off run"),
        ("power_reported_w", figures["power_mw"] / 1e3, "W", "total power of the sign-off run"),
        ("sequential_power_reported_w", figures["sequential_power_mw"] / 1e3, "W", "sequential power of the sign-off run"),
        ("combinational_power_reported_w", figures["combinational_power_mw"] / 1e3, "W", "combinational power of the sign-off run"),
        ("synth_cells", synth_cells, "cells", "standard cells of release 1.0's synthesized netlist"),
        ("frequency_hz", frequency, "Hz", "clk rate of the workload"),
        ("voltage_v", voltage, "V", "typical supply"),
        ("clock_cells", len(tree), "cells", "buffers and gates on both clock trees"),
        ("leaf_cells", leaf_cells, "cells", "clock cells that drive flops only"),
        ("trunk_cells", trunk_cells, "cells", "other clock cells"),
        ("gates_1p0", gate_count, "cells", "clock gates of release 1.0"),
        ("gate_buffers_1p0", gate_buffers, "cells", "buffers behind release 1.0's gates"),
        ("gated_pins_1p0", gated_pins, "pins", "flop clock pins behind release 1.0's gates"),
        ("small_gates_1p0", small["gates"], "cells", "inferred gates of release 1.0 with at most 64 flops, toggling"),
        ("small_gate_flops_1p0", small["flops"], "pins", "flop and SRAM clock pins behind them"),
        ("small_gate_buffers_1p0", small["buffers"], "cells", "buffers behind them"),
        ("small_gate_own_w", small["own"] / small["gates"], "W", "mean power of one such gate"),
        ("small_gate_behind_w", small["behind"] / small["gates"], "W", "mean power of the buffers behind one such gate at the full rate"),
        ("leaf_buffers_full_rate", leaf_buffers, "cells", "leaf buffers at the full clock rate"),
        ("leaf_flops_full_rate", leaf_flops, "pins", "flop clock pins on those leaf buffers"),
        ("leaf_power_per_flop_w", leaf_power / leaf_flops, "W", "leaf buffer power per ungated flop at full rate"),
        ("flop_clock_internal_w", flop_clock, "W", f"flop internal power at full clock rate, fitted over {len(samples)} flops"),
        ("flop_q_internal_w", flop_fit[1], "W", "flop internal power per Q toggle a cycle, same fit"),
        ("flop_clock_internal_total_w", flop_clock_total, "W", "clock share of the flops' internal power, in sequential power"),
        ("flop_idle_internal_w", flop_idle, "W", f"median internal power of {len(idle)} flops whose D and Q never change"),
        ("flop_clock_liberty_w", flop_liberty_power, "W", "sg13g2_sdfrbp_1 CLK internal power from Liberty"),
    ]
    for master in sorted(leaf_masters):
        values = leaf_masters[master]
        split.append((f"leaf_{master.replace('sg13g2_', '')}_w", sum(values) / len(values), "W",
                      f"mean power of {len(values)} full-rate leaf {master}"))
    for key in sorted(parts):
        split.append(("clock_" + key.replace(" ", "_") + "_w", parts[key], "W", "part of the clock figure"))
    split.append(("clock_split_total_w", clock_total, "W", "sum of the parts"))
    with open(arguments.split, "w") as handle:
        handle.write(f"# generated by flow/gating_estimate.py extract from {arguments.source}\n")
        handle.write("\t".join(SPLIT_COLUMNS) + "\n")
        for key, value, unit, meaning in split:
            handle.write(f"{key}\t{value:.6g}\t{unit}\t{meaning}\n")
    print(f"extract: clock split {clock_total * 1e3:.2f} mW against {figures['clock_power_mw']:.2f} mW reported")
    print(f"extract: wrote {arguments.split}")


def least_squares(samples):
    size = len(samples[0][0])
    matrix = [[0.0] * (size + 1) for _ in range(size)]
    for inputs, value in samples:
        for row in range(size):
            for column in range(size):
                matrix[row][column] += inputs[row] * inputs[column]
            matrix[row][size] += inputs[row] * value
    for pivot in range(size):
        best = max(range(pivot, size), key=lambda row: abs(matrix[row][pivot]))
        matrix[pivot], matrix[best] = matrix[best], matrix[pivot]
        if abs(matrix[pivot][pivot]) < 1e-30:
            fail("flop power fit is singular")
        for row in range(size):
            if row != pivot:
                factor = matrix[row][pivot] / matrix[pivot][pivot]
                for column in range(pivot, size + 1):
                    matrix[row][column] -= factor * matrix[pivot][column]
    return [matrix[row][size] / matrix[row][row] for row in range(size)]


def toggles_of(name, instances, drivers, loads, activity):
    pins = instances[name][1]
    output = pins.get("GCLK") or pins.get("X") or pins.get("Y")
    rate = net_activity(output, drivers, loads, activity)
    return rate[0] if rate else 0.0


# Subcommand: estimate

def read_table(path, columns, what):
    rows = []
    with open_input(path, what) as handle:
        first = handle.readline()
        if not first.startswith("# generated by"):
            fail(f"{what}: {path} does not name its generator")
        header = handle.readline().rstrip("\n").split("\t")
        if header != columns:
            fail(f"{what}: unexpected header in {path}")
        for number, line in enumerate(handle, 3):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(columns):
                fail(f"{what}: cannot parse line {number} of {path}")
            rows.append(dict(zip(columns, fields)))
    return rows


def median(values):
    ordered = sorted(values)
    middle = len(ordered) // 2
    return ordered[middle] if len(ordered) % 2 else (ordered[middle - 1] + ordered[middle]) / 2


def read_gate_enables(path):
    enables = {}
    with open_input(path, "synthesized netlist") as handle:
        text = handle.read()
    cells = 0
    srams = 0
    for match in re.finditer(r"^\s*(\w+)\s+(\\?\S+)\s+\((.*?)\);", text, flags=re.M | re.S):
        cell, name, body = match.groups()
        if cell.startswith("sg13g2_"):
            cells += 1
        elif cell.startswith("RM_IHPSG13"):
            srams += 1
        if cell != "sg13g2_slgcp_1":
            continue
        gate = re.search(r"\.GATE\(\s*(\S+)\s*\)", body)
        if gate is None:
            fail(f"synthesized netlist: clock gate {name} has no GATE net")
        enables[name.lstrip("\\")] = gate.group(1).lstrip("\\")
    if cells == 0:
        fail(f"synthesized netlist: no standard cell in {path}")
    return enables, cells, srams


def estimate(arguments):
    print("estimate: reading the enable table, the clock split and the new synthesis", file=sys.stderr)
    table = {row["instance"]: row for row in read_table(arguments.table, TABLE_COLUMNS, "enable table")}

    # Check every figure of the enable table
    for instance, row in table.items():
        try:
            fraction = None if row["load_fraction"] == "-" else float(row["load_fraction"])
            float(row["q_toggle_fraction"])
            int(row["mux_cells"])
            float(row["mux_power_w"])
        except ValueError:
            fail(f"enable table: a figure of {instance} is not a number")
        if fraction is not None and not 0.0 <= fraction <= 1.0:
            fail(f"enable table: load fraction of {instance} is outside 0 to 1")
        if row["inactive"] not in ("0", "1", "-"):
            fail(f"enable table: inactive level of {instance} is not 0 or 1")

    # Read the clock split of release 1.0
    split = {}
    for row in read_table(arguments.split, SPLIT_COLUMNS, "clock split"):
        try:
            split[row["key"]] = float(row["value"])
        except ValueError:
            fail(f"clock split: value of {row['key']} is not a number")
    needed = ["clock_power_reported_w", "power_reported_w", "frequency_hz", "voltage_v", "leaf_power_per_flop_w",
              "flop_clock_internal_w", "flop_idle_internal_w", "flop_clock_liberty_w", "synth_cells",
              "leaf_buffers_full_rate", "leaf_flops_full_rate", "clock_split_total_w", "flop_clock_internal_total_w",
              "small_gates_1p0", "small_gate_flops_1p0", "small_gate_buffers_1p0", "small_gate_behind_w", "leaf_buf_4_w"]
    for key in needed:
        if key not in split:
            fail(f"clock split: {key} is missing")
    registers = read_registers(arguments.registers)

    # Place every register behind an inferred gate before reading further
    for register, gate in sorted(registers.items()):
        if gate and "clockgate$" in gate and register not in table:
            fail(f"register {register} behind {gate} is not in the enable table")
    print(f"estimate: {len(registers)} registers placed", file=sys.stderr)
    enables, new_cells, srams = read_gate_enables(arguments.netlist)
    liberty = read_liberty(arguments.liberty)
    frequency = split["frequency_hz"]
    voltage = split["voltage_v"]

    # Group the newly gated bits by gate and by the enable net that gates share
    gates = collections.defaultdict(list)
    for register, gate in registers.items():
        if not gate or "clockgate$" not in gate:
            continue
        row = table[register]
        if row["gate_1p0"] != "-":
            continue
        if gate not in enables:
            fail(f"clock gate {gate} of the register list is not in the synthesized netlist")
        gates[gate].append(row)
    if not gates:
        fail("no newly gated register in the register list")
    groups = collections.defaultdict(list)
    for gate in gates:
        groups[enables[gate]].append(gate)

    # Take each enable group's load fraction as the median of its resolved bits
    fraction = {}
    unresolved_bits = sum(1 for rows in gates.values() for row in rows if row["load_fraction"] == "-")
    unresolved_groups = 0
    off_median = 0
    spreads = []
    for enable, members in groups.items():
        values = [float(row["load_fraction"]) for gate in members for row in gates[gate] if row["load_fraction"] != "-"]
        value = median(values) if values else 1.0
        unresolved_groups += not values
        off_median += sum(1 for number in values if abs(number - value) > 0.01)
        for gate in members:
            fraction[gate] = value
            own = [float(row["load_fraction"]) for row in gates[gate] if row["load_fraction"] != "-"]
            if own:
                spreads.append(max(own) - min(own))
    sizes = [sum(len(gates[gate]) for gate in members) for members in groups.values()]
    gate_sizes = [len(rows) for rows in gates.values()]

    # Take the gate's power from Liberty at the clock rate
    gate_cell = liberty.get("sg13g2_slgcp_1")
    if gate_cell is None:
        fail("liberty: sg13g2_slgcp_1 is missing")
    clock_pin = gate_cell["pins"]["CLK"]
    output_pin = gate_cell["pins"]["GCLK"]
    passive = (table_energy(clock_pin, "rise_power", arguments.slew)
               + table_energy(clock_pin, "fall_power", arguments.slew)) * 1e-12 * frequency
    active = (table_energy(output_pin, "rise_power", arguments.slew, arguments.gate_load)
              + table_energy(output_pin, "fall_power", arguments.slew, arguments.gate_load)) * 1e-12 * frequency
    pin_switching = clock_pin["capacitance"] * 1e-12 * voltage * voltage * frequency

    # Scale the leaf clock and flop clock power of every newly gated bit
    leaf = split["leaf_power_per_flop_w"]
    flop = split["flop_clock_internal_w"]
    behind = split["small_gate_behind_w"]
    units = {unit: collections.Counter() for unit in UNITS}
    for gate, rows in gates.items():
        load = fraction[gate]
        unit = units[unit_of(gate)]
        unit["gates"] += 1
        unit["gate"] += passive + load * active + pin_switching
        unit["behind"] += load * behind
        unit["weighted_gates"] += load
        for row in rows:
            unit["bits"] += 1
            unit["weighted"] += load
            unit["leaf"] += leaf
            unit["leaf_kept"] += leaf * load
            unit["idle"] += 1 - load
            unit["mux"] += float(row["mux_power_w"])
            unit["mux_cells"] += int(row["mux_cells"])
    total = collections.Counter()
    for unit in units.values():
        total.update(unit)
    bits = total["bits"]

    print("Clock power of release 1.0")
    print()
    print(f"{'part':<50} {'mW':>8}")
    parts = sorted((key, value) for key, value in split.items() if key.startswith("clock_") and key.endswith("_w")
                   and key not in ("clock_power_reported_w", "clock_split_total_w"))
    for key, value in parts:
        print(f"{key[6:-2].replace('_', ' '):<50} {value * 1e3:>8.3f}")
    print(f"{'sum of the parts':<50} {split['clock_split_total_w'] * 1e3:>8.3f}")
    print(f"{'reported by sign-off':<50} {split['clock_power_reported_w'] * 1e3:>8.3f}")
    print(f"{'flop internal power from the clock (sequential)':<50} {split['flop_clock_internal_total_w'] * 1e3:>8.3f}")
    print()

    print("Load fraction of the newly gated registers")
    print()
    print(f"{'unit':<10} {'bits':>6} {'gates':>6} {'load fraction':>14} {'clock saved mW':>15}")
    for name in UNITS + ["total"]:
        unit = total if name == "total" else units[name]
        mean = unit["weighted"] / unit["bits"] if unit["bits"] else 0.0
        saved = (unit["leaf"] - unit["gate"] - unit["behind"]) * 1e3
        print(f"{name:<10} {unit['bits']:>6} {unit['gates']:>6} {mean:>14.3f} {saved:>15.2f}")
    print("The clock saved counts one buffer tree behind every gate as in release 1.0.")
    print()
    gated_pins = sum(1 for gate in registers.values() if gate)

    all_gates = len({gate for gate in registers.values() if gate})
    pins = len(registers) + srams
    print(f"Clock pins behind a gate: {gated_pins} of {pins} ({100 * gated_pins / pins:.1f}%) behind {all_gates} gates.")
    print(f"Gates: {len(gates)} new, {min(gate_sizes)} to {max(gate_sizes)} bits each, "
          f"sharing {len(groups)} enable nets of {min(sizes)} to {max(sizes)} bits.")
    print(f"Spread of load fraction inside a gate: median {median(spreads):.4f}, largest {max(spreads):.4f}, "
          f"{sum(1 for value in spreads if value > 0.01)} of {len(spreads)} gates above 0.01.")
    print(f"Resolved bits more than 0.01 off their enable group's median: {off_median}.")
    print(f"Newly gated bits without a resolved enable: {unresolved_bits}, "
          f"{unresolved_groups} enable groups without any, counted at a load fraction of 1.")
    print()

    clock_before = split["clock_power_reported_w"]
    clock_buffered = clock_before - total["leaf"] + total["gate"] + total["behind"]
    clock_direct = clock_before - total["leaf"] + total["leaf_kept"] + total["gate"]
    clock_small = clock_before - total["leaf"] + total["gate"] + total["weighted_gates"] * split["leaf_buf_4_w"]
    power_before = split["power_reported_w"]
    flop_saved = flop * total["idle"]
    power_after = power_before - clock_before + clock_buffered - flop_saved - total["mux"]
    goal = arguments.clock_goal / 1e3
    buffers_per_gate = split["small_gate_buffers_1p0"] / split["small_gates_1p0"]
    print("Power at the typical corner on the workload")
    print()
    print(f"{'item':<60} {'mW':>8}")
    lines = [
        ("clock power of release 1.0", clock_before),
        (f"full-rate leaf power of the newly gated bits ({leaf * 1e6:.2f} uW a bit)", -total["leaf"]),
        (f"{total['gates']} new gates ({passive * 1e6:.2f} uW idle, {pin_switching * 1e6:.2f} uW pin each)", total["gate"]),
        (f"buffers behind the gates ({behind * 1e6:.1f} uW a gate at full rate)", total["behind"]),
        ("expected clock power, gates buffered as in release 1.0", clock_buffered),
        ("clock power with one buf_4 behind every gate", clock_small),
        ("clock power if every gate drives its flops directly", clock_direct),
        ("goal", goal),
        (f"flop clock internal power saved ({flop * 1e6:.2f} uW a bit)", -flop_saved),
        ("enable multiplexers removed", -total["mux"]),
        ("total power of release 1.0", power_before),
        ("expected total power", power_after),
    ]
    for label, value in lines:
        print(f"{label:<60} {value * 1e3:>8.2f}")
    print()
    # Price the enabled registers that stay ungated, at 8 bits a gate
    left = collections.defaultdict(list)
    for instance, row in table.items():
        if row["gate_1p0"] == "-" and instance in registers and registers[instance] is None and row["load_fraction"] != "-":
            left[row["unit"]].append(float(row["load_fraction"]))
    few = sum(len(values) for values in left.values() if len(values) < 8)
    for name in sorted(left):
        values = left[name]
        if len(values) < 8:
            continue
        count = -(-len(values) // 8)
        mean = sum(values) / len(values)
        saving = len(values) * leaf - count * (passive + pin_switching + mean * (active + behind))
        print(f"Enabled registers left ungated in {name}: {len(values)} bits at a load fraction of {mean:.3f}, "
              f"worth {saving * 1e3:.2f} mW with {count} buffered gate{'s' if count > 1 else ''}.")
    print(f"Enabled registers left ungated in units with fewer than 8 of them: {few} bits.")
    print(f"Release 1.0 put {buffers_per_gate:.2f} buffers behind each of its {int(split['small_gates_1p0'])} small inferred gates "
          f"({split['small_gate_flops_1p0'] / split['small_gates_1p0']:.1f} flops each).")
    for label, value in (("expected clock power", clock_buffered), ("clock power with a buf_4 behind each gate", clock_small),
                         ("clock power with unbuffered gates", clock_direct)):
        verdict = "meets" if value <= goal else "misses"
        print(f"The {label} {verdict} the goal of {goal * 1e3:.1f} mW by {abs(goal - value) * 1e3:.2f} mW.")
    idle_floor = clock_before - total["leaf"] + total["gates"] * (passive + pin_switching)
    print(f"With every newly gated bit idle the clock power would be {idle_floor * 1e3:.2f} mW.")
    low = power_after + (flop - split["flop_clock_liberty_w"]) * total["idle"]
    high = power_after + (flop - split["flop_idle_internal_w"]) * total["idle"]
    print(f"The expected total power is {power_after * 1e3:.1f} mW, against {power_before * 1e3:.1f} mW. "
          f"Taking the flop clock power from Liberty or from idle flops instead gives {low * 1e3:.1f} or {high * 1e3:.1f} mW.")
    print()

    fanout = split["leaf_flops_full_rate"] / split["leaf_buffers_full_rate"]
    replaced = round(bits / fanout)
    change = new_cells - int(split["synth_cells"])
    print("Standard cells")
    print()
    print(f"{'item':<56} {'cells':>8}")
    print(f"{'release 1.0 synthesis':<56} {int(split['synth_cells']):>8}")
    print(f"{'new synthesis':<56} {new_cells:>8}")
    print(f"{'change in synthesis':<56} {change:>8}")
    print(f"{'of which new gates':<56} {total['gates']:>8}")
    print(f"{'of which logic removed':<56} {change - total['gates']:>8}")
    print(f"{'hold-path cells of the newly gated bits in release 1.0':<56} {-total['mux_cells']:>8}")
    print(f"{'leaf buffers no longer needed ({:.1f} flops each)'.format(fanout):<56} {-replaced:>8}")
    added = round(total["gates"] * buffers_per_gate)
    print(f"{'buffers behind the new gates as in release 1.0':<56} {added:>8}")
    print(f"{'net change after the clock tree':<56} {change - replaced + added:>8}")
    print(f"{'net change if no gate gets a buffer':<56} {change - replaced:>8}")
    print("estimate: done", file=sys.stderr)


def main():
    parser = argparse.ArgumentParser(description="Clock-gating estimate from the workload activity")
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("extract", help="write the per-register enable table and the clock split")
    first.add_argument("--netlist", required=True, help="routed netlist of release 1.0")
    first.add_argument("--synth-netlist", required=True, help="synthesized netlist of release 1.0")
    first.add_argument("--registers", required=True, help="registers.tsv of release 1.0")
    first.add_argument("--activity", required=True, help="workload activity of the sign-off run")
    first.add_argument("--power", required=True, help="per-instance power of the sign-off run")
    first.add_argument("--report", required=True, help="report.json of the sign-off run")
    first.add_argument("--parasitics", required=True, help="typical SPEF of the sign-off run")
    first.add_argument("--liberty", required=True, help="typical stdcell Liberty")
    first.add_argument("--sram-liberty", action="append", default=[], help="typical SRAM Liberty")
    first.add_argument("--voltage", type=float, default=1.2)
    first.add_argument("--slew", type=float, default=0.08, help="clock slew in ns for Liberty tables")
    first.add_argument("--source", required=True, help="run that the inputs come from, for the table headers")
    first.add_argument("--check-netlist", help="new synthesized netlist whose gate enables are compared")
    first.add_argument("--check-registers", help="registers.tsv of that synthesis")
    first.add_argument("--table", required=True)
    first.add_argument("--split", required=True)
    second = commands.add_parser("estimate", help="print the estimate tables")
    second.add_argument("--table", required=True)
    second.add_argument("--split", required=True)
    second.add_argument("--registers", required=True, help="registers.tsv of the new synthesis")
    second.add_argument("--netlist", required=True, help="netlist of the new synthesis")
    second.add_argument("--liberty", required=True, help="typical stdcell Liberty")
    second.add_argument("--slew", type=float, default=0.08, help="clock slew in ns for Liberty tables")
    second.add_argument("--gate-load", type=float, default=0.039, help="gate output load in pF")
    second.add_argument("--clock-goal", type=float, default=30.2, help="clock power goal in mW")
    arguments = parser.parse_args()
    try:
        if arguments.command == "extract":
            extract(arguments)
        else:
            estimate(arguments)
    except EstimateError as error:
        print(f"gating_estimate: FAIL {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
