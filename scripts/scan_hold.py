#!/usr/bin/env python3
"""Scan chains across clock domains, and the hold buffers on shift and functional paths."""

import argparse
import re
import sys
from collections import Counter, defaultdict

from check_fanout import BUFFER_CELLS, REGISTER_CELLS, CheckError, Netlist, default_lefs, read_lefs

SCAN_CELLS = r"^SDFH"
GATE_CELLS = r"^ICG"
TIE_CELLS = r"^TIE"
HOLD_NAMES = r"^hold\d+$"
SCAN_IN = "scan_in"
SCAN_OUT = "scan_out"

GATE_LABELS = [
    (r"^g_lane\[(\d+)\]\.u_gate\.u_icg$", "lane {0} gate"),
    (r"^g_lane\[(\d+)\]\.u_lane\.u_mem\.g_bank_gate\[(\d+)\]\.u_gate\.u_icg$",
     "lane {0} bank {1} gate"),
    (r"^u_junction\.u_store_gate\.u_icg$", "junction store gate"),
    (r"^u_junction_gate\.u_icg$", "junction gate"),
]

SAME_LEAF = "same leaf net"
SAME_DOMAIN = "same domain, other leaf"
ROOT_TO_GATED = "root to gated"
GATED_TO_ROOT = "gated to root"
GATED_NESTED = "gated to gated, one inside the other"
GATED_SIBLING = "gated to gated, same parent"
GATED_OTHER = "gated to gated, other parents"
ROOT_TO_ROOT = "core_clk and fab_clk"
LINK_CLASSES = [SAME_LEAF, SAME_DOMAIN, ROOT_TO_GATED, GATED_TO_ROOT, GATED_NESTED, GATED_SIBLING,
                GATED_OTHER, ROOT_TO_ROOT]


def register_group(name):
    """register name without bit indices and the synthesis suffix"""
    base = name.split("$")[0]
    return re.sub(r"(\[\d+\])+$", "", base)


def read_places(path):
    """lower-left corner in um of every placed component"""
    places = {}
    units = 1000.0
    inside = False
    statement = []
    try:
        handle = open(path, encoding="latin-1")
    except OSError as error:
        raise CheckError(f"cannot read DEF {path}: {error}")
    with handle:
        for line in handle:
            words = line.split()
            if not inside:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = float(words[3])
                elif words[:1] == ["COMPONENTS"]:
                    inside = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            statement.extend(words)
            if not words or words[-1] != ";":
                continue
            for index, word in enumerate(statement):
                if word in ("PLACED", "FIXED") and statement[index + 1] == "(":
                    name = statement[1].replace("\\", "")
                    x, y = statement[index + 2], statement[index + 3]
                    places[name] = (int(x) / units, int(y) / units)
                    break
            statement = []
    if not places:
        raise CheckError(f"{path} has no placed component")
    return places


class Design:
    def __init__(self, netlist):
        self.netlist = netlist
        self.buffers = re.compile(BUFFER_CELLS)
        self.clock_cache = {}
        self.gate_parent = {}

    def cell(self, name):
        return self.netlist.instances[name]["cell"]

    def is_buffer(self, name):
        return name != "" and self.buffers.match(self.cell(name)) is not None

    def pin_net(self, name, pin):
        bits = self.netlist.instances[name]["pins"].get(pin)
        if not bits or bits[0] == "const":
            return None
        return self.netlist.find(bits[0])

    def buffer_input(self, name):
        instance = self.netlist.instances[name]
        pins = self.netlist.lef_cells[instance["cell"]]["pins"]
        inputs = [pin for pin in instance["pins"] if pins.get(pin) != "OUTPUT"]
        if len(inputs) != 1:
            raise CheckError(f"buffer {name} ({instance['cell']}) has {len(inputs)} inputs")
        return self.pin_net(name, inputs[0])

    def driver(self, net):
        drivers = self.netlist.drivers.get(net, [])
        return drivers[0] if len(drivers) == 1 else (None, None)

    def trace_back(self, net):
        """buffers between a pin and its source, nearest first, and the source (instance, pin)"""
        path = []
        while True:
            name, pin = self.driver(net)
            if name is None or not self.is_buffer(name):
                return path, (name, pin)
            path.append(name)
            net = self.buffer_input(name)

    # clocks
    def clock_source(self, net):
        """(leaf net, domain, root port) of a clock net"""
        if net in self.clock_cache:
            return self.clock_cache[net]
        leaf = net
        _, (name, pin) = self.trace_back(net)
        if name is None:
            result = (leaf, "undriven", "undriven")
        elif name == "":
            result = (leaf, pin, pin)
        elif re.match(GATE_CELLS, self.cell(name)) and pin == "GCLK":
            parent = self.clock_source(self.pin_net(name, "CLK"))
            self.gate_parent[name] = parent[1]
            result = (leaf, name, parent[2])
        else:
            result = (leaf, f"{name}/{pin}", "other")
        self.clock_cache[net] = result
        return result

    def gate_chain(self, domain):
        chain = []
        while domain in self.gate_parent:
            chain.append(domain)
            domain = self.gate_parent[domain]
        return chain

    def classify(self, first, second):
        leaf_a, domain_a, root_a = first
        leaf_b, domain_b, root_b = second
        if root_a != root_b:
            return ROOT_TO_ROOT
        if leaf_a == leaf_b:
            return SAME_LEAF
        if domain_a == domain_b:
            return SAME_DOMAIN
        gated_a, gated_b = domain_a in self.gate_parent, domain_b in self.gate_parent
        if not gated_a:
            return ROOT_TO_GATED
        if not gated_b:
            return GATED_TO_ROOT
        if domain_a in self.gate_chain(domain_b) or domain_b in self.gate_chain(domain_a):
            return GATED_NESTED
        if self.gate_parent[domain_a] == self.gate_parent[domain_b]:
            return GATED_SIBLING
        return GATED_OTHER


def gate_labels(design, flops):
    """readable name of every gate: its role, or the register group that it clocks"""
    groups = defaultdict(Counter)
    for name in sorted(flops):
        net = design.pin_net(name, "CLK")
        if net is not None:
            groups[design.clock_source(net)[1]][register_group(name)] += 1
    labels = {}
    for gate in design.gate_parent:
        label = None
        for pattern, text in GATE_LABELS:
            match = re.match(pattern, gate)
            if match:
                label = text.format(*match.groups())
                break
        if label is None:
            ranked = sorted(groups[gate].items(), key=lambda item: (-item[1], item[0]))
            label = f"{gate} on {ranked[0][0]}" if ranked else gate
            if len(groups[gate]) > 1:
                label += f" and {len(groups[gate]) - 1} more"
        labels[gate] = label
    return labels


def domain_group(design, labels, domain):
    """a root port, a named gate, or the inferred gates under one of those"""
    if domain not in design.gate_parent or not domain.startswith("clockgate$"):
        return labels.get(domain, domain)
    return f"inferred gates under {domain_group(design, labels, design.gate_parent[domain])}"


def port_bits(netlist, port):
    if port not in netlist.ports:
        raise CheckError(f"the netlist has no port {port}")
    high, low = netlist.buses.get(port, (0, 0))
    if port not in netlist.buses:
        return [port]
    return [f"{port}[{index}]" for index in range(low, high + 1)]


# Chains

def trace_chains(design, flops):
    """shift links by chain, each (from, to, buffers), and the flops off every chain"""
    netlist = design.netlist
    previous = {}
    unchained = set()
    for name in flops:
        net = design.pin_net(name, "SI")
        path, source = design.trace_back(net) if net is not None else ([], ("", "const"))
        # Spare flops have SI tied off and stay out of the chains.
        if source[1] == "const" or (source[0] and re.match(TIE_CELLS, design.cell(source[0]))):
            unchained.add(name)
        elif source[0] == "" and source[1].startswith(SCAN_IN + "["):
            previous[name] = (source[1], path)
        elif source[0] in flops and source[1] == "QN":
            previous[name] = (source[0], path)
        elif source[0] is None:
            raise CheckError(f"SI of {name} has no single driver")
        else:
            raise CheckError(f"SI of {name} comes from {source[0]}/{source[1]}, "
                             "not a scan flop or scan_in")
    for bit in port_bits(netlist, SCAN_OUT):
        path, source = design.trace_back(netlist.find(bit))
        if source[0] not in flops or source[1] != "QN":
            raise CheckError(f"{bit} comes from {source[0]}/{source[1]}, not a scan flop")
        previous[bit] = (source[0], path)

    following = {}
    for name, (source, path) in previous.items():
        if source in following:
            raise CheckError(f"{source} feeds both {following[source][0]} and {name}")
        following[source] = (name, path)

    chains = []
    placed = set()
    for bit in port_bits(netlist, SCAN_IN):
        links = []
        node = bit
        while node in following:
            target, path = following[node]
            links.append((node, target, path))
            placed.add(target)
            node = target
        if not node.startswith(SCAN_OUT + "["):
            raise CheckError(f"the chain from {bit} ends at {node}, not at a scan_out port")
        chains.append((bit, node, links))
    missing = sorted(flops - placed - unchained)
    if missing:
        raise CheckError(f"{len(missing)} scan flops lie on no chain from scan_in, e.g. {missing[0]}")
    return chains, unchained


# Functional hold buffers

def trace_forward(design, net, seen):
    """endpoints past buffers and inverters: (instance, pin), instance '' for a port"""
    endpoints = []
    for name, pin in design.netlist.sinks.get(net, []):
        if name and design.is_buffer(name):
            for _, output in design.netlist.output_nets(name):
                if output not in seen:
                    seen.add(output)
                    endpoints.extend(trace_forward(design, output, seen))
        else:
            endpoints.append((name, pin))
    return endpoints


def endpoint_kind(design, labels, endpoint):
    name, pin = endpoint
    netlist = design.netlist
    if name == "":
        return f"output port {pin.split('[')[0]}"
    instance = netlist.instances[name]
    cell = instance["cell"]
    if instance.get("kind") == "macro":
        return f"macro {pin.split('[')[0]} pin"
    if re.match(GATE_CELLS, cell):
        return f"clock gate {pin}"
    if re.match(REGISTER_CELLS, cell):
        if pin != "D":
            return f"register {pin}"
        domain = design.clock_source(design.pin_net(name, "CLK"))[1]
        return f"register D, {domain_group(design, labels, domain)}"
    return "logic"


def source_kind(design, net):
    """kind of the source past buffers, and the register when it is one"""
    _, (name, pin) = design.trace_back(net)
    if name is None:
        return "undriven", None
    if name == "":
        return f"input port {pin.split('[')[0]}", None
    if design.netlist.instances[name].get("kind") == "macro":
        return "macro output", None
    if re.match(REGISTER_CELLS, design.cell(name)):
        return "register output", name
    return "logic", None


def distance(places, first, second):
    if places is None or first not in places or second not in places:
        return None
    (x1, y1), (x2, y2) = places[first], places[second]
    return abs(x1 - x2) + abs(y1 - y2)


def table(header, rows, widths):
    """text columns to the left, figures to the right"""
    def cell(text, width, index):
        text = str(text)
        figure = index > 0 and re.fullmatch(r"[-+]?[\d.]*|-", text) is not None
        return f"{text:>{width}}" if figure else f"{text:<{width}}"

    lines = []
    for row in [header] + list(rows):
        lines.append("  ".join(cell(text, width, index)
                               for index, (text, width) in enumerate(zip(row, widths))).rstrip())
    return "\n".join(lines)


def report(arguments):
    netlist = Netlist(arguments.netlist, read_lefs(arguments.lef or default_lefs()))
    places = read_places(arguments.def_file) if arguments.def_file else None
    design = Design(netlist)
    hold_names = re.compile(arguments.hold_names)

    scan = re.compile(SCAN_CELLS)
    flops = {name for name, instance in netlist.instances.items() if scan.match(instance["cell"])}
    if not flops:
        raise CheckError(f"no scan flop ({SCAN_CELLS}) in {arguments.netlist}")
    clocks = {}
    for name in flops:
        net = design.pin_net(name, "CLK")
        if net is None:
            raise CheckError(f"scan flop {name} has no clock net")
        clocks[name] = design.clock_source(net)
        if clocks[name][2] not in netlist.ports:
            raise CheckError(f"the clock of {name} comes from {clocks[name][1]}, not a clock port")
    for name, instance in netlist.instances.items():
        if re.match(GATE_CELLS, instance["cell"]):
            net = design.pin_net(name, "GCLK")
            if net is not None:
                design.clock_source(net)
    labels = gate_labels(design, flops)
    for port in {root for _, _, root in clocks.values()}:
        labels[port] = port

    def label(domain):
        return labels.get(domain, domain)

    chains, unchained = trace_chains(design, flops)
    holds = {name for name in netlist.instances if hold_names.match(name)}

    # shift links
    by_class = defaultdict(lambda: {"links": 0, "with": 0, "holds": 0, "buffers": 0, "lengths": []})
    pairs = defaultdict(lambda: [0, 0, 0])
    group_pairs = defaultdict(lambda: [0, 0, 0])
    per_link = Counter()
    chain_rows = []
    on_shift = set()
    shared = set()
    mixed = []
    for scan_in, _, links in chains:
        chain_holds = 0
        chain_crossings = 0
        for first, second, path in links:
            on_shift.update(path)
            count = sum(1 for name in path if name in holds)
            per_link[count] += 1
            chain_holds += count
            for name in path:
                outputs = netlist.output_nets(name)
                if any(len(netlist.sinks.get(output, [])) > 1 for _, output in outputs):
                    shared.add(name)
            if first not in flops or second not in flops:
                kind = "scan_in and scan_out ports"
            else:
                kind = design.classify(clocks[first], clocks[second])
            entry = by_class[kind]
            entry["links"] += 1
            entry["with"] += count > 0
            entry["holds"] += count
            entry["buffers"] += len(path) - count
            length = distance(places, first, second)
            if length is not None:
                entry["lengths"].append(length)
            if kind == ROOT_TO_ROOT:
                mixed.append(f"{scan_in}: {first} -> {second}")
            if first not in flops or second not in flops or clocks[first][1] == clocks[second][1]:
                continue
            chain_crossings += 1
            domain_a, domain_b = clocks[first][1], clocks[second][1]
            for table_of, key in ((pairs, (domain_a, domain_b)),
                                  (group_pairs, (domain_group(design, labels, domain_a),
                                                 domain_group(design, labels, domain_b)))):
                table_of[key][0] += 1
                table_of[key][1] += count
                table_of[key][2] += count > 0
        members = [target for _, target, _ in links if target in flops]
        first_domain = label(clocks[members[0]][1]) if members else "none"
        chain_rows.append((scan_in, len(members), len({clocks[name][1] for name in members}),
                           chain_crossings, chain_holds, first_domain))

    # functional hold buffers
    functional = sorted(holds - on_shift)
    in_front = Counter()
    sources = Counter()
    captured = Counter()
    register_links = Counter()
    for name in functional:
        source, launch = source_kind(design, design.buffer_input(name))
        sources[source] += 1
        kinds = set()
        reached = set()
        classes = set()
        for _, output in netlist.output_nets(name):
            for endpoint in trace_forward(design, output, {output}):
                kinds.add(endpoint_kind(design, labels, endpoint))
                if endpoint[0] and endpoint[1] == "D":
                    reached.add(register_group(endpoint[0]))
                    if launch is not None:
                        launch_clock = design.clock_source(design.pin_net(launch, "CLK"))
                        capture_clock = design.clock_source(design.pin_net(endpoint[0], "CLK"))
                        classes.add(design.classify(launch_clock, capture_clock))
        captured.update(reached)
        if classes:
            register_links[" / ".join(sorted(classes))] += 1
        in_front[(source, " / ".join(sorted(kinds)) if kinds else "nothing")] += 1

    # summary
    print(f"netlist {arguments.netlist}: {len(netlist.instances)} instances, {len(flops)} scan flops, "
          f"{len(unchained)} of them with SI tied off, "
          f"{len(chains)} chains, {len(design.gate_parent)} clock gates, {len(holds)} hold buffers")
    print(f"clock domains of the scan flops: {len({clock[1] for clock in clocks.values()})}, "
          f"leaf nets: {len({clock[0] for clock in clocks.values()})}")
    print()
    rows = []
    for kind in LINK_CLASSES + ["scan_in and scan_out ports"]:
        entry = by_class[kind]
        lengths = sorted(entry["lengths"])
        median = f"{lengths[len(lengths) // 2]:.1f}" if lengths else "-"
        rows.append((kind, entry["links"], entry["with"], entry["holds"], entry["buffers"], median))
    rows.append(("all shift paths", sum(entry["links"] for entry in by_class.values()),
                 sum(entry["with"] for entry in by_class.values()), len(holds & on_shift),
                 len(on_shift - holds), ""))
    rows.append(("functional paths", "", "", len(functional), "", ""))
    print(table(("shift link", "links", "with hold", "hold bufs", "other bufs", "median um"),
                rows, (38, 7, 9, 9, 10, 9)))
    print("shift paths by hold buffers on them: "
          + ", ".join(f"{count} with {holds_on}" for holds_on, count in sorted(per_link.items())))
    print(f"hold buffers on a shift path that also drive functional loads: {len(shared & holds)}")
    for line in mixed:
        print(f"core_clk and fab_clk flops in one link on {line}")
    print()

    groups = defaultdict(lambda: [set(), set(), 0])
    for leaf, domain, _ in clocks.values():
        entry = groups[domain_group(design, labels, domain)]
        entry[0].add(domain)
        entry[1].add(leaf)
        entry[2] += 1
    print("scan flops by domain group")
    rows = [(group, len(domains), len(leaves), count)
            for group, (domains, leaves, count) in sorted(groups.items(), key=lambda item: -item[1][2])]
    print(table(("domain group", "domains", "leaf nets", "flops"), rows, (40, 7, 9, 6)))
    print()

    crossings = sum(links for links, _, _ in pairs.values())
    print(f"top domain pairs by hold buffers (of {len(pairs)} pairs, {crossings} crossing links)")
    ranked = sorted(pairs.items(), key=lambda item: (-item[1][1], -item[1][0], item[0]))
    rows = [(f"{label(first)} -> {label(second)}", links, with_hold, count)
            for (first, second), (links, count, with_hold) in ranked[:arguments.top]]
    print(table(("from domain -> to domain", "links", "with hold", "hold bufs"), rows, (96, 6, 9, 9)))
    print()

    print("crossing links by domain group")
    ranked = sorted(group_pairs.items(), key=lambda item: (-item[1][1], -item[1][0], item[0]))
    rows = [(f"{first} -> {second}", links, with_hold, count)
            for (first, second), (links, count, with_hold) in ranked]
    print(table(("from group -> to group", "links", "with hold", "hold bufs"), rows, (72, 6, 9, 9)))
    print()

    print("chains")
    print(table(("scan_in", "flops", "domains", "crossings", "hold bufs", "first domain"),
                chain_rows, (12, 6, 8, 9, 9, 60)))
    print()

    print("functional hold buffers by source and what they sit in front of")
    rows = [(source, endpoints, count)
            for (source, endpoints), count in in_front.most_common(arguments.top)]
    print(table(("source", "endpoints past buffers", "hold bufs"), rows, (24, 64, 9)))
    if len(in_front) > arguments.top:
        rest = sum(count for _, count in in_front.most_common()[arguments.top:])
        print(f"{len(in_front) - arguments.top} more with {rest} hold buffers")
    print(f"sources: " + ", ".join(f"{source} {count}" for source, count in sources.most_common()))
    print()
    print("functional hold buffers from a register straight to register D pins, by clocks")
    print(table(("launch and capture clocks", "hold bufs"), register_links.most_common(), (64, 9)))
    print()
    print("register groups whose D pins the functional hold buffers reach")
    print(table(("register group", "hold bufs"), captured.most_common(arguments.top), (64, 9)))

    if arguments.links:
        try:
            with open(arguments.links, "w") as handle:
                handle.write("chain\tfrom\tto\tclass\tfrom_domain\tto_domain\tfrom_leaf\tto_leaf\t"
                             "hold_buffers\tother_buffers\tdistance_um\n")
                for scan_in, _, links in chains:
                    for first, second, path in links:
                        if first not in flops or second not in flops:
                            continue
                        count = sum(1 for name in path if name in holds)
                        length = distance(places, first, second)
                        handle.write("\t".join([
                            scan_in, first, second, design.classify(clocks[first], clocks[second]),
                            label(clocks[first][1]), label(clocks[second][1]), clocks[first][0],
                            clocks[second][0], str(count), str(len(path) - count),
                            "" if length is None else f"{length:.2f}"]) + "\n")
        except OSError as error:
            raise CheckError(f"cannot write {arguments.links}: {error}")

    if mixed:
        raise CheckError(f"{len(mixed)} shift links join core_clk and fab_clk flops")


def main():
    parser = argparse.ArgumentParser(
        description="scan chains across clock domains, and where the hold buffers sit")
    parser.add_argument("netlist", help="flat netlist of the layout (build/final/bts.v)")
    parser.add_argument("--def", dest="def_file", help="DEF of the same layout, for link lengths")
    parser.add_argument("--links", help="TSV file to write with one row for every shift link")
    parser.add_argument("--hold-names", default=HOLD_NAMES,
                        help="regular expression on the instance names of hold buffers")
    parser.add_argument("--top", type=int, default=15, help="rows of the ranked tables")
    parser.add_argument("--lef", action="append", help="LEF files (default: the kit's cells and SRAMs)")
    arguments = parser.parse_args()

    try:
        report(arguments)
    except CheckError as error:
        print(f"scan_hold: FAIL {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
