#!/usr/bin/env python3
import argparse
import re
import sys

# ARC CLASSES
# A clock-to-output arc is split into a late copy and an early copy, because a timer takes the
# larger of two arcs on a late path and the smaller on an early one. Setup, hold, recovery and
# removal constraints grow. The clock tree paths move apart.
CONSTRAINT_TYPES = re.compile(r"(setup|hold|recovery|removal)_(rising|falling)")
EDGE_TYPES = {"rising_edge", "falling_edge"}
DELAY_TABLES = {"cell_rise", "cell_fall"}
CONSTRAINT_TABLES = {"rise_constraint", "fall_constraint"}


def shift_values(lines, offset):
    """Add offset to every number of the values(...) statements in the lines."""
    shifted = []
    inside = False
    for line in lines:
        if re.match(r"\s*values\s*\(", line):
            inside = True
        if inside:
            def move(match):
                numbers = [float(text) + offset for text in match.group(1).split(",")]
                return '"' + ",".join(f"{number:.6g}" for number in numbers) + '"'
            line = re.sub(r'"([^"]*)"', move, line)
            if ");" in line:
                inside = False
        shifted.append(line)
    if inside:
        raise ValueError("a values statement does not end")
    return shifted


def table_spans(lines):
    """Start and end line of each table group in a timing group, with its name."""
    spans = []
    depth = 0
    start = None
    name = None
    for number, line in enumerate(lines):
        opening = line.count("{")
        closing = line.count("}")
        if depth == 1 and opening:
            match = re.match(r"\s*([a-z_]+)\s*\(", line)
            name = match.group(1) if match else None
            start = number
        depth += opening - closing
        if depth == 1 and closing and start is not None:
            spans.append((name, start, number))
            start = None
    return spans


def guard_timing(lines, guard):
    """Return the guarded text of one timing() group and the kind of change made."""
    text = "".join(lines)
    match = re.search(r"timing_type\s*:\s*\"?([a-z_]+)", text)
    kind = match.group(1) if match else "combinational"

    def with_offset(tables, offset):
        result = list(lines)
        for name, start, end in table_spans(lines):
            if name in tables:
                result[start:end + 1] = shift_values(lines[start:end + 1], offset)
        return result

    if kind in EDGE_TYPES:
        return with_offset(DELAY_TABLES, guard) + with_offset(DELAY_TABLES, -guard), "split"
    if CONSTRAINT_TYPES.fullmatch(kind):
        return with_offset(CONSTRAINT_TABLES, guard), "constraint"
    if kind == "max_clock_tree_path":
        return with_offset(DELAY_TABLES, guard), "tree"
    if kind == "min_clock_tree_path":
        return with_offset(DELAY_TABLES, -guard), "tree"
    return lines, "kept"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--guard-ps", type=float, required=True)
    parser.add_argument("source")
    parser.add_argument("target")
    arguments = parser.parse_args()

    with open(arguments.source) as handle:
        lines = handle.readlines()
    if not any(re.match(r'\s*time_unit\s*:\s*"1ps"', line) for line in lines):
        print(f"view guard: {arguments.source} is not in ps")
        return 1

    output = []
    counts = {}
    number = 0
    while number < len(lines):
        line = lines[number]
        if not re.match(r"\s*timing\s*\(\s*\)\s*\{", line):
            output.append(line)
            number += 1
            continue
        depth = 0
        end = number
        while end < len(lines):
            depth += lines[end].count("{") - lines[end].count("}")
            if depth == 0:
                break
            end += 1
        if depth:
            print(f"view guard: a timing group from line {number + 1} does not end")
            return 1
        try:
            guarded, kind = guard_timing(lines[number:end + 1], arguments.guard_ps)
        except ValueError as error:
            print(f"view guard: line {number + 1}: {error}")
            return 1
        counts[kind] = counts.get(kind, 0) + 1
        output.extend(guarded)
        number = end + 1

    if not counts.get("split") or not counts.get("constraint"):
        print(f"view guard: {arguments.source} has no clock-to-output or no constraint arc")
        return 1
    with open(arguments.target, "w") as handle:
        handle.write(f"/* Written by flow/handoff/view_guard.py from {arguments.source.split('/')[-1]}: "
                     f"every arc moved {arguments.guard_ps:g} ps towards pessimism. */\n")
        handle.writelines(output)
    summary = ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items()))
    print(f"view guard: {arguments.target}: {summary} timing groups")
    return 0


if __name__ == "__main__":
    sys.exit(main())
