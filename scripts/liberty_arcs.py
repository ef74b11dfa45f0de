#!/usr/bin/env python3
"""Port arcs whose first table value (least slew and load) differs between two Liberty views of one block."""

import argparse
import re
import sys


def fail(text):
    sys.exit(f"liberty_arcs: FAIL: {text}")


def arcs(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    table = {}
    for pin in re.finditer(r'\n\s*pin ?\("?([\w\[\]]+)"?\) \{', text):
        name = pin.group(1)
        end = text.find(" pin(", pin.end())
        body = text[pin.end():end if end > 0 else len(text)]
        for timing in re.finditer(r"timing ?\(\) \{(.*?)\n\s*\}\n\s*\}", body, re.S):
            group = timing.group(1)
            related = re.search(r'related_pin : "?(\w+)"?;', group)
            kind = re.search(r"timing_type : (\w+);", group)
            if not kind:
                fail(f"{path}: an arc of {name} has no type")
            for values in re.finditer(r"\n\s*(\w+) ?\(\w*\) \{\s*values ?\((.*?)\);", group, re.S):
                numbers = [float(number) for number in re.findall(r"-?\d+\.?\d*(?:e-?\d+)?", values.group(2))]
                key = (name, related.group(1) if related else "-", kind.group(1), values.group(1))
                occurrence = 1
                while key + (occurrence,) in table:
                    occurrence += 1
                table[key + (occurrence,)] = numbers[0]
    if not table:
        fail(f"{path}: no timing arcs")
    return table


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("before")
parser.add_argument("after")
parser.add_argument("--threshold-ps", type=float, default=1.0)
arguments = parser.parse_args()

before = arcs(arguments.before)
after = arcs(arguments.after)
if set(before) != set(after):
    fail(f"the views have different arcs: {sorted(set(before) ^ set(after))[:5]}")
moved = sorted(((after[key] - before[key], key) for key in before), key=lambda item: -abs(item[0]))
shown = [item for item in moved if abs(item[0]) >= arguments.threshold_ps]
print(f"liberty_arcs: {len(before)} tables, {len(shown)} moved by {arguments.threshold_ps} ps or more, largest {moved[0][0]:+.1f} ps")
for change, key in shown:
    pin, related, kind, table, occurrence = key
    print(f"{pin:16s} {related:10s} {kind:16s} {table:16s} {occurrence:2d} {before[key]:8.1f} -> {after[key]:8.1f} ({change:+.1f})")
