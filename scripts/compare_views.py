#!/usr/bin/env python3
"""Port timing of two sets of hand-off views, side by side.

Reads the layout timing reports that `make views` writes beside the Liberty
views (timing_MODE_CORNER.rpt, from scripts/check_views.tcl) in two view
folders, and prints for each mode and corner the largest change of any port
figure and every port whose figures moved by more than --show ps.

This is a report, not a check: it judges nothing. It fails (exit 1) when a
report is missing, holds a line it does not know, did not end with "end ok",
or when the two folders time different ports or modes.

  scripts/compare_views.py OLD_VIEWS NEW_VIEWS [--show 0.5]
"""
import argparse
import os
import sys

MODES = ("func", "shift")
CORNERS = ("slow", "typical", "fast")
HEADERS = ("mode", "corner", "netlist", "spef", "sdc", "clock", "released")
INPUT_FIGURES = ("setup rise", "setup fall", "hold rise", "hold fall")
OUTPUT_FIGURES = ("late rise", "late fall", "early rise", "early fall")


class ReportError(Exception):
    pass


def load(path):
    """Port figures of one report: {(direction, port): (clock, [figures])}."""
    if not os.path.isfile(path):
        raise ReportError(f"{path}: missing")
    ports = {}
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            kind = fields[0]
            where = f"{path}:{number}"
            if kind in HEADERS:
                continue
            if kind == "end":
                if fields[1:] != ["ok"]:
                    raise ReportError(f"{where}: the report ended with '{line.strip()}'")
                ended = True
                continue
            try:
                if kind == "input" and len(fields) == 7:
                    ports[(kind, fields[1])] = (fields[2], [float(x) for x in fields[3:7]])
                    continue
                if kind == "output" and len(fields) == 8:
                    float(fields[3])  # the load that the SDC sets, not compared
                    ports[(kind, fields[1])] = (fields[2], [float(x) for x in fields[4:8]])
                    continue
            except ValueError:
                pass
            raise ReportError(f"{where}: line not understood: {line.strip()}")
    if not ended:
        raise ReportError(f"{path}: no 'end' line")
    return ports


def compare(old_dir, new_dir, show):
    lines = []
    for mode in MODES:
        for corner in CORNERS:
            name = f"timing_{mode}_{corner}.rpt"
            old = load(os.path.join(old_dir, name))
            new = load(os.path.join(new_dir, name))
            if old.keys() != new.keys():
                only = sorted(p for _, p in old.keys() ^ new.keys())
                raise ReportError(f"{name}: the views time different ports ({', '.join(only[:5])})")
            worst = (0.0, None, None)
            moved = []
            for key in sorted(old):
                clock_old, figures_old = old[key]
                clock_new, figures_new = new[key]
                if clock_old != clock_new:
                    raise ReportError(f"{name}: {key[1]} on {clock_old} and on {clock_new}")
                labels = INPUT_FIGURES if key[0] == "input" else OUTPUT_FIGURES
                changes = [(b - a, label) for a, b, label in zip(figures_old, figures_new, labels)]
                largest = max(changes, key=lambda c: abs(c[0]))
                if abs(largest[0]) > abs(worst[0]):
                    worst = (largest[0], key, largest[1])
                if abs(largest[0]) > show:
                    text = ", ".join(f"{label} {b:.1f} ps ({d:+.1f})"
                                     for (d, label), b in zip(changes, figures_new))
                    moved.append(f"    {key[0]} {key[1]}: {text}")
            if worst[1] is None:
                head = f"{mode} {corner}: {len(old)} ports, no figure changed"
            else:
                head = (f"{mode} {corner}: {len(old)} ports, largest change {worst[0]:+.1f} ps "
                        f"({worst[1][0]} {worst[1][1]} {worst[2]}), {len(moved)} ports moved "
                        f"by more than {show} ps")
            lines.append(head)
            lines.extend(moved)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("old", help="folder of the earlier views")
    parser.add_argument("new", help="folder of the later views")
    parser.add_argument("--show", type=float, default=0.5,
                        help="list ports whose figures moved by more than this (ps)")
    args = parser.parse_args()
    try:
        lines = compare(args.old, args.new, args.show)
    except ReportError as error:
        print(f"compare_views: cannot compare: {error}")
        return 1
    print(f"compare_views: {args.old} against {args.new}")
    for line in lines:
        print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
