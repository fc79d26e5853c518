#!/usr/bin/env python3
"""Writes the placed_path column of the clone list from the report of clone_paths.tcl."""

import argparse
import csv
import io
import re
import sys

HEADER = ["register", "clone", "placed_path"]
REPORT_COLUMNS = ["original", "register", "bit", "cell", "loads", "merged_loads", "slack_ps", "endpoint"]
GENERATED = "# placed_path is written by scripts/clone_paths.py from the placed DEF"


def fail(text):
    print(f"FAIL clone_paths: {text}")
    sys.exit(1)


def read_report(path):
    """register bits by register name, from the TSV of clone_paths.tcl"""
    try:
        lines = open(path, encoding="utf-8").read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not lines or not lines[-1].startswith("# end:"):
        fail(f"{path} has no end line, so clone_paths.tcl did not finish")
    rows = [line.split("\t") for line in lines if line and not line.startswith("#")]
    if not rows or rows[0] != REPORT_COLUMNS:
        fail(f"{path} must have the columns {' '.join(REPORT_COLUMNS)}")
    bits = {}
    for row in rows[1:]:
        if len(row) != len(REPORT_COLUMNS):
            fail(f"{path}: cannot read the line {chr(9).join(row)!r}")
        record = dict(zip(REPORT_COLUMNS, row))
        if record["cell"] == "missing":
            fail(f"{record['register']} is not a register of the placed design")
        record["loads"] = int(record["loads"])
        record["merged_loads"] = int(record["merged_loads"])
        record["slack_ps"] = None if record["slack_ps"] == "none" else float(record["slack_ps"])
        bits.setdefault(record["register"], []).append(record)
    return bits


def reason_of(placed_path):
    """the parenthetical reason at the end of the present text"""
    match = re.search(r"\(([^()]*)\)\s*$", placed_path)
    return match.group(1).strip() if match else ""


def placed_path(clone, records, reason):
    timed = [record for record in records if record["slack_ps"] is not None]
    if not timed:
        fail(f"no constrained path starts at {clone}")
    worst = min(timed, key=lambda record: record["slack_ps"])
    here = max(record["loads"] for record in records)
    merged = max(record["merged_loads"] for record in records)
    if len(records) > 1:
        text = (f"up to {merged} loads merged, {here} here; "
                f"worst placed path from bit {worst['bit'].strip('[]')} to {worst['endpoint']}")
    else:
        text = f"{merged} loads merged, {here} here; worst placed path to {worst['endpoint']}"
    return f"{text}, {worst['slack_ps']:+.1f} ps ({reason})"


def main():
    parser = argparse.ArgumentParser(description="placed_path column of the clone list")
    parser.add_argument("report", help="TSV written by scripts/clone_paths.tcl")
    parser.add_argument("--list", default="doc/clones.csv", help="clone list to rewrite")
    arguments = parser.parse_args()

    bits = read_report(arguments.report)
    try:
        lines = open(arguments.list, newline="", encoding="utf-8").read().splitlines()
    except OSError as error:
        fail(f"cannot read {arguments.list}: {error}")

    comments = [line for line in lines if line.lstrip().startswith("#") and line != GENERATED]
    rows = list(csv.reader(line for line in lines if line.strip() and not line.lstrip().startswith("#")))
    if not rows or [field.strip() for field in rows[0]] != HEADER:
        fail(f"{arguments.list} must start with the header {','.join(HEADER)}")

    output = io.StringIO()
    writer = csv.writer(output, lineterminator="\n")
    writer.writerow(HEADER)
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != 3:
            fail(f"{arguments.list} row {number}: {len(row)} fields, 3 expected")
        register, clone, present = (field.strip() for field in row)
        reason = reason_of(present)
        if not reason:
            fail(f"{arguments.list} row {number}: the placed path of {clone} ends in no reason in parentheses")
        if clone not in bits:
            fail(f"{clone} is not in {arguments.report}")
        writer.writerow([register, clone, placed_path(clone, bits[clone], reason)])

    with open(arguments.list, "w", encoding="utf-8") as handle:
        handle.write("\n".join([GENERATED] + comments) + "\n")
        handle.write(output.getvalue())
    print(f"clone_paths: {len(rows) - 1} placed paths written to {arguments.list}")


if __name__ == "__main__":
    main()
