#!/usr/bin/env python3
"""SLVT share of the standard cells in a netlist or DEF, at most 25%.

Fill, decap and tap cells carry no logic, so they are not counted, and neither are macros.
"""

import argparse
import re
from collections import Counter

from check_fanout import CheckError, Netlist, cell_kind, default_lefs, fail, read_lefs

LIMIT_PERCENT = 25.0
THRESHOLD = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def def_components(path):
    """cell of every component in a DEF"""
    cells = []
    inside = False
    try:
        handle = open(path, encoding="latin-1")
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    with handle:
        statement = ""
        for line in handle:
            words = line.split()
            if not words:
                continue
            if not inside:
                if words[0] == "COMPONENTS":
                    inside = True
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
                break
            statement += " " + line.strip()
            if statement.rstrip().endswith(";"):
                parts = statement.split()
                if len(parts) >= 3 and parts[0] == "-":
                    cells.append(parts[2])
                statement = ""
    if not inside:
        raise CheckError(f"{path} has no COMPONENTS section")
    return cells


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells")
    parser.add_argument("design", help="flat Verilog netlist or DEF")
    parser.add_argument("--limit", type=float, default=LIMIT_PERCENT, help="largest share, in percent")
    parser.add_argument("--lef", action="append", help="LEF files (default: the kit's cells and SRAMs)")
    arguments = parser.parse_args()

    try:
        lef_cells = read_lefs(arguments.lef or default_lefs())
        if arguments.design.endswith(".def"):
            cells = def_components(arguments.design)
        else:
            netlist = Netlist(arguments.design, lef_cells)
            cells = [instance["cell"] for instance in netlist.instances.values()]
    except CheckError as error:
        fail("slvt", str(error))

    counts = Counter()
    unknown = set()
    for cell in cells:
        lef_cell = lef_cells.get(cell)
        if lef_cell is None:
            unknown.add(cell)
            continue
        kind = cell_kind(lef_cell)
        if kind == "macro":
            counts["macro"] += 1
            continue
        match = THRESHOLD.search(cell)
        if match is None:
            unknown.add(cell)
            continue
        group = "physical" if kind in ("fill", "tap") else "logic"
        counts[(group, match.group(1))] += 1
    if unknown:
        fail("slvt", "cells of no known threshold or LEF view: " + ", ".join(sorted(unknown)[:8]))

    logic = sum(counts[("logic", vt)] for vt in ("R", "L", "SL"))
    physical = sum(counts[("physical", vt)] for vt in ("R", "L", "SL"))
    if logic == 0:
        fail("slvt", f"no standard cell in {arguments.design}")
    slvt = counts[("logic", "SL")]
    share = 100.0 * slvt / logic
    print(f"logic cells {logic}: RVT {counts[('logic', 'R')]}, LVT {counts[('logic', 'L')]}, SLVT {slvt}")
    print(f"fill, decap and tap cells {physical} (not counted), macros {counts['macro']}")
    if physical:
        whole = 100.0 * (slvt + counts[("physical", "SL")]) / (logic + physical)
        print(f"SLVT share with the physical cells counted: {whole:.1f}%, for information")
    if share > arguments.limit:
        fail("slvt", f"SLVT {share:.1f}% of {logic} cells ({slvt}), limit {arguments.limit:g}%")
    print(f"PASS slvt: SLVT {share:.1f}% of {logic} cells ({slvt}), limit {arguments.limit:g}%")


if __name__ == "__main__":
    main()
