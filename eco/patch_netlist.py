#!/usr/bin/env python3
"""Functional patch of the routed netlist from two synthesized netlists.

The registers of the new synthesis whose next state differs from the old one's, and the new
registers, get their fan-in cones copied from the new netlist into the routed netlist. A cone
ends where a net of the new netlist has the same structure as one of the old, which then stands
for the routed net that the same old cell drives. Gates that the copies replace stay in place.
New registers are scan flops, clocked from the leaf net of the nearest register of the same
clock, and each joins the scan chain in front of the nearest scan flop.
"""

import argparse
import hashlib
import math
import re
import sys

STATEMENT_END = re.compile(r";")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s*|[^()]*?)\s*\)")
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|fakeram|DHL|DLL)")
SCAN_FLOP = {"DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2", "DFFHQNx3": "SDFHx3"}


def canonical(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return name
    return "\\" + name + " "


def read_outputs(lefs):
    """output pins of every cell of the LEF files"""
    outputs = {}
    for path in lefs:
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
                stripped = stripped.split(")", 1)[-1] if ")" in stripped else ""
                continue
            if first in ("input", "output"):
                names = re.sub(r"^\s*(input|output)\s*(\[\d+:\d+\])?", "", stripped)
                bus = re.search(r"\[(\d+):(\d+)\]", stripped)
                for name in names.split(","):
                    name = canonical(name)
                    bits = [name]
                    if bus:
                        high, low = int(bus.group(1)), int(bus.group(2))
                        bits = ["%s[%d]" % (name, b) for b in range(min(high, low), max(high, low) + 1)]
                    for bit in bits:
                        self.ports[bit] = first
                continue
            if first in ("wire", "endmodule", "assign") or first.startswith("endmodule"):
                if first == "assign":
                    raise SystemExit("%s: assign statements are not handled" % path)
                continue
            instance = INSTANCE.match(statement)
            if instance is None:
                continue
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

    def cell(self, name):
        return self.instances[name][0]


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


class Hasher:
    """Structure of every net: gates by cell and inputs, registers by source name."""

    def __init__(self, netlist, sources):
        self.netlist = netlist
        self.sources = sources
        self.memo = {}

    def net(self, net):
        if net in self.memo:
            return self.memo[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.memo:
                stack.pop()
                continue
            value, pending = self.compute(top)
            if pending:
                stack.extend(pending)
                continue
            self.memo[top] = value
            stack.pop()
        return self.memo[net]

    def compute(self, net):
        if re.fullmatch(r"\d*'[bh][01xXzZ0-9a-fA-F]+", net):
            return ("const", net), None
        driver = self.netlist.driver.get(net)
        if driver is None:
            return ("undriven", net), None
        name, pin = driver
        if name == "<port>":
            return ("port", pin), None
        cell, connections = self.netlist.instances[name]
        if cell.startswith("TIE"):
            return ("const", cell[:5]), None
        if SEQUENTIAL.match(cell) and not cell.startswith("ICG"):
            if cell.startswith("fakeram"):
                return ("macro", name, pin), None
            return ("register", self.sources.get(name, name), pin), None
        inputs = sorted((p, n) for p, n in connections.items() if p != pin)
        pending = [n for p, n in inputs if n not in self.memo]
        if pending:
            return None, pending
        digest = hashlib.sha1(repr((cell.rsplit("_ASAP7", 1)[0] if cell.startswith("ICG") else cell, pin,
                                    [(p, self.memo[n]) for p, n in inputs])).encode()).hexdigest()
        return ("gate", digest), None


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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="1.1 synthesized netlist")
    parser.add_argument("--old-registers", required=True)
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--new-registers", required=True)
    parser.add_argument("--routed", required=True, help="netlist of the 1.1 database")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the 1.1 database")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--prefix", default="eco_pivot")
    args = parser.parse_args()

    outputs = read_outputs(args.lef)
    old = Netlist(args.old, outputs)
    new = Netlist(args.new, outputs)
    routed = Netlist(args.routed, outputs)
    old_sources = read_registers(args.old_registers)
    new_sources = read_registers(args.new_registers)
    old_hash = Hasher(old, old_sources)
    new_hash = Hasher(new, new_sources)
    report = []

    # old structures and the routed net that stands for each
    by_structure = {}
    for net in old.driver:
        by_structure.setdefault(old_hash.net(net), net)
    old_by_source = {source: name for name, source in old_sources.items()}

    def routed_net(old_net):
        name, pin = old.driver[old_net]
        if name == "<port>":
            return pin
        if name in routed.instances and pin in routed.instances[name][1]:
            return routed.instances[name][1][pin]
        return None

    # registers of the new netlist whose inputs differ, and new ones
    targets = []
    for name, (cell, connections) in sorted(new.instances.items()):
        if not SEQUENTIAL.match(cell) or cell.startswith("fakeram") or cell.startswith("ICG"):
            continue
        source = new_sources.get(name, name)
        old_name = old_by_source.get(source)
        if old_name is None:
            targets.append((name, None, sorted(p for p in connections if p not in outputs.get(cell, ()))))
            continue
        old_cell, old_connections = old.instances[old_name]
        changed = [p for p, n in connections.items() if p not in outputs.get(cell, ())
                   and (p not in old_connections or new_hash.net(n) != old_hash.net(old_connections[p]))]
        if changed:
            targets.append((name, old_name, sorted(changed)))

    # output ports whose driving structure changed
    changed_ports = [p for p, d in new.ports.items() if d == "output" and p in new.loads
                     and new_hash.net(p) != old_hash.net(p)]
    if changed_ports:
        raise SystemExit("output ports change structure, which this patch does not handle: %s" % changed_ports[:5])

    places = read_def_places(args.def_file)
    created = []
    nets_made = []
    copies = {}
    edits = {}
    counter = [0]

    def fresh(kind):
        counter[0] += 1
        return "%s_%s_%d" % (args.prefix, kind, counter[0])

    def copy(net):
        """routed net with the function of a net of the new netlist, copying gates as needed"""
        if net in copies:
            return copies[net]
        structure = new_hash.net(net)
        if structure[0] == "const":
            cell = "TIELOx1_ASAP7_75t_R" if ("0" in structure[1] or "LO" in structure[1]) else "TIEHIx1_ASAP7_75t_R"
            name = fresh("tie")
            out = fresh("net")
            created.append((cell, name, {"L" if "LO" in cell else "H": out}, None))
            nets_made.append(out)
            copies[net] = out
            return out
        if structure in by_structure:
            found = routed_net(by_structure[structure])
            if found is not None:
                copies[net] = found
                return found
        driver = new.driver.get(net)
        if driver is None or driver[0] == "<port>":
            raise SystemExit("no routed net stands for %s" % net)
        name, pin = driver
        cell, connections = new.instances[name]
        if SEQUENTIAL.match(cell) and not cell.startswith("ICG"):
            raise SystemExit("register %s of the new netlist is reached as a cone input" % name)
        out = fresh("net")
        copies[net] = out
        nets_made.append(out)
        pins = {}
        for p, n in connections.items():
            pins[p] = out if p == pin else None
        instance = fresh("cell")
        created.append((cell, instance, pins, name))
        for p, n in connections.items():
            if p not in outputs.get(cell, ()):
                pins[p] = copy(n)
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

    # leaf clock net of each routed scan flop, by the structure of its old clock
    routed_flops = [n for n, (c, _) in routed.instances.items() if c.startswith("SDFH")]
    old_clock = {}
    for name in routed_flops:
        if name in old.instances:
            old_clock.setdefault(old_hash.net(old.instances[name][1]["CLK"]), []).append(name)

    def centre(names):
        points = [places[n] for n in names if n in places]
        if not points:
            return (0, 0)
        return (sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))

    new_flops = []
    for name, old_name, pins in targets:
        cell, connections = new.instances[name]
        if old_name is None:
            base = cell.rsplit("_ASAP7", 1)[0]
            if base not in SCAN_FLOP:
                raise SystemExit("new register %s is a %s, which has no scan twin here" % (name, cell))
            scan_cell = SCAN_FLOP[base] + cell[len(base):]
            qn = connections.get("QN")
            out = fresh("net")
            if qn:
                copies[qn] = out
            nets_made.append(out)
            new_flops.append((name, scan_cell, {"QN": out}))
            report.append("new register %s (%s)" % (name, scan_cell))
        else:
            report.append("register %s: %s from the new netlist" % (old_name, ", ".join(pins)))
    for name, scan_cell, pins in new_flops:
        cell, connections = new.instances[name]
        pins["D"] = copy(connections["D"])
        created.append((scan_cell, name, pins, name))

    # clock, scan enable and chain of the new flops
    taken = {}
    for cell, instance, pins, source in created:
        if not cell.startswith("SDFH"):
            continue
        neighbours = [n for c, i, p, s in created for n in routed.loads.get(p.get("QN"), []) if n[0] in places]
        fed = [routed.driver.get(n) for n in pins.values() if n in routed.driver]
        anchor = centre([d[0] for d in fed if d and d[0] in places] + [n for n, _ in neighbours])
        structure = new_hash.net(new.instances[source][1]["CLK"])
        same_clock = old_clock.get(structure)
        if not same_clock:
            raise SystemExit("no routed register shares the clock of %s" % source)
        partner = nearest(anchor, same_clock)
        pins["CLK"] = routed.instances[partner][1]["CLK"]
        follower = nearest(anchor, [n for n in routed_flops if "SI" in routed.instances[n][1]])
        follower_pins = edits.setdefault(follower, dict(routed.instances[follower][1]))
        pins["SI"] = follower_pins["SI"]
        pins["SE"] = follower_pins["SE"]
        follower_pins["SI"] = pins["QN"]
        taken[instance] = (partner, follower)
        report.append("%s: clock of %s, scan in front of %s" % (instance, partner, follower))

    # changed registers take the copied cones
    for name, old_name, pins in targets:
        if old_name is None:
            continue
        if old_name not in routed.instances:
            raise SystemExit("register %s is not in the routed netlist" % old_name)
        cell, connections = new.instances[name]
        routed_pins = edits.setdefault(old_name, dict(routed.instances[old_name][1]))
        for pin in pins:
            if pin not in routed_pins:
                raise SystemExit("routed register %s has no pin %s" % (old_name, pin))
            routed_pins[pin] = copy(connections[pin])

    # patched netlist
    pieces = []
    last = 0
    for name in sorted(edits, key=lambda n: routed.spans[n][0]):
        begin, end = routed.spans[name]
        cell = routed.instances[name][0]
        body = ",\n    ".join(".%s(%s)" % (p, verilog_name(n) if n not in routed.spelling else routed.spelling[n])
                               for p, n in sorted(edits[name].items()))
        pieces.append(routed.text[last:begin])
        pieces.append("\n  %s %s (\n    %s)" % (cell, verilog_name(name), body))
        last = end
    tail = routed.text[last:]
    position = tail.rfind("endmodule")
    added = ["  // release 1.2 patch, written by eco/patch_netlist.py\n"]
    for net in nets_made:
        if net not in routed.spelling:
            added.append("  wire %s;\n" % verilog_name(net))
    for cell, instance, pins, source in created:
        body = ",\n    ".join(".%s(%s)" % (p, routed.spelling.get(n, verilog_name(n)))
                               for p, n in sorted(pins.items()) if n is not None)
        added.append("  %s %s (\n    %s);\n" % (cell, verilog_name(instance), body))
    pieces.append(tail[:position] + "".join(added) + tail[position:])
    open(args.out, "w").write("".join(pieces))

    cells = {}
    for cell, *_ in created:
        cells[cell] = cells.get(cell, 0) + 1
    with open(args.report, "w") as out:
        out.write("# written by eco/patch_netlist.py\n")
        out.write("cells_added %d\n" % len(created))
        out.write("registers_changed %d\n" % sum(1 for t in targets if t[1] is not None))
        out.write("registers_added %d\n" % sum(1 for t in targets if t[1] is None))
        out.write("start_cells_rewired %d\n" % len(edits))
        for cell in sorted(cells):
            out.write("cell %s %d\n" % (cell, cells[cell]))
        for line in report:
            out.write(line + "\n")
        for name in sorted(edits):
            out.write("rewired %s\n" % name)
    print("patch: %d cells added, %d start cells rewired, %d registers changed, %d added" % (
        len(created), len(edits), sum(1 for t in targets if t[1] is not None), sum(1 for t in targets if t[1] is None)))


if __name__ == "__main__":
    main()
