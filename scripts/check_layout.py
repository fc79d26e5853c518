#!/usr/bin/env python3
"""Faults of the routed layout, from the reports of flow/checks.tcl and the router's DRC report."""

import argparse
import os
import re
import sys
from collections import Counter

MESSAGE = re.compile(r"^\[(INFO|WARNING|ERROR|CRITICAL) [A-Z]+-\d+\] (.*)$")
SETUP_HEADING = re.compile(r"^Warning: There (?:is|are) (\d+) (.+?)\.?$")
DRC_DETAIL = re.compile(r"^\t(srcs:|bbox = |congestion information:|comment:)")
NOT_FOUND = re.compile(r"'[^']*' not found")
ANNOTATION = re.compile(r"^Found (\d+) (partially )?unannotated drivers\.$")


class ReportError(Exception):
    """a report that is missing, cut short or unreadable: the check cannot run"""


def read_report(path):
    """lines of a report of checks.tcl without its end line, and the status of that line"""
    try:
        with open(path, encoding="utf-8") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error.strerror}")
    if not lines:
        raise ReportError(f"{path} is empty")
    last = lines[-1].split(maxsplit=1)
    if last[0] != "end" or len(last) < 2:
        raise ReportError(f"{path} has no end line; the checks did not finish")
    if any(line.startswith("end ") for line in lines[:-1]):
        raise ReportError(f"{path} has an end line before its last line")
    return lines[:-1], last[1]


def unparsed(path, line):
    return ReportError(f"{path}: cannot parse the line '{line}'")


def messages(path, lines, grammar=None):
    """(level, text) of the messages in a report; grammar takes the other lines and returns False on a stranger"""
    found = []
    for line in lines:
        match = MESSAGE.match(line)
        if match:
            found.append((match.group(1), match.group(2)))
        elif line[:1] in (" ", "\t"):
            continue
        elif grammar is None or not grammar(line):
            raise unparsed(path, line)
    return found


def faults_of(found):
    return [text for level, text in found if level in ("WARNING", "ERROR", "CRITICAL")]


def short_list(names, limit=5):
    shown = " ".join(names[:limit])
    return shown + (f" and {len(names) - limit} more" if len(names) > limit else "")


def check_constraints(folder):
    setup_path = os.path.join(folder, "setup.rpt")
    lines, status = read_report(setup_path)
    if status != "ok":
        raise ReportError(f"check_setup stopped: {status}")
    headings = []
    for line in lines:
        match = SETUP_HEADING.match(line)
        if match:
            headings.append([int(match.group(1)), match.group(2), []])
        elif line.startswith("  ") and headings:
            headings[-1][2].append(line.strip())
        elif not MESSAGE.match(line):
            raise unparsed(setup_path, line)

    ports_path = os.path.join(folder, "ports.rpt")
    lines, _ = read_report(ports_path)
    timed = {}
    for line in lines:
        words = line.split()
        if len(words) != 4 or words[0] != "port" or words[3] not in ("timed", "untimed"):
            raise unparsed(ports_path, line)
        timed[words[1]] = words[3] == "timed"
    if not timed:
        raise ReportError(f"{ports_path} lists no ports")

    # A port without a delay is a fault only when no constrained path reaches it.
    faults = 0
    notes = []
    excused = []
    for count, what, names in headings:
        if "set_input_delay" in what or "set_output_delay" in what:
            for name in names:
                if name not in timed:
                    raise ReportError(f"check_setup names port {name}, which {ports_path} lacks")
            untimed = [name for name in names if not timed[name]]
            excused += [name for name in names if timed[name]]
            if untimed:
                faults += len(untimed)
                notes.append(f"{len(untimed)} {what} and untimed: {short_list(untimed)}")
        else:
            faults += count
            notes.append(f"{count} {what}: {short_list(names)}")
    if not notes:
        notes.append("no unconstrained endpoints")
    if excused:
        notes.append(f"{len(excused)} ports without a port delay are timed by exceptions ({short_list(excused)})")
    return faults, "; ".join(notes)


def check_sdc(folder):
    path = os.path.join(folder, "sdc.rpt")
    lines, status = read_report(path)
    sdc = [line.split(maxsplit=1)[1] for line in lines if line.startswith("sdc ")]
    found = messages(path, lines, lambda line: line.startswith("sdc "))
    if status != "ok":
        raise ReportError(f"the constraints did not load: {status}")
    if len(sdc) != 1:
        raise ReportError(f"{path} does not name the SDC it read")
    missing = [text for text in faults_of(found) if NOT_FOUND.search(text)]
    if not missing:
        return 0, f"every name in {sdc[0]} matches an object"
    return len(missing), f"{len(missing)} names in {sdc[0]} match nothing: " + "; ".join(missing[:5])


def check_macros(folder):
    path = os.path.join(folder, "macros.rpt")
    lines, status = read_report(path)
    grids = 0
    macros = []
    for line in lines:
        words = line.split()
        if words and words[0] == "grid" and len(words) == 10:
            grids += 1
        elif (words and words[0] == "macro" and len(words) == 11 and words[8].startswith("pins=")
              and words[9].startswith("channel=") and words[10].startswith("faults=")):
            macros.append((words[1], words[10][len("faults="):]))
        else:
            raise unparsed(path, line)
    if status != "ok" or grids != 1 or not macros:
        raise ReportError(f"{path} holds no macros or no grid line")
    kinds = Counter()
    faulty = []
    for name, faults in macros:
        if faults != "none":
            faulty.append(f"{name} {faults}")
            kinds.update(fault.split(":")[0] for fault in faults.split(","))

    placement_path = os.path.join(folder, "placement.rpt")
    lines, status = read_report(placement_path)
    placement = faults_of(messages(placement_path, lines))
    summary = ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())) or "all legal"
    notes = [f"{len(macros)} macros, {summary}"]
    if faulty:
        notes.append(short_list(faulty, 3))
    if status != "ok" or placement:
        notes.append(f"check_placement failed ({status}): " + "; ".join(placement[:4]))
    else:
        notes.append("check_placement clean")
    return len(faulty) + len(placement) + (status != "ok"), "; ".join(notes)


def check_supply(folder):
    path = os.path.join(folder, "supply.rpt")
    lines, status = read_report(path)
    pins = None
    faulty = []
    for line in lines:
        words = line.split()
        if len(words) == 2 and words[0] == "supply_pins" and words[1].isdigit():
            pins = int(words[1])
        elif len(words) == 2 and words[0] == "unconnected":
            faulty.append(f"{words[1]} on no net")
        elif len(words) == 3 and words[0] == "wrong_net":
            faulty.append(f"{words[1]} on {words[2]}")
        else:
            raise unparsed(path, line)
    if status != "ok" or not pins:
        raise ReportError(f"{path} counts no supply pins")
    faults = len(faulty)
    notes = [f"{pins} supply pins, {len(faulty)} off their supply"]
    if faulty:
        notes[0] += f" ({short_list(faulty, 3)})"
    for net in ("VDD", "VSS"):
        grid_path = os.path.join(folder, f"grid_{net}.rpt")
        lines, status = read_report(grid_path)
        grid = faults_of(messages(grid_path, lines))
        if status == "ok" and not grid:
            notes.append(f"{net} grid connected")
        else:
            faults += max(1, len(grid))
            notes.append(f"{net} grid not connected ({len(grid)} warnings, {status})")
    return faults, "; ".join(notes)


def check_routing(folder):
    path = os.path.join(folder, "routing.rpt")
    lines, status = read_report(path)
    nets = routed = None
    unwired = []

    def own_line(line):
        nonlocal nets, routed
        words = line.split()
        if len(words) == 2 and words[0] == "nets" and words[1].isdigit():
            nets = int(words[1])
        elif len(words) == 2 and words[0] == "routed" and words[1] in ("0", "1"):
            routed = words[1] == "1"
        elif len(words) == 2 and words[0] == "unwired":
            unwired.append(words[1])
        else:
            return False
        return True

    reported = faults_of(messages(path, lines, own_line))
    if status != "ok":
        raise ReportError(f"design_is_routed stopped: {status}")
    if not nets or routed is None:
        raise ReportError(f"{path} lacks its net count or the routed flag")
    faults = len(reported) + len(unwired) + (not routed)
    text = f"{nets} nets of two or more pins, {len(unwired)} without wires, {len(reported)} unrouted or open"
    if reported:
        text += ": " + "; ".join(reported[:3])
    elif unwired:
        text += f": {short_list(unwired, 3)}"
    return faults, text


def check_drc(path):
    try:
        with open(path, encoding="utf-8") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error.strerror}")
    kinds = Counter()
    for line in lines:
        if line.startswith("violation type: "):
            kinds[line[len("violation type: "):].strip()] += 1
        elif not DRC_DETAIL.match(line) or not kinds:
            raise unparsed(path, line)
    total = sum(kinds.values())
    if not total:
        return 0, f"no violations in {path}"
    return total, f"{total} violations in {path} (" + ", ".join(f"{kind} {count}" for kind, count in
                                                                 kinds.most_common()) + ")"


def check_parasitics(folder):
    """raises ReportError unless the routed SPEF annotated every net that it should"""
    path = os.path.join(folder, "parasitics.rpt")
    lines, status = read_report(path)
    counts = {}

    def annotation(line):
        match = ANNOTATION.match(line)
        if match:
            counts[bool(match.group(2))] = int(match.group(1))
        return bool(match)

    problems = faults_of(messages(path, lines, annotation))
    if status != "ok" or len(counts) != 2:
        raise ReportError(f"{path} lacks the annotation counts ({status})")
    if problems or counts[True]:
        raise ReportError(f"the SPEF does not fit the database: {counts[True]} drivers partly annotated, "
                          f"{len(problems)} warnings ({'; '.join(problems[:2])})")


def read_slack(folder):
    check_parasitics(folder)
    path = os.path.join(folder, "slack.rpt")
    lines, status = read_report(path)
    slack = {"setup": {}, "hold": {}}
    for line in lines:
        words = line.split()
        try:
            if len(words) != 3 or words[0] not in slack:
                raise ValueError
            slack[words[0]][words[1]] = float(words[2])
        except ValueError:
            raise unparsed(path, line)
    if status != "ok" or not slack["setup"] or not slack["hold"]:
        raise ReportError(f"{path} lacks setup or hold slack")
    return slack


def check_slack(slack, kind):
    worst = slack[kind]
    faults = sum(1 for value in worst.values() if value < 0)
    return faults, "worst " + ", ".join(f"{corner} {value:.1f} ps" for corner, value in worst.items())


def read_pending(path):
    pending = {}
    try:
        with open(path, encoding="utf-8") as handle:
            for line in handle:
                words = line.split(maxsplit=1)
                if words and not words[0].startswith("#"):
                    pending[words[0]] = words[1].strip() if len(words) > 1 else ""
    except OSError as error:
        print(f"FAIL    cannot read {path}: {error.strerror}")
        sys.exit(1)
    return pending


def main():
    parser = argparse.ArgumentParser(description="faults of the routed layout")
    parser.add_argument("--build", default=os.environ.get("BUILD", "build"), help="build folder")
    parser.add_argument("--step", default="route", help="routed step whose database was checked")
    parser.add_argument("--checks", help="reports of flow/checks.tcl (default CHECKS_DIR, or BUILD/STEP/checks)")
    parser.add_argument("--drc", help="DRC report of the detailed router (default BUILD/STEP/drc.rpt)")
    parser.add_argument("--pending", default="signoff/pending", help="faults waiting for a fix, by key")
    arguments = parser.parse_args()
    folder = arguments.checks or os.environ.get("CHECKS_DIR") or os.path.join(arguments.build, arguments.step, "checks")
    drc = arguments.drc or os.path.join(arguments.build, arguments.step, "drc.rpt")
    pending = read_pending(arguments.pending)

    def timing(kind):
        return check_slack(read_slack(folder), kind)

    checks = [
        ("route_unconstrained", lambda: check_constraints(folder)),
        ("route_sdc", lambda: check_sdc(folder)),
        ("route_macros", lambda: check_macros(folder)),
        ("route_supply", lambda: check_supply(folder)),
        ("route_open", lambda: check_routing(folder)),
        ("route_drc", lambda: check_drc(drc)),
        ("route_setup", lambda: timing("setup")),
        ("route_hold", lambda: timing("hold")),
    ]

    # A check that cannot run fails even when its key is pending.
    failed = []
    listed = []
    for key, check in checks:
        try:
            faults, text = check()
        except ReportError as error:
            print(f"FAIL    {key:<20} cannot run: {error}")
            failed.append(key)
            continue
        if not faults:
            note = " (signoff/pending still lists it)" if key in pending else ""
            print(f"PASS    {key:<20} {text}{note}")
        elif key in pending:
            print(f"LISTED  {key:<20} {text}; pending: {pending[key]}")
            listed.append(key)
        else:
            print(f"FAIL    {key:<20} {text}")
            failed.append(key)

    if failed:
        print(f"FAIL    layout: {len(failed)} of {len(checks)} checks failed ({' '.join(failed)})")
        sys.exit(1)
    print(f"PASS    layout: {len(checks)} checks" + (f", {len(listed)} listed ({' '.join(listed)})" if listed else ""))


if __name__ == "__main__":
    main()
