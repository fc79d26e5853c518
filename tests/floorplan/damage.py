#!/usr/bin/env python3
"""Write a copy of a placed DEF with one fault in its spare cells."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from check_floorplan import (REGISTERS, Layout, box_of, nearest, read_lef_pins,  # noqa: E402
                             read_lef_sizes, read_settings, spare_settings)

CASES = ("group_removed", "spare_moved", "spare_unplaced", "input_untied", "output_connected", "clock_cut")


class Text:
    """The DEF as lines, with each COMPONENTS and NETS statement found by name."""

    def __init__(self, path):
        self.lines = open(path).read().split("\n")
        self.statements = {}
        section = None
        start = None
        for index, line in enumerate(self.lines):
            words = line.split()
            if words[:1] in (["COMPONENTS"], ["NETS"]):
                section, self.statements[words[0]] = words[0], {}
                continue
            if words[:1] == ["END"] and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section and words[:1] == ["-"]:
                start = index
                name = words[1].replace("\\", "")
            if section and start is not None and line.rstrip().endswith(";"):
                self.statements[section][name] = (start, index)
                start = None

    def statement(self, section, name):
        first, last = self.statements[section][name]
        return "\n".join(self.lines[first:last + 1])

    def replace(self, section, name, text):
        first, last = self.statements[section][name]
        self.lines[first] = text
        for index in range(first + 1, last + 1):
            self.lines[index] = None

    def count(self, section, change):
        for index, line in enumerate(self.lines):
            if line is not None and line.startswith(section + " "):
                self.lines[index] = f"{section} {int(line.split()[1]) + change} ;"
                return

    def write(self, path):
        with open(path, "w") as handle:
            handle.write("\n".join(line for line in self.lines if line is not None))


def term_pattern(inst, pin):
    return re.compile(r"\(\s*" + re.escape(inst) + r"\s+" + re.escape(pin) + r"\s*\)\s*")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--case", choices=CASES, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    settings = read_settings(args.config)
    prefix, groups, mix, tie_master, limit, fanout = spare_settings(settings)
    sizes = read_lef_sizes(args.lefs)
    pins = read_lef_pins(args.lefs)
    layout = Layout(args.def_path)
    text = Text(args.def_path)
    spares = sorted(name for name in layout.components if name.startswith(prefix))
    if not spares:
        print(f"{args.def_path} holds no spares")
        return 1
    net_of = {term: net for net, terms in layout.nets.items() for term in terms}
    gates = [name for name in spares if not re.search(r"_tie\d*$", name)
             and not layout.components[name][0].startswith(REGISTERS)]
    flops = [name for name in spares if layout.components[name][0].startswith(REGISTERS)]

    def centre(name):
        box = box_of(layout, sizes, name)
        return (box[0] + box[2]) / 2.0, (box[1] + box[3]) / 2.0

    if args.case == "group_removed":
        group = re.match(re.escape(prefix) + r"(g\d+)_", spares[0]).group(1)
        members = [name for name in spares if name.startswith(f"{prefix}{group}_")]
        for name in members:
            text.replace("COMPONENTS", name, None)
        text.count("COMPONENTS", -len(members))
        removed = 0
        for net, terms in layout.nets.items():
            if not any(inst in members for inst, pin in terms):
                continue
            if all(inst in members for inst, pin in terms):
                text.replace("NETS", net, None)
                removed += 1
                continue
            statement = text.statement("NETS", net)
            for inst, pin in terms:
                if inst in members:
                    statement = term_pattern(inst, pin).sub("", statement)
            text.replace("NETS", net, statement)
        text.count("NETS", -removed)
        print(f"removed {prefix}{group}: {len(members)} cells, {removed} nets")

    elif args.case == "spare_moved":
        # The spare whose loss opens the widest hole among the registers goes
        # to the core corner farthest from every register.
        registers = sorted((*centre(name), name) for name, (master, placed) in layout.components.items()
                           if master.startswith(REGISTERS) and not name.startswith(prefix) and placed)
        best = (-1.0, None)
        for master in mix:
            points = sorted((*centre(name), name) for name in spares if layout.components[name][0] == master)
            owned = {}
            for x, y, register in registers:
                owned.setdefault(nearest(points, x, y)[1], []).append((x, y))
            for spare, near in owned.items():
                rest = [point for point in points if point[2] != spare]
                hole = max(nearest(rest, x, y)[0] for x, y in near) if rest else float("inf")
                best = max(best, (hole, spare))
        hole, spare = best
        core = layout.core(float(settings["CORE_MARGIN"]))
        corners = [(core[0], core[1]), (core[2] - 2.0, core[1]), (core[0], core[3] - 1.0), (core[2] - 2.0, core[3] - 1.0)]
        far, (x, y) = max((nearest(registers, x, y)[0], (x, y)) for x, y in corners)
        statement = text.statement("COMPONENTS", spare)
        units = layout.units
        statement = re.sub(r"(PLACED|FIXED)\s*\(\s*-?\d+\s+-?\d+\s*\)",
                           f"PLACED ( {round(x * units)} {round(y * units)} )", statement)
        text.replace("COMPONENTS", spare, statement)
        print(f"moved {spare} to {x:.2f} {y:.2f} um, {far:.1f} um from the nearest register; "
              f"without it the worst register is {hole:.1f} um from its master, limit {limit:g} um")

    elif args.case == "spare_unplaced":
        spare = flops[0] if flops else gates[0]
        statement = re.sub(r"\+\s*(PLACED|FIXED)\s*\(\s*-?\d+\s+-?\d+\s*\)\s*\S+", "+ UNPLACED",
                           text.statement("COMPONENTS", spare))
        text.replace("COMPONENTS", spare, statement)
        print(f"unplaced {spare}")

    elif args.case == "input_untied":
        gate = gates[0]
        pin = next(pin for pin, direction in pins[layout.components[gate][0]].items() if direction == "INPUT")
        net = net_of[(gate, pin)]
        text.replace("NETS", net, term_pattern(gate, pin).sub("", text.statement("NETS", net)))
        print(f"took {gate}/{pin} off {net}")

    elif args.case == "output_connected":
        gate = gates[0]
        pin = next(pin for pin, direction in pins[layout.components[gate][0]].items() if direction == "OUTPUT")
        register = sorted(name for name, (master, placed) in layout.components.items()
                          if master.startswith(REGISTERS) and not name.startswith(prefix))[0]
        net = net_of[(register, "D")]
        statement = text.statement("NETS", net)
        name = statement.split()[1]
        statement = statement.replace(f"- {name} ", f"- {name} ( {gate} {pin} ) ", 1)
        text.replace("NETS", net, statement)
        print(f"put {gate}/{pin} on {net}, the D net of {register}")

    elif args.case == "clock_cut":
        flop = flops[0]
        net = net_of[(flop, "CLK")]
        text.replace("NETS", net, term_pattern(flop, "CLK").sub("", text.statement("NETS", net)))
        print(f"took {flop}/CLK off {net}")

    text.write(args.out)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (KeyError, IndexError, StopIteration) as error:
        print(f"the DEF has no net or cell for this fault ({error!r})")
        sys.exit(1)
