#!/usr/bin/env python3
"""Cells that a layout ECO added, the spares they would take in metal only, and where they lie.

Example, from a checkout of tag v1.2 after make pivot_eco:

    L=$FLOW_HOME/platforms/asap7/lef
    python3 scripts/eco_cells.py --start build/final/bts.def build/final/bts.v \\
        --eco build/pivot_eco/bts.def build/pivot_eco/bts.v --patch build/pivot_eco/patch/bts.v \\
        --lef $L/asap7_tech_1x_201209.lef $L/asap7sc7p5t_28_[RL]_1x_220121a.lef \\
              $L/asap7sc7p5t_28_SL_1x_220121a.lef $L/fakeram_256x128.lef $L/fakeram_256x64.lef \\
        --palette INV,NAND2,NOR2,AOI21,OAI21,AOI22,XOR2
"""

import argparse
import collections
import itertools
import math
import re
import sys

PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP|FILL|ENDCAP|WELLTAP)")
FLOP = re.compile(r"^(DFF|SDF)")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
# names that the layout tool's repair gives to the cells it inserts
REPAIR_NAMES = r"^(rebuffer|load_slew|fanout|split|wire|max_cap|max_length|hold|clone|gain|buffer|rsz|place)\d"
OUTPUT_PINS = {"Y", "Q", "QN", "SN", "CON", "GCLK", "H", "L"}
DEFAULT_PALETTE = "INV,NAND2,NOR2,AOI21,OAI21,AOI22,XOR2,XNOR2"
FAMILIES = ["INV", "BUF", "NAND2", "NOR2", "AOI21", "OAI21", "AOI22", "XOR2/XNOR2", "MUX-like",
            "flops", "others"]


def fail(message):
    print(f"eco_cells: {message}", file=sys.stderr)
    sys.exit(1)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"can't read {path}: {error.strerror}")


# ---------------------------------------------------------------------------------------------
# readers

def read_lef(paths):
    """masters: name -> (width um, height um, class, {pin: direction})"""
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in read_text(path).splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                name = words[1]
                masters[name] = [0.0, 0.0, "", {}]
            elif name is None:
                continue
            elif words[0] == "SIZE" and len(words) >= 4:
                masters[name][0], masters[name][1] = float(words[1]), float(words[3])
            elif words[0] == "CLASS" and pin is None:
                masters[name][2] = words[1]
            elif words[0] == "PIN" and len(words) > 1:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                masters[name][3][pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return {name: tuple(value) for name, value in masters.items()}


def def_name(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_def(path):
    """units, die box, rows and components of a DEF (up to END COMPONENTS)"""
    result = {"units": 1000, "die": None, "rows": [], "components": {}}
    statement = []
    in_components = False
    try:
        handle = open(path)
    except OSError as error:
        fail(f"can't read {path}: {error.strerror}")
    with handle:
        for line in handle:
            if not in_components:
                words = line.split()
                if not words:
                    continue
                if words[0] == "UNITS" and len(words) >= 4:
                    result["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    result["die"] = tuple(numbers[:4])
                elif words[0] == "ROW":
                    # ROW name site x y orient DO n BY m STEP sx sy ;
                    x, y = int(words[3]), int(words[4])
                    count = int(words[7]) if len(words) > 7 and words[6] == "DO" else 1
                    step = int(words[11]) if len(words) > 11 and words[10] == "STEP" else 0
                    result["rows"].append((x, y, count, step, words[2]))
                elif words[0] == "COMPONENTS":
                    in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement.append(line)
            if ";" not in line:
                continue
            text = " ".join(statement)
            statement = []
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", text)
            place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", text)
            if match is None:
                continue
            if place is None:
                result["components"][def_name(match.group(1))] = (match.group(2), None, None, "N")
            else:
                result["components"][def_name(match.group(1))] = (
                    match.group(2), int(place.group(2)), int(place.group(3)), place.group(4))
    if not in_components:
        fail(f"{path} has no COMPONENTS section")
    return result


STATEMENT = re.compile(r"(?:\\\S+\s|[^;\\])*;")
PIN = re.compile(r"\.\s*([A-Za-z_][\w$]*)\s*\(\s*((?:\\\S+\s|[^()\\])*)\)")


def net_bits(expression):
    """the net names of a pin's connection, one per bit"""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        parts = re.findall(r"\\\S+\s*(?:\[[^\]]*\])?|[^,{}\s][^,{}]*", expression[1:-1])
    else:
        parts = [expression]
    bits = []
    for part in parts:
        part = part.strip()
        if re.fullmatch(r"\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+", part):
            continue
        escaped = re.fullmatch(r"\\(\S+)\s*(\[[^\]]*\])?", part)
        if escaped:
            name, select = escaped.group(1), escaped.group(2) or ""
        else:
            plain = re.fullmatch(r"([A-Za-z_][\w$]*)\s*(\[[^\]]*\])?", part)
            if plain is None:
                continue
            name, select = plain.group(1), plain.group(2) or ""
        select = select.replace(" ", "")
        ranged = re.fullmatch(r"\[(\d+):(\d+)\]", select)
        if ranged:
            high, low = int(ranged.group(1)), int(ranged.group(2))
            step = -1 if high >= low else 1
            bits.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
        else:
            bits.append(name + select)
    return bits


def read_verilog(path):
    """instances of a flat netlist: name -> (master, {pin: [net bits]})"""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", read_text(path), flags=re.S)
    instances = {}
    aliases = []
    for match in STATEMENT.finditer(text):
        statement = match.group(0)[:-1].strip()
        if not statement:
            continue
        first = statement.split(None, 1)[0]
        if first in ("module", "input", "output", "inout", "wire", "reg", "supply0", "supply1"):
            continue
        if first.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
            if not statement:
                continue
            first = statement.split(None, 1)[0]
        if first == "assign":
            sides = statement[len("assign"):].split("=", 1)
            if len(sides) == 2:
                aliases.append((net_bits(sides[0]), net_bits(sides[1])))
            continue
        head = re.match(r"([A-Za-z_][\w$]*)\s+(?:#\s*\([^;]*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$",
                        statement, re.S)
        if head is None:
            fail(f"{path}: can't read statement {statement[:100]!r}")
        name = head.group(2)[1:] if head.group(2).startswith("\\") else head.group(2)
        pins = {pin: net_bits(net) for pin, net in PIN.findall(head.group(3))}
        instances[name] = (head.group(1), pins)
    if aliases:
        # an assign joins two nets: rename the right side to the left side
        rename = {}
        for left, right in aliases:
            for a, b in zip(left, right):
                rename[b] = a
        for _, pins in instances.values():
            for pin in pins:
                pins[pin] = [rename.get(bit, bit) for bit in pins[pin]]
    return instances


# ---------------------------------------------------------------------------------------------
# cell functions and the spare mapping

def base_name(master):
    """function name of a master: INVx2_ASAP7_75t_R -> INV, NAND2x1p5_... -> NAND2"""
    stem = re.sub(r"_ASAP7_\w+$", "", master)
    match = re.match(r"^(.*?)x(?:p\d+|\d+(?:p\d+)?)[A-Za-z]*$", stem)
    return match.group(1) if match else stem


def vt_of(master):
    match = re.search(r"_ASAP7_75t_(\w+)$", master)
    return match.group(1) if match else "?"


def family_of(base):
    if base in ("INV", "CKINVDC"):
        return "INV"
    if base == "BUF" or re.fullmatch(r"HB\d", base):
        return "BUF"
    if base in ("NAND2", "NOR2", "AOI21", "OAI21", "AOI22"):
        return base
    if base in ("XOR2", "XNOR2"):
        return "XOR2/XNOR2"
    if base.startswith("MUX"):
        return "MUX-like"
    if FLOP.match(base):
        return "flops"
    return "others"


# Expressions are in negation normal form: ("v", name, positive), ("and", children),
# ("or", children), ("xor", (a, b), positive). Children are sorted tuples.

def leaf(name, positive=True):
    return ("v", name, positive)


def node(op, children):
    flat = []
    for child in children:
        if child[0] == op:
            flat.extend(child[1])
        else:
            flat.append(child)
    if len(flat) == 1:
        return flat[0]
    return (op, tuple(sorted(flat)))


def xor(a, b, positive=True):
    return ("xor", tuple(sorted((a, b))), positive)


def neg(e):
    if e[0] == "v":
        return ("v", e[1], not e[2])
    if e[0] == "xor":
        return ("xor", e[1], not e[2])
    return node("or" if e[0] == "and" else "and", [neg(child) for child in e[1]])


def inputs(count, start=0):
    return [leaf(f"i{index}") for index in range(start, start + count)]


def and_or(groups, inner, outer):
    """outer over inner of groups of fresh inputs, e.g. AO32: or(and(i0,i1,i2), and(i3,i4))"""
    terms = []
    start = 0
    for size in groups:
        terms.append(node(inner, inputs(size, start)))
        start += size
    return node(outer, terms)


def functions_of(base):
    """{output pin: expression} of a combinational cell, or None"""
    match = re.fullmatch(r"(N?)(AND|OR)(\d)", base)
    if match:
        e = node(match.group(2).lower(), inputs(int(match.group(3))))
        return {"Y": neg(e) if match.group(1) else e}
    match = re.fullmatch(r"(AO|OA)(I?)(\d+)", base)
    if match:
        inner, outer = ("and", "or") if match.group(1) == "AO" else ("or", "and")
        e = and_or([int(digit) for digit in match.group(3)], inner, outer)
        return {"Y": neg(e) if match.group(2) else e}
    a, b, c, d, e5 = inputs(5)
    majority = node("or", [node("and", [a, b]), node("and", [a, c]), node("and", [b, c])])
    table = {
        "INV": {"Y": neg(a)},
        "CKINVDC": {"Y": neg(a)},
        "BUF": {"Y": a},
        "XOR2": {"Y": xor(a, b)},
        "XNOR2": {"Y": xor(a, b, False)},
        "MAJ": {"Y": majority},
        "MAJI": {"Y": neg(majority)},
        "A2O1A1I": {"Y": neg(node("and", [node("or", [node("and", [a, b]), c]), d]))},
        "A2O1A1O1I": {"Y": neg(node("or", [node("and", [node("or", [node("and", [a, b]), c]), d]), e5]))},
        "O2A1O1I": {"Y": neg(node("or", [node("and", [node("or", [a, b]), c]), d]))},
        "FA": {"CON": neg(majority), "SN": xor(xor(a, b), c, False)},
        "HA": {"CON": neg(node("and", [a, b])), "SN": xor(a, b, False)},
    }
    if re.fullmatch(r"HB\d", base):
        return {"Y": a}
    return table.get(base)


def leaves(e):
    if e[0] == "v":
        return 1
    return sum(leaves(child) for child in e[1])


class SpareMapper:
    """fewest spare cells that make a function, by matching the palette's gates in NNF"""

    # shared forms of multi-output cells, best first: FA = XOR2 (t = A^B), XNOR2 (SN = !(t^CI))
    # or XOR2 and INV, and AOI22 (CON = !(A.B + CI.t))
    SHARED = {"FA": ({"CON", "SN"}, [{"XOR2": 1, "XNOR2": 1, "AOI22": 1},
                                     {"XOR2": 2, "INV": 1, "AOI22": 1}])}

    def __init__(self, palette):
        self.palette = []
        for base in palette:
            if base == "INV":
                continue
            functions = functions_of(base)
            if functions is None or len(functions) != 1:
                fail(f"palette cell {base} has no known single-output function")
            expression = list(functions.values())[0]
            inputs_used = leaves(expression)
            weight = 10 if base.startswith("X") else 2 * inputs_used
            self.palette.append((base, expression, weight))
        self.has_inv = "INV" in palette
        self.names = set(palette)
        self.memo = {}
        self.memo_noinv = {}

    def match(self, template, target):
        """bindings {input: required expression} under which template equals target"""
        if template[0] == "v":
            return [{template[1]: target if template[2] else neg(target)}]
        if template[0] == "xor":
            if target[0] != "xor" or target[2] != template[2]:
                return []
            found = []
            for order in (target[1], target[1][::-1]):
                for left in self.match(template[1][0], order[0]):
                    for right in self.match(template[1][1], order[1]):
                        found.append({**left, **right})
            return found
        if target[0] != template[0]:
            return []
        slots, children = template[1], target[1]
        if len(children) < len(slots):
            return []
        found = []
        seen = set()
        for labels in itertools.product(range(len(slots)), repeat=len(children)):
            if len(set(labels)) != len(slots):
                continue
            groups = tuple(node(target[0], [child for child, label in zip(children, labels) if label == slot])
                           for slot in range(len(slots)))
            if groups in seen:
                continue
            seen.add(groups)
            partial = [{}]
            for slot, group in zip(slots, groups):
                partial = [{**done, **more} for done in partial for more in self.match(slot, group)]
                if not partial:
                    break
            found.extend(partial)
        return found

    @staticmethod
    def add(*parts):
        cells, weight = collections.Counter(), 0
        for part in parts:
            if part is None:
                return None
            cells.update(part[1])
            weight += part[2]
        return (sum(cells.values()), cells, weight)

    @staticmethod
    def better(a, b):
        if b is None:
            return a
        if a is None:
            return b
        return a if (a[0], a[2], sorted(a[1].items())) <= (b[0], b[2], sorted(b[1].items())) else b

    def cost_noinv(self, e):
        if e in self.memo_noinv:
            return self.memo_noinv[e]
        best = None
        if e[0] == "v":
            best = (0, collections.Counter(), 0) if e[2] else None
        else:
            for base, template, weight in self.palette:
                if leaves(template) > leaves(e) and template[0] != "xor":
                    continue
                for binding in self.match(template, e):
                    parts = [self.cost(required) for required in binding.values()]
                    total = self.add((1, {base: 1}, weight), *parts)
                    best = self.better(best, total)
        self.memo_noinv[e] = best
        return best

    def cost(self, e):
        """(cells, Counter of spare bases, weight) of the cheapest form of e, or None"""
        if e in self.memo:
            return self.memo[e]
        best = self.cost_noinv(e)
        if self.has_inv:
            best = self.better(best, self.add((1, {"INV": 1}, 2), self.cost_noinv(neg(e))))
        self.memo[e] = best
        return best

    def map_cell(self, base, used_outputs):
        """Counter of spare bases for one added cell, or None when it can't be made"""
        if base in ("TIEHI", "TIELO"):
            return collections.Counter({base: 1})
        if SEQUENTIAL.match(base):
            return collections.Counter({"flop" if FLOP.match(base) else base: 1})
        if base in self.SHARED:
            outputs, forms = self.SHARED[base]
            for cells in forms:
                if outputs <= used_outputs and set(cells) <= self.names:
                    return collections.Counter(cells)
        functions = functions_of(base)
        if functions is None:
            return None
        total = collections.Counter()
        for pin, expression in functions.items():
            if used_outputs and pin not in used_outputs:
                continue
            mapped = self.cost(expression)
            if mapped is None:
                return None
            total.update(mapped[1])
        return total


# ---------------------------------------------------------------------------------------------
# figures

def quantiles(values):
    """count, median, 90th percentile (nearest rank) and max"""
    if not values:
        return (0, float("nan"), float("nan"), float("nan"))
    ordered = sorted(values)

    def rank(fraction):
        return ordered[max(0, math.ceil(fraction * len(ordered)) - 1)]

    return (len(ordered), rank(0.5), rank(0.9), ordered[-1])


def fmt_quantiles(values):
    count, median, p90, top = quantiles(values)
    return f"n={count} median={median:.1f} p90={p90:.1f} max={top:.1f} um"


class Layout:
    """a DEF's placement with the LEF's sizes"""

    def __init__(self, parsed, masters):
        self.scale = parsed["units"]
        self.components = parsed["components"]
        self.rows = parsed["rows"]
        self.die = parsed["die"]
        self.masters = masters

    def box(self, name):
        """(x0, y0, x1, y1) in um, or None when not placed"""
        master, x, y, orient = self.components[name]
        if x is None:
            return None
        width, height = self.masters.get(master, (0.0, 0.0))[:2]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = x / self.scale, y / self.scale
        return (x0, y0, x0 + width, y0 + height)

    def centre(self, name):
        box = self.box(name)
        return None if box is None else ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)

    def row_height(self):
        ys = sorted({row[1] for row in self.rows})
        steps = [b - a for a, b in zip(ys, ys[1:]) if b > a]
        return min(steps) if steps else 0

    def core(self):
        """bounding box of the rows, in DEF units"""
        height = self.row_height()
        x0 = min(row[0] for row in self.rows)
        y0 = min(row[1] for row in self.rows)
        x1 = max(row[0] + row[2] * row[3] for row in self.rows)
        y1 = max(row[1] for row in self.rows) + height
        return (x0, y0, x1, y1)


def box_distance(point, box):
    """Manhattan distance from a point to a box (0 inside)"""
    dx = max(box[0] - point[0], 0.0, point[0] - box[2])
    dy = max(box[1] - point[1], 0.0, point[1] - box[3])
    return dx + dy


class Connectivity:
    """nets of the ECO netlist, without clock, scan and high-fanout connections"""

    def __init__(self, instances, masters, excluded_pins, fanout_limit):
        self.instances = instances
        self.masters = masters
        self.excluded_pins = excluded_pins
        self.pins_of_net = collections.defaultdict(list)
        for name, (_, pins) in instances.items():
            for pin, bits in pins.items():
                for bit in bits:
                    self.pins_of_net[bit].append((name, pin))
        self.global_nets = {net for net, pins in self.pins_of_net.items()
                            if len(pins) > fanout_limit + 1
                            or any(pin == "CLK" for _, pin in pins)}

    def is_output(self, master, pin):
        lef = self.masters.get(master)
        if lef is not None and pin in lef[3]:
            return lef[3][pin] == "OUTPUT"
        return pin in OUTPUT_PINS

    def neighbours(self, name):
        """cells on the logic nets of a cell: {other: [(net, own pin, other pin)]}"""
        pins = self.instances[name][1]
        found = collections.defaultdict(list)
        for pin, bits in pins.items():
            if pin in self.excluded_pins:
                continue
            for bit in bits:
                if bit in self.global_nets:
                    continue
                for other, other_pin in self.pins_of_net[bit]:
                    if other != name and other_pin not in self.excluded_pins:
                        found[other].append((bit, pin, other_pin))
        return found

    def driver(self, net):
        for name, pin in self.pins_of_net.get(net, ()):
            if self.is_output(self.instances[name][0], pin):
                return name
        return None


def unit_of(name, depth):
    """the module instance that holds a hierarchically named cell (register, macro), or None"""
    if "." not in name:
        return None
    parts = name.split(".")[:-1]
    if depth:
        parts = parts[:depth]
    return ".".join(parts)


def analyse(args):
    masters = read_lef(args.lef) if args.lef else {}
    start_def, start_v = args.start
    eco_def, eco_v = args.eco
    start_cells = read_verilog(start_v)
    eco_cells = read_verilog(eco_v)
    eco_layout = Layout(read_def(eco_def), masters)
    start_layout = Layout(read_def(start_def), masters)
    patch_cells = read_verilog(args.patch) if args.patch else None
    repair_names = re.compile(args.repair_names)

    def say(line=""):
        print(line, flush=True)

    def physical(master):
        return bool(PHYSICAL.match(master))

    added = sorted(name for name, (master, _) in eco_cells.items()
                   if name not in start_cells and not physical(master))
    removed = sorted(name for name, (master, _) in start_cells.items()
                     if name not in eco_cells and not physical(master))
    resized_start = sorted(name for name, (master, _) in eco_cells.items()
                           if name in start_cells and start_cells[name][0] != master
                           and not physical(master))
    moved = 0
    for name in start_cells:
        if name in eco_cells and not physical(start_cells[name][0]):
            a = start_layout.components.get(name)
            b = eco_layout.components.get(name)
            if a and b and (a[1], a[2], a[3]) != (b[1], b[2], b[3]):
                moved += 1
    missing = [name for name in added if name not in eco_layout.components]
    if missing:
        fail(f"{len(missing)} added cells are not in {eco_def}, e.g. {missing[0]}")

    # kinds: flop, repair (buffers and cells named by the repair), logic
    def kind(name):
        master = eco_cells[name][0]
        base = base_name(master)
        if SEQUENTIAL.match(base):
            return "flop"
        short = name.rsplit(".", 1)[-1]
        if family_of(base) == "BUF" or repair_names.match(short):
            return "repair"
        return "logic"

    kinds = {name: kind(name) for name in added}
    by_kind = collections.Counter(kinds.values())

    say("== inputs")
    say(f"start: {start_def} {start_v}")
    say(f"eco:   {eco_def} {eco_v}")
    if args.patch:
        say(f"patch: {args.patch}")
    say(f"start cells (no fill, taps, decaps): "
        f"{sum(1 for m, _ in start_cells.values() if not physical(m))}; "
        f"eco cells: {sum(1 for m, _ in eco_cells.values() if not physical(m))}")
    say(f"cells added {len(added)}, removed {len(removed)}, start cells resized {len(resized_start)}, "
        f"start cells moved {moved}")
    say()

    # a. added cells by master and family -------------------------------------------------
    say("== a. added cells")
    say(f"logic {by_kind['logic']}, flops {by_kind['flop']}, repair buffers {by_kind['repair']}"
        f" (buffers, and inverters named by the repair: {args.repair_names})")
    for label in ("logic", "flop", "repair"):
        counts = collections.Counter(eco_cells[n][0] for n in added if kinds[n] == label)
        say(f"-- {label} by master ({sum(counts.values())})")
        for master, count in sorted(counts.items(), key=lambda item: (-item[1], item[0])):
            say(f"   {master:28s} {count:5d}")
    say("-- by family (logic and flops | repair)")
    family_counts = {label: collections.Counter() for label in ("logic", "repair")}
    for name in added:
        fam = family_of(base_name(eco_cells[name][0]))
        family_counts["repair" if kinds[name] == "repair" else "logic"][fam] += 1
    for fam in FAMILIES:
        say(f"   {fam:12s} {family_counts['logic'][fam]:5d} | {family_counts['repair'][fam]:5d}")
    others = collections.Counter(base_name(eco_cells[n][0]) for n in added
                                 if kinds[n] != "repair" and family_of(base_name(eco_cells[n][0])) == "others")
    say("   others by function: " + ", ".join(f"{base} {count}" for base, count in
                                             sorted(others.items(), key=lambda item: (-item[1], item[0]))))
    vts = collections.Counter((kinds[n], vt_of(eco_cells[n][0])) for n in added)
    say("-- threshold flavour: " + "; ".join(
        f"{label} " + " ".join(f"{vt}={vts[(label, vt)]}" for vt in ("R", "L", "SL") if vts[(label, vt)])
        for label in ("logic", "flop", "repair")))
    say()

    # b. spare mapping ----------------------------------------------------------------------
    palette = [base.strip() for base in args.palette.split(",") if base.strip()]
    mapper = SpareMapper(palette)
    connectivity = Connectivity(eco_cells, masters, set(args.excluded_pins.split(",")), args.fanout_limit)
    say(f"== b. spares for a metal-only version (palette {','.join(palette)}; flop = spare scan flop)")
    need = collections.Counter()
    cell_spares = {}
    recipes = {}
    per_master = collections.defaultdict(lambda: [0, None])
    unmapped = collections.Counter()
    for name in added:
        if kinds[name] == "repair":
            continue
        master, pins = eco_cells[name]
        base = base_name(master)
        used = {pin for pin, bits in pins.items() if bits and connectivity.is_output(master, pin)}
        key = (base, frozenset(used) if base in SpareMapper.SHARED else None)
        if key not in recipes:
            recipes[key] = mapper.map_cell(base, used)
        recipe = recipes[key]
        if recipe is None:
            unmapped[master] += 1
            continue
        need.update(recipe)
        cell_spares[name] = recipe
        entry = per_master[(base, tuple(sorted(recipe.items())))]
        entry[0] += 1
        entry[1] = recipe
    say("-- recipe per added function (cells: spares per cell)")
    for (base, _), (count, recipe) in sorted(per_master.items(), key=lambda item: (-item[1][0], item[0])):
        text = " + ".join(f"{n} {b}" for b, n in sorted(recipe.items()))
        say(f"   {base:10s} {count:5d}: {text}")
    if unmapped:
        say("   not mapped (no recipe): " + ", ".join(f"{m} {c}" for m, c in sorted(unmapped.items())))
    say("-- spares needed by the logic and flops")
    for base in palette + sorted(set(need) - set(palette)):
        if need[base]:
            say(f"   {base:8s} {need[base]:5d}")
    logic_cells = sum(count for b, count in need.items() if b != "flop")
    say(f"   total {sum(need.values())} ({logic_cells} logic spares for {by_kind['logic']} added logic cells,"
        f" {need['flop']} flops)")

    # timing repair: buffer trees by the net they hang from, and resized patch cells
    repair = [name for name in added if kinds[name] == "repair"]
    repair_set = set(repair)
    roots = collections.Counter()
    for name in repair:
        current, seen = name, set()
        while current in repair_set and current not in seen:
            seen.add(current)
            master, pins = eco_cells[current]
            inputs_ = [bit for pin, bits in pins.items() if not connectivity.is_output(master, pin) for bit in bits]
            driver = connectivity.driver(inputs_[0]) if inputs_ else None
            if driver is None:
                break
            current = driver
        roots[current] += 1
    root_kinds = collections.Counter("start" if r in start_cells else kinds.get(r, "?") for r in roots)
    say(f"-- timing repair: {len(repair)} cells on {len(roots)} buffer trees, rooted at "
        + ", ".join(f"{kind_} cells {count}" for kind_, count in sorted(root_kinds.items()))
        + f"; one spare BUF per tree would be {len(roots)}, none if the metal-only change leaves the repair out")
    tree_sizes = collections.Counter(roots.values())
    say("   buffers per tree: " + ", ".join(f"{size}: {count}" for size, count in sorted(tree_sizes.items())))
    if patch_cells is not None:
        resized = collections.Counter()
        patch_added = [n for n, (m, _) in patch_cells.items() if n not in start_cells and not physical(m)]
        absent = [n for n in patch_added if n not in eco_cells]
        for name in added:
            if name in patch_cells and patch_cells[name][0] != eco_cells[name][0]:
                a, b = patch_cells[name][0], eco_cells[name][0]
                size_change = re.sub(r"_ASAP7_\w+$", "", a) != re.sub(r"_ASAP7_\w+$", "", b)
                what = "size" if size_change and vt_of(a) == vt_of(b) else (
                    "size+VT" if size_change else "VT")
                resized[(kinds[name], what)] += 1
        absent_masters = collections.Counter(base_name(patch_cells[n][0]) for n in absent)
        say(f"-- against the patch netlist: {len(patch_added)} cells added by the patch, "
            f"{len(absent)} of them not in the ECO netlist ("
            + ", ".join(f"{b} {c}" for b, c in sorted(absent_masters.items())) + ")")
        renamed = [n for n in added if n not in patch_cells and kinds[n] != "repair"]
        if renamed:
            say(f"   added by the layout tool's netlist update under its own names: {len(renamed)} ("
                + ", ".join(f"{b} {c}" for b, c in sorted(collections.Counter(
                    base_name(eco_cells[n][0]) for n in renamed).items())) + ")")
        say("   resized by the repair (master differs from the patch): "
            + (", ".join(f"{k} {w} {c}" for (k, w), c in sorted(resized.items())) or "none")
            + "; a spare has one size, so a metal-only change keeps the patch's size or adds a spare BUF")
    say()

    # c. distances and spread ---------------------------------------------------------------
    say("== c. distance of each added cell to the nearest start cell it connects to")
    say(f"   (Manhattan, cell centres, macros by their box; pins {args.excluded_pins} and nets of more than "
        f"{args.fanout_limit} loads left out; a cell with no such start neighbour takes the nearest start "
        f"cell of its cluster of added cells, marked indirect)")
    added_set = set(added)
    centre = {name: eco_layout.centre(name) for name in added}

    def distance_to(point, other):
        master = eco_cells[other][0] if other in eco_cells else None
        lef = masters.get(master)
        if lef is not None and lef[2] == "BLOCK":
            return box_distance(point, eco_layout.box(other))
        other_centre = eco_layout.centre(other)
        return abs(point[0] - other_centre[0]) + abs(point[1] - other_centre[1])

    neighbours = {name: connectivity.neighbours(name) for name in added}
    distance = {}
    indirect = set()
    for name in added:
        starts = [other for other in neighbours[name] if other in start_cells
                  and not physical(start_cells[other][0]) and other in eco_layout.components]
        if not starts:
            # breadth-first through added cells to the first start cells
            frontier, seen = [name], {name}
            while frontier and not starts:
                following = []
                for current in frontier:
                    for other in neighbours.get(current) or connectivity.neighbours(current):
                        if other in seen:
                            continue
                        seen.add(other)
                        if other in added_set:
                            following.append(other)
                        elif other in start_cells and other in eco_layout.components:
                            starts.append(other)
                frontier = following
            indirect.add(name)
        if starts:
            distance[name] = min(distance_to(centre[name], other) for other in starts)
    for label in ("logic", "flop", "repair"):
        values = [distance[n] for n in added if kinds[n] == label and n in distance]
        say(f"   {label:7s} {fmt_quantiles(values)}")
    say(f"   all     {fmt_quantiles(list(distance.values()))}")
    for label in ("logic", "flop", "repair"):
        direct = [distance[n] for n in added if kinds[n] == label and n in distance and n not in indirect]
        far_ = [distance[n] for n in added if kinds[n] == label and n in distance and n in indirect]
        say(f"   {label:7s} direct {fmt_quantiles(direct)}; indirect {fmt_quantiles(far_)}")
    say(f"   indirect (no start neighbour of their own): {len(indirect)}; with no start cell reached: "
        f"{len(added) - len(distance)}")
    far = sorted(distance.items(), key=lambda item: -item[1])[:5]
    say("   farthest: " + "; ".join(f"{n} ({eco_cells[n][0]}) {d:.1f}" for n, d in far))

    # units: a named cell's own module, else the most common module among the nearest named cells
    def named_unit(other):
        return unit_of(other, args.unit_depth)

    unit = {}
    for name in added:
        own = named_unit(name)
        if own is not None:
            unit[name] = own
            continue
        frontier, seen, votes = [name], {name}, collections.Counter()
        for _ in range(args.unit_hops):
            following = []
            for current in frontier:
                for other in (neighbours.get(current) or connectivity.neighbours(current)):
                    if other in seen:
                        continue
                    seen.add(other)
                    label = named_unit(other)
                    if label is not None:
                        votes[label] += 1
                    else:
                        following.append(other)
            if votes:
                break
            frontier = following
        unit[name] = sorted(votes.items(), key=lambda item: (-item[1], item[0]))[0][0] if votes else "(top)"
    say("-- spread per touched unit (bounding box of the added cells' centres; cells logic/flop/repair)")
    say(f"   {'unit':40s} {'cells':>13s} {'box x0,y0 - x1,y1 um':>30s} {'w x h um':>13s} {'spares':>6s}"
        f"  distance median/p90/max")
    for label in sorted(set(unit.values()), key=lambda u: (-sum(1 for n in added if unit[n] == u), u)):
        members = [n for n in added if unit[n] == label]
        xs = [centre[n][0] for n in members]
        ys = [centre[n][1] for n in members]
        counts = collections.Counter(kinds[n] for n in members)
        _, median, p90, top = quantiles([distance[n] for n in members if n in distance])
        say(f"   {label:40s} {counts['logic']:4d}/{counts['flop']:3d}/{counts['repair']:3d} "
            f"{min(xs):7.1f},{min(ys):6.1f} - {max(xs):6.1f},{max(ys):6.1f} "
            f"{max(xs) - min(xs):6.1f} x{max(ys) - min(ys):6.1f} {sum(sum(cell_spares.get(n, {}).values()) for n in members):6d}"
            f"  {median:.1f}/{p90:.1f}/{top:.1f}")
    xs = [centre[n][0] for n in added]
    ys = [centre[n][1] for n in added]
    say(f"   all added cells: {min(xs):.1f},{min(ys):.1f} - {max(xs):.1f},{max(ys):.1f} "
        f"({max(xs) - min(xs):.1f} x {max(ys) - min(ys):.1f} um)")
    say()

    # d. register density ---------------------------------------------------------------------
    layout = eco_layout
    core = layout.core()
    scale = layout.scale
    core_um = [value / scale for value in core]
    width, height = core_um[2] - core_um[0], core_um[3] - core_um[1]
    nx = max(1, round(width / args.bin))
    ny = max(1, round(height / args.bin))
    bin_w, bin_h = width / nx, height / ny
    flops = []
    for name, (master, x, y, _) in layout.components.items():
        if x is not None and FLOP.match(master):
            flops.append((name, layout.centre(name)))

    def bin_of(point):
        i = min(nx - 1, max(0, int((point[0] - core_um[0]) / bin_w)))
        j = min(ny - 1, max(0, int((point[1] - core_um[1]) / bin_h)))
        return i, j

    counts = collections.Counter(bin_of(point) for _, point in flops)
    row_height = layout.row_height() / scale
    row_area = collections.Counter()
    for x, y, count, step, _ in layout.rows:
        x0, x1, yc = x / scale, (x + count * step) / scale, y / scale + row_height / 2
        j = bin_of((x0, yc))[1]
        for i in range(nx):
            bx0 = core_um[0] + i * bin_w
            overlap = min(x1, bx0 + bin_w) - max(x0, bx0)
            if overlap > 0:
                row_area[(i, j)] += overlap * row_height
    say(f"== d. flops (DFF*, SDF*) per bin of {bin_w:.2f} x {bin_h:.2f} um ({nx} x {ny}) over the core "
        f"{core_um[0]:.2f},{core_um[1]:.2f} - {core_um[2]:.2f},{core_um[3]:.2f} of {eco_def}")
    say(f"   flops {len(flops)}; row (standard-cell) area {sum(row_area.values()):.0f} um2")
    say("   flops per bin, north row first:")
    say("   " + " " * 8 + "".join(f"{core_um[0] + (i + 0.5) * bin_w:7.0f}" for i in range(nx)))
    for j in reversed(range(ny)):
        say(f"   y{core_um[1] + (j + 0.5) * bin_h:6.0f} " + "".join(f"{counts[(i, j)]:7d}" for i in range(nx)))
    say("   row area per bin (um2), north row first:")
    for j in reversed(range(ny)):
        say(f"   y{core_um[1] + (j + 0.5) * bin_h:6.0f} " + "".join(f"{row_area[(i, j)]:7.0f}" for i in range(nx)))
    values = [counts[(i, j)] for i in range(nx) for j in range(ny) if row_area[(i, j)] > 0]
    say(f"   flops per bin with rows: min {min(values)}, median {quantiles(values)[1]}, max {max(values)}; "
        f"bins with rows {len(values)} of {nx * ny}")
    say()


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--start", nargs=2, metavar=("DEF", "NETLIST"), required=True,
                        help="the layout before the ECO (a flat netlist, as the router writes it)")
    parser.add_argument("--eco", nargs=2, metavar=("DEF", "NETLIST"), required=True,
                        help="the layout after the ECO (a flat netlist)")
    parser.add_argument("--patch", metavar="NETLIST",
                        help="the patched netlist that the ECO took in (to tell resized cells)")
    parser.add_argument("--lef", nargs="*", default=[],
                        help="technology, cell and macro LEF files, as flow/config.mk lists them; they give "
                             "cell centres and pin directions (without them, positions are cell origins)")
    parser.add_argument("--palette", default=DEFAULT_PALETTE,
                        help=f"spare cell functions for the mapping (default {DEFAULT_PALETTE})")
    parser.add_argument("--repair-names", default=REPAIR_NAMES,
                        help="regular expression of the names of the repair's cells")
    parser.add_argument("--excluded-pins", default="CLK,SE,SI",
                        help="pins whose connections do not count as logic (default CLK,SE,SI)")
    parser.add_argument("--fanout-limit", type=int, default=32,
                        help="nets with more loads do not count as logic (default 32)")
    parser.add_argument("--unit-depth", type=int, default=0,
                        help="levels of hierarchy that name a unit (default 0: the whole module path)")
    parser.add_argument("--unit-hops", type=int, default=8,
                        help="cells walked from an unnamed added cell to find named ones (default 8)")
    parser.add_argument("--bin", type=float, default=20.0,
                        help="register bin size over the core of the ECO DEF, um (default 20)")
    analyse(parser.parse_args())


if __name__ == "__main__":
    main()
