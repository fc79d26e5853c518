#!/usr/bin/env python3
"""Functional patch of a routed netlist from the synthesized netlist of the changed RTL.

Resynthesis of a slightly changed RTL maps most of the logic anew, so nets are matched by
function, not by structure: both netlists are simulated on the same random values of ports,
register outputs and macro outputs, and a net of the new netlist whose values equal those of a
routed net (or their complement) is taken from the layout. The registers whose next state
differs, and the new registers, get their fan-in cones copied from the new netlist until every
input is found in the layout. The result is checked the same way on other random values.
"""

import argparse
import gzip
import hashlib
import re
import sys

import numpy as np

WORDS = 128
STATEMENT_END = re.compile(r";")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\((.*)\)\s*$", re.S)
BRACE = re.compile(r"[{}]")
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s*|[^()]*?)\s*\)")
SCAN_FLOP = {"DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2", "DFFHQNx3": "SDFHx3"}
FUNCTIONAL_ZERO = ("scan_en", "test_mode")


def canonical(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return name
    return "\\" + name + " "


# cell functions from Liberty

class Expression:
    """Boolean function of a Liberty pin, evaluated on words of patterns"""

    def __init__(self, text):
        self.tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'*&+|^()]", text)
        self.position = 0
        self.tree = self.parse_or()
        if self.position != len(self.tokens):
            raise ValueError("cannot read function %r" % text)

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse_or(self):
        terms = [self.parse_xor()]
        while self.peek() in ("+", "|"):
            self.take()
            terms.append(self.parse_xor())
        return ("or", terms) if len(terms) > 1 else terms[0]

    def parse_xor(self):
        terms = [self.parse_and()]
        while self.peek() == "^":
            self.take()
            terms.append(self.parse_and())
        return ("xor", terms) if len(terms) > 1 else terms[0]

    def parse_and(self):
        terms = [self.parse_not()]
        while self.peek() in ("*", "&") or (self.peek() not in (None, "+", "|", "^", ")", "'")):
            if self.peek() in ("*", "&"):
                self.take()
            terms.append(self.parse_not())
        return ("and", terms) if len(terms) > 1 else terms[0]

    def parse_not(self):
        if self.peek() == "!":
            self.take()
            node = ("not", [self.parse_not()])
        elif self.peek() == "(":
            self.take()
            node = self.parse_or()
            if self.take() != ")":
                raise ValueError("unbalanced function")
        else:
            token = self.take()
            if token is None:
                raise ValueError("function ends early")
            node = ("const", token) if token in ("0", "1") else ("pin", token)
        while self.peek() == "'":
            self.take()
            node = ("not", [node])
        return node

    def pins(self, node=None):
        node = self.tree if node is None else node
        if node[0] == "pin":
            return {node[1]}
        if node[0] == "const":
            return set()
        return set().union(*(self.pins(child) for child in node[1]))

    def evaluate(self, values, node=None):
        node = self.tree if node is None else node
        kind, argument = node
        if kind == "pin":
            return values[argument]
        if kind == "const":
            return np.full(WORDS, 0 if argument == "0" else ~np.uint64(0), dtype=np.uint64)
        parts = [self.evaluate(values, child) for child in argument]
        if kind == "not":
            return ~parts[0]
        result = parts[0].copy()
        for part in parts[1:]:
            if kind == "and":
                result &= part
            elif kind == "or":
                result |= part
            else:
                result ^= part
        return result


def read_liberty(paths):
    """cell -> (output pin -> Expression, input pins, kind) where kind is gate, flop, gate_clock or macro"""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt", encoding="latin-1") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            # the cell's group ends where the braces balance
            index = match.end() - 1
            depth = 0
            while True:
                brace = BRACE.search(text, index)
                if brace.group(0) == "{":
                    depth += 1
                else:
                    depth -= 1
                index = brace.end()
                if depth == 0:
                    break
            body = text[match.end():index - 1]
            kind = "gate"
            if re.search(r"\bff\s*\(", body) or re.search(r"\blatch\s*\(", body):
                kind = "flop"
            if "clock_gating_integrated_cell" in body:
                kind = "gate_clock"
            if re.search(r"\bis_macro_cell\s*:\s*true", body):
                kind = "macro"
            functions = {}
            inputs = set()
            outputs = set()
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                start = pin.end()
                depth = 1
                index = start
                while depth:
                    brace = BRACE.search(body, index)
                    depth += 1 if brace.group(0) == "{" else -1
                    index = brace.end()
                group = body[start:index - 1]
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", group)
                direction = direction.group(1) if direction else "input"
                # a pin's own function stands before its timing groups
                own = re.split(r"\b(timing|internal_power)\s*\(", group, 1)[0]
                if direction == "output":
                    outputs.add(pin.group(1))
                    function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", own)
                    if function and kind == "gate":
                        functions[pin.group(1)] = Expression(function.group(1))
                else:
                    inputs.add(pin.group(1))
            for bus in re.finditer(r"\bbus\s*\(\s*\"?(\w+)\"?\s*\)", body):
                kind = "macro"
            if kind == "gate" and outputs and set(functions) != outputs:
                kind = "macro"
            cells.setdefault(name, (functions, inputs, outputs, kind))
    return cells


def read_lef_outputs(paths):
    """output pins of every cell of the LEF files (macros whose Liberty has buses)"""
    outputs = {}
    for path in paths:
        macro = None
        pin = None
        for line in open(path, encoding="latin-1"):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                outputs.setdefault(macro, set())
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                outputs[macro].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return outputs


# netlists

class Netlist:
    def __init__(self, path, outputs):
        self.path = path
        self.text = open(path, encoding="latin-1").read()
        self.instances = {}
        self.spans = {}
        self.ports = {}
        self.driver = {}
        self.loads = {}
        self.spelling = {}
        body = re.sub(r"//[^\n]*|/\*.*?\*/", lambda m: " " * len(m.group(0)), self.text, flags=re.S)
        start = 0
        for match in STATEMENT_END.finditer(body):
            statement = body[start:match.start()]
            offset = start
            start = match.end()
            stripped = statement.strip()
            if not stripped:
                continue
            first = stripped.split()[0]
            if first == "module":
                continue
            if first in ("input", "output"):
                names = re.sub(r"^\s*(input|output)\s*(\[\d+:\d+\])?", "", stripped)
                bus = re.search(r"^\s*(?:input|output)\s*\[(\d+):(\d+)\]", stripped)
                for name in names.split(","):
                    name = canonical(name)
                    bits = [name]
                    if bus:
                        high, low = int(bus.group(1)), int(bus.group(2))
                        bits = ["%s[%d]" % (name, b) for b in range(min(high, low), max(high, low) + 1)]
                    for bit in bits:
                        self.ports[bit] = first
                continue
            if first in ("wire", "endmodule") or first.startswith("endmodule"):
                continue
            if first == "assign":
                raise SystemExit("%s: assign statements are not handled" % path)
            instance = INSTANCE.match(statement)
            if instance is None:
                raise SystemExit("%s: cannot read statement %r" % (path, stripped[:120]))
            cell, name, pins = instance.group(1), canonical(instance.group(2)), instance.group(3)
            connections = {}
            for pin, net in PIN.findall(pins):
                if not net.strip():
                    continue
                key = canonical(net)
                self.spelling.setdefault(key, net.strip())
                connections[pin] = key
            self.instances[name] = (cell, connections)
            self.spans[name] = (offset, match.start())
            for pin, net in connections.items():
                if pin in outputs.get(cell, ()):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("<port>", port)


def read_registers(path):
    """instance of the synthesis record -> source register bit"""
    source = {}
    for line in open(path):
        if line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) >= 3 and fields[1] == "kept":
            source[fields[2]] = fields[0]
    return source


def random_words(key, seed):
    """patterns of one source: half at one-half density, a quarter each at one-quarter and three-quarters"""
    digest = int.from_bytes(hashlib.sha256(("%s/%s" % (seed, key)).encode()).digest()[:8], "little")
    generator = np.random.default_rng(digest)
    words = generator.integers(0, 2 ** 64, size=(3, WORDS), dtype=np.uint64)
    value = words[0].copy()
    quarter = WORDS // 4
    value[2 * quarter:3 * quarter] &= words[1][2 * quarter:3 * quarter]
    value[3 * quarter:] |= words[1][3 * quarter:]
    return value


class Simulation:
    """values of every net on random sources; register outputs are keyed by their source name"""

    def __init__(self, netlist, library, sources, seed):
        self.netlist = netlist
        self.library = library
        self.sources = sources
        self.seed = seed
        self.value = {}
        self.clock_of = {}
        zero = np.zeros(WORDS, dtype=np.uint64)
        for port, direction in netlist.ports.items():
            if direction == "input":
                self.value[port] = zero if port in FUNCTIONAL_ZERO else random_words("port:" + port, seed)
        for name, (cell, connections) in netlist.instances.items():
            kind = self.kind(cell)
            if kind in ("flop", "macro"):
                key = self.sources.get(name, name)
                for pin, net in connections.items():
                    if pin in self.outputs(cell):
                        self.value[net] = random_words("%s:%s:%s" % (kind, key, pin), seed)
            elif kind == "gate_clock":
                for pin, net in connections.items():
                    if pin in self.outputs(cell):
                        self.value[net] = zero
        for net in netlist.driver:
            self.net(net)

    def kind(self, cell):
        if cell not in self.library:
            raise SystemExit("cell %s has no Liberty" % cell)
        return self.library[cell][3]

    def outputs(self, cell):
        return self.library[cell][2]

    def net(self, net):
        if net in self.value:
            return self.value[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.value:
                stack.pop()
                continue
            driver = self.netlist.driver.get(top)
            if driver is None:
                self.value[top] = np.zeros(WORDS, dtype=np.uint64)
                stack.pop()
                continue
            name, pin = driver
            cell, connections = self.netlist.instances[name]
            functions = self.library[cell][0]
            expression = functions[pin]
            pending = [connections[p] for p in expression.pins() if p in connections
                       and connections[p] not in self.value]
            if pending:
                if len(stack) > 400000:
                    raise SystemExit("combinational loop at %s" % top)
                stack.extend(pending)
                continue
            values = {}
            for p in expression.pins():
                values[p] = self.value[connections[p]] if p in connections else np.zeros(WORDS, dtype=np.uint64)
            self.value[top] = expression.evaluate(values)
            stack.pop()
        return self.value[net]

    def clock_key(self, net):
        """the clock a net carries: its port, and the enable of each clock gate on the way"""
        if net in self.clock_of:
            return self.clock_of[net]
        path = []
        key = None
        while key is None:
            driver = self.netlist.driver.get(net)
            if driver is None:
                key = ("undriven", net)
            elif driver[0] == "<port>":
                key = ("port", driver[1])
            else:
                name, pin = driver
                cell, connections = self.netlist.instances[name]
                kind = self.kind(cell)
                if kind == "gate_clock":
                    enable = self.net(connections["ENA"]) | self.net(connections["SE"])
                    key = ("gate", signature(enable), self.clock_key(connections["CLK"]))
                elif kind == "gate" and len(self.library[cell][0][pin].pins()) == 1:
                    path.append(net)
                    net = connections[next(iter(self.library[cell][0][pin].pins()))]
                    continue
                else:
                    key = ("cell", name)
        for step in path:
            self.clock_of[step] = key
        self.clock_of[net] = key
        return key

    def enable(self, net):
        """conjunction of the enables of the clock gates in front of a clock pin"""
        enable = ~np.zeros(WORDS, dtype=np.uint64)
        while True:
            driver = self.netlist.driver.get(net)
            if driver is None or driver[0] == "<port>":
                return enable
            name, pin = driver
            cell, connections = self.netlist.instances[name]
            kind = self.kind(cell)
            if kind == "gate_clock":
                enable = enable & (self.net(connections["ENA"]) | self.net(connections["SE"]))
                net = connections["CLK"]
            elif kind == "gate" and len(self.library[cell][0][pin].pins()) == 1:
                net = connections[next(iter(self.library[cell][0][pin].pins()))]
            else:
                return enable


def signature(words):
    return hashlib.sha1(words.tobytes()).hexdigest()


def reliable(words):
    """a match is taken only where the values are neither nearly constant nor nearly so in a quarter"""
    quarter = WORDS // 4
    for part in range(4):
        block = words[part * quarter:(part + 1) * quarter]
        ones = int(sum(bin(int(w)).count("1") for w in block))
        total = quarter * 64
        if ones < total // 64 or ones > total - total // 64:
            return False
    return True


def next_states(simulation, name):
    """next value that a register's D pin stands for, with the hold of its clock gates"""
    netlist = simulation.netlist
    cell, connections = netlist.instances[name]
    data = simulation.net(connections["D"])
    enable = simulation.enable(connections["CLK"])
    held = ~simulation.net(connections["QN"]) if "QN" in connections else simulation.net(connections["Q"])
    return (data & enable) | (held & ~enable)


def read_def_places(path):
    places = {}
    within = False
    for line in open(path, encoding="latin-1"):
        if line.startswith("COMPONENTS"):
            within = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if within and line.lstrip().startswith("-"):
            match = re.search(r"-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                name = re.sub(r"\\(.)", r"\1", match.group(1))
                places[name] = (int(match.group(3)), int(match.group(4)))
    return places


def compare(new, new_sim, routed, routed_sim, new_sources, routed_sources, library):
    """registers, macro inputs and output ports of the new netlist whose function the routed one lacks"""
    routed_by_source = {}
    for name, (cell, _) in routed.instances.items():
        if library[cell][3] == "flop":
            routed_by_source[routed_sources.get(name, name)] = name
    changed = []
    added = []
    for name, (cell, connections) in sorted(new.instances.items()):
        kind = library[cell][3]
        if kind == "flop":
            source = new_sources.get(name, name)
            other = routed_by_source.get(source)
            if other is None:
                added.append(name)
                continue
            if not np.array_equal(next_states(new_sim, name), next_states(routed_sim, other)):
                changed.append((name, other))
        elif kind == "macro":
            other = routed.instances.get(name)
            if other is None:
                raise SystemExit("macro %s is not in the routed netlist" % name)
            for pin, net in connections.items():
                if pin in library[cell][2] or pin not in other[1]:
                    continue
                if pin in ("clk", "CLK", "clock"):
                    continue
                if not np.array_equal(new_sim.net(net), routed_sim.net(other[1][pin])):
                    changed.append((name + "/" + pin, name))
    ports = [p for p, d in new.ports.items() if d == "output" and p in new.driver
             and not p.startswith("scan_out") and not np.array_equal(new_sim.net(p), routed_sim.net(p))]
    return changed, added, ports


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--new-registers", required=True, help="register record of that synthesis")
    parser.add_argument("--routed", required=True, help="netlist of the start database")
    parser.add_argument("--routed-registers", required=True,
                        help="register record of the start database's synthesis")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the start database")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF")
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty of the cells and macros")
    parser.add_argument("--out", required=True, help="patched netlist")
    parser.add_argument("--report", required=True, help="cells added, rewired start cells and new registers")
    parser.add_argument("--prefix", default="eco", help="name prefix of the cells and nets that the patch adds")
    parser.add_argument("--check", action="store_true", help="only compare --routed with --new")
    parser.add_argument("--exact", default="", help="registers (a regular expression on their RTL names) "
                        "whose cones are copied back to registers, without matching by value")
    parser.add_argument("--undefined", default="", help="registers (a regular expression on their RTL names) "
                        "whose RTL leaves values undefined, so that two syntheses may differ; they keep "
                        "their cones in the layout")
    args = parser.parse_args()

    library = read_liberty(args.lib)
    lef_outputs = read_lef_outputs(args.lef)
    outputs = {cell: entry[2] or lef_outputs.get(cell, set()) for cell, entry in library.items()}
    for cell, pins in lef_outputs.items():
        outputs.setdefault(cell, pins)
        if cell not in library:
            library[cell] = ({}, set(), pins, "fill")
    new = Netlist(args.new, outputs)
    routed = Netlist(args.routed, outputs)
    new_sources = read_registers(args.new_registers)
    routed_sources = read_registers(args.routed_registers)
    if args.check:
        # the patched netlist holds the new registers under the new record's names
        for name, source in new_sources.items():
            routed_sources.setdefault(name, source)

    # the same seed, so that equal sources get equal values
    new_sim = Simulation(new, library, new_sources, "match")
    routed_sim = Simulation(routed, library, routed_sources, "match")
    changed, added, ports = compare(new, new_sim, routed, routed_sim, new_sources, routed_sources, library)

    # Where the RTL leaves a value free, the two syntheses may have chosen differently. Such
    # registers keep the layout's cone, and only the check against the RTL decides.
    def undefined(name):
        return bool(args.undefined) and re.search(args.undefined, new_sources.get(name, name)) is not None

    kept = [other for name, other in changed if undefined(name)]
    changed = [(name, other) for name, other in changed if not undefined(name)]
    if args.check:
        # other values than those the patch was matched on
        new_check = Simulation(new, library, new_sources, "check")
        routed_check = Simulation(routed, library, routed_sources, "check")
        changed, added, ports = compare(new, new_check, routed, routed_check, new_sources, routed_sources, library)
        kept = [other for name, other in changed if undefined(name)]
        changed = [(name, other) for name, other in changed if not undefined(name)]
        with open(args.report, "w") as out:
            out.write("# written by eco/patch_netlist.py --check\n")
            out.write("registers_differing %d\nregisters_missing %d\nports_differing %d\n" % (
                len(changed), len(added), len(ports)))
            for name, other in changed:
                out.write("differs %s\n" % name)
            for name in kept:
                out.write("undefined %s\n" % name)
            for name in added:
                out.write("missing %s\n" % name)
            for port in ports:
                out.write("port %s\n" % port)
        verdict = "PASS" if not (changed or added or ports) else "FAIL"
        print("patch check %s: %d registers or macro pins differ, %d registers missing, %d ports differ" % (
            verdict, len(changed), len(added), len(ports)))
        sys.exit(0 if verdict == "PASS" else 1)
    if ports:
        raise SystemExit("output ports change function, which this patch does not handle: %s" % ports[:5])
    for name, other in changed:
        if "/" in name:
            raise SystemExit("macro input %s changes function, which this patch does not handle" % name)

    # routed nets by their values, the driver of logic first
    preference = {"gate": 0, "flop": 0, "macro": 0}
    by_value = {}
    for net, (name, pin) in routed.driver.items():
        if net not in routed_sim.value:
            continue
        if name == "<port>":
            rank = 0
        else:
            cell = routed.instances[name][0]
            if library[cell][3] not in preference:
                continue
            rank = 2 if cell.startswith(("HB", "BUF")) else 1 if cell.startswith("INV") else 0
        words = routed_sim.value[net]
        if not reliable(words):
            continue
        key = signature(words)
        if key not in by_value or rank < by_value[key][0]:
            by_value[key] = (rank, net)

    places = read_def_places(args.def_file)
    created = []
    copies = {}
    matched_copies = copies
    exact_copies = {}
    copied_cells = {}
    exact_cells = {}
    edits = {}
    report = []
    counter = [0]

    def fresh(kind):
        counter[0] += 1
        return "%s_%s_%d" % (args.prefix, kind, counter[0])

    def add_cell(cell, pins, source=None):
        instance = fresh("cell")
        created.append((cell, instance, pins, source))
        return instance

    tie_nets = {}

    def constant(level):
        if level not in tie_nets:
            net = fresh("net")
            cell, pin = ("TIEHIx1_ASAP7_75t_R", "H") if level else ("TIELOx1_ASAP7_75t_R", "L")
            add_cell(cell, {pin: net})
            tie_nets[level] = net
        return tie_nets[level]

    def port_net(port):
        """an input port's net as the layout gives it to logic: behind its port buffer"""
        loads = routed.loads.get(port, [])
        buffers = [name for name, pin in loads if routed.instances[name][0].startswith("BUF")]
        if len(buffers) == 1 and len(loads) == 1:
            cell, connections = routed.instances[buffers[0]]
            return connections["Y"]
        return port

    def exact_cone(name):
        return bool(args.exact) and re.search(args.exact, new_sources.get(name, name)) is not None

    routed_outputs = {}
    for name, (cell, connections) in routed.instances.items():
        if library[cell][3] in ("flop", "macro"):
            key = routed_sources.get(name, name) if library[cell][3] == "flop" else name
            for pin, net in connections.items():
                if pin in outputs[cell]:
                    routed_outputs[(key, pin)] = net

    def copy(net, exact=False):
        """routed net with the function of a net of the new netlist, copying gates as needed

        An exact copy takes nothing from the layout by value: it goes back to registers, macros
        and ports, which it takes by name."""
        copies = exact_copies if exact else matched_copies
        if net in copies:
            return copies[net]
        words = new_sim.net(net)
        driver = new.driver.get(net)
        if driver is not None and driver[0] != "<port>" and new.instances[driver[0]][0].startswith("TIE"):
            copies[net] = constant(new.instances[driver[0]][0].startswith("TIEHI"))
            return copies[net]
        if exact and driver is not None and driver[0] != "<port>":
            name, pin = driver
            cell = new.instances[name][0]
            kind = library[cell][3]
            if kind in ("flop", "macro"):
                key = (new_sources.get(name, name) if kind == "flop" else name, pin)
                if net in matched_copies and key not in routed_outputs:
                    return matched_copies[net]
                if key not in routed_outputs:
                    raise SystemExit("register or macro %s has no output %s in the layout" % key)
                copies[net] = routed_outputs[key]
                return copies[net]
        if not exact and reliable(words):
            key = signature(words)
            if key in by_value:
                found = by_value[key][1]
                copies[net] = port_net(found) if found in routed.ports else found
                return copies[net]
            inverse = signature(~words)
            if inverse in by_value:
                found = by_value[inverse][1]
                out = fresh("net")
                add_cell("INVx1_ASAP7_75t_R", {"A": port_net(found) if found in routed.ports else found, "Y": out})
                copies[net] = out
                return out
        if driver is None:
            raise SystemExit("net %s of the new netlist has no driver" % net)
        if driver[0] == "<port>":
            copies[net] = port_net(driver[1])
            return copies[net]
        name, pin = driver
        cell, connections = new.instances[name]
        if library[cell][3] != "gate":
            raise SystemExit("%s %s of the new netlist is reached as a cone input" % (cell, name))
        out = fresh("net")
        copies[net] = out
        cells_copied = exact_cells if exact else copied_cells
        if name in cells_copied:
            # another output of a cell already copied (the sum and carry of an adder)
            cells_copied[name][pin] = out
            return out
        pins = {p: None for p in connections}
        pins[pin] = out
        cells_copied[name] = pins
        add_cell(cell, pins, name)
        for p, n in connections.items():
            if p not in outputs[cell]:
                pins[p] = copy(n, exact)
        return out

    def nearest(point, names):
        best = None
        for candidate in names:
            if candidate not in places:
                continue
            x, y = places[candidate]
            distance = abs(x - point[0]) + abs(y - point[1])
            if best is None or distance < best[0]:
                best = (distance, candidate)
        return best[1] if best else None

    def centre(nets, anchors):
        points = []
        for net in nets:
            if net in anchors:
                points.append(anchors[net])
                continue
            driver = routed.driver.get(net)
            if driver and driver[0] in places:
                points.append(places[driver[0]])
        if not points:
            return None
        return (sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))

    def leaves(net, seen=None, new_outputs=()):
        """routed nets and outputs of new registers that a copied cone starts from"""
        seen = set() if seen is None else seen
        if net in seen:
            return set()
        seen.add(net)
        if net in new_outputs:
            return {net}
        if net in routed.driver:
            return {net} if routed.driver[net][0] != "<port>" else set()
        found = set()
        for cell, instance, pins, source in created:
            if net in [n for p, n in pins.items() if p in outputs[cell]]:
                for p, n in pins.items():
                    if p not in outputs[cell] and n is not None:
                        found |= leaves(n, seen, new_outputs)
                break
        return found

    # routed scan flops by the clock they take
    routed_flops = {}
    for name, (cell, connections) in routed.instances.items():
        if library[cell][3] == "flop" and "CLK" in connections:
            routed_flops.setdefault(routed_sim.clock_key(connections["CLK"]), []).append(name)
    scan_flops = [n for n, (c, p) in routed.instances.items() if "SI" in p and n in places]
    scan_set = set(scan_flops)

    # new registers: scan flops on the clock of their nearest like register
    new_flops = []
    for name in added:
        cell, connections = new.instances[name]
        base = cell.rsplit("_ASAP7", 1)[0]
        if base not in SCAN_FLOP:
            raise SystemExit("new register %s is a %s, which has no scan twin here" % (name, cell))
        out = fresh("net")
        copies[connections["QN"]] = out
        new_flops.append((name, SCAN_FLOP[base] + cell[len(base):], out))
    # changed registers take the copied cones
    for name, other in changed:
        cell, connections = new.instances[name]
        routed_cell, routed_connections = routed.instances[other]
        if new_sim.clock_key(connections["CLK"]) != routed_sim.clock_key(routed_connections["CLK"]):
            raise SystemExit("register %s changes its clock gate, which this patch does not handle" % name)
        pins = edits.setdefault(other, dict(routed_connections))
        pins["D"] = copy(connections["D"], exact_cone(name))
        report.append("register %s: D from the new netlist" % other)

    pending = []
    placed = []
    new_outputs = {out for name, scan_cell, out in new_flops}
    for name, scan_cell, out in new_flops:
        cell, connections = new.instances[name]
        pins = {"QN": out}
        clock = new_sim.clock_key(connections["CLK"])
        data = connections["D"]
        exact = exact_cone(name)
        if clock in routed_flops:
            pins["D"] = copy(data, exact)
        else:
            # a clock gate that the layout lacks: its enable goes into the data instead
            if clock[0] != "gate" or clock[2] not in routed_flops:
                raise SystemExit("no routed register shares the clock of %s" % name)
            gate = new.driver[connections["CLK"]]
            while new.instances[gate[0]][0].startswith(("BUF", "INV")):
                gate = new.driver[new.instances[gate[0]][1]["A"]]
            gate_pins = new.instances[gate[0]][1]
            enable = copy(gate_pins["ENA"], exact)
            if (gate[0], "ENA_N") not in copies:
                inverted = fresh("net")
                add_cell("INVx1_ASAP7_75t_R", {"A": enable, "Y": inverted})
                copies[(gate[0], "ENA_N")] = inverted
            state = fresh("net")
            add_cell("INVx1_ASAP7_75t_R", {"A": out, "Y": state})
            held = fresh("net")
            add_cell("AO22x1_ASAP7_75t_R", {"A1": enable, "A2": copy(data, exact), "B1": copies[(gate[0], "ENA_N")],
                                            "B2": state, "Y": held})
            pins["D"] = held
            clock = clock[2]
            report.append("new register %s: clock gate %s taken into its data" % (name, gate[0]))
        pending.append((name, scan_cell, out, pins, clock))

    # Each new register is placed by the cells its cone starts from. A cone that
    # starts only from other new registers takes their places.
    anchors = {}
    while pending:
        waiting = []
        for name, scan_cell, out, pins, clock in pending:
            anchor = centre(sorted(leaves(pins["D"], new_outputs=new_outputs)), anchors)
            if anchor is None:
                waiting.append((name, scan_cell, out, pins, clock))
            else:
                anchors[out] = anchor
                placed.append((name, scan_cell, out, pins, clock, anchor))
        if len(waiting) == len(pending):
            raise SystemExit("the cone of %s reaches no placed cell" % waiting[0][0])
        pending = waiting

    for name, scan_cell, out, pins, clock, anchor in placed:
        partner = nearest(anchor, routed_flops[clock])
        pins["CLK"] = routed.instances[partner][1]["CLK"]
        # The chain goes on to a flop of the same clock leaf, so that the new shift
        # path sees no skew against it.
        same_leaf = [n for n, _ in routed.loads.get(pins["CLK"], []) if n in scan_set]
        follower = nearest(anchor, same_leaf) or nearest(anchor, scan_flops)
        if follower is None:
            # a netlist before scan insertion keeps the register as synthesized
            created.append((new.instances[name][0], name, pins, name))
            report.append("new register %s (%s): clock of %s, no scan chain" % (name, new.instances[name][0], partner))
            continue
        follower_pins = edits.setdefault(follower, dict(routed.instances[follower][1]))
        pins["SI"] = follower_pins["SI"]
        pins["SE"] = follower_pins["SE"]
        follower_pins["SI"] = out
        created.append((scan_cell, name, pins, name))
        report.append("new register %s (%s): clock of %s, scan in front of %s" % (name, scan_cell, partner, follower))

    # patched netlist
    def spelled(net):
        return routed.spelling.get(net, verilog_name(net))

    pieces = []
    last = 0
    for name in sorted(edits, key=lambda n: routed.spans[n][0]):
        begin, end = routed.spans[name]
        cell = routed.instances[name][0]
        body = ",\n    ".join(".%s(%s)" % (p, spelled(n)) for p, n in sorted(edits[name].items()))
        pieces.append(routed.text[last:begin])
        pieces.append("\n %s %s (%s)" % (cell, verilog_name(name), body))
        last = end
    tail = routed.text[last:]
    position = tail.rfind("endmodule")
    added_text = ["  // ECO patch, written by eco/patch_netlist.py\n"]
    declared = set()
    for cell, instance, pins, source in created:
        for net in pins.values():
            if net is not None and net not in routed.spelling and net not in declared and net not in routed.ports:
                declared.add(net)
                added_text.append("  wire %s;\n" % verilog_name(net))
    for cell, instance, pins, source in created:
        body = ",\n    ".join(".%s(%s)" % (p, spelled(n)) for p, n in sorted(pins.items()) if n is not None)
        added_text.append("  %s %s (%s);\n" % (cell, verilog_name(instance), body))
    pieces.append(tail[:position] + "".join(added_text) + tail[position:])
    open(args.out, "w").write("".join(pieces))

    cells = {}
    for cell, *_ in created:
        cells[cell] = cells.get(cell, 0) + 1
    with open(args.report, "w") as out:
        out.write("# written by eco/patch_netlist.py\n")
        out.write("cells_added %d\n" % len(created))
        out.write("registers_changed %d\n" % len(changed))
        out.write("registers_added %d\n" % len(added))
        out.write("start_cells_rewired %d\n" % len(edits))
        out.write("registers_undefined %d\n" % len(kept))
        for cell in sorted(cells):
            out.write("cell %s %d\n" % (cell, cells[cell]))
        for line in report:
            out.write(line + "\n")
        for name in sorted(edits):
            out.write("rewired %s\n" % name)
        for name in sorted(kept):
            out.write("undefined %s: the layout's cone stays\n" % name)
    print("patch: %d cells added, %d start cells rewired, %d registers changed, %d added" % (
        len(created), len(edits), len(changed), len(added)))


if __name__ == "__main__":
    main()
