#!/usr/bin/env python3
"""Cloned-register list (register,clone,placed_path) against the final netlist."""

import argparse
import csv
import re

from check_fanout import CheckError, Netlist, default_lefs, fail, read_lefs

HEADER = ["register", "clone", "placed_path"]
SLACK = re.compile(r"(^|[\s,;(])[+-]?\d+(\.\d+)?\s?ps\b")


def register_bits(netlist):
    """RTL bit name of every register, without the cell suffix that synthesis adds"""
    bits = {}
    for name in netlist.registers():
        last = max(name.rfind("."), name.rfind("/"))
        cut = name.find("$", last + 1)
        bits[name if cut < 0 else name[:cut]] = name
    return bits


def matching_bits(bits, register):
    """bit names of a register entry: the bit itself, a part of a vector ([2:0]), or every bit"""
    if register in bits:
        return {"": bits[register]}
    part = re.fullmatch(r"(.*)\[(\d+):(\d+)\]", register)
    if part:
        base, high, low = part.group(1), int(part.group(2)), int(part.group(3))
        names = {f"[{index}]": f"{base}[{index}]" for index in range(min(low, high), max(low, high) + 1)}
        if not all(name in bits for name in names.values()):
            return {}
        return {index: bits[name] for index, name in names.items()}
    prefix = register + "["
    return {name[len(register):]: instance for name, instance in bits.items()
            if name.startswith(prefix) and re.fullmatch(r"(\[\d+\])+", name[len(register):])}


def read_list(path):
    try:
        handle = open(path, newline="", encoding="utf-8")
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    with handle:
        lines = [line for line in handle if line.strip() and not line.lstrip().startswith("#")]
    rows = list(csv.reader(lines))
    if not rows or [field.strip() for field in rows[0]] != HEADER:
        raise CheckError(f"{path} must start with the header {','.join(HEADER)}")
    return [[field.strip() for field in row] for row in rows[1:]]


def main():
    parser = argparse.ArgumentParser(description="cloned-register list against the final netlist")
    parser.add_argument("clone_list", help="CSV file: register,clone,placed_path")
    parser.add_argument("netlist", help="final flat Verilog netlist")
    parser.add_argument("--lef", action="append", help="LEF files (default: the kit's cells and SRAMs)")
    parser.add_argument("--clone-names", metavar="PATTERN",
                        help="regular expression: every netlist register whose name matches must be listed")
    arguments = parser.parse_args()

    try:
        rows = read_list(arguments.clone_list)
        netlist = Netlist(arguments.netlist, read_lefs(arguments.lef or default_lefs()))
    except CheckError as error:
        fail("clones", str(error))

    bits = register_bits(netlist)
    faults = []
    clones_of = {}
    listed = set()
    clone_bits = 0
    for number, row in enumerate(rows, start=2):
        if len(row) != 3:
            faults.append(f"row {number}: {len(row)} fields, 3 expected")
            continue
        register, clone, placed_path = row
        if not register or not clone:
            faults.append(f"row {number}: register or clone missing")
            continue
        if not placed_path:
            faults.append(f"row {number}: {clone} has no placed path")
        elif placed_path.lower().startswith("pending"):
            faults.append(f"row {number}: {clone} has a placeholder for its placed path")
        elif not SLACK.search(placed_path):
            faults.append(f"row {number}: the placed path of {clone} gives no slack in ps")
        if clone == register:
            faults.append(f"row {number}: {clone} is listed as its own clone")
            continue
        if clone in listed:
            faults.append(f"row {number}: {clone} is listed twice")
            continue
        listed.add(clone)
        clones_of.setdefault(register, []).append(clone)

        original = matching_bits(bits, register)
        copy = matching_bits(bits, clone)
        if not original:
            faults.append(f"row {number}: original {register} is not a register in the netlist")
        if not copy:
            faults.append(f"row {number}: clone {clone} is not a register in the netlist")
        if not original or not copy:
            continue
        if set(original) != set(copy):
            faults.append(f"row {number}: {clone} has {len(copy)} bits in the netlist, "
                          f"{register} has {len(original)}")
        for instance in sorted(copy.values()):
            loads = sum(len(netlist.sinks.get(net, [])) for pin, net in netlist.output_nets(instance))
            if loads == 0:
                faults.append(f"row {number}: clone register {instance} drives nothing")
        clone_bits += len(copy)

    # Clones of one original are distinct cells by name, so a merge shows as a
    # missing clone above. A clone whose loads went back to a sibling shows as
    # a clone that drives nothing.
    if arguments.clone_names:
        expression = re.compile(arguments.clone_names)
        for name in sorted(bits):
            if expression.search(name) and not any(
                    name == clone or name.startswith(clone + "[") for clone in listed):
                faults.append(f"register {name} looks like a clone but is not listed")

    if not rows:
        faults.append(f"{arguments.clone_list} lists no clone")
    for fault in faults[:30]:
        print(fault)
    if faults:
        fail("clones", f"{len(faults)} faults in {arguments.clone_list} against {arguments.netlist}")
    print(f"PASS clones: {len(listed)} clones of {len(clones_of)} registers ({clone_bits} bits) "
          f"match {arguments.netlist}")


if __name__ == "__main__":
    main()
