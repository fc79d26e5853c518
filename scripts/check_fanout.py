#!/usr/bin/env python3
"""Lane register fan-out in a flat netlist, at most 24 loads on each register's own output.

The netlist and LEF readers here serve the other checks too.
"""

import argparse
import os
import re
import sys

LIMIT = 24
DEFAULT_SCOPE = r"^g_lane\[\d+\][./]u_lane[./]"
REGISTER_CELLS = r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)"
BUFFER_CELLS = r"^(BUF|INV|HB\d|CKINV|CKBUF)"

KIT_LEF_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
KIT_LEFS = [
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x128.lef",
    "fakeram_256x64.lef",
]


class CheckError(Exception):
    pass


def fail(check, text):
    print(f"FAIL {check}: {text}")
    sys.exit(1)


def default_lefs():
    return [os.path.join(KIT_LEF_DIR, name) for name in KIT_LEFS]


# LEF: class and pin directions of every macro

def read_lefs(paths):
    cells = {}
    for path in paths:
        try:
            text = open(path, encoding="latin-1").read()
        except OSError as error:
            raise CheckError(f"cannot read LEF {path}: {error}")
        macro = None
        pin = None
        for line in text.splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro = {"class": "", "pins": {}}
                cells[words[1]] = macro
                pin = None
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = " ".join(words[1:]).rstrip(" ;").strip()
            elif words[0] == "PIN" and len(words) > 1:
                pin = words[1]
                macro["pins"][pin] = "INPUT"
            elif words[0] == "DIRECTION" and pin is not None:
                macro["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    if not cells:
        raise CheckError("no cell found in the LEF files")
    return cells


def cell_kind(lef_cell):
    """macro, fill, tap, tie or logic, from the LEF class"""
    kind = lef_cell["class"].upper()
    if kind.startswith("BLOCK") or kind.startswith("PAD") or kind.startswith("RING"):
        return "macro"
    if "SPACER" in kind:
        return "fill"
    if "WELLTAP" in kind or kind.startswith("ENDCAP"):
        return "tap"
    if "TIE" in kind:
        return "tie"
    return "logic"


# Verilog: a flat structural netlist as synthesis and layout write it

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}.,;:=#])
""", re.VERBOSE | re.DOTALL)


def tokenize(text):
    tokens = []
    position = 0
    end = len(text)
    while position < end:
        match = TOKEN.match(text, position)
        if match is None:
            line = text.count("\n", 0, position) + 1
            raise CheckError(f"cannot read the netlist at line {line}: {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group(kind)
        if kind == "escaped":
            kind = "name"
        tokens.append((kind, value))
    return tokens


def plain_name(name):
    """instance or net name without Verilog or DEF escapes"""
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\\(.)", r"\1", name)


def constant_bits(number):
    match = re.match(r"(\d*)'[sS]?([bBoOdDhH])(.*)", number)
    if match is None:
        return ["const"]
    width = int(match.group(1)) if match.group(1) else 32
    return ["const"] * width


class Netlist:
    """Instances with their pin connections, and the nets that join them."""

    def __init__(self, path, lef_cells):
        self.path = path
        self.lef_cells = lef_cells
        self.instances = {}
        self.ports = {}
        self.buses = {}
        self.alias = {}
        try:
            text = open(path, encoding="latin-1").read()
        except OSError as error:
            raise CheckError(f"cannot read {path}: {error}")
        self.tokens = tokenize(text)
        self.position = 0
        self.read_modules()
        self.connect()

    # token stream
    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else ("end", "")

    def take(self, expected=None):
        token = self.peek()
        if token[0] == "end":
            raise CheckError(f"{self.path} ends inside a statement")
        if expected is not None and token[1] != expected:
            raise CheckError(f"{self.path}: expected {expected!r}, found {token[1]!r}")
        self.position += 1
        return token

    def skip_statement(self):
        depth = 0
        while True:
            kind, value = self.take()
            if value in "({[":
                depth += 1
            elif value in ")}]":
                depth -= 1
            elif value == ";" and depth == 0:
                return

    def read_modules(self):
        modules = []
        while self.peek()[0] != "end":
            kind, value = self.take()
            if value == "module":
                modules.append(self.read_module())
        if not modules:
            raise CheckError(f"{self.path} holds no module")
        defined = {module["name"] for module in modules}
        used = {instance["cell"] for module in modules for instance in module["instances"].values()}
        tops = [module for module in modules if module["name"] not in used]
        if len(modules) > 1 and any(instance["cell"] in defined for module in modules
                                    for instance in module["instances"].values()):
            raise CheckError(f"{self.path} is hierarchical; a flat netlist is needed")
        top = tops[0] if tops else modules[0]
        self.top = top["name"]
        self.instances = top["instances"]
        self.ports = top["ports"]
        self.buses = top["buses"]
        self.assigns = top["assigns"]

    def read_module(self):
        module = {"name": plain_name(self.take()[1]), "instances": {}, "ports": {}, "buses": {},
                  "assigns": []}
        self.skip_statement()
        while True:
            kind, value = self.peek()
            if kind == "end":
                raise CheckError(f"{self.path}: module {module['name']} has no endmodule")
            if value == "endmodule":
                self.take()
                return module
            if value in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.read_declaration(module)
            elif value == "assign":
                self.take()
                self.read_assign(module)
            elif kind == "name" and value not in ("reg", "parameter", "localparam", "specify"):
                self.read_instance(module)
            else:
                self.skip_statement()

    def read_range(self):
        self.take("[")
        high = int(self.take()[1])
        self.take(":")
        low = int(self.take()[1])
        self.take("]")
        return high, low

    def read_declaration(self, module):
        direction = self.take()[1]
        bus = None
        while self.peek()[1] in ("wire", "reg", "signed"):
            self.take()
        if self.peek()[1] == "[":
            bus = self.read_range()
        while True:
            name = plain_name(self.take()[1])
            if bus is not None:
                module["buses"][name] = bus
            if direction in ("input", "output", "inout"):
                module["ports"][name] = direction
            separator = self.take()[1]
            if separator == ";":
                return
            if separator != ",":
                raise CheckError(f"{self.path}: cannot read the declaration of {name}")

    def read_expression(self, module):
        """bit names of an expression, most significant first"""
        kind, value = self.take()
        if value == "{":
            if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                count = int(self.take()[1])
                self.take("{")
                inner = self.read_concatenation(module, "}")
                self.take("}")
                return inner * count
            return self.read_concatenation(module, "}")
        if kind == "number":
            return constant_bits(value)
        if kind != "name":
            raise CheckError(f"{self.path}: unexpected {value!r} in a connection")
        name = plain_name(value)
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take()[1])
            low = high
            if self.peek()[1] == ":":
                self.take(":")
                low = int(self.take()[1])
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        if name in module["buses"]:
            high, low = module["buses"][name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    def read_concatenation(self, module, closing):
        bits = []
        while True:
            bits.extend(self.read_expression(module))
            separator = self.take()[1]
            if separator == closing:
                return bits
            if separator != ",":
                raise CheckError(f"{self.path}: cannot read a concatenation")

    def read_assign(self, module):
        while True:
            left = self.read_expression(module)
            self.take("=")
            right = self.read_expression(module)
            if len(left) != len(right):
                right = (["const"] * len(left) + right)[-len(left):]
            module["assigns"].extend(zip(left, right))
            separator = self.take()[1]
            if separator == ";":
                return
            if separator != ",":
                raise CheckError(f"{self.path}: cannot read an assign")

    def read_instance(self, module):
        cell = plain_name(self.take()[1])
        if self.peek()[1] == "#":
            self.take()
            self.take("(")
            depth = 1
            while depth:
                value = self.take()[1]
                depth += {"(": 1, ")": -1}.get(value, 0)
        name = plain_name(self.take()[1])
        if self.peek()[1] == "[":
            self.read_range()
        self.take("(")
        pins = {}
        if self.peek()[1] != ")":
            while True:
                if self.peek()[1] != ".":
                    raise CheckError(f"{self.path}: instance {name} connects pins by order")
                self.take(".")
                pin = plain_name(self.take()[1])
                self.take("(")
                bits = [] if self.peek()[1] == ")" else self.read_expression(module)
                self.take(")")
                pins[pin] = bits
                if self.take()[1] == ")":
                    break
        else:
            self.take(")")
        self.take(";")
        module["instances"][name] = {"cell": cell, "pins": pins}

    # nets
    def find(self, net):
        root = net
        while self.alias.get(root, root) != root:
            root = self.alias[root]
        while self.alias.get(net, net) != root:
            self.alias[net], net = root, self.alias[net]
        return root

    def connect(self):
        for left, right in self.assigns:
            if "const" in (left, right):
                continue
            first, second = self.find(left), self.find(right)
            if first != second:
                self.alias[first] = second
        self.drivers = {}
        self.sinks = {}
        missing = set()
        for name, instance in self.instances.items():
            lef_cell = self.lef_cells.get(instance["cell"])
            if lef_cell is None:
                missing.add(instance["cell"])
                continue
            instance["kind"] = cell_kind(lef_cell)
            for pin, bits in instance["pins"].items():
                for index, bit in enumerate(bits):
                    if bit == "const":
                        continue
                    pin_bit = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
                    direction = lef_cell["pins"].get(pin_bit, lef_cell["pins"].get(pin))
                    if direction is None:
                        raise CheckError(f"pin {pin} of {instance['cell']} is not in its LEF")
                    net = self.find(bit)
                    if direction == "OUTPUT":
                        self.drivers.setdefault(net, []).append((name, pin_bit))
                    else:
                        self.sinks.setdefault(net, []).append((name, pin_bit))
        if missing:
            raise CheckError("cells without a LEF view: " + ", ".join(sorted(missing)[:8]))
        for port, direction in self.ports.items():
            bits = [port]
            if port in self.buses:
                high, low = self.buses[port]
                step = -1 if high >= low else 1
                bits = [f"{port}[{index}]" for index in range(high, low + step, step)]
            for bit in bits:
                net = self.find(bit)
                if direction == "output":
                    self.sinks.setdefault(net, []).append(("", bit))
                else:
                    self.drivers.setdefault(net, []).append(("", bit))

    def output_nets(self, name):
        instance = self.instances[name]
        lef_cell = self.lef_cells[instance["cell"]]
        nets = []
        for pin, bits in instance["pins"].items():
            if lef_cell["pins"].get(pin) == "OUTPUT" and len(bits) == 1 and bits[0] != "const":
                nets.append((pin, self.find(bits[0])))
        return nets

    def registers(self, pattern=REGISTER_CELLS):
        expression = re.compile(pattern)
        return [name for name, instance in self.instances.items() if expression.match(instance["cell"])]


def traced_loads(netlist, net, buffers, seen=None):
    """loads past buffer and inverter trees"""
    if seen is None:
        seen = set()
    if net in seen:
        return 0
    seen.add(net)
    count = 0
    for name, pin in netlist.sinks.get(net, []):
        instance = netlist.instances.get(name)
        if instance is not None and buffers.match(instance["cell"]):
            outputs = netlist.output_nets(name)
            if len(outputs) == 1:
                count += traced_loads(netlist, outputs[0][1], buffers, seen)
                continue
        count += 1
    return count


def main():
    parser = argparse.ArgumentParser(description="lane register fan-out in the final netlist")
    parser.add_argument("netlist")
    parser.add_argument("--scope", default=DEFAULT_SCOPE,
                        help="regular expression on the instance path of the registers checked")
    parser.add_argument("--limit", type=int, default=LIMIT)
    parser.add_argument("--lef", action="append", help="LEF files (default: the kit's cells and SRAMs)")
    parser.add_argument("--top", type=int, default=10, help="registers listed, highest fan-out first")
    arguments = parser.parse_args()

    try:
        netlist = Netlist(arguments.netlist, read_lefs(arguments.lef or default_lefs()))
    except CheckError as error:
        fail("fanout", str(error))

    scope = re.compile(arguments.scope)
    buffers = re.compile(BUFFER_CELLS)
    rows = []
    for name in netlist.registers():
        if not scope.search(name):
            continue
        for pin, net in netlist.output_nets(name):
            loads = len(netlist.sinks.get(net, []))
            rows.append((loads, traced_loads(netlist, net, buffers), name, pin))
    if not rows:
        fail("fanout", f"no register under the lanes (scope {arguments.scope}) in {arguments.netlist}")

    rows.sort(key=lambda row: (-row[0], -row[1], row[2]))
    over = [row for row in rows if row[0] > arguments.limit]
    print(f"{'loads':>6} {'traced':>7}  register output")
    for loads, traced, name, pin in rows[:max(arguments.top, len(over))]:
        print(f"{loads:>6} {traced:>7}  {name}/{pin}")
    worst_traced = max(rows, key=lambda row: row[1])
    print(f"traced through buffers and inverters: at most {worst_traced[1]} loads "
          f"({worst_traced[2]}/{worst_traced[3]}), for information")

    registers = len({row[2] for row in rows})
    if over:
        fail("fanout", f"{len(over)} lane register outputs drive more than {arguments.limit} loads, "
                       f"worst {over[0][0]} ({over[0][2]}/{over[0][3]})")
    print(f"PASS fanout: {registers} lane registers, at most {rows[0][0]} loads "
          f"({rows[0][2]}/{rows[0][3]}), limit {arguments.limit}")


if __name__ == "__main__":
    main()
