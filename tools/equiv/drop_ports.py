#!/usr/bin/env python3
"""Copy of a flat netlist in which some output ports of the top become plain wires."""

import argparse
import re
import sys


def drop_ports(text, top, ports):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        raise ValueError(f"module {top} not found")

    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        raise ValueError(f"{top} has no port {', '.join(missing)}")
    kept = [name for name in names if name not in ports]
    new_header = f"module {top} (" + ",\n    ".join(kept) + ");"
    body_start = header.end()
    end = text.find("endmodule", body_start)
    if end < 0:
        raise ValueError(f"module {top} has no end")
    body = text[body_start:end]

    # The drivers stay, so the declaration becomes a wire of the same range.
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;",
                                 re.M)
        body, count = declaration.subn(lambda match: match.group(1) + "wire" + match.group(2) + port + ";", body, 1)
        if count != 1:
            raise ValueError(f"no output declaration of {port}")

    return text[:header.start()] + new_header + body + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    with open(args.netlist, encoding="latin-1") as handle:
        text = handle.read()
    try:
        text = drop_ports(text, args.top, args.port)
    except ValueError as error:
        print(f"drop_ports: {error}", file=sys.stderr)
        return 1
    with open(args.output, "w", encoding="latin-1") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
