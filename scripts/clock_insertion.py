#!/usr/bin/env python3
"""Clock insertion of a Liberty view: the shortest and longest clock tree
path from each clock pin, rising edge, at a given input slew."""

import argparse
import re
import sys


def fail(text):
    sys.exit(f"clock_insertion: FAIL: {text}")


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("liberty")
parser.add_argument("--slew-ps", type=float, default=20.0)
arguments = parser.parse_args()

try:
    text = open(arguments.liberty).read()
except OSError as error:
    fail(str(error))

templates = {}
for name, index in re.findall(r"lu_table_template\((\w+)\)\s*\{[^}]*?index_1\(\"([^\"]+)\"\)", text):
    templates[name] = [float(value) for value in index.split(",")]


def at_slew(template, values):
    """The table's value at the slew, linear between its points."""
    if template not in templates:
        fail(f"no template {template}")
    index = templates[template]
    points = [float(value) for value in values.split(",")]
    if len(points) != len(index):
        fail(f"template {template} has {len(index)} points, the table {len(points)}")
    slew = arguments.slew_ps
    for low in range(len(index) - 1):
        if index[low] <= slew <= index[low + 1]:
            share = (slew - index[low]) / (index[low + 1] - index[low])
            return points[low] + share * (points[low + 1] - points[low])
    fail(f"{slew} ps lies outside template {template}")


found = {}
for pin, body in re.findall(r"pin\(\"?([\w\[\]]+)\"?\)\s*\{(.*?)\n    \}", text, re.S):
    for kind, template, values in re.findall(
            r"timing_type : (min|max)_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\(\"([^\"]+)\"\)", body):
        found.setdefault(pin, {})[kind] = at_slew(template, values)

if not found:
    fail(f"no clock tree path in {arguments.liberty}")
for pin in sorted(found):
    paths = found[pin]
    if set(paths) != {"min", "max"}:
        fail(f"{pin} lacks a {'min' if 'min' not in paths else 'max'}_clock_tree_path")
    print(f"INSERTION {pin} {paths['min']:.1f} to {paths['max']:.1f} ps at {arguments.slew_ps:g} ps, rising")
