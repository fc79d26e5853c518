#!/usr/bin/env python3
"""Copy of a flat netlist with one AND2 gate before a chosen register turned into an OR2."""

import argparse
import re
import sys
from collections import deque

INSTANCE = re.compile(r"^[ \t]*([A-Za-z_][\w$]*)[ \t]+(\\\S+[ \t]|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out"}
MAX_DEPTH = 8


def read_instances(text):
    instances = []
    for match in INSTANCE.finditer(text):
        cell, name, pins = match.group(1), match.group(2).strip(), match.group(3)
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        instances.append({"cell": cell, "name": name, "pins": dict(PIN.findall(pins)),
                          "start": match.start(1), "end": match.end(1)})
    return instances


def find_gate(instances, register_pattern):
    driver = {}
    for instance in instances:
        for pin, net in instance["pins"].items():
            if pin in OUTPUT_PINS and net:
                driver[net] = instance

    registers = [instance for instance in instances
                 if re.match(r"(SDF|DFF)", instance["cell"]) and re.search(register_pattern, instance["name"])]
    for register in sorted(registers, key=lambda instance: instance["name"]):
        seen = set()
        queue = deque([(register["pins"].get("D", ""), 1)])
        while queue:
            net, depth = queue.popleft()
            source = driver.get(net)
            if source is None or id(source) in seen or depth > MAX_DEPTH:
                continue
            seen.add(id(source))
            if source["cell"].startswith("AND2x2_"):
                return source, register, depth
            if re.match(r"(SDF|DFF|ICG)", source["cell"]):
                continue
            for pin, input_net in source["pins"].items():
                if pin not in OUTPUT_PINS:
                    queue.append((input_net, depth + 1))
    return None, None, 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--registers", default=r"u_fma\.", help="pattern of register names to start from")
    args = parser.parse_args()

    with open(args.netlist, encoding="latin-1") as handle:
        text = handle.read()
    gate, register, depth = find_gate(read_instances(text), args.registers)
    if gate is None:
        print(f"mutate: no AND2 gate within {MAX_DEPTH} levels of a register matching {args.registers}",
              file=sys.stderr)
        return 1

    new_cell = gate["cell"].replace("AND2x2_", "OR2x2_", 1)
    text = text[:gate["start"]] + new_cell + text[gate["end"]:]
    with open(args.output, "w", encoding="latin-1") as handle:
        handle.write(text)
    print(f"mutate: {gate['name']} {gate['cell']} -> {new_cell}, {depth} levels before D of {register['name']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
