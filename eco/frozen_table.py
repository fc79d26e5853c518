#!/usr/bin/env python3
"""Writes the [frozen] table of the ECO's sign-off configuration from the netlist patch's report.

The exceptions are the start registers that the patch rewires, named by their RTL register as
sign-off prints them, and the patch's own cells. With --check the file is compared with what would
be written, and a difference fails.
"""

import argparse
import sys

HEADER = """\
# [frozen] table of an ECO, written by eco/frozen_table.py from the netlist
# patch's report (its --check compares them). Do not edit.
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="report of eco/patch_netlist.py")
    parser.add_argument("--registers", required=True, help="register record of the start database's synthesis")
    parser.add_argument("--start", required=True, help="start database, from the project root")
    parser.add_argument("--prefix", default="eco", help="name prefix of the patch's cells (--prefix of the patch)")
    parser.add_argument("--change", default="their new next state",
                        help="what the changed registers take, for the reason")
    parser.add_argument("--out", required=True, help="frozen table to write, or to compare with --check")
    parser.add_argument("--check", action="store_true", help="compare --out with the table, and fail if they differ")
    args = parser.parse_args()

    source = {}
    for line in open(args.registers):
        if line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) >= 3 and fields[1] == "kept":
            source[fields[2]] = fields[0]

    changed = []
    chain = []
    for line in open(args.report):
        words = line.split()
        if line.startswith("register "):
            changed.append(words[1].rstrip(":"))
        elif line.startswith("new register ") and "scan in front of" in line:
            chain.append(line.rsplit("scan in front of", 1)[1].strip())
    rewired = [line.split(None, 1)[1].strip() for line in open(args.report) if line.startswith("rewired ")]
    missing = [name for name in rewired if name not in source]
    if missing or not rewired:
        sys.exit("no register record for the rewired cells %s" % missing[:5])

    def names(cells):
        return sorted({source[cell] for cell in cells if cell in source})

    data = names(changed)
    scan = [name for name in names(chain) if name not in data]
    if len(data) + len(scan) != len(set(rewired)):
        sys.exit("the report's rewired cells are neither changed registers nor scan followers")

    lines = [HEADER, "[frozen]", 'start = "%s"' % args.start,
             'keep = ["ports", "pins", "pin_order", "outline", "placement", "logic"]',
             "except = ["]
    lines.append('    "%s_*",' % args.prefix)
    lines += ['    "%s",' % name for name in data + scan]
    lines.append("]")
    lines.append('reason = "The ECO adds its own cells (%s_*). The registers whose next state changes (%d) take '
                 '%s, and the scan flops (%d) that follow a new register in its chain take that register\'s '
                 'output on their scan input."' % (args.prefix, len(data), args.change, len(scan)))
    text = "\n".join(lines) + "\n"

    if args.check:
        try:
            same = open(args.out).read() == text
        except OSError:
            same = False
        if not same:
            sys.exit("%s differs from the patch's report: run eco/frozen_table.py without --check" % args.out)
        print("frozen table: %s matches the patch (%d registers, %d scan flops)" % (args.out, len(data), len(scan)))
        return
    open(args.out, "w").write(text)
    print("frozen table: %d registers, %d scan flops" % (len(data), len(scan)))


if __name__ == "__main__":
    main()
