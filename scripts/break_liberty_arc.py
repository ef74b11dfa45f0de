#!/usr/bin/env python3
"""Copy of a Liberty view with the tables of one pin's timing group shifted."""

import argparse
import re
import sys


def fail(text):
    sys.exit(f"break_liberty_arc: FAIL: {text}")


def block_end(text, start):
    """Index just past the brace that closes the block opened at or after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    fail("unbalanced braces")


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("liberty")
parser.add_argument("out")
parser.add_argument("--pin", required=True)
parser.add_argument("--timing-type", required=True)
parser.add_argument("--shift-ps", type=float, required=True)
arguments = parser.parse_args()

text = open(arguments.liberty).read()
pin = re.search(rf'\bpin\("{re.escape(arguments.pin)}"\)\s*\{{', text)
if not pin:
    fail(f"no pin {arguments.pin}")
pin_end = block_end(text, pin.start())

groups = []
for timing in re.finditer(r"\btiming\(\)\s*\{", text[pin.start():pin_end]):
    start = pin.start() + timing.start()
    end = block_end(text, start)
    if re.search(rf"timing_type\s*:\s*{re.escape(arguments.timing_type)}\s*;", text[start:end]):
        groups.append((start, end))
if len(groups) != 1:
    fail(f"{len(groups)} {arguments.timing_type} groups on {arguments.pin}, not one")
start, end = groups[0]


def shift(values):
    numbers = re.sub(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", lambda number: f"{float(number.group(0)) + arguments.shift_ps:g}", values.group(2))
    return values.group(1) + numbers + values.group(3)


group, count = re.subn(r"(values\()(.*?)(\);)", shift, text[start:end], flags=re.S)
if count == 0:
    fail(f"no table in the {arguments.timing_type} group of {arguments.pin}")
with open(arguments.out, "w") as handle:
    handle.write(text[:start] + group + text[end:])
print(f"break_liberty_arc: {arguments.pin} {arguments.timing_type}, {count} tables shifted by {arguments.shift_ps:+g} ps, in {arguments.out}")
