#!/usr/bin/env python3
"""Splices a metal-only ECO's routed nets into the patched DEF and compares it with the start DEF."""

import argparse
import hashlib
import os
import re
import sys

from metal_edit import PAIR, Def, Net, above, net_shapes, read_tech, statement_texts, unescape, wiring_statements


def fail(message):
    sys.exit("metal_splice: " + message)


def read_names(path):
    with open(path) as listing:
        return [line.strip() for line in listing if line.strip()]


def via_names(routing):
    return set(word for word in " ".join(routing).split() if re.match(r"(?i)via", word))


def segment(text):
    """A plain wire statement as (layer, axis, fixed coordinate, low, high), else None."""
    words = text.split()
    points = PAIR.findall(text)
    if len(points) != 2 or len(words) != 9:
        return None
    x, y = int(points[0][0]), int(points[0][1])
    x2 = x if points[1][0] == "*" else int(points[1][0])
    y2 = y if points[1][1] == "*" else int(points[1][1])
    if y == y2:
        return (words[0], 0, y, min(x, x2), max(x, x2))
    if x == x2:
        return (words[0], 1, x, min(y, y2), max(y, y2))
    return None


def covered(wire, wires):
    """Whether the union of the collinear wires covers a wire."""
    reach = wire[3]
    for other in sorted(item for item in wires if item[:3] == wire[:3]):
        if other[3] <= reach:
            reach = max(reach, other[4])
    return reach >= wire[4]


def merge_kept(plain, kept, routed):
    """New statements of the router beside the kept ones, and the kept statements that it
    moved. The router splits kept wires where a branch lands, so a routed wire inside a
    kept one is the kept one."""
    kept_wires = [wire for wire in (segment(text) for text in kept) if wire]
    routed_wires = [wire for wire in (segment(text) for text in routed) if wire]
    found = set(routed)
    moved = []
    for text in kept:
        wire = segment(text)
        if text in found:
            continue
        if wire is None or not covered(wire, routed_wires):
            moved.append(text)
    kept_set = set(kept)
    added = []
    for text in routed:
        if text in kept_set:
            continue
        wire = segment(text)
        if wire and covered(wire, kept_wires):
            continue
        added.append(text)
    return added, moved


def splice(patched, routed, changed, tech_vias, out, top="M4"):
    wiring = {}
    for entry in routed.entries("NETS"):
        net = Net(entry)
        wiring[unescape(net.name)] = net

    # new via definitions that the routed wires use
    known = set(tech_vias)
    known.update(entry[0].split()[1] for entry in patched.entries("VIAS"))
    definitions = {entry[0].split()[1]: entry for entry in routed.entries("VIAS")}
    added = []

    via_layers = patched.via_layers(tech_vias)
    body = []
    spliced = 0
    for entry in patched.entries("NETS"):
        net = Net(entry)
        plain = unescape(net.name)
        if plain in changed and plain in wiring:
            # A net with a block pin routed without it and without its wiring
            # above the top (eco/metal_edit.py) gets both back here.
            hidden = []
            if net.routing and any(inst == "PIN" for inst, _ in net.pins):
                hidden = [text for text in statement_texts(net.routing) if above(text, top, via_layers)]
            # the scratch session's reader joins the block pin to the net again from PINS
            pins = [pin for pin in net.pins if not (hidden and pin[0] == "PIN")]
            routed_pins = [pin for pin in wiring[plain].pins if not (hidden and pin[0] == "PIN")]
            if sorted(routed_pins) != sorted(pins):
                fail("net %s has other pins in the routed DEF" % plain)
            routing = wiring[plain].routing
            # Where the router moved kept wiring to make way, its own wiring is
            # taken whole, and the layer comparison below tells what that changed.
            if net.routing:
                kept = [text for text in statement_texts(net.routing) if text not in hidden]
                added, moved = merge_kept(plain, kept, statement_texts(routing))
                if hidden and moved:
                    # Without the hidden wiring a kept stub to it dangles, and the router
                    # drops it. Every kept statement goes back, and the rule check over the
                    # whole layout (eco/metal_final.tcl) judges the result.
                    print("net %s: the router dropped %d kept statements that led to the hidden wiring, "
                          "kept as they were: %s" % (plain, len(moved), "; ".join(moved)))
                    moved = []
                if moved:
                    print("net %s: the router moved %d of %d kept statements, its wiring is taken: %s" % (
                        plain, len(moved), len(kept), "; ".join(moved)))
                else:
                    routing = list(net.routing)
                    routing[-1] = re.sub(r"\s*;\s*$", "", routing[-1])
                    routing += ["      NEW " + text for text in added]
                    routing[-1] += " ;"
                    print("net %s: %d kept statements, %d added" % (plain, len(kept), len(added)))
            if routing:
                header = list(net.header)
                header[-1] = re.sub(r"\s*;\s*$", "", header[-1])
                entry = header + routing
                spliced += 1
                for name in sorted(via_names(routing) - known):
                    if name not in definitions:
                        fail("via %s of net %s is defined nowhere" % (name, plain))
                    added.extend(definitions[name])
                    known.add(name)
        body.extend(entry)

    vias = patched.body("VIAS") + added
    sections = {"NETS": (len(patched.entries("NETS")), body)}
    if added:
        sections["VIAS"] = (len([1 for line in vias if line.startswith("    - ")]), vias)
    out_lines = []
    index = 0
    starts = {patched.section[name][0]: name for name in sections}
    while index < len(patched.lines):
        if index in starts:
            name = starts[index]
            count, lines = sections[name]
            out_lines.append("%s %d ;" % (name, count))
            out_lines.extend(lines)
            index = patched.section[name][1]
            continue
        out_lines.append(patched.lines[index])
        index += 1
    with open(out, "w") as sink:
        sink.write("\n".join(out_lines))
    print("metal_splice: wiring of %d nets spliced, %d via definitions added, %s" % (
        spliced, len([1 for line in added if line.startswith("    - ")]), out))


# comparison with the start DEF

def outside(design, names):
    """Lines of the DEF outside the named sections."""
    lines = []
    skip = None
    for index, line in enumerate(design.lines):
        for name in names:
            if name in design.section and design.section[name][0] == index:
                skip = design.section[name][1]
        if skip is None:
            lines.append(line)
        elif index == skip:
            skip = None
    return lines


def component_map(design):
    components = {}
    for line in design.body("COMPONENTS"):
        words = line.split()
        if len(words) > 2 and words[0] == "-":
            components[unescape(words[1])] = " ".join(words[2:])
    return components


def layer_shapes(net, widths, ndr_widths, via_layers):
    shapes = {}
    for kind, name, geometry, _ in net_shapes(net, widths, ndr_widths):
        for layer in (via_layers.get(name, ["?"]) if kind == "via" else [name]):
            shapes.setdefault(layer, set()).add((kind, name, geometry))
    return shapes


def level(layer):
    found = re.fullmatch(r"([MV])(\d+)", layer)
    return (found.group(1), int(found.group(2))) if found else ("M", 99)


def kept_digest(design, nets, is_kept, via_layers):
    """Digest of every net's wiring statements that draw on a kept layer, in a fixed order."""
    lines = []
    for name in sorted(nets):
        for layer, taper, words in wiring_statements(nets[name].routing):
            touched = [layer] + [value for word in words for value in via_layers.get(word, [])]
            if any(is_kept(value) for value in touched):
                lines.append("%s %s %s%s" % (name, layer, "TAPER " if taper else "", " ".join(words)))
    return len(lines), hashlib.sha256("\n".join(lines).encode()).hexdigest()


def check(start, eco, changed, kept, widths, tech_vias):
    problems = []

    # everything outside components, vias and nets
    if outside(start, ("COMPONENTS", "NETS", "VIAS")) != outside(eco, ("COMPONENTS", "NETS", "VIAS")):
        problems.append("lines outside COMPONENTS, VIAS and NETS differ")
    start_vias = ["\n".join(entry) for entry in start.entries("VIAS")]
    eco_vias = set("\n".join(entry) for entry in eco.entries("VIAS"))
    if any(via not in eco_vias for via in start_vias):
        problems.append("a via definition of the start DEF is changed or gone")

    # components: renames only
    renames = {}
    before = component_map(start)
    after = component_map(eco)
    gone = {rest: name for name, rest in before.items() if name not in after}
    for name, rest in after.items():
        if name in before:
            if before[name] != rest:
                problems.append("component %s changed" % name)
        elif rest in gone:
            renames[gone.pop(rest)] = name
        else:
            problems.append("component %s is new" % name)
    for rest, name in gone.items():
        problems.append("component %s is gone" % name)
    print("components: %d renamed" % len(renames))
    for old, new in sorted(renames.items()):
        print("  %s -> %s" % (old, new))

    # held nets: connections and wiring as they were
    start_nets = {}
    for entry in start.entries("NETS"):
        net = Net(entry)
        start_nets[unescape(net.name)] = net
    eco_nets = {}
    for entry in eco.entries("NETS"):
        net = Net(entry)
        eco_nets[unescape(net.name)] = net
    held = 0
    for name, net in start_nets.items():
        if name in changed:
            continue
        other = eco_nets.get(name)
        if other is None:
            problems.append("held net %s is gone" % name)
            continue
        pins = sorted((renames.get(inst, inst), pin) for inst, pin in net.pins)
        if pins != sorted(other.pins) or net.properties != other.properties:
            problems.append("held net %s has other connections" % name)
        if net.routing != other.routing:
            problems.append("held net %s has other wiring" % name)
        held += 1
    for name in eco_nets:
        if name not in start_nets and name not in changed:
            problems.append("net %s is new but not in the changed list" % name)
    print("held nets: %d compared" % held)

    # shapes by layer
    start_layers = start.via_layers(tech_vias)
    eco_layers = eco.via_layers(tech_vias)
    start_ndr, eco_ndr = start.ndr_widths(), eco.ndr_widths()
    by_layer = {}
    for name in changed:
        before = layer_shapes(start_nets[name], widths, start_ndr, start_layers) if name in start_nets else {}
        after = layer_shapes(eco_nets[name], widths, eco_ndr, eco_layers) if name in eco_nets else {}
        for layer in set(before) | set(after):
            if before.get(layer, set()) != after.get(layer, set()):
                by_layer.setdefault(layer, []).append(name)
    kept_from = {kind: number for kind, number in (level(layer) for layer in kept)}

    def is_kept(layer):
        kind, number = level(layer)
        return kind in kept_from and number >= kept_from[kind]

    for layer in sorted(by_layer, key=lambda layer: (level(layer)[1], level(layer)[0])):
        print("layer %s: %d nets changed%s: %s" % (layer, len(by_layer[layer]),
              " (kept layer)" if is_kept(layer) else "", " ".join(sorted(by_layer[layer]))))
        if is_kept(layer):
            problems.append("kept layer %s changed" % layer)
    all_layers = set(widths) | {layer for layers in tech_vias.values() for layer in layers}
    unchanged = [layer for layer in all_layers if layer not in by_layer and re.fullmatch(r"[MV]\d+", layer)]
    print("layers without change: %s" % " ".join(sorted(unchanged, key=lambda layer: (level(layer)[1], layer))))

    # kept layers of all regular wiring; the special nets are among the lines compared above
    start_digest = kept_digest(start, start_nets, is_kept, start_layers)
    eco_digest = kept_digest(eco, eco_nets, is_kept, eco_layers)
    print("kept layers (%s and above): start %d statements %s" % (" ".join(kept), *start_digest))
    print("kept layers (%s and above): ECO   %d statements %s" % (" ".join(kept), *eco_digest))
    if start_digest != eco_digest:
        problems.append("wiring on the kept layers differs")

    for problem in problems[:50]:
        print("FAIL " + problem)
    if problems:
        fail("%d differences from the start DEF" % len(problems))
    print("metal_splice: check passed")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patched", help="patched DEF of eco/metal_edit.py")
    parser.add_argument("--routed", help="DEF of the scratch routing session")
    parser.add_argument("--changed", required=True, help="list of the changed nets")
    parser.add_argument("--out", required=True, help="ECO DEF to write, or to check alone with --check-only")
    parser.add_argument("--start", required=True, help="start DEF to compare with")
    parser.add_argument("--max-layer", default="M4", help="highest metal of the ECO's routing")
    parser.add_argument("--kept", nargs="+", default=["M5", "V4"],
                        help="lowest kept metal and via; those and every layer above must not change")
    parser.add_argument("--check-only", action="store_true", help="compare an existing --out with --start")
    parser.add_argument("--tech-lef", default=os.environ.get("TECH_LEF"))
    args = parser.parse_args()
    if not args.tech_lef:
        fail("give --tech-lef or TECH_LEF")

    widths, tech_vias = read_tech(args.tech_lef)
    changed = set(read_names(args.changed))
    if not args.check_only:
        if not args.patched or not args.routed:
            fail("give --patched and --routed")
        splice(Def(args.patched), Def(args.routed), changed, tech_vias, args.out, args.max_layer)
    check(Def(args.start), Def(args.out), changed, args.kept, widths, tech_vias)


if __name__ == "__main__":
    main()
