#!/usr/bin/env python3
"""Copies the RTL with every clone of the clone list merged into its original, for the placement run
that shows which clones the timing requires (scripts/README.rst)."""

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

RANGE = r"\[\s*(\d+)\s*:\s*(\d+)\s*\]"


def fail(text):
    print(f"FAIL merge_clones: {text}")
    sys.exit(1)


def split_name(path):
    """unit, register and index of a full register name, the index None for a whole register"""
    instance, _, register = path.rpartition(".")
    leaf = re.sub(r"\[\d+\]$", "", instance.rpartition(".")[2])
    if leaf not in MODULE_FILES:
        fail(f"no module file known for {path}")
    match = re.fullmatch(r"(\w+)\[(\d+)\]", register)
    if match:
        return leaf, match.group(1), int(match.group(2))
    if not re.fullmatch(r"\w+", register):
        fail(f"{path} is neither a register nor one bit or word of one")
    return leaf, register, None


def declaration(lines, name):
    """line index, port flag, packed indices and word indices of a register's declaration"""
    pattern = re.compile(rf"\s*(output\s+)?reg(\s+signed)?\s*(?:{RANGE})?\s*{re.escape(name)}\s*(?:{RANGE})?\s*[;,]")
    for number, line in enumerate(lines):
        match = pattern.match(line)
        if not match:
            continue
        packed = words = None
        if match.group(3) is not None:
            packed = indices(int(match.group(3)), int(match.group(4)))
        if match.group(5) is not None:
            words = indices(int(match.group(5)), int(match.group(6)))
        return number, bool(match.group(1)), packed, words
    fail(f"no declaration of {name} with plain number ranges found")


def indices(left, right):
    step = -1 if left >= right else 1
    return list(range(left, right + step, step))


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


def redirect_reads(lines, name, reference, replacement, skip):
    """every read that matches reference goes to replacement, outside the declaration and the
    targets of the register's own assignments"""
    target = re.compile(rf"(\s*{re.escape(name)}\s*(?:\[[^\]]*\]\s*)*)(<=|=(?!=))(.*)")
    for number, line in enumerate(lines):
        if number == skip:
            continue
        code, mark, comment = line.partition("//")
        match = target.fullmatch(code)
        if match:
            code = match.group(1) + match.group(2) + reference.sub(replacement, match.group(3))
        else:
            code = reference.sub(replacement, code)
        lines[number] = code + mark + comment


def merge_bits(text, name, copies, path):
    """merges the clone bits or words of one register, copies holding each clone index and the
    original that it copies (register and index, or register and None)"""
    lines = text.split("\n")
    number, port, packed, words = declaration(lines, name)
    read = rf"(?<![.\w$]){re.escape(name)}\b"

    # words of an array
    # An array is only read word by word, so each read of a clone word goes to
    # its original, and the clone word is left without assignments or loads.
    if words is not None:
        for index, (original, original_index) in copies.items():
            if index not in words:
                fail(f"{path}: {name} has no word {index}")
            if original != name or original_index is None:
                fail(f"{path}: word {index} of {name} copies {original}, not a word of {name}")
            if original_index in copies:
                fail(f"{path}: word {original_index} of {name} is both an original and a clone")
        for line in lines[:number] + lines[number + 1:]:
            code = line.partition("//")[0]
            for match in re.finditer(read + r"\s*\[\s*([^\]]*?)\s*\]", code):
                if not match.group(1).isdigit():
                    fail(f"{path}: {name} is read with the index {match.group(1)}, which cannot be redirected")
        assignment = re.compile(rf"\s*{re.escape(name)}\s*\[\s*(\d+)\s*\]\s*<=")
        lines = [line for line in lines
                 if not ((match := assignment.match(line)) and int(match.group(1)) in copies)]
        for index, (original, original_index) in copies.items():
            redirect_reads(lines, name, re.compile(read + rf"\s*\[\s*{index}\s*\]"), f"{name}[{original_index}]", -1)
        return "\n".join(lines)

    # bits of a vector
    if packed is None:
        fail(f"{path}: {name} is a single bit and has no bit {min(copies)}")
    bits = []
    for index in packed:
        if index not in copies:
            bits.append(f"{name}[{index}]")
            continue
        original, original_index = copies[index]
        original_number, _, original_packed, original_words = declaration(lines, original)
        if original_words is not None:
            fail(f"{path}: bit {index} of {name} copies a word of the array {original}")
        if original_index is None and original_packed is not None and len(original_packed) > 1:
            fail(f"{path}: bit {index} of {name} copies the whole vector {original}")
        if original_index is not None and (original_packed is None or original_index not in original_packed):
            fail(f"{path}: {original} has no bit {original_index}")
        if original == name and original_index in copies:
            fail(f"{path}: bit {original_index} of {name} is both an original and a clone")
        if original_number > number:
            fail(f"{path}: {original} is declared after its clone {name}")
        bits.append(original if original_index is None else f"{original}[{original_index}]")
    missing = [index for index in copies if index not in packed]
    if missing:
        fail(f"{path}: {name} has no bit {missing[0]}")
    value = "{" + ", ".join(bits) + "}"

    # A vector of clones alone becomes a wire, as a whole-register clone does.
    if len(copies) == len(packed):
        return merge(text, name, value)

    # A vector that keeps bits of its own keeps its register, and its reads go to
    # a wire with the clone bits taken from their originals, so that synthesis
    # drops the clone bits as unused.
    if port:
        fail(f"{path}: {name} is an output with bits of its own, and a read outside the module cannot be redirected")
    merged = f"{name}_merged"
    if re.search(rf"\b{merged}\b", text):
        fail(f"{path}: the name {merged} is taken")
    redirect_reads(lines, name, re.compile(read), merged, number)
    indent = re.match(r"\s*", lines[number]).group(0)
    lines.insert(number + 1, f"{indent}wire [{packed[0]}:{packed[-1]}] {merged} = {value};")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="RTL with the clones merged")
    parser.add_argument("rtl", help="RTL folder")
    parser.add_argument("out", help="folder for the merged copy, emptied first")
    parser.add_argument("--list", default="doc/clones.csv")
    parser.add_argument("--originals", help="also write a list of the originals alone, for clone_paths.tcl")
    arguments = parser.parse_args()

    lines = [line for line in open(arguments.list, encoding="utf-8") if line.strip() and not line.startswith("#")]
    rows = list(csv.reader(lines))[1:]

    # clones by module file
    # Instances of one module share its file, so a clone listed for each of
    # them is merged once.
    whole = {}
    bits = {}
    originals = []
    for original_path, clone_path, _ in rows:
        original_unit, original, original_index = split_name(original_path)
        clone_unit, clone, clone_index = split_name(clone_path)
        if original_unit != clone_unit:
            fail(f"{clone_path} lies in another unit than {original_path}")
        file_name = MODULE_FILES[clone_unit]
        if clone_index is None:
            if original_index is not None:
                fail(f"{clone_path} is a whole register, and its original {original_path} one bit or word")
            table, key, value = whole.setdefault(file_name, {}), clone, original
        else:
            table, key, value = bits.setdefault(file_name, {}).setdefault(clone, {}), clone_index, (original, original_index)
        if table.setdefault(key, value) != value:
            fail(f"{clone_path} is listed with two originals")
        if original_path not in originals:
            originals.append(original_path)

    if os.path.exists(arguments.out):
        shutil.rmtree(arguments.out)
    shutil.copytree(arguments.rtl, arguments.out)
    for file_name in sorted(set(whole) | set(bits)):
        path = os.path.join(arguments.out, file_name)
        text = open(path, encoding="utf-8").read()
        for clone, original in whole.get(file_name, {}).items():
            text = merge(text, clone, original)
        for clone, copies in bits.get(file_name, {}).items():
            text = merge_bits(text, clone, copies, file_name)
        with open(path, "w", encoding="utf-8") as handle:
            handle.write(text)
    if arguments.originals:
        # each original heads a group of its own name, which clone_paths.tcl counts twice
        with open(arguments.originals, "w", encoding="utf-8") as handle:
            handle.write("register,clone,placed_path\n")
            for original in originals:
                handle.write(f"{original},{original},merged ()\n")
    print(f"merge_clones: {len(rows)} clones of {len(originals)} originals merged into {arguments.out}")


if __name__ == "__main__":
    main()
