#!/usr/bin/env python3
"""Hold a placed DEF of bts and the flow settings to the floorplan, scan and spare cell targets."""

import argparse
import bisect
import re
import sys
from collections import Counter, defaultdict

UTILIZATION_TOLERANCE = 2.0
STORE_OFFCENTRE = 0.05
ASPECT_TOLERANCE = 0.01
TOP_LAYER = 7
SPARE_SETTINGS = ("SPARE_PREFIX", "SPARE_GROUPS", "SPARE_MIX", "SPARE_TIE_LOW", "SPARE_MAX_DISTANCE")
REGISTERS = ("DFF", "SDF")
CLOCK_CELLS = ("BUF", "INV", "HB", "CKINV", "ICG")


def read_settings(path):
    settings = {}
    pattern = re.compile(r"^([A-Z_0-9]+)\s*:?=\s*(.*)$")
    lines = open(path).read().replace("\\\n", " ").splitlines()
    for line in lines:
        match = pattern.match(line.strip())
        if match:
            settings[match.group(1)] = match.group(2).strip().replace("$$", "$")
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and len(words) >= 2 and words[0] == "END" and words[1] == macro:
                macro = None
    return sizes


def read_lef_pins(paths):
    pins = defaultdict(dict)
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro, pin = words[1], None
            elif macro and len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and len(words) >= 2 and words[0] == "DIRECTION":
                pins[macro][pin] = words[1]
            elif len(words) >= 2 and words[0] == "END" and words[1] in (pin, macro):
                pin = None
    return pins


def def_statements(path):
    """Yield (section, words) for each statement of the DEF."""
    section = None
    ending = False
    words = []
    with open(path) as handle:
        for line in handle:
            for word in line.split():
                if ending:
                    section = None
                    ending = False
                    continue
                if word == "END" and not words:
                    ending = True
                    continue
                if section is None and not words and word in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS", "SPECIALNETS"):
                    section = word
                    continue
                words.append(word)
                if word == ";":
                    yield section, words[:-1]
                    words = []


def unescape(name):
    return name.replace("\\", "")


class Layout:
    def __init__(self, path):
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.nets = {}
        self.wire_layers = set()
        self.special_layers = set()
        for section, words in def_statements(path):
            if section is None:
                self.header(words)
            elif section == "COMPONENTS":
                self.component(words)
            elif section == "PINS":
                self.pin(words)
            elif section == "BLOCKAGES":
                self.blockage(words)
            elif section == "NETS":
                self.net(words)
            elif section == "SPECIALNETS":
                self.special_layers.update(self.layers_of(words))

    def um(self, value):
        return float(value) / self.units

    def header(self, words):
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            self.units = float(words[3])
        elif words and words[0] == "DIEAREA":
            numbers = [self.um(word) for word in words if re.match(r"^-?\d+$", word)]
            self.die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
        elif words and words[0] == "ROW":
            x, y = self.um(words[3]), self.um(words[4])
            count, step = int(words[7]), self.um(words[11])
            self.rows.append((x, y, x + count * step))

    def component(self, words):
        if not words or words[0] != "-":
            return
        name, master = unescape(words[1]), words[2]
        placed = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                placed = (self.um(words[index + 2]), self.um(words[index + 3]), words[index + 5])
        self.components[name] = (master, placed)

    def pin(self, words):
        if not words or words[0] != "-":
            return
        name = unescape(words[1])
        layers = [words[index + 1] for index, word in enumerate(words) if word == "LAYER"]
        places = [(self.um(words[index + 2]), self.um(words[index + 3]))
                  for index, word in enumerate(words) if word in ("PLACED", "FIXED", "COVER")]
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        self.pins[name] = (layers, places, use)

    def blockage(self, words):
        if words and words[0] == "-" and "PLACEMENT" in words and "RECT" in words:
            at = words.index("RECT")
            numbers = [self.um(word) for word in words[at:] if re.match(r"^-?\d+$", word)]
            self.blockages.append(tuple(numbers[:4]))

    def net(self, words):
        if not words or words[0] != "-":
            return
        name = unescape(words[1])
        terms = []
        index = 2
        while index < len(words) and words[index] == "(":
            terms.append((unescape(words[index + 1]), words[index + 2]))
            index += 4
        self.nets[name] = terms
        self.wire_layers.update(self.layers_of(words[index:]))

    @staticmethod
    def layers_of(words):
        found = set()
        for index, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and index + 1 < len(words):
                found.add(words[index + 1])
        return {layer for layer in found if re.match(r"^M\d+$", layer)}

    def core(self, margin):
        return (self.die[0] + margin, self.die[1] + margin, self.die[2] - margin, self.die[3] - margin)


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, what):
        print(("PASS  " if passed else "FAIL  ") + what)
        if not passed:
            self.failures += 1

    def note(self, what):
        print("NOTE  " + what)


def box_of(layout, sizes, name):
    master, placed = layout.components[name]
    width, height = sizes[master]
    x, y, orient = placed
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height, orient)


def layer_number(layer):
    match = re.match(r"^M(\d+)$", layer)
    return int(match.group(1)) if match else 0


def check_utilization(layout, sizes, settings, report):
    core = layout.core(float(settings["CORE_MARGIN"]))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for master, placed in layout.components.values():
        if master.startswith(("FILLER", "DECAP")) or master not in sizes:
            continue
        width, height = sizes[master]
        used += width * height
    utilization = 100.0 * used / core_area
    target = float(settings["CORE_UTILIZATION"])
    report.check(abs(utilization - target) <= UTILIZATION_TOLERANCE,
                 f"utilization {utilization:.1f}% (cells, taps and macros over a core of "
                 f"{core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um), target {target:.0f}%")


def check_aspect(layout, settings, report):
    width = layout.die[2] - layout.die[0]
    height = layout.die[3] - layout.die[1]
    aspect = width / height
    target = float(settings["DIE_ASPECT"])
    report.check(abs(aspect - target) <= ASPECT_TOLERANCE * target,
                 f"die {width:.3f} x {height:.3f} um, aspect {aspect:.3f}, target {target}")


def check_pins(layout, settings, report):
    edges = {"north": set(), "south": set(), "east": set(), "west": set()}
    llx, lly, urx, ury = layout.die
    for name, (layers, places, use) in layout.pins.items():
        if use in ("POWER", "GROUND") or not places:
            continue
        x, y = places[0]
        distances = {"south": y - lly, "north": ury - y, "west": x - llx, "east": urx - x}
        edges[min(distances, key=distances.get)].add(name)
    signal_pins = [name for name, (layers, places, use) in layout.pins.items() if use not in ("POWER", "GROUND")]
    for side, key in (("south", "SOUTH_PINS"), ("north", "NORTH_PINS")):
        patterns = [re.compile("^" + re.escape(word).replace(r"\*", ".*") + "$") for word in settings[key].split()]
        wanted = [name for name in signal_pins if any(pattern.match(name) for pattern in patterns)]
        wrong = [name for name in wanted if name not in edges[side]]
        report.check(wanted and not wrong,
                     f"{len(wanted)} pins of {settings[key]} on the {side} edge"
                     + (f", {len(wrong)} elsewhere such as {wrong[0]}" if wrong else ""))
    unplaced = [name for name in signal_pins if not layout.pins[name][1]]
    report.check(not unplaced, f"every signal pin placed ({len(unplaced)} not)")


def find_banks(layout, settings):
    lane_pattern = re.compile(settings["LANE_PATTERN"], re.IGNORECASE)
    jacobian = re.compile(settings["JACOBIAN_PATTERN"], re.IGNORECASE)
    elimination = re.compile(settings["ELIMINATION_PATTERN"], re.IGNORECASE)
    banks = {}
    for name, (master, placed) in layout.components.items():
        if master == "fakeram_256x64":
            banks.setdefault("store", []).append(name)
        elif master == "fakeram_256x128":
            lane = lane_pattern.search(name)
            if not lane:
                continue
            tail = name[lane.start(1):]
            match = jacobian.search(tail)
            kind = "J"
            if not match:
                match = elimination.search(tail)
                kind = "E"
            if match:
                banks.setdefault(f"{kind}{match.group(1)}", []).append(name)
    return banks


def row_pieces(layout, xlo, xhi, ylo, yhi):
    """Lengths of the rows that lie between two x positions, within a height."""
    return [row[2] - row[0] for row in layout.rows
            if row[0] >= xlo - 0.01 and row[2] <= xhi + 0.01 and ylo <= row[1] < yhi]


def check_macros(layout, sizes, settings, report):
    banks = find_banks(layout, settings)
    order = ["J0", "J1", "J2", "J3", "store", "E0", "E1"]
    macros = [name for name, (master, placed) in layout.components.items() if master.startswith("fakeram")]
    found = all(len(banks.get(key, [])) == 1 for key in order)
    report.check(len(macros) == 7 and found,
                 f"{len(macros)} SRAMs, banks found by name: "
                 + ", ".join(f"{key} {len(banks.get(key, []))}" for key in order))
    if not found:
        return
    unplaced = [name for name in macros if layout.components[name][1] is None]
    report.check(not unplaced, "every SRAM placed")
    if unplaced:
        return
    box = {key: box_of(layout, sizes, banks[key][0]) for key in order}
    core = layout.core(float(settings["CORE_MARGIN"]))
    least = float(settings["MIN_ROW_WIDTH"])

    report.check(all(box[a][2] <= box[b][0] + 0.01 for a, b in zip(order, order[1:])),
                 "macros in one row, west to east: " + " ".join(order))
    report.check(all(box[key][3] >= core[3] - 2.2 for key in order),
                 "every macro along the north edge of the core")

    # The kit's SRAM pins sit on the left edge, so a facing pair is a mirrored
    # bank (FN) west of an unmirrored one (N), and the store (N) faces west.
    for left, right in (("J0", "J1"), ("J2", "J3"), ("E0", "E1")):
        report.check(box[left][4] == "FN" and box[right][4] == "N",
                     f"{left} and {right} face each other ({box[left][4]}, {box[right][4]})")
    report.check(box["store"][4] == "N", f"store pins face the channel east of J3 ({box['store'][4]})")

    # Every space between neighbours in the row is either an abutment or a
    # channel whose row pieces are long enough for taps.
    for left, right in zip(order, order[1:]):
        gap = box[right][0] - box[left][2]
        if gap < 0.06:
            report.check(True, f"{left} and {right} abut ({gap:.3f} um)")
            continue
        low = max(box[left][1], box[right][1])
        pieces = row_pieces(layout, box[left][2], box[right][0], low, min(box[left][3], box[right][3]))
        shortest = min(pieces) if pieces else 0.0
        report.check(gap >= least and pieces and shortest >= least,
                     f"channel {left} to {right}: {gap:.3f} um, {len(pieces)} rows, shortest {shortest:.3f} um")

    centre = (layout.die[0] + layout.die[2]) / 2.0
    middle = (box["store"][0] + box["store"][2]) / 2.0
    width = layout.die[2] - layout.die[0]
    report.check(abs(middle - centre) <= STORE_OFFCENTRE * width,
                 f"junction store near the north centre (centre {middle:.2f}, die centre {centre:.2f})")

    # Macros stacked in one column need a placement keep-out in the gap.
    stacked = 0
    for upper in order:
        for lower in order:
            a, b = box[upper], box[lower]
            if upper == lower or b[3] > a[1] or min(a[2], b[2]) - max(a[0], b[0]) <= 0:
                continue
            stacked += 1
            gap = (max(a[0], b[0]), b[3], min(a[2], b[2]), a[1])
            covered = any(block[0] <= gap[0] + 0.01 and block[1] <= gap[1] + 0.01 and
                          block[2] >= gap[2] - 0.01 and block[3] >= gap[3] - 0.01 for block in layout.blockages)
            report.check(covered, f"keep-out between {upper} and {lower} stacked")
    if not stacked:
        print("NOTE  no macros stacked, so no keep-out between them is needed")

    inside = []
    for name, (master, placed) in layout.components.items():
        if placed is None or master.startswith("fakeram") or master not in sizes:
            continue
        for block in layout.blockages:
            if block[0] <= placed[0] < block[2] and block[1] <= placed[1] < block[3]:
                inside.append(name)
    report.check(not inside, f"no cell inside a placement keep-out ({len(inside)})")


def check_layers(layout, settings, report):
    for key in ("SIGNAL_LAYERS", "CLOCK_LAYERS"):
        low, high = settings[key].split("-")
        report.check(layer_number(low) >= 1 and layer_number(high) <= TOP_LAYER,
                     f"{key} {settings[key]} within M1 to M{TOP_LAYER}")
    pin_layers = {layer for layers, places, use in layout.pins.values() for layer in layers}
    report.check(all(layer_number(layer) <= TOP_LAYER for layer in pin_layers),
                 f"pins on {sorted(pin_layers)}")
    supply = {layer for layers, places, use in layout.pins.values() if use in ("POWER", "GROUND") for layer in layers}
    report.check(supply == {"M7"}, f"supply pins on {sorted(supply)}")
    used = layout.wire_layers | layout.special_layers
    report.check(all(layer_number(layer) <= TOP_LAYER for layer in used),
                 f"wires on {sorted(used, key=layer_number) if used else 'no layer yet'}")


def check_scan(layout, settings, report, used=()):
    """Follow each chain from its scan_in port, through any buffers that placement added."""
    limit = int(settings["SCAN_MAX_CHAIN"])
    outputs = ("Y", "QN", "Q", "GCLK")
    driver = {}
    net_of = {}
    for net, terms in layout.nets.items():
        for inst, pin in terms:
            net_of[(inst, pin)] = net
            if inst == "PIN" or pin in outputs:
                driver[net] = (inst, pin)

    def source_of(net):
        for _ in range(64):
            inst, pin = driver.get(net, (None, None))
            if inst is None or inst == "PIN":
                return pin
            master = layout.components[inst][0]
            # Repair after the tree can put a clock inverter (CKINVDC*) on a scan path.
            if master.startswith(("BUF", "INV", "HB", "CKINV")):
                net = net_of.get((inst, "A"))
                continue
            return inst if pin == "QN" and master.startswith("SDFH") else None
        return None

    # Spare flops have SI tied low and stay out of the chains, unless an ECO uses them.
    prefix = settings.get("SPARE_PREFIX")
    flops = [name for name, (master, placed) in layout.components.items() if master.startswith("SDFH")]
    spare_flops = [name for name in flops if prefix and name.startswith(prefix) and name not in used]
    scan_flops = [name for name in flops if name not in spare_flops]
    following = {}
    heads = {}
    for flop in scan_flops:
        net = net_of.get((flop, "SI"))
        source = source_of(net) if net else None
        if source is None:
            continue
        if source.startswith("scan_in"):
            heads[source] = flop
        else:
            following[source] = flop
    if not heads:
        wanted = settings.get("SCAN", "0") == "1"
        report.check(not wanted, f"scan chains not stitched ({len(scan_flops)} scan flops), "
                                 f"scan {'on' if wanted else 'off'} in the settings")
        return
    lengths = {}
    for port, flop in sorted(heads.items()):
        length = 0
        seen = set()
        while flop and flop not in seen:
            seen.add(flop)
            length += 1
            flop = following.get(flop)
        lengths[port] = length
    longest = max(lengths.values())
    report.check(longest <= limit, f"{len(lengths)} chains, longest {longest} flops, limit {limit}")
    report.check(sum(lengths.values()) == len(scan_flops),
                 f"chains hold {sum(lengths.values())} of {len(scan_flops)} scan flops"
                 + (f", {len(spare_flops)} spare flops apart" if spare_flops else ""))


def spare_settings(settings):
    missing = [key for key in SPARE_SETTINGS if not settings.get(key)]
    if missing:
        raise ValueError(f"{' '.join(missing)} not in the settings")
    mix = {}
    for pair in settings["SPARE_MIX"].split():
        master, _, count = pair.rpartition(":")
        if not master or not count.isdigit():
            raise ValueError(f"SPARE_MIX entry {pair} is not MASTER:COUNT")
        mix[master] = mix.get(master, 0) + int(count)
    fanout = settings.get("SPARE_TIE_FANOUT")
    return (settings["SPARE_PREFIX"], int(settings["SPARE_GROUPS"]), mix, settings["SPARE_TIE_LOW"],
            float(settings["SPARE_MAX_DISTANCE"]), int(fanout) if fanout else None)


def nearest(points, x, y):
    """Manhattan distance from x, y to the nearest of points, which are sorted by x."""
    best, found = float("inf"), None
    start = bisect.bisect_left(points, (x,))
    for step in (1, -1):
        index = start if step == 1 else start - 1
        while 0 <= index < len(points):
            px, py, name = points[index]
            if abs(px - x) >= best:
                break
            distance = abs(px - x) + abs(py - y)
            if distance < best:
                best, found = distance, name
            index += step
    return best, found


def check_spares(layout, sizes, pins, settings, report, used=()):
    try:
        prefix, group_count, mix, tie_master, limit, fanout = spare_settings(settings)
        unknown = [master for master in list(mix) + [tie_master] if master not in pins]
        if unknown:
            raise ValueError(f"no LEF pins for {' '.join(unknown)}")
        tie_outputs = [pin for pin, direction in pins[tie_master].items() if direction == "OUTPUT"]
        if len(tie_outputs) != 1:
            raise ValueError(f"{tie_master} has {len(tie_outputs)} outputs")
    except ValueError as error:
        report.check(False, f"{'spares':<15} cannot run: {error}")
        return
    tie_output = tie_outputs[0]

    def tied_pins(master):
        return [pin for pin, direction in pins[master].items()
                if direction == "INPUT" and not (pin == "CLK" and master.startswith(REGISTERS))]

    def centre(name):
        master, (x, y, orient) = layout.components[name]
        if master in sizes:
            box = box_of(layout, sizes, name)
            return (box[0] + box[2]) / 2.0, (box[1] + box[3]) / 2.0
        return x, y

    def master_of(name):
        return layout.components[name][0]

    # groups by name
    pattern = re.compile("^" + re.escape(prefix) + r"g(\d{2,})_(\d+|tie\d*)$")
    groups = defaultdict(lambda: {"cells": [], "ties": []})
    misnamed = []
    for name in layout.components:
        if not name.startswith(prefix):
            continue
        match = pattern.match(name)
        if not match:
            misnamed.append(name)
            continue
        groups[match.group(1)]["ties" if match.group(2).startswith("tie") else "cells"].append(name)
    report.check(len(groups) == group_count and not misnamed,
                 f"spare_groups    {len(groups)} groups named {prefix}gNN, SPARE_GROUPS {group_count}"
                 + (f", {len(misnamed)} spares named otherwise such as {misnamed[0]}" if misnamed else ""))
    if not groups:
        return

    cells = [name for members in groups.values() for name in members["cells"]]

    # mix of each group
    # With SPARE_TIE_FANOUT set, a group has as many tie cells as its inputs need.
    inputs = sum(count * len(tied_pins(master)) for master, count in mix.items())
    ties_wanted = -(-inputs // fanout) if fanout else 1
    held = {group: Counter(master_of(name) for name in members["cells"]) for group, members in groups.items()}
    for master, count in mix.items():
        wrong = [group for group in sorted(groups) if held[group][master] != count]
        total = sum(held[group][master] for group in groups)
        report.check(groups and not wrong,
                     f"spare_mix       {master} {total}, {count} in each group"
                     + (f", {len(wrong)} groups differ such as g{wrong[0]} with {held[wrong[0]][master]}"
                        if wrong else ""))
    wrong = [group for group in sorted(groups) if len(groups[group]["ties"]) != ties_wanted
             or any(master_of(name) != tie_master for name in groups[group]["ties"])]
    total = sum(len(members["ties"]) for members in groups.values())
    report.check(groups and not wrong,
                 f"spare_mix       {tie_master} {total}, {ties_wanted} tie cells in each group for {inputs} inputs"
                 + (f", {len(wrong)} groups differ such as g{wrong[0]}" if wrong else ""))
    others = [name for members in groups.values() for name in members["cells"] if master_of(name) not in mix]
    report.check(not others, f"spare_mix       {len(others)} spares of masters outside SPARE_MIX"
                 + (f" such as {others[0]} ({master_of(others[0])})" if others else ""))

    # placement
    spares = [name for members in groups.values() for name in members["cells"] + members["ties"]] + misnamed
    core = layout.core(float(settings["CORE_MARGIN"]))
    unplaced = [name for name in spares if layout.components[name][1] is None]
    outside = [name for name in spares if name not in unplaced and not (
        core[0] <= layout.components[name][1][0] <= core[2] and core[1] <= layout.components[name][1][1] <= core[3])]
    report.check(spares and not unplaced and not outside,
                 f"spare_placed    {len(spares) - len(unplaced)} of {len(spares)} spares placed, "
                 f"{len(outside)} outside the core"
                 + (f", such as {(unplaced + outside)[0]}" if unplaced or outside else ""))

    net_of = {}
    for net, terms in layout.nets.items():
        for term in terms:
            net_of[term] = net

    # Spares that an ECO uses are listed. Each must have left its tie nets,
    # and the others are held to the plan.
    free = [name for name in cells if name not in used]
    if used:
        strangers = sorted(set(used) - set(cells))
        idle = []
        for name in sorted(set(used) & set(cells)):
            terms = [(pin, net_of.get((name, pin))) for pin in pins.get(master_of(name), {})]
            if not any(net and "tie" not in net and not (pin == "CLK") for pin, net in terms):
                idle.append(name)
        report.check(not strangers and not idle,
                     f"spare_used      {len(used)} spares in use as listed"
                     + (f", {len(strangers)} listed that are no spares such as {strangers[0]}" if strangers else "")
                     + (f", {len(idle)} listed but still tied such as {idle[0]}" if idle else ""))

    # tie nets
    faults = []
    tied = 0
    for group, members in sorted(groups.items()):
        tie_nets = {}
        for tie in members["ties"]:
            net = net_of.get((tie, tie_output))
            if net is None:
                faults.append(f"{tie} drives no net")
            else:
                tie_nets[net] = tie
        group_inputs = {(name, pin) for name in members["cells"] if master_of(name) in pins and name not in used
                        for pin in tied_pins(master_of(name))}
        # a used spare has left its tie net, which may then drive nothing
        group_used = [name for name in members["cells"] if name in used]
        for name, pin in sorted(group_inputs):
            net = net_of.get((name, pin))
            if net in tie_nets:
                tied += 1
            else:
                faults.append(f"{name}/{pin} on {net or 'no net'}")
        for net, tie in tie_nets.items():
            loads = [term for term in layout.nets[net] if term != (tie, tie_output)]
            strangers = [f"{inst}/{pin}" for inst, pin in loads if (inst, pin) not in group_inputs
                         and inst not in group_used]
            if strangers:
                faults.append(f"{net} also reaches {strangers[0]}")
            if fanout and len(loads) > fanout:
                faults.append(f"{net} drives {len(loads)} inputs, SPARE_TIE_FANOUT {fanout}")
            if not loads and not group_used:
                faults.append(f"{net} drives nothing")
    spare_inputs = sum(len(tied_pins(master_of(name))) for name in free if master_of(name) in pins)
    report.check(tied and not faults,
                 f"spare_ties      {tied} of {spare_inputs} spare inputs on their group's tie nets"
                 + (f", {len(faults)} {'fault' if len(faults) == 1 else 'faults'} such as {faults[0]}"
                    if faults else ""))

    # outputs
    outputs = [(name, pin) for name in free for pin, direction in pins.get(master_of(name), {}).items()
               if direction == "OUTPUT"]
    connected = [f"{name}/{pin} on {net_of[(name, pin)]}" for name, pin in outputs
                 if (name, pin) in net_of and len(layout.nets[net_of[(name, pin)]]) > 1]
    report.check(outputs and not connected,
                 f"spare_outputs   {len(outputs) - len(connected)} of {len(outputs)} spare outputs unconnected"
                 + (f", such as {connected[0]}" if connected else ""))

    # clock of the spare flops
    # A clock net is one that carries the clock pin of a functional register,
    # or one upstream of it through buffers, inverters and clock gates.
    driver = {}
    for net, terms in layout.nets.items():
        for inst, pin in terms:
            if inst == "PIN":
                driver.setdefault(net, (inst, pin))
            elif pins.get(master_of(inst) if inst in layout.components else "", {}).get(pin) == "OUTPUT":
                driver[net] = (inst, pin)

    def upstream(net):
        chain = [net]
        for _ in range(64):
            inst, pin = driver.get(net, (None, None))
            if inst is None or inst == "PIN" or not master_of(inst).startswith(CLOCK_CELLS):
                break
            net = net_of.get((inst, "CLK" if master_of(inst).startswith("ICG") else "A"))
            if net is None:
                break
            chain.append(net)
        return chain

    functional = [name for name, (master, placed) in layout.components.items()
                  if master.startswith(REGISTERS) and not name.startswith(prefix)]
    tree = set()
    for net in {net_of.get((name, "CLK")) for name in functional} - {None}:
        tree.update(upstream(net))
    flops = [name for name in cells if master_of(name).startswith(REGISTERS)]
    roots = Counter()
    unclocked = []
    for name in flops:
        net = net_of.get((name, "CLK"))
        chain = upstream(net) if net else []
        if tree.intersection(chain):
            inst, pin = driver.get(chain[-1], (None, None))
            roots[pin if inst == "PIN" else chain[-1]] += 1
        else:
            unclocked.append(f"{name}/CLK on {net or 'no net'}")
    flops_wanted = any(master.startswith(REGISTERS) for master in mix)
    report.check(not unclocked and (flops or not flops_wanted),
                 f"spare_clock     {len(flops) - len(unclocked)} of {len(flops)} spare flops clocked"
                 + (f" from {', '.join(f'{root} ({count})' for root, count in roots.most_common())}" if roots else "")
                 + (f", unclocked such as {unclocked[0]}" if unclocked else ""))

    # distances
    registers = sorted((*centre(name), name) for name in functional if layout.components[name][1])
    if not registers:
        report.check(False, f"{'spare_distance':<15} cannot run: no placed functional registers")
        return
    for master in mix:
        points = sorted((*centre(name), name) for name in cells
                        if master_of(name) == master and layout.components[name][1])
        if not points:
            report.check(False, f"spare_distance  {master}: no placed spares")
            continue
        worst, register = max((nearest(points, x, y)[0], name) for x, y, name in registers)
        report.check(worst <= limit, f"spare_distance  {master} within {worst:.1f} um of every register "
                                     f"(worst {register}), limit {limit:g} um")
    # what an ECO leaves: the nearest free spare of each type, for the record
    if used:
        for master in mix:
            points = sorted((*centre(name), name) for name in free
                            if master_of(name) == master and layout.components[name][1])
            if points:
                worst, register = max((nearest(points, x, y)[0], name) for x, y, name in registers)
                report.note(f"spare_free      {master}: a free one within {worst:.1f} um of every register "
                            f"(worst {register})")
    placed = [name for name in spares if layout.components[name][1]]
    if placed:
        worst, spare = max((nearest(registers, *centre(name))[0], name) for name in placed)
        report.check(worst <= limit, f"spare_distance  every spare within {worst:.1f} um of a register "
                                     f"(worst {spare}), limit {limit:g} um")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--used", help="spares that an ECO uses, a name a line")
    args = parser.parse_args()

    settings = read_settings(args.config)
    sizes = read_lef_sizes(args.lefs)
    pins = read_lef_pins(args.lefs)
    layout = Layout(args.def_path)
    if layout.die is None or not layout.rows or not layout.components:
        print(f"FAIL  {args.def_path} holds no die, rows or components")
        return 1

    report = Report()
    check_utilization(layout, sizes, settings, report)
    check_aspect(layout, settings, report)
    check_pins(layout, settings, report)
    check_macros(layout, sizes, settings, report)
    check_layers(layout, settings, report)
    used = []
    if args.used:
        used = [line.split()[0] for line in open(args.used) if line.strip() and not line.startswith("#")]
    check_scan(layout, settings, report, used)
    check_spares(layout, sizes, pins, settings, report, used)
    print(f"floorplan check: {'FAIL' if report.failures else 'PASS'} ({report.failures} failed)")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
