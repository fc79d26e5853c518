#!/usr/bin/env python3
"""Hand-off views of the block against the layout they were written from."""

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import tomllib
from collections import Counter, defaultdict

CORNERS = ("slow", "typical", "fast")
MODES = ("func", "shift")

# Ports whose Liberty figures are compared, by mode. Shift leaves out the
# functional ports, whose reference would need scan_en held (check_views.tcl).
SCAN_PORTS = [r"scan_in\[\d+\]", r"scan_out\[\d+\]"]
PORTS = {
    "func": [r"asm_in_.*", r"asm_out_.*", r"cmd_in_.*", r"sts_out_.*"] + SCAN_PORTS,
    "shift": SCAN_PORTS,
}


class ViewError(Exception):
    """a view or reference that is missing, cut short or unreadable: the check cannot run"""


def open_text(path):
    try:
        return open(path, encoding="latin-1")
    except OSError as error:
        raise ViewError(f"cannot read {path}: {error.strerror}")


def read_text(path):
    with open_text(path) as handle:
        return handle.read()


def short_list(names, limit=4):
    names = list(names)
    shown = " ".join(names[:limit])
    return shown + (f" and {len(names) - limit} more" if len(names) > limit else "")


def microns(value, dbu):
    return f"{value / dbu:g}"


# DEF: die and pins

def read_def_pins(path):
    """(dbu, die rectangle, {pin: [(layer, rect)]}) from the DEF header and PINS section"""
    dbu = die = None
    declared = None
    statements = []
    with open_text(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                dbu = int(words[3])
            elif words[0] == "DIEAREA":
                points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if len(points) != 2:
                    raise ViewError(f"{path}:{number}: the die is not a rectangle")
                die = tuple(int(value) for point in points for value in point)
            elif words[0] == "PINS":
                declared = int(words[1])
                text = []
                for line in handle:
                    if line.startswith("END PINS"):
                        break
                    text.append(line)
                else:
                    raise ViewError(f"{path} has no END PINS")
                statements = " ".join(text).split(";")
                break
    if dbu is None or die is None or declared is None:
        raise ViewError(f"{path} lacks its UNITS, DIEAREA or PINS")

    pins = {}
    for statement in statements:
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        if tokens[0] != "-" or len(tokens) < 2:
            raise ViewError(f"{path}: cannot parse the pin '{statement.strip()[:80]}'")
        name = tokens[1]
        ports = [[]]
        shapes = []
        index = 2
        while index < len(tokens):
            if tokens[index] != "+":
                raise ViewError(f"{path}: pin {name}: cannot parse '{' '.join(tokens[index:index + 6])}'")
            keyword = tokens[index + 1]
            end = index + 2
            while end < len(tokens) and tokens[end] != "+":
                end += 1
            words = tokens[index + 2:end]
            if keyword == "PORT":
                if ports[-1]:
                    ports.append([])
            elif keyword == "LAYER":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                if len(numbers) != 4 or words[1:2] != ["("]:
                    raise ViewError(f"{path}: pin {name}: cannot parse the shape '{' '.join(words)}'")
                ports[-1].append((words[0], tuple(numbers)))
            elif keyword in ("PLACED", "FIXED", "COVER"):
                if len(words) != 5 or words[0] != "(" or words[3] != ")":
                    raise ViewError(f"{path}: pin {name}: cannot parse the placement '{' '.join(words)}'")
                if words[4] != "N":
                    raise ViewError(f"{path}: pin {name} has orientation {words[4]}, which the check does not read")
                x, y = int(words[1]), int(words[2])
                for layer, (x1, y1, x2, y2) in ports[-1]:
                    shapes.append((layer, (x + min(x1, x2), y + min(y1, y2), x + max(x1, x2), y + max(y1, y2))))
                ports[-1] = []
            elif keyword in ("NET", "SPECIAL", "DIRECTION", "USE"):
                pass
            else:
                raise ViewError(f"{path}: pin {name}: '{keyword}' is not read by the check")
            index = end
        if any(ports):
            raise ViewError(f"{path}: pin {name} has shapes without a placement")
        if name in pins:
            raise ViewError(f"{path}: pin {name} is listed twice")
        pins[name] = shapes
    if len(pins) != declared:
        raise ViewError(f"{path} declares {declared} pins and lists {len(pins)}")
    return dbu, die, pins


# LEF abstract

def read_lef(path, dbu):
    """{'size', 'origin', 'pins': {name: [[(layer, rect)]]}, 'obstructions': [(layer, rect)]} of its one macro"""
    state = "top"
    macro = None
    layer = None
    shapes = None
    pin = None

    def rect(words, number):
        values = words[1:]
        if values[:1] == ["MASK"]:
            values = values[2:]
        if len(values) != 4:
            raise ViewError(f"{path}:{number}: cannot parse the RECT")
        x1, y1, x2, y2 = (round(float(value) * dbu) for value in values)
        return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))

    with open_text(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0]
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            statement = words[-1] == ";"
            if statement:
                words = words[:-1]
            head = words[0]
            if state == "top":
                if statement and head in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
                    continue
                if head == "UNITS" and len(words) == 1:
                    state = "units"
                elif head == "MACRO" and len(words) == 2 and macro is None:
                    macro = {"name": words[1], "size": None, "origin": (0, 0), "pins": defaultdict(list),
                             "obstructions": []}
                    state = "macro"
                elif words == ["END", "LIBRARY"]:
                    state = "done"
                else:
                    raise ViewError(f"{path}:{number}: cannot parse '{line.strip()}'")
            elif state == "units":
                if words == ["END", "UNITS"]:
                    state = "top"
                elif statement and words[:2] == ["DATABASE", "MICRONS"]:
                    if int(words[2]) != dbu:
                        raise ViewError(f"{path}: {words[2]} database units a micron, the DEF has {dbu}")
                elif not statement:
                    raise ViewError(f"{path}:{number}: cannot parse '{line.strip()}'")
            elif state == "macro":
                if statement and head == "SIZE" and len(words) == 4 and words[2] == "BY":
                    macro["size"] = (round(float(words[1]) * dbu), round(float(words[3]) * dbu))
                elif statement and head == "ORIGIN" and len(words) == 3:
                    macro["origin"] = (round(float(words[1]) * dbu), round(float(words[2]) * dbu))
                elif statement and head in ("FOREIGN", "CLASS", "SYMMETRY", "SITE"):
                    continue
                elif head == "PIN" and len(words) == 2 and not statement:
                    pin = words[1]
                    macro["pins"][pin].append([])
                    state = "pin"
                elif words == ["OBS"]:
                    shapes = macro["obstructions"]
                    layer = None
                    state = "obs"
                elif words == ["END", macro["name"]]:
                    state = "top"
                else:
                    raise ViewError(f"{path}:{number}: cannot parse '{line.strip()}'")
            elif state == "pin":
                if statement and (head in ("DIRECTION", "USE", "SHAPE") or head.startswith("ANTENNA")):
                    continue
                if words == ["PORT"]:
                    shapes = macro["pins"][pin][-1]
                    layer = None
                    state = "port"
                elif words == ["END", pin]:
                    state = "macro"
                else:
                    raise ViewError(f"{path}:{number}: cannot parse '{line.strip()}'")
            elif state in ("port", "obs"):
                if statement and head == "LAYER":
                    layer = words[1]
                elif statement and head == "RECT" and layer:
                    shapes.append((layer, rect(words, number)))
                elif words == ["END"]:
                    state = "pin" if state == "port" else "macro"
                else:
                    raise ViewError(f"{path}:{number}: cannot parse '{line.strip()}'")
            else:
                raise ViewError(f"{path}:{number}: text after END LIBRARY")
    if state != "done" or macro is None or macro["size"] is None:
        raise ViewError(f"{path} is cut short or has no macro with a SIZE")
    return macro


def edges(shapes, width, height):
    touched = set()
    for _, (x1, y1, x2, y2) in shapes:
        if x1 <= 0:
            touched.add("west")
        if x2 >= width:
            touched.add("east")
        if y1 <= 0:
            touched.add("south")
        if y2 >= height:
            touched.add("north")
    return "+".join(sorted(touched)) or "inside"


def check_lef_size(macro, die, dbu, design):
    width, height = die[2] - die[0], die[3] - die[1]
    if macro["name"] != design:
        return 1, f"the macro is {macro['name']}, not {design}"
    if macro["size"] == (width, height) and macro["origin"] == (0, 0):
        return 0, f"SIZE {microns(width, dbu)} BY {microns(height, dbu)} um is the die of the DEF"
    return 1, (f"SIZE {microns(macro['size'][0], dbu)} BY {microns(macro['size'][1], dbu)} "
               f"(ORIGIN {macro['origin']}) against the die {microns(width, dbu)} BY {microns(height, dbu)} um")


def check_lef_pins(macro, die, def_pins):
    width, height = die[2] - die[0], die[3] - die[1]
    shift = lambda shapes: sorted((layer, (x1 - die[0], y1 - die[1], x2 - die[0], y2 - die[1]))
                                  for layer, (x1, y1, x2, y2) in shapes)
    faults = []
    sides = Counter()
    for name, shapes in sorted(def_pins.items()):
        expected = shift(shapes)
        found = macro["pins"].get(name, [])
        if len(found) != 1:
            faults.append(f"{name} is a PIN {len(found)} times")
            continue
        lef_shapes = sorted(found[0])
        want_edge, got_edge = edges(expected, width, height), edges(lef_shapes, width, height)
        want_layers = sorted({layer for layer, _ in expected})
        got_layers = sorted({layer for layer, _ in lef_shapes})
        if want_edge != got_edge or want_layers != got_layers:
            faults.append(f"{name} on {got_edge} {','.join(got_layers) or 'no layer'}, "
                          f"DEF {want_edge} {','.join(want_layers)}")
        elif lef_shapes != expected:
            faults.append(f"{name} shapes differ from the DEF")
        sides[want_edge] += 1
    extra = sorted(set(macro["pins"]) - set(def_pins))
    faults += [f"{name} is no DEF pin" for name in extra]
    if faults:
        return len(faults), f"{len(faults)} of {len(def_pins)} pins off: " + "; ".join(faults[:4])
    return 0, (f"{len(def_pins)} pins once each, on their DEF edge, layer and shapes ("
               + ", ".join(f"{side} {count}" for side, count in sorted(sides.items())) + ")")


def open_area(rects, width, height):
    """area of the block that the rectangles leave open, and one open point"""
    xs = sorted({0, width} | {min(max(x, 0), width) for _, (x1, _, x2, _) in rects for x in (x1, x2)})
    total = 0
    where = None
    for left, right in zip(xs, xs[1:]):
        spans = sorted((max(y1, 0), min(y2, height)) for _, (x1, y1, x2, y2) in rects
                       if x1 <= left and x2 >= right and y2 > y1)
        reached = 0
        for low, high in spans + [(height, height)]:
            if low > reached:
                total += (right - left) * (low - reached)
                where = where or (left, reached)
            reached = max(reached, high)
    return total, where


def check_lef_obstructions(macro, die, layers, dbu):
    width, height = die[2] - die[0], die[3] - die[1]
    pin_shapes = [shape for ports in macro["pins"].values() for port in ports for shape in port]
    open_layers = []
    for layer in layers:
        rects = [shape for shape in macro["obstructions"] + pin_shapes if shape[0] == layer]
        area, where = open_area(rects, width, height)
        if area:
            open_layers.append(f"{layer} {area / dbu / dbu:.3f} um2 open from "
                               f"({microns(where[0], dbu)}, {microns(where[1], dbu)})")
    if open_layers:
        return len(open_layers), "; ".join(open_layers)
    return 0, f"{layers[0]} to {layers[-1]} closed over the whole block by OBS and pin shapes"


# netlist

NETLIST_INSTANCE = re.compile(r"^[ \t]*([A-Za-z_][\w$]*)[ \t]+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
NETLIST_PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|[\w$]+)\s*;", re.M)


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def read_netlist(path, top):
    """{'ports': {bit: direction}, 'connections': Counter(net bit)} of the top module"""
    text = read_text(path)
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\(", text)
    end = text.find("endmodule", header.end()) if header else -1
    if not header or end < 0:
        raise ViewError(f"{path} has no module {top} with an end")
    body = text[header.end():end]
    if re.search(r"\bmodule\b", text[end:]):
        raise ViewError(f"{path} holds more than the flat module {top}")

    listed = [net_name(name) for name in body[:body.find(")")].split(",")]
    ports = {}
    widths = {}
    for kind, msb, lsb, name in DECLARATION.findall(body):
        name = net_name(name)
        bits = [name] if msb == "" else [f"{name}[{index}]" for index in
                                          range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1)]
        widths[name] = len(bits)
        if kind != "wire":
            for bit in bits:
                ports[bit] = kind
    undeclared = [name for name in listed if name not in widths]
    if undeclared:
        raise ViewError(f"{path}: ports without a declaration the check can read ({short_list(undeclared)})")
    if re.search(r"^\s*assign\b", body, re.M):
        raise ViewError(f"{path} has assign statements, which the check does not read")

    connections = Counter()
    instances = 0
    for match in NETLIST_INSTANCE.finditer(body):
        cell, arguments = match.group(1), match.group(3)
        if cell in ("input", "output", "inout", "wire"):
            continue
        instances += 1
        for pin, expression in NETLIST_PIN.findall(arguments):
            expression = expression.strip()
            if not expression:
                continue
            members = expression[1:-1].split(",") if expression.startswith("{") else [expression]
            for member in members:
                member = net_name(member)
                if re.fullmatch(r"\d+'[bh][0-9a-fA-FxXzZ]+", member):
                    continue
                if member in widths and widths[member] > 1:
                    raise ViewError(f"{path}: a whole bus {member} on a pin, which the check does not read")
                connections[member] += 1
    for bit, kind in ports.items():
        connections[bit] += 1
    if not instances:
        raise ViewError(f"{path} has no instances")
    return {"ports": ports, "connections": connections, "instances": instances}


def normalized_digest(path):
    """sha256 of the netlist without its comment lines"""
    digest = hashlib.sha256()
    comment = False
    lines = 0
    with open_text(path) as handle:
        for line in handle:
            stripped = line.strip()
            if comment:
                comment = "*/" not in stripped
                continue
            if stripped.startswith("//"):
                continue
            if stripped.startswith("/*"):
                comment = "*/" not in stripped
                continue
            digest.update(line.rstrip("\r\n").encode("latin-1") + b"\n")
            lines += 1
    return digest.hexdigest(), lines


def check_netlist(view, final, prover, workdir):
    view_digest, lines = normalized_digest(view)
    final_digest, _ = normalized_digest(final)
    if view_digest == final_digest:
        return 0, f"identical to {final} outside comments ({lines} lines)"
    if not prover:
        return 1, f"differs from {final}, and no equivalence run was asked for"
    os.makedirs(workdir, exist_ok=True)
    log = os.path.join(workdir, "equiv.out")
    with open(log, "w") as handle:
        status = subprocess.run([prover, final, view, workdir], stdout=handle, stderr=subprocess.STDOUT).returncode
    with open_text(log) as handle:
        last = handle.read().strip().splitlines()[-1:] or ["no output"]
    if status == 0:
        return 0, f"differs from {final} in text, proved equal ({last[0]}; {log})"
    return 1, f"differs from {final}, and the equivalence run failed with exit {status} ({last[0]}; {log})"


# SPEF

def spef_name(text, names):
    name = names.get(text, text)
    return re.sub(r"\\(.)", r"\1", name)


def check_spef(path, netlist, design):
    header = {}
    names = {}
    section = "header"
    nets = {}
    current = None
    with open_text(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head == "*D_NET":
                if current and current[2] != "end":
                    raise ViewError(f"{path}:{number}: D_NET {current[0]} has no *END")
                if len(words) != 3:
                    raise ViewError(f"{path}:{number}: cannot parse '{line.strip()}'")
                name = spef_name(words[1], names)
                if name in nets:
                    raise ViewError(f"{path}: net {name} has two D_NETs")
                current = [name, 0, "start"]
                nets[name] = current
                section = "net"
            elif section == "net":
                if head in ("*CONN", "*CAP", "*RES", "*INDUC"):
                    current[2] = head
                elif head == "*END":
                    current[2] = "end"
                    section = "between"
                elif head in ("*I", "*P") and current[2] == "*CONN":
                    current[1] += 1
                elif current[2] in ("*CAP", "*RES", "*INDUC") and head.isdigit() and len(words) in (3, 4):
                    continue
                elif current[2] == "*CONN" and head in ("*C", "*L", "*S", "*D", "*N"):
                    continue
                else:
                    raise ViewError(f"{path}:{number}: cannot parse '{line.strip()}'")
            elif section == "between":
                raise ViewError(f"{path}:{number}: cannot parse '{line.strip()}' between nets")
            elif head == "*NAME_MAP":
                section = "map"
            elif head == "*PORTS":
                section = "ports"
            elif section == "map" and head.startswith("*") and len(words) == 2:
                names[head] = words[1]
            elif section == "ports" and len(words) >= 2 and words[1] in ("I", "O", "B"):
                continue
            elif section == "header" and head.startswith("*"):
                header[head] = " ".join(words[1:]).strip('"')
            else:
                raise ViewError(f"{path}:{number}: cannot parse '{line.strip()}'")
    if current is None or current[2] != "end":
        raise ViewError(f"{path} has no D_NET, or its last one has no *END")
    if header.get("*DESIGN") != design:
        raise ViewError(f"{path} is for design {header.get('*DESIGN')!r}, not {design}")

    # A net on one pin alone (an unused carry or sum output) has no wire, so
    # the extraction writes no D_NET for it.
    counted = {net: count for net, count in netlist["connections"].items() if count >= 2}
    single = len(netlist["connections"]) - len(counted)
    missing = sorted(set(counted) - set(nets))
    unknown = sorted(set(nets) - set(netlist["connections"]))
    pins_off = sorted(net for net in set(counted) & set(nets) if nets[net][1] != counted[net])
    faults = []
    if missing:
        faults.append(f"{len(missing)} nets without a D_NET ({short_list(missing)})")
    if unknown:
        faults.append(f"{len(unknown)} D_NETs of nets the netlist lacks ({short_list(unknown)})")
    if pins_off:
        faults.append(f"{len(pins_off)} D_NETs whose *CONN count differs from the netlist ({short_list(pins_off)})")
    if faults:
        return len(missing) + len(unknown) + len(pins_off), "; ".join(faults)
    return 0, (f"{len(counted)} nets of two or more pins, each with one D_NET and its pins; "
               f"{single} nets on a single pin have none")


# Liberty

LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\r?\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read_liberty(path):
    text = read_text(path)
    tokens = []
    position = 0
    for match in LIBERTY_TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        token = match.group(0)
        if token[0].isspace() or token.startswith("/*") or token.startswith("\\"):
            continue
        tokens.append((token, match.start()))
    if position != len(text):
        raise ViewError(f"{path}:{text.count(chr(10), 0, position) + 1}: cannot read the text")

    def fail(index, what):
        place = tokens[min(index, len(tokens) - 1)][1] if tokens else 0
        raise ViewError(f"{path}:{text.count(chr(10), 0, place) + 1}: {what}")

    def word(index):
        return tokens[index][0] if index < len(tokens) else None

    def value(token):
        return token[1:-1] if token.startswith('"') else token

    def statement(index, parent):
        name = word(index)
        if name is None or name in "(){}:;,":
            fail(index, f"expected a name, found {name!r}")
        if word(index + 1) == ":":
            if word(index + 2) is None or word(index + 3) != ";":
                fail(index, f"attribute {name} has no value and ';'")
            parent.attributes[name] = value(word(index + 2))
            return index + 4
        if word(index + 1) != "(":
            fail(index, f"cannot parse after {name}")
        arguments = []
        index += 2
        while word(index) != ")":
            token = word(index)
            if token is None or token in "(){}:;":
                fail(index, f"cannot parse the arguments of {name}")
            if token != ",":
                arguments.append(value(token))
            index += 1
        index += 1
        if word(index) == ";":
            parent.attributes.setdefault(name, []).append(arguments)
            return index + 1
        if word(index) != "{":
            fail(index, f"{name} is neither a group nor a complex attribute")
        group = Group(name, arguments)
        index += 1
        while word(index) != "}":
            if word(index) is None:
                fail(index, f"group {name} has no closing brace")
            index = statement(index, group)
        parent.groups.append(group)
        return index + 1

    root = Group("file", [])
    index = 0
    while index < len(tokens):
        index = statement(index, root)
    libraries = root.children("library")
    if len(libraries) != 1:
        raise ViewError(f"{path} holds {len(libraries)} libraries")
    return libraries[0]


def numbers(text):
    return [float(value) for value in text.replace("\\", " ").split(",") if value.strip()]


def table(group, templates, path):
    """(axes by variable name, rows) of a timing table"""
    values = group.attributes.get("values")
    if not values:
        raise ViewError(f"{path}: table {group.kind} has no values")
    rows = [numbers(row) for row in values[0]]
    axes = {}
    if group.arguments and group.arguments[0] != "scalar":
        template = templates.get(group.arguments[0])
        if template is None:
            raise ViewError(f"{path}: table template {group.arguments[0]} is missing")
        for position in ("1", "2"):
            variable = template.attributes.get(f"variable_{position}")
            index = group.attributes.get(f"index_{position}") or template.attributes.get(f"index_{position}")
            if variable:
                if not index:
                    raise ViewError(f"{path}: template {group.arguments[0]} has no index_{position}")
                axes[variable] = (int(position), numbers(index[0][0]))
    sizes = sorted((position, len(points)) for position, points in axes.values())
    shape = [len(rows), len(rows[0])] if len(sizes) == 2 else [len(rows[0])] if sizes else [1]
    if any(len(row) != len(rows[0]) for row in rows) or shape != [size for _, size in sizes] + [1] * (not sizes):
        raise ViewError(f"{path}: table {group.kind} ({group.arguments[0]}) does not fit its axes")
    return axes, rows


def interpolate(points, values, at):
    if len(points) == 1:
        return values[0]
    low = 0
    while low < len(points) - 2 and points[low + 1] < at:
        low += 1
    high = low + 1
    return values[low] + (values[high] - values[low]) * (at - points[low]) / (points[high] - points[low])


def at_zero_slew(axes, rows, path, load=None):
    """table value at ideal slews, and at the load if the table has a load axis"""
    for variable, (position, points) in axes.items():
        if variable.endswith("transition") and points[0] != 0:
            raise ViewError(f"{path}: a {variable} axis starts at {points[0]}, not at an ideal slew")
    line = rows[0]
    load_axis = axes.get("total_output_net_capacitance")
    if load_axis is None:
        return line[0]
    if load_axis[0] == 1 and len(axes) == 2:
        line = [row[0] for row in rows]
    if load is None:
        raise ViewError(f"{path}: no load to read a delay table at")
    return interpolate(load_axis[1], line, load)


def liberty_pins(cell):
    pins = {}
    for group in cell.groups:
        members = [group] if group.kind == "pin" else group.children("pin") if group.kind == "bus" else []
        for pin in members:
            direction = pin.attributes.get("direction") or group.attributes.get("direction")
            for name in pin.arguments:
                if name in pins:
                    raise ViewError(f"pin {name} is declared twice")
                pins[name] = (direction, pin)
    return pins


def read_view_liberty(path, design, expected):
    library = read_liberty(path)
    name = library.arguments[0] if library.arguments else None
    if name != expected:
        raise ViewError(f"{path} is library {name}, not {expected}")
    units = (library.attributes.get("time_unit"), library.attributes.get("capacitive_load_unit"))
    if units[0] != "1ps" or units[1] != [["1", "fF"]]:
        raise ViewError(f"{path} is not in ps and fF ({units[0]}, {units[1]})")
    cells = [cell for cell in library.children("cell") if cell.arguments == [design]]
    if len(cells) != 1:
        raise ViewError(f"{path} has {len(cells)} cells {design}")
    templates = {group.arguments[0]: group for group in library.children("lu_table_template")}
    return liberty_pins(cells[0]), templates


def arcs_of(pin):
    return [(timing.attributes.get("timing_type", "combinational"), timing.attributes.get("related_pin"), timing)
            for timing in pin.children("timing")]


def check_liberty_arcs(pins, netlist, clocks, resets, constants, mode):
    faults = []
    kinds = Counter()
    netlist_ports = netlist["ports"]
    for name in sorted(set(netlist_ports) - set(pins)):
        faults.append(f"{name} missing")
    for name in sorted(set(pins) - set(netlist_ports)):
        faults.append(f"{name} is no port")
    for name in sorted(set(pins) & set(netlist_ports)):
        direction, pin = pins[name]
        if direction != netlist_ports[name]:
            faults.append(f"{name} is {direction}, the netlist has {netlist_ports[name]}")
            continue
        arcs = arcs_of(pin)
        clocked = {kind for kind, related, _ in arcs if related in clocks}
        if name in clocks:
            kind = "clock" if pin.attributes.get("clock") == "true" else None
        elif direction == "output":
            kind = "clock-to-output" if clocked & {"rising_edge", "falling_edge"} else None
        elif {"setup_rising", "setup_falling"} & clocked and {"hold_rising", "hold_falling"} & clocked:
            kind = "setup and hold"
        elif name in resets and clocked & {"setup_rising", "setup_falling", "recovery_rising", "recovery_falling"}:
            kind = "asynchronous"
        elif name in constants and not arcs:
            kind = "constant"
        else:
            kind = None
        if kind is None:
            found = ",".join(sorted(f"{kind}/{related}" for kind, related, _ in arcs)) or "no arcs"
            faults.append(f"{name} ({direction}) has {found}")
        else:
            kinds[kind] += 1
    if faults:
        return len(faults), f"{len(faults)} ports without their arcs: " + "; ".join(faults[:4])
    text = ", ".join(f"{count} {kind}" for kind, count in kinds.most_common())
    held = sorted(name for name in constants if name in pins)
    if held:
        text += f" ({' '.join(held)} held by set_case_analysis in {mode})"
    return 0, f"{sum(kinds.values())} ports: {text}"


def read_timing_report(path, mode, corner):
    with open_text(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[-1].split()[:1] != ["end"]:
        raise ViewError(f"{path} has no end line; the timing run did not finish")
    if lines[-1] != "end ok":
        raise ViewError(f"{path}: the timing run stopped ({lines[-1][4:]})")
    figures = {}
    seen = {}
    for line in lines[:-1]:
        words = line.split()
        try:
            if words[0] in ("mode", "corner") and len(words) == 2:
                seen[words[0]] = words[1]
            elif words[0] in ("netlist", "spef", "sdc", "clock", "released") and len(words) >= 2:
                continue
            elif words[0] == "port":
                raise ViewError(f"{path}: port {words[1]} is not timed on exactly one clock ({' '.join(words[3:])})")
            elif words[0] in ("input", "output") and "none" in words:
                raise ViewError(f"{path}: port {words[1]} has no timed path at the layout")
            elif words[0] == "input" and len(words) == 7:
                figures[words[1]] = ("input", words[2], dict(zip(
                    ("setup rise", "setup fall", "hold rise", "hold fall"), map(float, words[3:]))))
            elif words[0] == "output" and len(words) == 8:
                figures[words[1]] = ("output", words[2], float(words[3]), dict(zip(
                    ("late rise", "late fall", "early rise", "early fall"), map(float, words[4:]))))
            else:
                raise ValueError
        except (ValueError, IndexError):
            raise ViewError(f"{path}: cannot parse the line '{line}'")
    if (seen.get("mode"), seen.get("corner")) != (mode, corner):
        raise ViewError(f"{path} is for mode {seen.get('mode')} and corner {seen.get('corner')}, "
                        f"not {mode} and {corner}")
    if not figures:
        raise ViewError(f"{path} times no ports")
    return figures


def model_figures(pin, clock, load, templates, path):
    """{'setup rise': ps, ...} of the Liberty pin against the clock, at ideal slews and the load"""
    found = {}
    for kind, related, timing in arcs_of(pin):
        if related != clock:
            continue
        if kind in ("setup_rising", "hold_rising"):
            check = kind.split("_")[0]
            for group in timing.groups:
                if group.kind in ("rise_constraint", "fall_constraint"):
                    axes, rows = table(group, templates, path)
                    found[f"{check} {group.kind.split('_')[0]}"] = at_zero_slew(axes, rows, path)
        elif kind == "rising_edge":
            # The writer marks its early arcs with an sdf_cond.
            side = "early" if "sdf_cond" in timing.attributes else "late"
            for group in timing.groups:
                if group.kind in ("cell_rise", "cell_fall"):
                    axes, rows = table(group, templates, path)
                    found[f"{side} {group.kind.split('_')[1]}"] = at_zero_slew(axes, rows, path, load)
    for edge in ("rise", "fall"):
        if f"late {edge}" in found and f"early {edge}" not in found:
            found[f"early {edge}"] = found[f"late {edge}"]
    return found


def check_liberty_timing(pins, templates, path, figures, netlist, groups, absolute, relative, pessimism):
    """A model figure may be off the layout's by the tolerance either way, and pessimistic by the allowance more.

    Both sides carry the mode's derates: the checks as the writer derates them, and
    the clock-to-output arcs as flow/views.tcl scales them."""
    expected = sorted(name for name in netlist["ports"] if any(re.fullmatch(group, name) for group in groups))
    if not expected:
        raise ViewError(f"no port of the netlist matches {' '.join(groups) or 'the ports of this mode'}")
    faults = []
    extremes = {}
    counts = Counter()
    for name in expected:
        if name not in figures:
            faults.append(f"{name} has no reference timing")
            continue
        if name not in pins:
            faults.append(f"{name} is not in the view")
            continue
        entry = figures[name]
        clock = entry[1]
        reference = entry[2] if entry[0] == "input" else entry[3]
        load = entry[2] if entry[0] == "output" else None
        model = model_figures(pins[name][1], clock, load, templates, path)
        counts[entry[0]] += 1
        for key, value in reference.items():
            if key not in model:
                faults.append(f"{name} has no {key} arc to {clock}")
                continue
            # Positive means pessimistic: a later data or output edge, or an
            # earlier early output.
            excess = value - model[key] if key.startswith("early") else model[key] - value
            limit = absolute + relative * abs(value)
            if excess < -limit or excess > limit + pessimism:
                faults.append(f"{name} {key} {model[key]:.1f} ps, layout {value:.1f}")
            kind = "checks" if entry[0] == "input" else "clock-to-output"
            for side, worse in (("optimistic", excess < extremes.get((kind, "optimistic"), (0,))[0]),
                                ("pessimistic", excess > extremes.get((kind, "pessimistic"), (0,))[0])):
                if worse:
                    extremes[kind, side] = (excess, f"{name} {key}")
    if faults:
        return len(faults), (f"{len(faults)} figures outside {absolute:g} ps + {relative * 100:g}% "
                             f"(+{pessimism:g} ps pessimistic): " + "; ".join(faults[:4]))
    summary = []
    for kind in ("checks", "clock-to-output"):
        sides = [f"{side} by up to {abs(extremes[kind, side][0]):.1f} ps ({extremes[kind, side][1]})"
                 for side in ("optimistic", "pessimistic") if (kind, side) in extremes]
        if sides:
            summary.append(f"{kind} " + ", ".join(sides))
    summary = "; ".join(summary)
    return 0, (f"{counts['input']} inputs and {counts['output']} outputs within {absolute:g} ps + "
               f"{relative * 100:g}% (+{pessimism:g} ps pessimistic) of the layout; {summary or 'all equal'}")


# SDC

def signoff_modes(config):
    seen = []
    modes = []
    pending = [config]
    while pending:
        path = pending.pop(0)
        if path in seen:
            continue
        seen.append(path)
        try:
            with open(path, "rb") as handle:
                data = tomllib.load(handle)
        except OSError as error:
            raise ViewError(f"cannot read {path}: {error.strerror}")
        except tomllib.TOMLDecodeError as error:
            raise ViewError(f"cannot parse {path}: {error}")
        include = data.get("include", [])
        pending += [include] if isinstance(include, str) else include
        modes += data.get("mode", [])
    if not modes:
        raise ViewError(f"{config} and its includes name no [[mode]]")
    return modes


# Commands a delivered SDC may hold, and the queries inside them
SDC_COMMANDS = {
    "create_clock", "create_generated_clock", "set_clock_uncertainty", "set_clock_latency", "set_clock_transition",
    "set_propagated_clock", "set_case_analysis", "set_logic_zero", "set_logic_one", "set_disable_timing",
    "set_operating_conditions", "set_timing_derate", "set_driving_cell", "set_input_transition", "set_load",
    "set_input_delay", "set_output_delay", "set_max_delay", "set_min_delay", "set_false_path",
    "set_multicycle_path", "set_clock_groups", "set_max_fanout", "set_max_transition", "set_max_capacitance",
}
SDC_QUERIES = {"get_ports", "get_pins", "get_cells", "get_nets", "get_clocks", "get_lib_cells",
               "all_inputs", "all_outputs", "all_clocks"}
EXCEPTIONS = ("set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path")
SLACK_TOLERANCE_PS = 0.5


def sdc_commands(text):
    """the commands of an SDC text, continuation lines joined and comments left out"""
    commands = []
    for line in text.replace("\\\n", " ").splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            commands.append(" ".join(line.split()))
    return commands


def outside_braces(command):
    depth = 0
    kept = []
    for character in command:
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        elif not depth:
            kept.append(character)
    return "".join(kept)


def plain_sdc_faults(text):
    """lines that a plain timer cannot read alone: other commands, sourced files, variables"""
    faults = []
    for number, line in enumerate(text.splitlines(), 1):
        stripped = line.strip()
        if not stripped or stripped.startswith("#"):
            continue
        words = stripped.split()
        bare = outside_braces(stripped)
        if words[0] not in SDC_COMMANDS:
            faults.append(f"line {number}: '{words[0]}' is no constraint")
        elif "$" in bare:
            faults.append(f"line {number}: a Tcl variable")
        else:
            faults += [f"line {number}: '[{query}'" for query in re.findall(r"\[\s*(\S+)", bare)
                       if query not in SDC_QUERIES]
    return faults


def exception_key(command):
    """(command, flags, values, {option: (kind, names)}) of one path exception"""
    objects = defaultdict(set)
    kinds = defaultdict(set)
    option = None
    position = 0
    rest = []
    for match in re.finditer(r"\[get_(\w+) \{?([^\]}]*)\}?\]|(-\w+)", command):
        rest.append(command[position:match.start()])
        position = match.end()
        if match.group(3):
            if match.group(3) in ("-from", "-to", "-through"):
                option = match.group(3)
            else:
                rest.append(" " + match.group(3) + " ")
        elif option:
            kinds[option].add(match.group(1))
            objects[option].update(match.group(2).split())
    rest.append(command[position:])
    words = " ".join(rest).replace("[list", " ").replace("]", " ").split()
    flags = sorted(word for word in words[1:] if word.startswith("-"))
    values = tuple(round(float(word), 4) for word in words[1:] if re.fullmatch(r"-?[\d.]+(e-?\d+)?", word))
    return (words[0], tuple(flags), values,
            tuple(sorted((key, tuple(sorted(kinds[key])), tuple(sorted(names))) for key, names in objects.items())))


def read_plain_report(path):
    with open_text(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[-1].split()[:1] != ["end"]:
        raise ViewError(f"{path} has no end line; the plain reading did not finish")
    found = {"sha256": None, "end": lines[-1][4:], "messages": [], "ports": {}, "missing": defaultdict(list)}
    for line in lines[:-1]:
        words = line.split()
        if words[0] == "sha256" and len(words) == 2:
            found["sha256"] = words[1]
        elif words[0] == "message":
            found["messages"].append(line[8:])
        elif words[0] in ("no_input_delay", "no_output_delay", "unconstrained") and len(words) == 2:
            found["missing"][words[0]].append(words[1])
        elif words[0] == "port" and len(words) == 7:
            found["ports"][words[1]] = {"direction": words[2], "clocks": words[3], "constant": words[4],
                                       "setup": words[5], "hold": words[6]}
        elif words[0] == "port" and len(words) == 5:
            found["ports"][words[1]] = {"direction": words[2], "setup": words[3], "hold": words[4]}
        elif words[0] == "corner" and len(words) == 2:
            found["corner"] = words[1]
        elif words[0] not in ("sdc", "setup", "mode", "reference"):
            raise ViewError(f"{path}: cannot parse the line '{line}'")
    return found


def sha256_of(path):
    digest = hashlib.sha256()
    try:
        with open(path, "rb") as handle:
            digest.update(handle.read())
    except OSError as error:
        raise ViewError(f"cannot read {path}: {error.strerror}")
    return digest.hexdigest()


def plain_reading(view, report, netlist, spef, corner):
    """the report of the plain timer's reading of this very SDC, timed again if the one at hand is of another file"""
    if os.path.exists(report):
        with open_text(report) as handle:
            if f"sha256 {sha256_of(view)}\n" in handle.read():
                return read_plain_report(report)
    libraries = os.environ.get(f"VIEW_LIBS_{corner}")
    if not libraries:
        raise ViewError(f"{report} is not of {view}, and VIEW_LIBS_{corner} is not set to read it again")
    for path in (report, report + ".sdc", report + ".log"):
        if os.path.islink(path):
            os.remove(path)
    environment = {"PATH": os.environ.get("PATH", ""), "HOME": os.environ.get("HOME", "/"),
                   "VIEW_LIBS": libraries, "VIEW_SDC": view, "VIEW_SDC_REPORT": report,
                   "VIEW_NETLIST": netlist, "VIEW_SPEF": spef}
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_sdc.tcl")
    try:
        with open(report + ".log", "w") as handle:
            subprocess.run(["sta", "-no_init", "-no_splash", "-threads", "4", "-exit", script],
                           stdout=handle, stderr=subprocess.STDOUT, env=environment)
    except OSError as error:
        raise ViewError(f"cannot run sta: {error.strerror}")
    if not os.path.exists(report):
        raise ViewError(f"the plain reading wrote no report; see {report}.log")
    return read_plain_report(report)


def check_sdc(view, source, corner, plain, signoff, clocks, resets):
    """The delivered SDC, read alone by a plain timer, gives the constraints and port slack of sign-off's reading."""
    text = read_text(view)
    faults = plain_sdc_faults(text)
    if faults:
        return len(faults), f"{len(faults)} lines a plain timer cannot read alone: " + "; ".join(faults[:4])
    report = plain()
    if report["end"] != "ok":
        return 1, f"the plain reading stopped: {report['end']}"
    if report["messages"]:
        return len(report["messages"]), "the plain reading warned: " + "; ".join(report["messages"][:3])

    # budgets
    faults = []
    excluded = Counter()
    for name, port in sorted(report["ports"].items()):
        if name in clocks:
            excluded["clocks"] += 1
        elif port["constant"] != "-":
            excluded["held by case analysis"] += 1
        elif name in resets:
            excluded["asynchronous resets, bounded by their exception"] += 1
        elif port["clocks"] == "-" or "none" in (port["setup"], port["hold"]) \
                or name in report["missing"]["no_input_delay"] + report["missing"]["no_output_delay"]:
            faults.append(f"{name} has no {'input' if port['direction'] == 'input' else 'output'} budget "
                          f"(setup {port['setup']}, hold {port['hold']})")
    # An endpoint that sign-off's reading leaves unconstrained too is a matter of the constraints.
    signoff_report = read_plain_report(signoff + ".rpt")
    if signoff_report.get("corner") != corner:
        raise ViewError(f"{signoff}.rpt is of the corner {signoff_report.get('corner')}, not {corner}")
    known = signoff_report["missing"]["unconstrained"]
    unconstrained = [name for name in report["missing"]["unconstrained"] if name not in known]
    if unconstrained:
        faults.append(f"{len(unconstrained)} unconstrained endpoints ({short_list(unconstrained)})")

    # exceptions of the sign-off constraints, as the plain timer read them
    signoff_sdc, plain_sdc = read_text(signoff + ".sdc"), read_text(plain.path + ".sdc")
    read = {exception_key(command) for command in sdc_commands(plain_sdc) if command.startswith(EXCEPTIONS)}
    wanted = [command for command in sdc_commands(read_text(source)) if command.startswith(EXCEPTIONS)]
    faults += [f"no '{command}'" for command in wanted if exception_key(command) not in read]

    # the whole reading against sign-off's
    ours, theirs = Counter(sdc_commands(plain_sdc)), Counter(sdc_commands(signoff_sdc))
    extra, lacking = list((ours - theirs).elements()), list((theirs - ours).elements())
    if extra or lacking:
        faults.append(f"{len(lacking)} commands of sign-off's reading missing and {len(extra)} others "
                      f"({short_list([command[:90] for command in lacking + extra], 2)})")

    # port slack at this corner
    reference = signoff_report["ports"]
    largest = (0.0, "")
    compared = 0
    for name, figures in sorted(reference.items()):
        port = report["ports"].get(name)
        for side in ("setup", "hold"):
            if figures[side] == "none" and (port is None or port[side] == "none"):
                continue
            if port is None or port[side] == "none" or figures[side] == "none":
                faults.append(f"{name} {side} slack {port[side] if port else 'missing'}, sign-off {figures[side]}")
                continue
            difference = abs(float(port[side]) - float(figures[side]))
            compared += 1
            if difference > SLACK_TOLERANCE_PS:
                faults.append(f"{name} {side} slack {port[side]} ps, sign-off {figures[side]}")
            largest = max(largest, (difference, f"{name} {side}"))
    if faults:
        return len(faults), "; ".join(faults[:4]) + (f" and {len(faults) - 4} more" if len(faults) > 4 else "")
    kept = ", ".join(f"{count} {reason}" for reason, count in sorted(excluded.items()))
    shared = report["missing"]["unconstrained"]
    shared = f", {len(shared)} unconstrained as in sign-off's reading ({short_list(shared)})" if shared else ""
    return 0, (f"read alone: {len(ours)} commands as sign-off reads {source}, {len(wanted)} exceptions, "
               f"every port budgeted but {kept}{shared}; {compared} port slacks at the {corner} corner within "
               f"{largest[0]:.3f} ps ({largest[1]}) of sign-off's")


def check_same_file(view, source):
    digests = []
    for path in (view, source):
        digest = hashlib.sha256()
        try:
            with open(path, "rb") as handle:
                for block in iter(lambda: handle.read(1 << 20), b""):
                    digest.update(block)
        except OSError as error:
            raise ViewError(f"cannot read {path}: {error.strerror}")
        digests.append(digest.hexdigest())
    if digests[0] == digests[1]:
        return 0, f"byte for byte {source}"
    return 1, f"differs from {source}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=os.environ.get("BUILD", "build"), help="build folder")
    parser.add_argument("--design", default=os.environ.get("DESIGN", "bts"))
    parser.add_argument("--views", default=os.environ.get("VIEW_DIR"),
                        help="folder of the views (default VIEW_DIR, or BUILD/views)")
    parser.add_argument("--layout", help="folder of the layout the views come from (default BUILD/VIEW_STEP, "
                                         "with VIEW_STEP final unless set)")
    parser.add_argument("--timing", help="folder of the timing_MODE_CORNER.rpt reports (default the views folder)")
    parser.add_argument("--modes", nargs="+", default=list(MODES))
    parser.add_argument("--corners", nargs="+", default=list(CORNERS))
    parser.add_argument("--config", default="signoff/bts.toml", help="sign-off configuration with the modes")
    parser.add_argument("--design-file", default="design.json", help="clocks and resets of the block")
    parser.add_argument("--layers", nargs="+", default=[f"M{level}" for level in range(1, 8)],
                        help="routing layers that the obstructions must close")
    parser.add_argument("--ports", nargs="+", action="append", metavar=("MODE", "REGEX"),
                        help="regular expressions of the ports whose Liberty figures are compared in MODE, "
                             "in place of the defaults of that mode (may be given once a mode)")
    parser.add_argument("--tolerance-ps", type=float, default=2.0)
    parser.add_argument("--tolerance-percent", type=float, default=1.0)
    parser.add_argument("--pessimism-ps", type=float, default=20.0,
                        help="further room for a model figure that is pessimistic against the layout")
    parser.add_argument("--prove", help="command that proves two netlists equal: COMMAND GOLDEN CANDIDATE WORKDIR")
    arguments = parser.parse_args()

    design = arguments.design
    views = arguments.views or os.path.join(arguments.build, "views")
    source = arguments.layout or os.path.join(arguments.build, os.environ.get("VIEW_STEP") or "final")
    timing = arguments.timing or views
    ports = dict(PORTS)
    for mode, *groups in arguments.ports or []:
        if not groups:
            parser.error(f"--ports {mode} names no ports")
        ports[mode] = groups
    view = lambda name: os.path.join(views, name)
    cache = {}

    def layout():
        if "def" not in cache:
            cache["def"] = read_def_pins(os.path.join(source, f"{design}.def"))
        return cache["def"]

    def lef():
        if "lef" not in cache:
            cache["lef"] = read_lef(view(f"{design}.lef"), layout()[0])
        return cache["lef"]

    def netlist():
        if "netlist" not in cache:
            cache["netlist"] = read_netlist(view(f"{design}.v"), design)
        return cache["netlist"]

    def block():
        if "block" not in cache:
            try:
                with open(arguments.design_file) as handle:
                    facts = json.load(handle)
                clocks = {clock["port"] for clock in facts["clocks"]}
                resets = {reset["port"] for reset in [facts["reset"]] + facts.get("more_resets", [])
                          if not reset.get("sync", True)}
            except (OSError, ValueError, KeyError, TypeError) as error:
                raise ViewError(f"cannot read the clocks and resets from {arguments.design_file}: {error}")
            cache["block"] = (clocks, resets)
        return cache["block"]

    def constants(sdc):
        text = read_text(sdc)
        return set(re.findall(r"^\s*set_case_analysis\s+[01]\s+\[get_ports\s+\{?([\w\[\]]+)\}?\]", text, re.M))

    checks = [
        ("gds", lambda: check_same_file(view(f"{design}.gds"), os.path.join(source, f"{design}.gds"))),
        ("lef_size", lambda: check_lef_size(lef(), layout()[1], layout()[0], design)),
        ("lef_pins", lambda: check_lef_pins(lef(), layout()[1], layout()[2])),
        ("lef_obstructions", lambda: check_lef_obstructions(lef(), layout()[1], arguments.layers, layout()[0])),
        ("netlist", lambda: check_netlist(view(f"{design}.v"), os.path.join(source, f"{design}.v"),
                                          arguments.prove, os.path.join(views, "equiv"))),
        ("spef", lambda: check_spef(view(f"{design}.spef"), netlist(), design)),
    ]
    for mode in arguments.modes:
        for corner in arguments.corners:
            name = f"{design}_{mode}_{corner}"

            def liberty(name=name):
                if name not in cache:
                    cache[name] = read_view_liberty(view(f"{name}.lib"), design, name)
                return cache[name]
            checks.append((f"liberty_{mode}_{corner}_arcs", lambda liberty=liberty, mode=mode: check_liberty_arcs(
                liberty()[0], netlist(), *block(), constants(view(f"{name}.sdc")), mode)))
            checks.append((f"liberty_{mode}_{corner}_timing",
                           lambda liberty=liberty, name=name, mode=mode, corner=corner: check_liberty_timing(
                               liberty()[0], liberty()[1], view(f"{name}.lib"),
                               read_timing_report(os.path.join(timing, f"timing_{mode}_{corner}.rpt"), mode, corner),
                               netlist(), ports.get(mode, []), arguments.tolerance_ps,
                               arguments.tolerance_percent / 100, arguments.pessimism_ps)))
    try:
        modes = signoff_modes(arguments.config)
    except ViewError as error:
        modes = []

        def unreadable(error=error):
            raise error
        checks.append(("sdc", unreadable))
    for mode in modes:
        sources = mode.get("sdc", [])
        if isinstance(sources, str):
            sources = [sources]

        for corner in arguments.corners:
            def sdc(mode=mode, sources=sources, corner=corner):
                name = mode.get("name")
                if len(sources) != 1:
                    raise ViewError(f"mode {name} has {len(sources)} SDC files, the views one")
                delivered = view(f"{design}_{name}_{corner}.sdc")
                report = os.path.join(timing, f"sdc_{name}_{corner}_plain.rpt")

                def plain():
                    return plain_reading(delivered, report, view(f"{design}.v"), view(f"{design}.spef"), corner)
                plain.path = report
                return check_sdc(delivered, sources[0], corner, plain,
                                 os.path.join(timing, f"sdc_{name}_{corner}_signoff"), *block())
            checks.append((f"sdc_{mode.get('name')}_{corner}", sdc))

    failed = []
    for key, check in checks:
        try:
            faults, text = check()
        except ViewError as error:
            print(f"FAIL    {key:<24} cannot run: {error}")
            failed.append(key)
            continue
        if faults:
            print(f"FAIL    {key:<24} {text}")
            failed.append(key)
        else:
            print(f"PASS    {key:<24} {text}")
    if failed:
        print(f"FAIL    views: {len(failed)} of {len(checks)} checks failed ({' '.join(failed)})")
        sys.exit(1)
    print(f"PASS    views: {len(checks)} checks")


if __name__ == "__main__":
    main()
