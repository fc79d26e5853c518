#!/usr/bin/env python3
"""Write the spare cell list of a DEF as CSV, or hold a committed list to the DEF."""

import argparse
import csv
import heapq
import io
import re
import sys
from collections import Counter

from check_floorplan import def_statements, read_settings, unescape

COLUMNS = ["name", "cell", "x_um", "y_um", "orientation", "group", "region", "state"]
PHYSICAL = ("FILLER", "DECAP", "TAPCELL")
GENERATE = re.compile(r"^g_\w*\[\d+\]$")


def units_of(raw_name):
    """The instance levels above a cell, with each generate scope joined to the level below it."""
    levels = [unescape(part) for part in re.split(r"(?<!\\)[./]", raw_name)][:-1]
    units = []
    scope = ""
    for level in levels:
        if GENERATE.match(level):
            scope += level + "."
        else:
            units.append(scope + level)
            scope = ""
    return units


def read_components(path):
    units = 1000.0
    components = []
    nets = {}
    for section, words in def_statements(path):
        if section is None and words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = float(words[3])
        elif section == "COMPONENTS" and words and words[0] == "-":
            placed = None
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                    placed = (float(words[index + 2]) / units, float(words[index + 3]) / units, words[index + 5])
            components.append((words[1], words[2], placed))
        elif section == "NETS" and words and words[0] == "-":
            # the pins of each net, up to its first option
            terms = []
            index = 2
            while index + 3 < len(words) and words[index] == "(":
                terms.append((unescape(words[index + 1]), words[index + 2]))
                index += 4
            for term in terms:
                nets[term] = (unescape(words[1]), len(terms))
    return components, nets


def state_of(terms):
    """used once any pin but the clock has left the group's tie nets, or an output drives a net"""
    for pin, (net, count) in terms:
        if pin != "CLK" and "_tie" not in net and count > 1:
            return "used"
    return "free"


def spare_rows(components, nets, prefix, near):
    pattern = re.compile("^" + re.escape(prefix) + r"g(\d{2,})_(\d+|tie\d*)$")
    spares = []
    others = []
    for raw, master, placed in components:
        name = unescape(raw)
        if name.startswith(prefix):
            match = pattern.match(name)
            if not match:
                raise ValueError(f"{name} is not named {prefix}gNN_K or {prefix}gNN_tieK")
            if placed is None:
                raise ValueError(f"{name} is not placed")
            spares.append((match.group(1), match.group(2), name, master, placed))
        elif placed and not master.startswith(PHYSICAL):
            units = units_of(raw)
            if units:
                others.append((placed[0], placed[1], ".".join(units[:2])))
    if not spares:
        raise ValueError(f"no instance named {prefix}*")
    if not others:
        raise ValueError("no cell with a hierarchical name to take the regions from")

    # region of each group
    # Flat names from synthesis (_012345_) carry no unit, so only cells with a
    # hierarchical name vote. A tie goes to the region of the nearest voter.
    regions = {}
    for group in sorted({spare[0] for spare in spares}):
        points = [spare[4] for spare in spares if spare[0] == group]
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        voters = heapq.nsmallest(near, others, key=lambda cell: abs(cell[0] - x) + abs(cell[1] - y))
        votes = Counter(region for _, _, region in voters)
        most = max(votes.values())
        regions[group] = next(region for _, _, region in voters if votes[region] == most)

    def order(spare):
        group, index = spare[0], spare[1]
        return (int(group), index.startswith("tie"), int(re.sub(r"\D", "", index) or 0))

    terms = {}
    for (instance, pin), entry in nets.items():
        if instance.startswith(prefix):
            terms.setdefault(instance, []).append((pin, entry))
    return [[name, master, f"{placed[0]:.3f}", f"{placed[1]:.3f}", placed[2], f"g{group}", regions[group],
             state_of(terms.get(name, [])) if index.isdigit() else "tie"]
            for group, index, name, master, placed in sorted(spares, key=order)]


def read_list(path):
    rows = list(csv.reader(line for line in open(path) if not line.startswith("#")))
    if not rows or rows[0] != COLUMNS:
        raise ValueError(f"{path} does not start with the columns {','.join(COLUMNS)}")
    return rows[1:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--near", type=int, default=30, help="cells that vote on a group's region")
    target = parser.add_mutually_exclusive_group(required=True)
    target.add_argument("--out", help="list to write")
    target.add_argument("--check", metavar="LIST", help="committed list to compare with the DEF")
    args = parser.parse_args()

    try:
        prefix = read_settings(args.config).get("SPARE_PREFIX")
        if not prefix:
            raise ValueError(f"SPARE_PREFIX is not in {args.config}")
        rows = spare_rows(*read_components(args.def_path), prefix, args.near)
        committed = read_list(args.check) if args.check else None
    except (OSError, ValueError, IndexError) as error:
        print(f"FAIL  spare_list cannot run: {error}")
        return 1
    groups = len({row[5] for row in rows})

    if committed is None:
        text = io.StringIO()
        text.write(f"# Spare cells, written by scripts/spare_list.py from {args.def_path}\n")
        text.write("# Do not edit: run the script again on the layout instead.\n")
        csv.writer(text, lineterminator="\n").writerows([COLUMNS] + rows)
        with open(args.out, "w") as handle:
            handle.write(text.getvalue())
        print(f"PASS  spare_list {len(rows)} spares in {groups} groups written to {args.out}")
        return 0

    wanted = {tuple(row) for row in rows}
    listed = {tuple(row) for row in committed}
    missing = sorted(wanted - listed)
    extra = sorted(listed - wanted)
    if missing or extra or len(committed) != len(listed):
        print(f"FAIL  spare_list {args.check} differs from {args.def_path}, with {len(missing)} rows of the DEF "
              f"missing from the list and {len(extra)} listed rows not in the DEF")
        for row in missing[:5]:
            print("        DEF   " + ",".join(row))
        for row in extra[:5]:
            print("        list  " + ",".join(row))
        return 1
    print(f"PASS  spare_list {args.check} matches {args.def_path} ({len(rows)} spares in {groups} groups)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
