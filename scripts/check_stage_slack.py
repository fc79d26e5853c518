#!/usr/bin/env python3
"""Worst setup slack of every FMA and reciprocal stage, 0 to 140 ps, from the report of stage_slack.tcl."""

import argparse
import sys
from collections import defaultdict

COLUMNS = ["unit", "kind", "stage", "capture", "slack_ps", "startpoint", "endpoint"]


def fail(text):
    print(f"FAIL stage_slack: {text}")
    sys.exit(1)


def read_report(path):
    try:
        lines = open(path, encoding="utf-8").read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not any(line.startswith("# end:") for line in lines):
        fail(f"{path} is incomplete (no end line); the timing run did not finish")
    rows = [line.split("\t") for line in lines if line and not line.startswith("#")]
    if not rows or rows[0] != COLUMNS:
        fail(f"{path} does not start with the columns {' '.join(COLUMNS)}")
    return [dict(zip(COLUMNS, row)) for row in rows[1:]]


def main():
    parser = argparse.ArgumentParser(description="FMA and reciprocal stage slack")
    parser.add_argument("report", help="report written by scripts/stage_slack.tcl")
    parser.add_argument("--min", type=float, default=0.0, help="least worst slack of a stage, ps")
    parser.add_argument("--max", type=float, default=140.0, help="largest worst slack of a stage, ps")
    parser.add_argument("--lanes", type=int, default=2, help="lanes: 3 FMAs and 1 reciprocal each")
    parser.add_argument("--fma", type=int, help="FMA units expected (default 3 a lane)")
    parser.add_argument("--rcp", type=int, help="reciprocal units expected (default 1 a lane)")
    arguments = parser.parse_args()
    expected = {"fma": arguments.fma if arguments.fma is not None else 3 * arguments.lanes,
                "rcp": arguments.rcp if arguments.rcp is not None else arguments.lanes}

    rows = read_report(arguments.report)
    faults = []
    stages = defaultdict(dict)
    kinds = {}
    for row in rows:
        if len(row) != len(COLUMNS):
            fail(f"a short line in {arguments.report}: {' '.join(row.values())}")
        if row["capture"] == "unclassified":
            faults.append(f"register {row['startpoint']} belongs to no stage group")
            continue
        kinds[row["unit"]] = row["kind"]
        if row["stage"] in ("in", "out"):
            continue
        stages[row["unit"]][int(row["stage"])] = row

    # units and their depths
    for kind, count in expected.items():
        found = sorted(unit for unit, unit_kind in kinds.items() if unit_kind == kind)
        if len(found) != count:
            faults.append(f"{len(found)} {kind} units found, {count} expected")
        depths = {len(stages[unit]) for unit in found}
        if len(depths) > 1:
            faults.append(f"{kind} units differ in depth: " +
                          ", ".join(f"{unit} {len(stages[unit])}" for unit in found))
    for unit, unit_stages in stages.items():
        if sorted(unit_stages) != list(range(1, len(unit_stages) + 1)):
            faults.append(f"{unit}: stages {sorted(unit_stages)} are not numbered 1 to {len(unit_stages)}")

    # slack of every stage
    print(f"{'unit':<40} {'stages':>6} {'worst':>8} {'best':>8}  slack of each stage, ps")
    judged = []
    for unit in sorted(stages):
        figures = []
        values = []
        for number in sorted(stages[unit]):
            row = stages[unit][number]
            if row["slack_ps"] == "none":
                faults.append(f"{unit} stage {number}: no constrained path into {row['capture']}")
                figures.append("none")
                continue
            slack = float(row["slack_ps"])
            figures.append(f"{slack:.0f}")
            values.append(slack)
            judged.append((slack, unit, number, row))
            if not arguments.min <= slack <= arguments.max:
                faults.append(f"{unit} stage {number}: {slack:.1f} ps, "
                              f"{row['startpoint']} to {row['endpoint']}")
        worst = f"{min(values):.1f}" if values else "-"
        best = f"{max(values):.1f}" if values else "-"
        print(f"{unit:<40} {len(figures):>6} {worst:>8} {best:>8}  {' '.join(figures)}")
    for row in rows:
        if row.get("stage") in ("in", "out"):
            print(f"{row['stage']:>3} {row['unit']}: {row['slack_ps']} ps ({row['startpoint']} to {row['endpoint']}),"
                  f" lane path, for information")

    for fault in faults[:30]:
        print(fault)
    if not judged and not faults:
        faults.append("no stage in the report")
    if faults:
        fail(f"{len(faults)} faults listed above; every stage must lie in {arguments.min:g} to {arguments.max:g} ps")
    low = min(judged)
    high = max(judged)
    print(f"PASS stage_slack: {len(judged)} stages in {len(stages)} units, worst slack from "
          f"{low[0]:.1f} ps ({low[1]} stage {low[2]}) to {high[0]:.1f} ps ({high[1]} stage {high[2]}), "
          f"limits {arguments.min:g} to {arguments.max:g} ps")


if __name__ == "__main__":
    main()
