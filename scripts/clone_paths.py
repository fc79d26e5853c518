#!/usr/bin/env python3
"""Writes the placed_path column of the clone list from two reports of clone_paths.tcl: the
placement with the clones, and a placement with the clones merged."""

import argparse
import csv
import io
import re
import sys

HEADER = ["register", "clone", "placed_path"]
REPORT_COLUMNS = ["original", "register", "bit", "cell", "loads", "merged_loads", "slack_ps", "endpoint"]
GENERATED = "# placed_path is written by scripts/clone_paths.py from two placed DEFs"
MAX_LOADS = 24
MARGIN_PS = 10.0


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


def merged_figure(clone, original, records, merged_bits, run):
    """what requires the clone: the loads of the original with the clones merged, or the merged
    run's worst path from it, and None with the reason where neither does"""
    indices = {record["bit"] for record in records}
    merged_records = [record for record in merged_bits.get(original, [])
                      if record["bit"] in indices or indices == {"-"}]
    if not merged_records:
        fail(f"{original} is not in the merged placement")
    merged = max(record["loads"] for record in merged_records)
    if merged > MAX_LOADS:
        return f"required by {merged} loads merged, over {MAX_LOADS}", None
    timed = [record for record in merged_records if record["slack_ps"] is not None]
    if not timed:
        fail(f"no constrained path starts at {original} in the merged placement")
    worst = min(timed, key=lambda record: record["slack_ps"])
    if worst["slack_ps"] >= MARGIN_PS:
        return None, f"{clone} ({merged} loads merged, worst path from {original} {worst['slack_ps']:+.1f} ps)"
    bit = "" if worst["bit"] == "-" else f" from bit {worst['bit'].strip('[]')}"
    return (f"required by timing: {merged} loads merged, and with the clones merged ({run}) the worst "
            f"path{bit} to {worst['endpoint']} has {worst['slack_ps']:+.1f} ps, under the {MARGIN_PS:.0f} ps margin"), None


def placed_path(clone, original, records, merged_bits, run, reason):
    timed = [record for record in records if record["slack_ps"] is not None]
    if not timed:
        fail(f"no constrained path starts at {clone}")
    worst = min(timed, key=lambda record: record["slack_ps"])
    here = max(record["loads"] for record in records)
    required, unneeded = merged_figure(clone, original, records, merged_bits, run)
    if unneeded:
        return None, unneeded
    if len(records) > 1:
        text = (f"{required}; {here} loads here, worst placed path from bit "
                f"{worst['bit'].strip('[]')} to {worst['endpoint']}")
    else:
        text = f"{required}; {here} loads here, worst placed path to {worst['endpoint']}"
    return f"{text}, {worst['slack_ps']:+.1f} ps ({reason})", None


def main():
    parser = argparse.ArgumentParser(description="placed_path column of the clone list")
    parser.add_argument("report", help="TSV written by scripts/clone_paths.tcl on the placement with the clones")
    parser.add_argument("merged", help="TSV of clone_paths.tcl on a placement with the clones merged, "
                        "listing each original alone")
    parser.add_argument("--run", required=True, help="name of the merged placement run, as the column gives it")
    parser.add_argument("--alias", action="append", default=[], metavar="ORIGINAL=NAME",
                        help="name of an original in the merged design, where it differs")
    parser.add_argument("--list", default="doc/clones.csv", help="clone list to rewrite")
    arguments = parser.parse_args()

    bits = read_report(arguments.report)
    merged_bits = read_report(arguments.merged)
    for alias in arguments.alias:
        original, _, name = alias.partition("=")
        if name not in merged_bits:
            fail(f"{name} is not in {arguments.merged}")
        merged_bits[original] = merged_bits[name]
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
    not_required = []
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != 3:
            fail(f"{arguments.list} row {number}: {len(row)} fields, 3 expected")
        register, clone, present = (field.strip() for field in row)
        reason = reason_of(present)
        if not reason:
            fail(f"{arguments.list} row {number}: the placed path of {clone} ends in no reason in parentheses")
        if clone not in bits:
            fail(f"{clone} is not in {arguments.report}")
        text, unneeded = placed_path(clone, register, bits[clone], merged_bits, arguments.run, reason)
        if unneeded:
            not_required.append(unneeded)
        writer.writerow([register, clone, text])
    if not_required:
        fail(f"{len(not_required)} clones are required neither by their loads nor by timing, with the clones "
             f"merged ({arguments.run}, limit {MAX_LOADS} loads, margin {MARGIN_PS:.0f} ps): {'; '.join(not_required)}")

    with open(arguments.list, "w", encoding="utf-8") as handle:
        handle.write("\n".join([GENERATED] + comments) + "\n")
        handle.write(output.getvalue())
    print(f"clone_paths: {len(rows) - 1} placed paths written to {arguments.list}")


if __name__ == "__main__":
    main()
