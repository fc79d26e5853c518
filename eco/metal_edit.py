#!/usr/bin/env python3
"""Applies a metal-only ECO's connections and renames to a routed DEF."""

import argparse
import copy
import json
import os
import re
import sys

PAIR = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)")


def fail(message):
    sys.exit("metal_edit: " + message)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def escape(name):
    return re.sub(r"([\[\]/\\])", r"\\\1", name)


# LEF views

def read_lef_pins(paths):
    """Pin directions of every macro, as {macro: {pin: direction}}."""
    macros = {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    macros[macro] = {}
                elif macro and words[0] == "PIN":
                    pin = words[1]
                    macros[macro][pin] = "INPUT"
                elif macro and pin and words[0] == "DIRECTION":
                    macros[macro][pin] = words[1]
                elif macro and words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return macros


def read_lef_shapes(paths):
    """Size of every macro and the rectangles of its pins, in microns."""
    sizes = {}
    shapes = {}
    for path in paths:
        macro = pin = layer = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, pin = words[1], None
                    shapes[macro] = {}
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin, layer = words[1], None
                    shapes[macro][pin] = []
                elif macro and words[0] == "OBS":
                    pin = None
                elif pin and words[0] == "LAYER":
                    layer = words[1]
                elif pin and layer and words[0] == "RECT":
                    shapes[macro][pin].append((layer, *(float(value) for value in words[1:5])))
                elif macro and words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return sizes, shapes


def read_tech(path):
    """Default widths of the routing layers in DEF units, and the layers of each via."""
    widths = {}
    vias = {}
    layer = via = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and via is None and len(words) == 2:
                layer = words[1]
            elif words[0] == "LAYER" and via is not None:
                vias[via].append(words[1].rstrip(";"))
            elif words[0] == "VIA" and len(words) >= 2:
                via = words[1]
                vias[via] = []
            elif words[0] == "WIDTH" and layer and layer not in widths and via is None:
                widths[layer] = round(float(words[1]) * 1000)
            elif words[0] == "END" and len(words) > 1:
                if words[1] == via:
                    via = None
                elif words[1] == layer:
                    layer = None
    return widths, vias


# DEF sections

class Def:
    def __init__(self, path):
        with open(path) as source:
            self.lines = source.read().split("\n")
        self.section = {}
        for index, line in enumerate(self.lines):
            words = line.split()
            if not words:
                continue
            if words[0] in ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "SPECIALNETS", "NETS") \
                    and len(words) == 3 and words[2] == ";":
                self.section[words[0]] = [index, None]
            elif words[0] == "END" and len(words) == 2 and words[1] in self.section:
                self.section[words[1]][1] = index

    def body(self, name):
        if name not in self.section:
            return []
        start, end = self.section[name]
        return self.lines[start + 1:end]

    def entries(self, name):
        """Entries of a section as lists of lines, each starting at its '- name' line."""
        entries = []
        for line in self.body(name):
            if line.startswith("    - "):
                entries.append([line])
            elif entries:
                entries[-1].append(line)
        return entries

    def via_layers(self, tech_vias):
        layers = {name: list(value) for name, value in tech_vias.items()}
        for entry in self.entries("VIAS"):
            text = " ".join(entry)
            name = text.split()[1]
            found = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text)
            if found:
                layers[name] = list(found.groups())
            else:
                layers[name] = list(dict.fromkeys(re.findall(r"\+ RECT (\S+)", text)))
        return layers

    def ndr_widths(self):
        rules = {}
        for entry in self.entries("NONDEFAULTRULES"):
            text = " ".join(entry)
            rules[text.split()[1]] = {layer: int(width) for layer, width in
                                      re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", text)}
        return rules


class Net:
    def __init__(self, lines):
        routed = len(lines)
        for index, line in enumerate(lines):
            if re.match(r"\s*\+ (ROUTED|FIXED|COVER|NOSHIELD) ", line):
                routed = index
                break
        self.header = lines[:routed]
        self.routing = lines[routed:]
        text = " ".join(self.header)
        if re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD) ", text):
            fail("net entry with wiring on its first line: %s" % text[:80])
        self.name = text.split()[1]
        properties = text.split(None, 2)[2] if len(text.split()) > 2 else ""
        self.pins = [(unescape(inst), pin) for inst, pin in PAIR.findall(properties.split("+")[0])]
        self.properties = " ".join(re.findall(r"\+ [^+;]*[^+;\s]", properties))
        self.changed = False
        self.new = False
        self.old_pins = list(self.pins)
        self.kept = None

    def ndr(self):
        found = re.search(r"\+ NONDEFAULTRULE (\S+)", self.properties)
        return found.group(1) if found else None

    def use(self):
        found = re.search(r"\+ USE \S+", self.properties)
        return found.group(0) if found else "+ USE SIGNAL"


def pin_lines(name, pins, tail):
    refs = ["( %s %s )" % ("PIN" if inst == "PIN" else escape(inst), pin) for inst, pin in pins]
    lines = ["    - " + name + (" " + " ".join(refs[:7]) if refs else "")]
    for start in range(7, len(refs), 8):
        lines.append("      " + " ".join(refs[start:start + 8]))
    lines[-1] += " " + tail
    return lines


# wiring as shapes

def statement_texts(routing):
    return ["%s %s%s" % (layer, "TAPER " if taper else "", " ".join(words))
            for layer, taper, words in wiring_statements(routing)]


def wiring_statements(routing):
    """Statements of a net's regular wiring: (layer, taper, rest of the words)."""
    text = " ".join(routing).strip()
    text = re.sub(r"^\+ ROUTED\s+", "", text).rstrip(";").strip()
    statements = []
    for part in re.split(r"\s+NEW\s+", text):
        words = part.split()
        if not words:
            continue
        taper = len(words) > 1 and words[1] == "TAPER"
        statements.append((words[0], taper, words[2 if taper else 1:]))
    return statements


def statement_shape(net_name, layer, words, width):
    """One statement of regular wiring as ('rect', layer, box, layer) or ('via', name, (x, y), layer)."""
    text = " ".join(words)
    # a point may carry its end's extension, which is half the width when left out
    points = POINT.findall(text.split("RECT")[0])
    if not points:
        fail("net %s: unread wiring '%s %s'" % (net_name, layer, text))
    x, y = int(points[0][0]), int(points[0][1])
    rest = POINT.sub("", text, count=len(points)).split()
    if len(points) == 2 and not rest:
        x2 = x if points[1][0] == "*" else int(points[1][0])
        y2 = y if points[1][1] == "*" else int(points[1][1])
        half = width // 2
        first = int(points[0][2]) if points[0][2] else half
        second = int(points[1][2]) if points[1][2] else half
        if x2 < x or y2 < y:
            first, second = second, first
        if y == y2:
            return ("rect", layer, (min(x, x2) - first, y - half, max(x, x2) + second, y + half), layer)
        return ("rect", layer, (x - half, min(y, y2) - first, x + half, max(y, y2) + second), layer)
    if len(points) == 1 and len(rest) == 1:
        return ("via", rest[0], (x, y), layer)
    offsets = re.search(r"RECT \( (\S+) (\S+) (\S+) (\S+) \)", text)
    if len(points) == 1 and offsets:
        left, bottom, right, top = (int(value) for value in offsets.groups())
        return ("rect", layer, (x + left, y + bottom, x + right, y + top), layer)
    fail("net %s: unread wiring '%s %s'" % (net_name, layer, text))


def net_shapes(net, widths, ndr_widths):
    rule = ndr_widths.get(net.ndr(), {}) if net.ndr() else {}
    shapes = []
    for layer, taper, words in wiring_statements(net.routing):
        width = widths.get(layer, 0) if taper else rule.get(layer, widths.get(layer, 0))
        shapes.append(statement_shape(net.name, layer, words, width))
    return shapes


def special_lines(net, shapes):
    """A held net as a special net whose shapes are all fixed wiring."""
    lines = pin_lines(net.name, net.pins, net.use())
    vias = ["%s 0 ( %d %d ) %s" % (layer, x, y, name)
            for kind, name, (x, y, *_), layer in shapes if kind == "via"]
    for index, via in enumerate(vias):
        lines.append("      %s %s" % ("+ ROUTED" if index == 0 else "NEW", via))
    for kind, layer, box, _ in shapes:
        if kind == "rect":
            lines.append("      + RECT %s ( %d %d ) ( %d %d )" % (layer, *box))
    lines.append("      ;")
    return lines


# wiring kept on changed nets

ORIENTATIONS = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1)}


def placements(design):
    placed = {}
    for line in design.body("COMPONENTS"):
        found = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
        if found:
            name, master, x, y, orient = found.groups()
            placed[unescape(name)] = (master, int(x), int(y), orient)
    return placed


def pin_rects(pin, placed, sizes, shapes, scale):
    """Rectangles of an instance pin in DEF units, or None where they are unknown."""
    inst, name = pin
    if inst == "PIN" or inst not in placed:
        return None
    master, x, y, orient = placed[inst]
    if orient not in ORIENTATIONS or master not in sizes or name not in shapes.get(master, {}):
        return None
    width, height = (round(value * scale) for value in sizes[master])
    a, b, c, d = ORIENTATIONS[orient]
    rects = []
    for layer, *box in shapes[master][name]:
        left, bottom, right, top = (round(value * scale) for value in box)
        xs = [a * px + b * py for px, py in ((left, bottom), (right, top))]
        ys = [c * px + d * py for px, py in ((left, bottom), (right, top))]
        shift_x = width if a + b < 0 else 0
        shift_y = height if c + d < 0 else 0
        rects.append((layer, x + shift_x + min(xs), y + shift_y + min(ys),
                      x + shift_x + max(xs), y + shift_y + max(ys)))
    return rects


def overlaps(box, other):
    return box[0] <= other[2] and other[0] <= box[2] and box[1] <= other[3] and other[1] <= box[3]


def prune(net, removed, remaining, widths, via_layers):
    """Statements of the old wiring that still serve the remaining pins, or None where that
    can't be worked out. Pieces that lead only to removed pins are cut back to the last
    branch point, and a segment through that point is shortened."""
    pieces = []
    patches = []
    statements = []
    for layer, taper, words in wiring_statements(net.routing):
        statements.append("%s %s%s" % (layer, "TAPER " if taper else "", " ".join(words)))
        index = len(statements) - 1
        points = PAIR.findall(" ".join(words).split("RECT")[0])
        rest = re.sub(r"\(\s*\S+\s+\S+\s*\)", "", " ".join(words)).split()
        if "RECT" in words and len(points) == 1:
            patches.append((index, layer, int(points[0][0]), int(points[0][1])))
        elif len(points) == 2 and not rest:
            x, y = int(points[0][0]), int(points[0][1])
            x2 = x if points[1][0] == "*" else int(points[1][0])
            y2 = y if points[1][1] == "*" else int(points[1][1])
            if x != x2 and y != y2:
                return None
            pieces.append(["wire", index, layer, (x, y), (x2, y2), widths.get(layer, 0)])
        elif len(points) == 1 and len(rest) == 1:
            metals = sorted((layer for layer in via_layers.get(rest[0], []) if re.fullmatch(r"M\d+", layer)),
                            key=lambda name: int(name[1:]))
            if len(metals) != 2:
                return None
            x, y = int(points[0][0]), int(points[0][1])
            pieces.append(["via", index, metals[0], metals[1], (x, y)])
        else:
            return None

    # nodes, with each wire split where another piece lands on it
    nodes = {}
    for piece in pieces:
        if piece[0] == "wire":
            nodes.setdefault(piece[2], set()).update([piece[3], piece[4]])
        else:
            nodes.setdefault(piece[2], set()).add(piece[4])
            nodes.setdefault(piece[3], set()).add(piece[4])
    for _, layer, x, y in patches:
        nodes.setdefault(layer, set()).add((x, y))
    edges = []
    for piece in pieces:
        if piece[0] == "via":
            _, index, bottom, top, (x, y) = piece
            boxes = [(bottom, (x - 9, y - 9, x + 9, y + 9)), (top, (x - 9, y - 9, x + 9, y + 9))]
            edges.append((index, (bottom, x, y), (top, x, y), boxes, None))
            continue
        _, index, layer, start, end, width = piece
        axis = 0 if start[1] == end[1] else 1
        low, high = sorted((start[axis], end[axis]))
        cuts = sorted(set([low, high] + [point[axis] for point in nodes[layer]
                                         if point[1 - axis] == start[1 - axis] and low < point[axis] < high]))
        half = width // 2
        for first, last in zip(cuts, cuts[1:]):
            a = (first, start[1]) if axis == 0 else (start[0], first)
            b = (last, start[1]) if axis == 0 else (start[0], last)
            box = (min(a[0], b[0]) - half, min(a[1], b[1]) - half, max(a[0], b[0]) + half, max(a[1], b[1]) + half)
            edges.append((index, (layer, *a), (layer, *b), [(layer, box)], (axis, first, last)))

    def touches(edge, pins):
        return any(layer == pin_layer and overlaps(box, pin_box)
                   for layer, box in edge[3] for pins_rects in pins for pin_layer, *pin_box in pins_rects)

    serving = [touches(edge, remaining) for edge in edges]
    alive = [True] * len(edges)
    degree = {}
    for edge in edges:
        for node in edge[1:3]:
            degree[node] = degree.get(node, 0) + 1
    changed = True
    while changed:
        changed = False
        for number, edge in enumerate(edges):
            if alive[number] and not serving[number] and min(degree[edge[1]], degree[edge[2]]) == 1:
                alive[number] = False
                degree[edge[1]] -= 1
                degree[edge[2]] -= 1
                changed = True
    if any(alive[number] and touches(edge, removed) for number, edge in enumerate(edges)):
        return None

    # statements rebuilt in their first order
    kept = []
    live_nodes = set(node for number, edge in enumerate(edges) if alive[number] for node in edge[1:3])
    spans = {}
    whole = {}
    for number, edge in enumerate(edges):
        if edge[4] is not None:
            spans.setdefault(edge[0], []).append((edge[4], alive[number]))
        whole.setdefault(edge[0], []).append(alive[number])
    patch_at = {index: (layer, x, y) for index, layer, x, y in patches}
    for index, text in enumerate(statements):
        if index in patch_at:
            if patch_at[index] in live_nodes:
                kept.append(text)
            continue
        if all(whole[index]):
            kept.append(text)
            continue
        if index not in spans:
            continue
        layer = text.split()[0]
        runs = []
        for (axis, first, last), live in sorted(spans[index]):
            if live and runs and runs[-1][2] == first:
                runs[-1][2] = last
            elif live:
                runs.append([axis, first, last])
        piece = next(item for item in pieces if item[1] == index)
        for axis, first, last in runs:
            if axis == 0:
                kept.append("%s ( %d %d ) ( %d * )" % (layer, first, piece[3][1], last))
            else:
                kept.append("%s ( %d %d ) ( * %d )" % (layer, piece[3][0], first, last))
    return kept


def keep_wiring(nets, changed, design, lefs, widths, tech_vias):
    """Old wiring of each changed net that still serves pins of its own, on net.kept."""
    sizes, shapes = read_lef_shapes(lefs)
    placed = placements(design)
    scale = 1000
    found = re.search(r"UNITS DISTANCE MICRONS (\d+)", "\n".join(design.lines[:50]))
    if found:
        scale = int(found.group(1))
    layers = design.via_layers(tech_vias)
    for plain in changed:
        net = nets[plain]
        if net.new or not net.routing:
            continue
        removed = [pin for pin in net.old_pins if pin not in net.pins]
        remaining = [pin for pin in net.old_pins if pin in net.pins]
        if not removed:
            net.kept = statement_texts(net.routing)
            continue
        if len(remaining) < 2:
            continue
        rects = [pin_rects(pin, placed, sizes, shapes, scale) for pin in removed + remaining]
        kept = None
        if all(item is not None for item in rects) and not net.ndr() and "TAPER" not in " ".join(net.routing):
            kept = prune(net, rects[:len(removed)], rects[len(removed):], widths, layers)
        if kept is None:
            print("metal_edit: warning: net %s loses all its wiring, which could not be cut back" % plain,
                  file=sys.stderr)
            continue
        net.kept = kept
        print("metal_edit: net %s keeps %d of %d wiring statements" % (
            plain, len(kept), len(wiring_statements(net.routing))))


# the edit

def apply_edits(design, edits, macros):
    instances = {}
    components = design.body("COMPONENTS")
    for index, line in enumerate(components):
        words = line.split()
        if len(words) > 2 and words[0] == "-":
            instances[unescape(words[1])] = (words[2], index)

    io_direction = {}
    for entry in design.entries("PINS"):
        text = " ".join(entry)
        found = re.search(r"\+ DIRECTION (\S+)", text)
        io_direction[unescape(text.split()[1])] = found.group(1) if found else "INPUT"

    nets = {}
    order = []
    for entry in design.entries("NETS"):
        net = Net(entry)
        plain = unescape(net.name)
        nets[plain] = net
        order.append(plain)
    pin_net = {}
    for plain, net in nets.items():
        for pin in net.pins:
            pin_net[pin] = plain

    renames = {item["from"]: item["to"] for item in edits.get("rename", [])}
    renamed_to = {new: old for old, new in renames.items()}
    for old, new in renames.items():
        if old not in instances:
            fail("rename of unknown instance %s" % old)
        if new in instances and new not in renames:
            fail("rename target %s is an instance already" % new)

    def driver(pin):
        inst, name = pin
        if inst == "PIN":
            return io_direction.get(unescape(name)) == "INPUT"
        return macros[instances[inst][0]].get(name) in ("OUTPUT", "INOUT")

    moved = set()
    for item in edits.get("connect", []):
        inst = renamed_to.get(item["inst"], item["inst"])
        pin, target = item["pin"], item["net"]
        if inst not in instances:
            fail("connect to unknown instance %s" % item["inst"])
        master = instances[inst][0]
        if pin not in macros.get(master, {}):
            fail("instance %s (%s) has no pin %s" % (item["inst"], master, pin))
        if (inst, pin) in moved:
            fail("pin %s %s is connected twice in the edit file" % (item["inst"], pin))
        moved.add((inst, pin))
        old = pin_net.get((inst, pin))
        if old == target:
            continue
        if old is not None:
            nets[old].pins.remove((inst, pin))
            nets[old].changed = True
        if target not in nets:
            nets[target] = Net(["    - %s + USE SIGNAL ;" % escape(target)])
            nets[target].new = True
            order.append(target)
        nets[target].pins.append((inst, pin))
        nets[target].changed = True
        pin_net[(inst, pin)] = target

    changed = [plain for plain in order if nets[plain].changed]
    for plain in changed:
        drivers = [pin for pin in nets[plain].pins if driver(pin)]
        if len(drivers) > 1:
            fail("net %s would have %d drivers: %s" % (plain, len(drivers),
                 ", ".join("%s %s" % pin for pin in drivers)))
        if not drivers and nets[plain].pins:
            print("metal_edit: warning: net %s has loads but no driver" % plain, file=sys.stderr)

    # renames in the components and in every pin list
    for old, new in renames.items():
        index = instances[old][1]
        words = components[index].split(" ")
        words[words.index(escape(old) if escape(old) in words else old)] = escape(new)
        components[index] = " ".join(words)
        instances[new] = instances.pop(old)
    if renames:
        for net in nets.values():
            if any(inst in renames for inst, _ in net.pins):
                net.pins = [(renames.get(inst, inst), pin) for inst, pin in net.pins]
                if not net.changed:
                    net.header = rename_refs(net.header, renames)
    return components, nets, order, changed


def rename_refs(header, renames):
    def swap(match):
        inst = unescape(match.group(1))
        return "( %s %s )" % (escape(renames[inst]) if inst in renames else match.group(1), match.group(2))
    return [PAIR.sub(swap, line) for line in header]


def above(statement, top, via_layers):
    """whether a wiring statement draws above the metal top, as a wire or through a via"""
    words = statement.split()
    names = [words[0]] + [word for word in words[1:] if word in via_layers]
    layers = []
    for name in names:
        layers.extend(via_layers.get(name, [name]))
    return any(re.fullmatch(r"M(\d+)", layer) and int(layer[1:]) > int(top[1:]) for layer in layers)


def hidden_statements(net, top, via_layers):
    """Kept statements of a net with a block pin that reach above the top. The
    scratch session leaves them and the block pin out, and the splice puts them
    back, so that the router joins new pins on the ECO layers alone."""
    if not net.kept or not any(inst == "PIN" for inst, _ in net.pins):
        return []
    return [text for text in net.kept if above(text, top, via_layers)]


def net_lines(net, keep_routing=True):
    if net.changed:
        if net.kept:
            lines = pin_lines(net.name, net.pins, net.properties.strip())
            if net.kept == statement_texts(net.routing):
                return lines + net.routing
            lines += ["      %s %s" % ("+ ROUTED" if index == 0 else "NEW", statement)
                      for index, statement in enumerate(net.kept)]
            lines[-1] += " ;"
            return lines
        tail = (net.properties + " ;").strip()
        return pin_lines(net.name, net.pins, tail)
    return net.header + (net.routing if keep_routing else [])


def write_def(path, design, components, sections):
    """The DEF with COMPONENTS replaced and the named sections given as (count, lines)."""
    replace = {"COMPONENTS": (len([1 for line in components if line.startswith("    - ")]), components)}
    replace.update(sections)
    out = []
    index = 0
    starts = {design.section[name][0]: name for name in replace if name in design.section}
    while index < len(design.lines):
        if index in starts:
            name = starts[index]
            count, body = replace[name]
            out.append("%s %d ;" % (name, count))
            out.extend(body)
            index = design.section[name][1]
            continue
        out.append(design.lines[index])
        index += 1
    with open(path, "w") as sink:
        sink.write("\n".join(out))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="start", required=True, help="routed DEF to patch")
    parser.add_argument("--edits", required=True, help="edit file (JSON with connect and rename)")
    parser.add_argument("--out", required=True, help="patched DEF")
    parser.add_argument("--changed", required=True, help="list of the nets whose pins changed")
    # Held nets go into the scratch DEF as special nets, with their regular wires
    # as rectangles and vias, because the router moves regular wires of other
    # nets to make way even when they are FIXED.
    parser.add_argument("--scratch", help="router's scratch DEF, with every other net special")
    parser.add_argument("--tech-lef", default=os.environ.get("TECH_LEF"))
    parser.add_argument("--lefs", nargs="*",
                        default=(os.environ.get("CELL_LEFS", "") + " " + os.environ.get("MACRO_LEFS", "")).split())
    parser.add_argument("--max-layer", default="M4", help="highest metal that the changed nets may lose or gain")
    parser.add_argument("--wiring", choices=("keep", "strip"), default="keep",
                        help="keep: a changed net keeps the old wiring that still serves its remaining pins; "
                             "strip: every changed net is routed anew")
    args = parser.parse_args()
    if not args.tech_lef or not args.lefs:
        fail("give --tech-lef and --lefs, or TECH_LEF, CELL_LEFS and MACRO_LEFS")

    macros = read_lef_pins(args.lefs)
    widths, tech_vias = read_tech(args.tech_lef)
    design = Def(args.start)
    with open(args.edits) as source:
        edits = json.load(source)
    components, nets, order, changed = apply_edits(design, edits, macros)

    # empty nets go
    removed = [plain for plain in changed if not nets[plain].pins]
    kept = [plain for plain in order if nets[plain].pins]
    if args.wiring == "keep":
        keep_wiring(nets, [plain for plain in changed if nets[plain].pins], design, args.lefs, widths, tech_vias)

    # changed nets that had wiring above the routing range
    layers = design.via_layers(tech_vias)
    top = int(args.max_layer[1:])
    ndr_widths = design.ndr_widths()
    for plain in changed:
        net = nets[plain]
        if getattr(net, "new", False) or not net.routing:
            continue
        high = set()
        lost = Net(net.header)
        lost.routing = ["+ ROUTED " + " NEW ".join(text for text in statement_texts(net.routing)
                                                   if text not in (net.kept or []))]
        for kind, name, _, _ in net_shapes(lost, widths, ndr_widths) if lost.routing[0] != "+ ROUTED " else []:
            for layer in (layers.get(name, []) if kind == "via" else [name]):
                if re.fullmatch(r"[MV]\d+", layer) and int(layer[1:]) >= top + (layer[0] == "M"):
                    high.add(layer)
        if high:
            print("metal_edit: warning: net %s loses wiring on %s" % (plain, " ".join(sorted(high))),
                  file=sys.stderr)

    body = []
    for plain in kept:
        body.extend(net_lines(nets[plain]))
    write_def(args.out, design, components, {"NETS": (len(kept), body)})
    with open(args.changed, "w") as listing:
        listing.write("".join(plain + "\n" for plain in changed))
    print("metal_edit: %d connections, %d renames, %d changed nets (%d removed), %s" % (
        len(edits.get("connect", [])), len(edits.get("rename", [])), len(changed), len(removed), args.out))

    if args.scratch:
        special = design.body("SPECIALNETS")
        count = len([1 for line in special if line.startswith("    - ")])
        routed = []
        hidden_pins = set()
        via_layers = design.via_layers(tech_vias)
        for plain in kept:
            net = nets[plain]
            if net.changed:
                hidden = hidden_statements(net, args.max_layer, via_layers)
                if hidden:
                    shown = copy.copy(net)
                    shown.pins = [(inst, pin) for inst, pin in net.pins if inst != "PIN"]
                    shown.kept = [text for text in net.kept if text not in hidden]
                    shown.routing = []
                    hidden_pins.update(pin for inst, pin in net.pins if inst == "PIN")
                    routed.extend(net_lines(shown))
                    print("metal_edit: net %s leaves its block pin and %d statements above %s out of the "
                          "scratch session" % (plain, len(hidden), args.max_layer))
                else:
                    routed.extend(net_lines(net))
            else:
                special.extend(special_lines(net, net_shapes(net, widths, ndr_widths)))
                count += 1
        routed_count = len([1 for plain in kept if nets[plain].changed])
        sections = {"SPECIALNETS": (count, special), "NETS": (routed_count, routed)}
        # The reader would join a hidden block pin to its net again, and the
        # router would then reach it above the ECO layers.
        if hidden_pins:
            pins = [entry for entry in design.entries("PINS") if entry[0].split()[1] not in hidden_pins]
            sections["PINS"] = (len(pins), [line for entry in pins for line in entry])
        write_def(args.scratch, design, components, sections)
        print("metal_edit: scratch DEF with %d held nets special, %d to route, %s" % (
            count, routed_count, args.scratch))


if __name__ == "__main__":
    main()
