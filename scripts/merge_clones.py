#!/usr/bin/env python3
"""Copies the RTL with every whole-register clone of the clone list merged into its original, for
the placement run that shows which clones the timing requires (scripts/README.rst)."""

import argparse
import csv
import os
import re
import shutil
import sys

# module file of each instance that holds a clone
MODULE_FILES = {
    "u_lane": "bts_lane.v",
    "u_sched": "bts_lane_sched.v",
    "u_mem": "bts_lane_mem.v",
    "u_schur": "bts_lane_schur.v",
    "u_dense": "bts_lane_dense.v",
    "u_fma": "bts_fma.v",
}


def fail(text):
    print(f"FAIL merge_clones: {text}")
    sys.exit(1)


def split_name(path):
    """instance and register of a full register name"""
    instance, _, register = path.rpartition(".")
    leaf = re.sub(r"\[\d+\]$", "", instance.rpartition(".")[2])
    if leaf not in MODULE_FILES:
        fail(f"no module file known for {path}")
    return leaf, register


def merge(text, clone, original):
    """the clone's declaration becomes a wire equal to the original, and its assignments go"""
    lines = []
    tail = []
    declared = False
    for line in text.split("\n"):
        if re.match(rf"\s*{re.escape(clone)}\s*<=", line):
            continue
        match = re.match(rf"(\s*)reg(\s*\[[^\]]*\])?\s+{re.escape(clone)};", line)
        if match:
            line = f"{match.group(1)}wire{match.group(2) or ''} {clone} = {original};"
            declared = True
        match = re.match(rf"(\s*)output reg(\s*\[[^\]]*\])?\s+{re.escape(clone)},", line)
        if match:
            line = f"{match.group(1)}output wire{match.group(2) or ''} {clone},"
            tail.append(f"  assign {clone} = {original};")
            declared = True
        lines.append(line)
    if not declared:
        fail(f"no declaration of {clone} found")
    text = "\n".join(lines)
    if tail:
        end = text.rindex("endmodule")
        text = text[:end] + "\n".join(tail) + "\n\n" + text[end:]
    return text


def main():
    parser = argparse.ArgumentParser(description="RTL with the clones merged")
    parser.add_argument("rtl", help="RTL folder")
    parser.add_argument("out", help="folder for the merged copy, emptied first")
    parser.add_argument("--list", default="doc/clones.csv")
    parser.add_argument("--originals", help="also write a list of the originals alone, for clone_paths.tcl")
    arguments = parser.parse_args()

    lines = [line for line in open(arguments.list, encoding="utf-8") if line.strip() and not line.startswith("#")]
    rows = list(csv.reader(lines))[1:]

    if os.path.exists(arguments.out):
        shutil.rmtree(arguments.out)
    shutil.copytree(arguments.rtl, arguments.out)
    files = {}
    merged = 0
    originals = []
    for original_path, clone_path, _ in rows:
        if clone_path.endswith("]"):
            continue
        original_unit, original = split_name(original_path)
        clone_unit, clone = split_name(clone_path)
        file_name = os.path.join(arguments.out, MODULE_FILES[clone_unit])
        text = files.get(file_name) or open(file_name, encoding="utf-8").read()
        if original_unit != clone_unit:
            fail(f"{clone_path} lies in another unit than {original_path}")
        files[file_name] = merge(text, clone, original)
        merged += 1
        if original_path not in originals:
            originals.append(original_path)
    for file_name, text in files.items():
        with open(file_name, "w", encoding="utf-8") as handle:
            handle.write(text)
    if arguments.originals:
        # each original heads a group of its own name, which clone_paths.tcl counts twice
        with open(arguments.originals, "w", encoding="utf-8") as handle:
            handle.write("register,clone,placed_path\n")
            for original in originals:
                handle.write(f"{original},{original},merged ()\n")
    print(f"merge_clones: {merged} clones merged into {arguments.out}")


if __name__ == "__main__":
    main()
