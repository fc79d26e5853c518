#!/usr/bin/env python3
"""Workload power of a sign-off run by SRAM, clock tree, registers and logic of each unit."""

import argparse
import json
import os
import re
import sys
import tomllib
from collections import defaultdict

from check_fanout import BUFFER_CELLS, REGISTER_CELLS, CheckError, Netlist, default_lefs, read_lefs

KIT_LIB_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
SRAM_LIBS = ["fakeram_256x128.lib", "fakeram_256x64.lib"]
GATE_CELLS = r"^ICG"
CLOCK_PINS = {"CLK", "clk"}
TOLERANCE_MW = 0.01

LANE = r"g_lane\[\d+\]\.u_lane"
JUNCTION = "junction unit"
SUBTOTAL_PREFIX = {JUNCTION: "u_junction"}

# Units by instance path: description, pattern, shown prefix (None: the matched one), subtotal
UNITS = [
    ("lane schedule", rf"{LANE}\.u_sched\.", None, None),
    ("operand registers", rf"{LANE}\.g_fma\[\d+\]\.u_operand\.", None, None),
    ("FMA", rf"{LANE}\.g_fma\[\d+\]\.u_fma\.", None, None),
    ("reciprocal", rf"{LANE}\.u_rcp\.", None, None),
    ("lane memory", rf"{LANE}\.u_mem\.", None, None),
    ("register file", rf"{LANE}\.u_regs_\w+\.", None, None),
    ("dense solve", rf"{LANE}\.u_dense\.", None, None),
    ("Schur", rf"{LANE}\.u_schur\.", None, None),
    ("lane output", rf"{LANE}\.u_out\.", None, None),
    ("lane, own registers", rf"{LANE}\.(?=[^.]+$)", None, None),
    ("exchange", r"u_junction\.g_lane\[\d+\]\.u_exchange\.", None, JUNCTION),
    ("copy", r"u_junction\.u_copy\.", None, JUNCTION),
    ("load", r"u_junction\.u_load\.", None, JUNCTION),
    ("store", r"u_junction\.u_store\.", None, JUNCTION),
    ("own registers", r"u_junction\.(?=[^.]+$)", None, JUNCTION),
    ("command port", r"u_cmd_port\.", None, None),
    ("configuration", r"u_config\.", None, None),
    ("step control", r"u_step_ctrl\.", None, None),
    ("assembly link in", r"u_asm_in\.", None, None),
    ("assembly link out", r"u_asm_out\.", None, None),
    ("reset synchronizers", r"u_\w+_reset_sync\.", "u_*_reset_sync", None),
    ("spare cells", r"spare_g\d+_", "spare_*", None),
]
PORTS = ("ports", "output ports", None)
ENABLES = ("clock gate enables", "ICG enable pins", None)
UNREACHED = ("no endpoint", "logic that reaches no endpoint", None)

ACTIVITY_LINE = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
TSV_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def read_text(path, what):
    try:
        with open(path, encoding="latin-1") as handle:
            return handle.read()
    except OSError as error:
        raise CheckError(f"cannot read {what} {path}: {error}")


# Run files

def read_instances(path):
    lines = read_text(path, "instance power").splitlines()
    if not lines or lines[0].split("\t") != TSV_HEADER:
        raise CheckError(f"{path}: the first line must be the header {' '.join(TSV_HEADER)}")
    instances = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 6:
            raise CheckError(f"{path} line {number}: {len(fields)} fields, 6 expected: {line[:80]!r}")
        try:
            internal, switching, leakage, total = (float(field) for field in fields[2:])
        except ValueError:
            raise CheckError(f"{path} line {number}: a power figure is not a number: {line[:80]!r}")
        if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
            raise CheckError(f"{path} line {number}: total_w is not the sum of its parts")
        if fields[0] in instances:
            raise CheckError(f"{path} line {number}: {fields[0]} is listed twice")
        instances[fields[0]] = {"cell": fields[1], "internal": internal, "switching": switching,
                                "leakage": leakage, "total": total}
    if not instances:
        raise CheckError(f"{path} holds no instance")
    return instances


def read_activity(path):
    """transitions per second of every port and pin, by name (instance.pin for pins)"""
    activity = {}
    closed = False
    for number, line in enumerate(read_text(path, "activity").splitlines(), start=1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        # The file ends with the loop that applies the array; everything from there on is code.
        if line.startswith("foreach "):
            closed = True
            break
        match = ACTIVITY_LINE.match(line)
        if match is None:
            raise CheckError(f"{path} line {number}: cannot read {line[:80]!r}")
        try:
            density, duty = float(match.group(2)), float(match.group(3))
        except ValueError:
            raise CheckError(f"{path} line {number}: activity is not a number: {line[:80]!r}")
        if density < 0 or not 0 <= duty <= 1:
            raise CheckError(f"{path} line {number}: activity out of range: {line[:80]!r}")
        activity[re.sub(r"\\(.)", r"\1", match.group(1))] = density
    if not closed:
        raise CheckError(f"{path} is cut short: the loop that applies the activity is missing")
    return activity


def read_macro_power(limits_path, overrides):
    figures = {}
    if limits_path:
        try:
            with open(limits_path, "rb") as handle:
                limits = tomllib.load(handle)
        except (OSError, tomllib.TOMLDecodeError) as error:
            raise CheckError(f"cannot read limits {limits_path}: {error}")
        figures.update(limits.get("power", {}).get("macro_mw", {}))
    for item in overrides or []:
        cell, _, value = item.partition("=")
        try:
            figures[cell] = float(value)
        except ValueError:
            raise CheckError(f"--macro-mw {item}: expected CELL=MW")
    return figures


def clock_ports(design_path, given):
    if given:
        return given
    try:
        design = json.loads(read_text(design_path, "design description"))
        return [clock["port"] for clock in design["clocks"]]
    except (ValueError, KeyError, TypeError) as error:
        raise CheckError(f"{design_path}: no clock ports ({error})")


# SRAM Liberty: clock flag and energy per transition of every input pin

LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"[^"]*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)
SCALE = {"f": 1e-15, "p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3, "": 1.0}


def liberty_tokens(text, path):
    tokens = []
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if match is None:
            raise CheckError(f"{path}: cannot read the Liberty at {text[position:position + 40]!r}")
        position = match.end()
        token = match.group()
        if token.isspace() or token.startswith("/*") or token == "\\\n":
            continue
        tokens.append(token.strip('"') if token.startswith('"') else token)
    return tokens


def liberty_group(tokens, position, path):
    """attributes and subgroups up to the closing brace"""
    group = {"attributes": {}, "groups": []}
    while position < len(tokens):
        name = tokens[position]
        if name == "}":
            return group, position + 1
        if tokens[position + 1] == ":":
            end = tokens.index(";", position)
            group["attributes"][name] = " ".join(tokens[position + 2:end])
            position = end + 1
        elif tokens[position + 1] == "(":
            end = tokens.index(")", position)
            arguments = [token for token in tokens[position + 2:end] if token != ","]
            position = end + 1
            if position < len(tokens) and tokens[position] == "{":
                inner, position = liberty_group(tokens, position + 1, path)
                inner["kind"], inner["name"] = name, arguments[0] if arguments else ""
                group["groups"].append(inner)
            else:
                group["attributes"][name] = arguments
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
        else:
            raise CheckError(f"{path}: unexpected {name!r} in the Liberty")
    raise CheckError(f"{path}: the Liberty ends inside a group")


def unit_value(text, path):
    match = re.fullmatch(r"\s*([\d.]+)\s*([fpnum]?)[A-Za-z]+\s*", text)
    if match is None:
        raise CheckError(f"{path}: cannot read the unit {text!r}")
    return float(match.group(1)) * SCALE[match.group(2)]


def table_mean(group):
    values = [float(value) for row in group["attributes"].get("values", [])
              for value in row.replace(",", " ").split()]
    return sum(values) / len(values) if values else None


def pin_energy(pin, energy_unit):
    """joules per transition; conditional groups are taken as complementary, as in the kit's views"""
    always, conditional = 0.0, []
    for power in (group for group in pin["groups"] if group["kind"] == "internal_power"):
        edges = [table_mean(group) for group in power["groups"]
                 if group["kind"] in ("rise_power", "fall_power") and table_mean(group) is not None]
        if not edges:
            continue
        energy = sum(edges) / len(edges) * energy_unit
        if "when" in power["attributes"]:
            conditional.append(energy)
        else:
            always += energy
    if conditional:
        always += sum(conditional) / len(conditional)
    return always


def read_sram_liberty(path):
    tokens = liberty_tokens(read_text(path, "SRAM Liberty"), path)
    if len(tokens) < 4 or tokens[0] != "library" or tokens[4] != "{":
        raise CheckError(f"{path} does not start with a library group")
    library, _ = liberty_group(tokens, 5, path)
    attributes = library["attributes"]
    try:
        capacitance = attributes["capacitive_load_unit"]
        energy_unit = float(capacitance[0]) * SCALE[capacitance[1].lower()[0]] * \
            unit_value(attributes["voltage_unit"], path) ** 2
        leakage_unit = unit_value(attributes["leakage_power_unit"], path)
    except (KeyError, IndexError, ValueError) as error:
        raise CheckError(f"{path}: units missing or unreadable ({error})")
    cells = {}
    for cell in (group for group in library["groups"] if group["kind"] == "cell"):
        pins = {}
        for pin in (group for group in cell["groups"] if group["kind"] in ("pin", "bus")):
            pins[pin["name"]] = {"bus": pin["kind"] == "bus",
                                 "direction": pin["attributes"].get("direction", ""),
                                 "clock": pin["attributes"].get("clock") == "true",
                                 "energy": pin_energy(pin, energy_unit)}
        clocks = [name for name, pin in pins.items() if pin["clock"]]
        if len(clocks) != 1:
            raise CheckError(f"{path}: cell {cell['name']} has {len(clocks)} clock pins, 1 expected")
        leakage = float(cell["attributes"].get("cell_leakage_power", 0)) * leakage_unit
        cells[cell["name"]] = {"pins": pins, "clock": clocks[0], "leakage": leakage}
    if not cells:
        raise CheckError(f"{path} holds no cell")
    return cells


# Netlist: unit of an instance path, clock tree, forward trace of the logic

def compile_units():
    return [(description, re.compile(pattern), shown, subtotal)
            for description, pattern, shown, subtotal in UNITS]


def unit_of(name, units):
    for description, pattern, shown, subtotal in units:
        match = pattern.match(name)
        if match:
            return (description, shown or match.group().rstrip("."), subtotal)
    return None


def trace_clocks(netlist, ports):
    """tree cells and clock pins below each clock port, with the nearest clock gate above them"""
    tree = {}
    clocked = {}
    into_logic = []
    gate = re.compile(GATE_CELLS)
    buffer = re.compile(BUFFER_CELLS)
    register = re.compile(REGISTER_CELLS)
    for port in ports:
        if port not in netlist.ports:
            raise CheckError(f"clock port {port} is not a port of {netlist.top}")
        stack = [(netlist.find(port), None)]
        seen = set()
        while stack:
            net, above = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in netlist.sinks.get(net, []):
                if not name:
                    into_logic.append((port, f"port {pin}"))
                    continue
                instance = netlist.instances[name]
                cell = instance["cell"]
                if instance["kind"] == "macro" or register.match(cell):
                    if pin in CLOCK_PINS:
                        clocked[name] = (port, above)
                    else:
                        into_logic.append((port, f"{name}/{pin}"))
                elif gate.match(cell) and pin in CLOCK_PINS:
                    tree[name] = (port, "clock gates", above)
                    stack.extend((output, name) for _, output in netlist.output_nets(name))
                elif buffer.match(cell):
                    kind = "inverters" if cell.startswith(("INV", "CKINV")) else "buffers"
                    tree[name] = (port, kind, above)
                    stack.extend((output, above) for _, output in netlist.output_nets(name))
                else:
                    into_logic.append((port, f"{name}/{pin}"))
    return tree, clocked, into_logic


def trace_logic(netlist, logic, endpoint_unit):
    """majority unit of the endpoints that each logic cell reaches"""
    bits = {}
    for unit in sorted(set(endpoint_unit.values()), key=str):
        for endpoint in sorted(key for key, value in endpoint_unit.items() if value == unit):
            bits[endpoint] = len(bits)
    ranges = {}
    for endpoint, bit in bits.items():
        unit = endpoint_unit[endpoint]
        low, high = ranges.get(unit, (bit, bit))
        ranges[unit] = (min(low, bit), max(high, bit))

    fanout = {}
    for name in logic:
        fanout[name] = [sink for _, net in netlist.output_nets(name) for sink in netlist.sinks.get(net, [])]

    reach = {}
    for start in logic:
        if start in reach:
            continue
        stack = [(start, False)]
        active = set()
        while stack:
            name, expanded = stack.pop()
            if expanded:
                active.discard(name)
                mask = 0
                for sink, pin in fanout[name]:
                    if sink in logic:
                        mask |= reach[sink]
                    elif (sink, pin) in bits:
                        mask |= 1 << bits[(sink, pin)]
                reach[name] = mask
                continue
            if name in reach:
                continue
            if name in active:
                raise CheckError(f"combinational loop through {name}")
            active.add(name)
            stack.append((name, True))
            stack.extend((sink, False) for sink, _ in fanout[name] if sink in logic and sink not in reach)

    # A tie goes to the unit that sorts first, so shared logic is not split.
    owner = {}
    for name, mask in reach.items():
        best, best_count = None, 0
        for unit, (low, high) in ranges.items():
            count = ((mask >> low) & ((1 << (high - low + 1)) - 1)).bit_count()
            if count > best_count:
                best, best_count = unit, count
        owner[name] = best
    return owner


# Tables

def mw(watts):
    return f"{watts * 1e3:.2f}"


def share(watts, total):
    return f"{100 * watts / total:.1f}%"


def ordered(keys):
    """unit order of UNITS, numbers in the prefix taken by value"""
    order = {description: index for index, (description, _, _, _) in enumerate(UNITS)}
    return sorted(keys, key=lambda key: (order.get(key[0], len(order)), re.sub(
        r"\d+", lambda match: match.group().zfill(6), key[1])))


def with_subtotals(keys, figures, subtotal_row):
    """table rows, with a subtotal after the last row of each group"""
    rows = []
    pending = defaultdict(list)
    for index, key in enumerate(keys):
        rows.append(figures(key))
        if key[2]:
            pending[key[2]].append(key)
            following = keys[index + 1][2] if index + 1 < len(keys) else None
            if following != key[2]:
                rows.append(subtotal_row(key[2], pending[key[2]]))
    return rows


def mean(values):
    return sum(values) / len(values) if values else None


def print_table(title, header, rows, right):
    cells = [header] + rows
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "   " + " ".join("=" * width for width in widths)
    print(f".. table:: {title}")
    print()
    print(rule)
    print("   " + " ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        texts = [text.rjust(width) if column in right else text.ljust(width)
                 for column, (text, width) in enumerate(zip(row, widths))]
        print("   " + " ".join(texts).rstrip())
    print(rule)
    print()


def report(arguments):
    power = read_instances(arguments.instances or os.path.join(arguments.run, "power", "instances.tsv"))
    activity = read_activity(arguments.activity or os.path.join(arguments.run, "activity", "activity.tcl"))
    srams = {}
    for path in arguments.sram_lib or [os.path.join(KIT_LIB_DIR, name) for name in SRAM_LIBS]:
        srams.update(read_sram_liberty(path))
    macro_mw = read_macro_power(arguments.limits, arguments.macro_mw)
    ports = clock_ports(arguments.design, arguments.clock)
    netlist = Netlist(arguments.netlist, read_lefs(arguments.lef or default_lefs()))

    # one instance set on both sides
    missing = [name for name in netlist.instances if name not in power]
    extra = [name for name in power if name not in netlist.instances]
    if missing:
        raise CheckError(f"instances.tsv has no row for {len(missing)} instances of the netlist, "
                         f"first {missing[:3]}")
    if extra:
        raise CheckError(f"instances.tsv has {len(extra)} instances that the netlist lacks, first {extra[:3]}")
    for name, instance in netlist.instances.items():
        if power[name]["cell"] != instance["cell"]:
            raise CheckError(f"{name} is a {power[name]['cell']} in instances.tsv, "
                             f"a {instance['cell']} in the netlist")

    def density(name, pin):
        key = f"{name}.{pin}" if name else pin
        if key not in activity:
            raise CheckError(f"no activity for {key}")
        return activity[key]

    units = compile_units()
    register = re.compile(REGISTER_CELLS)
    tree, clocked, into_logic = trace_clocks(netlist, ports)
    if not clocked:
        raise CheckError(f"no register or macro clock pin below {', '.join(ports)}")
    for port, where in into_logic:
        print(f"power_breakdown: note: {port} reaches {where}, which is no clock pin", file=sys.stderr)
    placed = set()

    # SRAMs
    sram_rows = []
    fixed_total = 0.0
    bus_total = 0.0
    bus_pins = set()
    for name in sorted(name for name, instance in netlist.instances.items() if instance["kind"] == "macro"):
        cell = netlist.instances[name]["cell"]
        if cell not in srams:
            raise CheckError(f"macro {name} ({cell}) has no SRAM Liberty")
        if cell not in macro_mw:
            raise CheckError(f"macro {name} ({cell}) has no fixed power in the limits file")
        view = srams[cell]
        figures = power[name]
        clock_watts = view["pins"][view["clock"]]["energy"] * density(name, view["clock"])
        scalar_watts = bus_watts = 0.0
        for pin_name, pin in view["pins"].items():
            if pin["direction"] != "input" or pin_name == view["clock"]:
                continue
            if pin["bus"]:
                bus_watts += pin["energy"] * sum(value for key, value in activity.items()
                                                 if key.startswith(f"{name}.{pin_name}["))
            else:
                scalar_watts += pin["energy"] * density(name, pin_name)
        # The power tool reads no internal power from bus groups, so internal_w may lack the bus pins.
        slack = 0.005 * figures["internal"] + 1e-7
        low, high = clock_watts + scalar_watts - slack, clock_watts + scalar_watts + bus_watts + slack
        if not low <= figures["internal"] <= high:
            raise CheckError(f"{name}: the clock pin's {mw(clock_watts)} mW by the Liberty does not fit the "
                             f"instance's internal power of {mw(figures['internal'])} mW")
        if abs(figures["leakage"] - view["leakage"]) > 0.005 * view["leakage"] + 1e-9:
            raise CheckError(f"{name}: leakage {mw(figures['leakage'])} mW, the Liberty has "
                             f"{mw(view['leakage'])} mW, so the run read another view")
        if abs(figures["internal"] - clock_watts - scalar_watts) < abs(figures["internal"] - clock_watts
                                                                        - scalar_watts - bus_watts):
            bus_total += bus_watts
            bus_pins.update(pin_name for pin_name, pin in view["pins"].items()
                            if pin["bus"] and pin["direction"] == "input")
        fixed = macro_mw[cell] * 1e-3
        fixed_total += fixed
        placed.add(name)
        port = clocked.get(name, ("", None))[0]
        edges = density(name, view["clock"]) / activity[port] if port in activity else None
        sram_rows.append((name, cell, fixed, clock_watts, figures["total"] - clock_watts, edges))

    # clock tree
    tree_rows = defaultdict(lambda: [0, 0.0])
    for name, (port, kind, above) in tree.items():
        place = "behind a gate" if above and kind != "clock gates" else ""
        key = (port, kind, place)
        tree_rows[key][0] += 1
        tree_rows[key][1] += power[name]["total"]
        placed.add(name)

    # registers
    register_rows = defaultdict(lambda: {"count": 0, "watts": 0.0, "edges": [], "toggles": []})
    registers = {name for name, instance in netlist.instances.items()
                 if instance["kind"] == "logic" and name not in tree and register.match(instance["cell"])}
    unmatched = sorted(name for name in registers if unit_of(name, units) is None)
    if unmatched:
        raise CheckError(f"{len(unmatched)} registers belong to no unit, first {unmatched[:5]}")
    for name in sorted(registers):
        instance = netlist.instances[name]
        row = register_rows[unit_of(name, units)]
        row["count"] += 1
        row["watts"] += power[name]["total"]
        placed.add(name)
        port = clocked.get(name, (None, None))[0]
        clock_pin = next((pin for pin in instance["pins"] if pin in CLOCK_PINS), None)
        if port is None or clock_pin is None:
            continue
        edges = density(name, clock_pin)
        row["edges"].append(edges / density("", port))
        output = next((pin for pin in ("Q", "QN") if f"{name}.{pin}" in activity), None)
        if edges > 0 and output is not None:
            row["toggles"].append(activity[f"{name}.{output}"] / (edges / 2))

    # endpoints of the logic
    gate = re.compile(GATE_CELLS)
    endpoint_unit = {}
    for net, sinks in netlist.sinks.items():
        for name, pin in sinks:
            if not name:
                endpoint_unit[(name, pin)] = PORTS
                continue
            instance = netlist.instances[name]
            if instance["kind"] == "macro" or name in registers:
                unit = unit_of(name, units)
                if unit is None:
                    raise CheckError(f"{name} belongs to no unit")
                endpoint_unit[(name, pin)] = unit
            elif name in tree or gate.match(instance["cell"]):
                endpoint_unit[(name, pin)] = ENABLES

    # combinational and buffer cells
    logic = {name for name, instance in netlist.instances.items()
             if instance["kind"] == "logic" and name not in placed}
    owner = trace_logic(netlist, logic, endpoint_unit)
    logic_rows = defaultdict(lambda: [0, 0.0])
    for name in logic:
        unit = owner.get(name) or unit_of(name, units) or UNREACHED
        logic_rows[unit][0] += 1
        logic_rows[unit][1] += power[name]["total"]
        placed.add(name)
    other = [0, 0.0]
    for name, instance in netlist.instances.items():
        if instance["kind"] in ("tie", "fill", "tap"):
            other[0] += 1
            other[1] += power[name]["total"]
            placed.add(name)

    # every instance in one row, and the rows add up
    unplaced = [name for name in netlist.instances if name not in placed]
    if unplaced:
        raise CheckError(f"{len(unplaced)} instances in no row, first {unplaced[:5]}")
    instance_total = sum(figures["total"] for figures in power.values())
    row_total = (sum(row[3] + row[4] for row in sram_rows)
                 + sum(watts for _, watts in tree_rows.values())
                 + sum(row["watts"] for row in register_rows.values())
                 + sum(watts for _, watts in logic_rows.values()) + other[1])
    sram_watts = sum(row[3] + row[4] for row in sram_rows)
    if abs(row_total - instance_total) * 1e3 > TOLERANCE_MW:
        raise CheckError(f"the rows add up to {mw(row_total)} mW, instances.tsv to {mw(instance_total)} mW")
    total = instance_total + fixed_total

    # summary
    tree_watts = sum(watts for _, watts in tree_rows.values())
    register_watts = sum(row["watts"] for row in register_rows.values())
    logic_watts = sum(watts for _, watts in logic_rows.values())
    clock_pins = sum(row[3] for row in sram_rows)
    summary = [
        ("SRAMs, fixed figure of the specification", fixed_total),
        ("SRAMs, clock pins by the Liberty", clock_pins),
        ("SRAMs, other pins, outputs and leakage", sram_watts - clock_pins),
        ("clock tree", tree_watts),
        ("registers", register_watts),
        ("combinational and buffer cells", logic_watts),
        ("tie, fill and tap cells", other[1]),
    ]
    rows = [[label, mw(watts), share(watts, total)] for label, watts in summary]
    rows.append(["total", mw(total), share(total, total)])
    print_table("Workload power by part", ["Part", "mW", "Share"], rows, {1, 2})

    rows = []
    for name, cell, fixed, clock, rest, edges in sram_rows:
        watts = fixed + clock + rest
        rows.append([name, cell, mw(fixed), mw(clock), mw(rest), mw(watts), share(watts, total),
                     "" if edges is None else f"{100 * edges:.1f}%"])
    watts = fixed_total + sram_watts
    rows.append(["all SRAMs", f"{len(sram_rows)} macro{'s' if len(sram_rows) != 1 else ''}", mw(fixed_total), mw(clock_pins),
                 mw(sram_watts - clock_pins), mw(watts), share(watts, total), ""])
    print_table("SRAMs (mW)", ["Macro", "Cell", "Fixed", "Clock pin", "Rest", "Total", "Share", "Edges seen"],
                rows, {2, 3, 4, 5, 6, 7})

    rows = []
    for key in sorted(tree_rows, key=lambda key: (ports.index(key[0]), key[2], key[1])):
        count, watts = tree_rows[key]
        rows.append([key[0], f"{key[1]} {key[2]}".strip(), str(count), mw(watts), share(watts, total)])
    rows.append(["all clocks", "", str(len(tree)), mw(tree_watts), share(tree_watts, total)])
    print_table("Clock tree", ["Clock", "Cells", "Count", "mW", "Share"], rows, {2, 3, 4})

    gates = sorted(name for name, (_, kind, _) in tree.items() if kind == "clock gates")
    if gates:
        rows = []
        for name in gates:
            behind = [sink for sink, (_, above) in clocked.items() if above == name]
            macros = sum(1 for sink in behind if netlist.instances[sink]["kind"] == "macro")
            watts = power[name]["total"] + sum(power[cell]["total"] for cell, (_, kind, above) in tree.items()
                                               if above == name and kind != "clock gates")
            clock_pin = next(pin for pin in netlist.instances[name]["pins"] if pin in CLOCK_PINS)
            outputs = [pin for pin, _ in netlist.output_nets(name)]
            passed = density(name, outputs[0]) / density(name, clock_pin) if outputs else 0.0
            rows.append([name, tree[name][0], str(len(behind) - macros), str(macros), mw(watts),
                         f"{100 * passed:.1f}%"])
        print_table("Clock gates, each with the buffers behind it",
                    ["Gate", "Clock", "Registers", "Macros", "mW", "Edges passed"], rows, {2, 3, 4, 5})

    def unit_columns(keys):
        registers = [register_rows[key] for key in keys if key in register_rows]
        cells = [logic_rows[key] for key in keys if key in logic_rows]
        columns = ["", "", "", "", ""]
        if registers:
            watts = sum(row["watts"] for row in registers)
            edges = mean([value for row in registers for value in row["edges"]])
            toggles = mean([value for row in registers for value in row["toggles"]])
            columns = [str(sum(row["count"] for row in registers)), mw(watts), share(watts, total),
                       "" if edges is None else f"{100 * edges:.1f}%",
                       "" if toggles is None else f"{toggles:.3f}"]
        if cells:
            watts = sum(watts for _, watts in cells)
            return columns + [str(sum(count for count, _ in cells)), mw(watts), share(watts, total)]
        return columns + ["", "", ""]

    def unit_row(key):
        return [f"{key[2]}, {key[0]}" if key[2] else key[0], key[1]] + unit_columns([key])

    def subtotal_row(name, keys):
        return [f"{name}, total", SUBTOTAL_PREFIX[name]] + unit_columns(keys)

    keys = ordered(set(register_rows) | set(logic_rows))
    rows = with_subtotals(keys, unit_row, subtotal_row)
    rows.append(["all units", ""] + unit_columns(keys))
    if other[0]:
        rows.append(["tie, fill and tap cells", "", "", "", "", "", "", str(other[0]), mw(other[1]),
                     share(other[1], total)])
    print_table("Registers and logic by unit",
                ["Unit", "Prefix", "Registers", "mW", "Share", "Edges seen", "Q per edge", "Logic cells", "mW",
                 "Share"], rows, set(range(2, 10)))

    print(f"The rows add up to {mw(row_total)} mW of instance power, as instances.tsv does, plus "
          f"{mw(fixed_total)} mW of fixed SRAM power, {mw(total)} mW in all.")
    if bus_total:
        print(f"The instance figures hold no internal power for the SRAM bus pins "
              f"({', '.join(sorted(bus_pins))}), which the Liberty puts at {mw(bus_total)} mW.")


def main():
    parser = argparse.ArgumentParser(description="workload power of a sign-off run, by part and unit")
    parser.add_argument("run", help="sign-off run folder (build/signoff/bts)")
    parser.add_argument("netlist", help="final flat Verilog netlist of that run")
    parser.add_argument("--instances", help="instance power (default RUN/power/instances.tsv)")
    parser.add_argument("--activity", help="activity (default RUN/activity/activity.tcl)")
    parser.add_argument("--sram-lib", action="append",
                        help="SRAM Liberty files (default: the kit's fakeram_256x128 and fakeram_256x64)")
    parser.add_argument("--limits", default="signoff/bts.limits.toml",
                        help="limits file with [power] macro_mw")
    parser.add_argument("--macro-mw", action="append", metavar="CELL=MW",
                        help="fixed power of a macro, over the limits file")
    parser.add_argument("--design", default="design.json", help="design description with the clock ports")
    parser.add_argument("--clock", action="append", help="clock port (default: the clocks of --design)")
    parser.add_argument("--lef", action="append", help="LEF files (default: the kit's cells and SRAMs)")
    arguments = parser.parse_args()

    try:
        report(arguments)
    except CheckError as error:
        print(f"power_breakdown: FAIL {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
