#!/usr/bin/env python3
"""Timing groups of one cell between two pins, each with its when and
sdf_cond and its tables read at one input slew and load."""

import argparse
import gzip
import re
import sys


def fail(text):
    sys.exit(f"cell_arcs: FAIL: {text}")


def block(text, start):
    """The text of the brace block that opens at or after start."""
    depth = 0
    opening = text.index("{", start)
    for index in range(opening, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:index]
    fail("unbalanced braces")


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", text)]


def segment(index, value):
    """Lower point of the interval that holds value, the end intervals stretched."""
    for low in range(len(index) - 1):
        if value <= index[low + 1]:
            return low
    return len(index) - 2


def lookup(table, slew, load):
    """A table at the slew and load, bilinear between its points as timers read it."""
    first, second, rows = table
    if len(rows) != len(first) or any(len(row) != len(second) for row in rows):
        fail("a table whose size differs from its index")
    row, column = segment(first, slew), segment(second, load)
    x = (slew - first[row]) / (first[row + 1] - first[row])
    y = (load - second[column]) / (second[column + 1] - second[column])
    return ((1 - x) * (1 - y) * rows[row][column] + x * (1 - y) * rows[row + 1][column]
            + (1 - x) * y * rows[row][column + 1] + x * y * rows[row + 1][column + 1])


def tables(group):
    found = {}
    for kind in ("cell_rise", "cell_fall", "rise_transition", "fall_transition"):
        match = re.search(rf"\b{kind}\s*\(\s*\w+\s*\)\s*\{{", group)
        if not match:
            continue
        body = block(group, match.start())
        index = {number: numbers(values) for number, values in re.findall(r'index_(\d)\s*\(\s*"([^"]+)"', body)}
        values = re.search(r"values\s*\((.*?)\);", body, re.S)
        if set(index) != {"1", "2"} or not values:
            fail(f"{kind} without its own two indices and values")
        rows = [numbers(row) for row in re.findall(r'"([^"]+)"', values.group(1))]
        found[kind] = (index["1"], index["2"], rows)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("liberty")
    parser.add_argument("cell")
    parser.add_argument("--from", dest="source", required=True, help="related pin")
    parser.add_argument("--to", dest="target", required=True, help="output pin")
    parser.add_argument("--slew-ps", type=float, required=True)
    parser.add_argument("--load-ff", type=float, required=True)
    arguments = parser.parse_args()

    opener = gzip.open if arguments.liberty.endswith(".gz") else open
    with opener(arguments.liberty, "rt") as handle:
        text = handle.read()
    cell = re.search(rf"\bcell\s*\(\s*\"?{re.escape(arguments.cell)}\"?\s*\)\s*\{{", text)
    if not cell:
        fail(f"no cell {arguments.cell} in {arguments.liberty}")
    cell_text = block(text, cell.start())
    pin = re.search(rf"\bpin\s*\(\s*\"?{re.escape(arguments.target)}\"?\s*\)\s*\{{", cell_text)
    if not pin:
        fail(f"no pin {arguments.target} on {arguments.cell}")
    pin_text = block(cell_text, pin.start())

    rows = []
    for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", pin_text):
        group = block(pin_text, timing.start())
        related = re.search(r'related_pin\s*:\s*"?(\w+)"?', group)
        if not related or related.group(1) != arguments.source:
            continue
        when = re.search(r'\bwhen\s*:\s*"([^"]+)"', group)
        condition = re.search(r'\bsdf_cond\s*:\s*"([^"]+)"', group)
        found = tables(group)
        if len(found) != 4:
            fail(f"a group from {arguments.source} with tables {sorted(found)}")
        read = {kind: lookup(table, arguments.slew_ps, arguments.load_ff) for kind, table in found.items()}
        rows.append((when.group(1) if when else "(none: the default group)", condition.group(1) if condition else "-", read))
    if not rows:
        fail(f"no timing group from {arguments.source} to {arguments.target}")

    print(f"{arguments.cell} {arguments.source} to {arguments.target} at {arguments.slew_ps:g} ps and {arguments.load_ff:g} fF, "
          f"{len(rows)} groups, ps:")
    print("cell_rise\tcell_fall\trise_transition\tfall_transition\twhen\tsdf_cond")
    for when, condition, read in rows:
        print(f"{read['cell_rise']:.3f}\t{read['cell_fall']:.3f}\t{read['rise_transition']:.3f}\t"
              f"{read['fall_transition']:.3f}\t{when}\t{condition}")
    for kind in ("cell_rise", "cell_fall"):
        values = [read[kind] for _, _, read in rows]
        print(f"{kind}: smallest {min(values):.3f}, largest {max(values):.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
