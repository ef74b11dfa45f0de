#!/usr/bin/env python3
"""Copy macro Liberty views with each bus's internal_power groups moved onto its bit pins.

usage: sram_bit_views.py OUT_DIR VIEW.lib...

The timer that sign-off runs drops internal_power groups written at bus
level, which the SRAM views use for addr_in and wd_in. The copies carry the
same groups inside a pin group for every bit of the bus, where the timer
reads them, and nothing else changes. They are for the power comparison
of scripts/sram_pin_power.tcl only and never feed timing or the layout.
"""

import os
import re
import sys


def fail(text):
    sys.exit(f"sram_bit_views: FAIL: {text}")


def group_end(text, start, path):
    """Index just past the brace that closes the group opening at or after start."""
    depth = 0
    i = text.index("{", start)
    while i < len(text):
        if text.startswith("/*", i):
            i = text.index("*/", i) + 2
            continue
        if text[i] == '"':
            i = text.index('"', i + 1) + 1
            continue
        if text[i] == "{":
            depth += 1
        elif text[i] == "}":
            depth -= 1
            if depth == 0:
                return i + 1
        i += 1
    fail(f"{path}: group at offset {start} is not closed")


def child_groups(body, name, path):
    """Spans of the groups called name that sit directly in body, not deeper."""
    spans = []
    depth = 0
    i = 0
    pattern = re.compile(rf"{name}\s*\([^)]*\)\s*\{{")
    while i < len(body):
        if depth == 0:
            match = pattern.match(body, i)
            if match:
                end = group_end(body, i, path)
                spans.append((i, end))
                i = end
                continue
        if body[i] == "{":
            depth += 1
        elif body[i] == "}":
            depth -= 1
        i += 1
    return spans


def bus_widths(text, path):
    widths = {}
    for match in re.finditer(r"\btype\s*\(\s*(\w+)\s*\)\s*\{", text):
        body = text[match.end():group_end(text, match.start(), path)]
        first = re.search(r"bit_from\s*:\s*(\d+)", body)
        last = re.search(r"bit_to\s*:\s*(\d+)", body)
        if not first or not last:
            fail(f"{path}: bus type {match.group(1)} gives no bit_from and bit_to")
        widths[match.group(1)] = sorted((int(first.group(1)), int(last.group(1))))
    return widths


def rewrite(text, path):
    widths = bus_widths(text, path)
    pieces = []
    position = 0
    moved = []
    for match in re.finditer(r"\bbus\s*\(\s*(\w+)\s*\)\s*\{", text):
        end = group_end(text, match.start(), path)
        body = text[match.end():end - 1]
        spans = child_groups(body, "internal_power", path)
        if not spans:
            continue
        name = match.group(1)
        if child_groups(body, "pin", path):
            fail(f"{path}: bus {name} already has pin groups")
        bus_type = re.search(r"bus_type\s*:\s*(\w+)", body)
        if not bus_type or bus_type.group(1) not in widths:
            fail(f"{path}: bus {name} has no bus_type with a known width")
        first, last = widths[bus_type.group(1)]

        kept = []
        previous = 0
        for start, stop in spans:
            kept.append(body[previous:start])
            previous = stop
        kept.append(body[previous:])
        power = "\n".join("        " + body[start:stop] for start, stop in spans)
        bits = "".join(f"\n        pin ({name}[{bit}]) {{\n{power}\n        }}" for bit in range(first, last + 1))

        pieces.append(text[position:match.end()])
        pieces.append("".join(kept).rstrip() + bits + "\n    }")
        position = end
        moved.append(f"{name}[{last - first + 1}]")
    pieces.append(text[position:])
    return "".join(pieces), moved


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    out_dir = sys.argv[1]
    os.makedirs(out_dir, exist_ok=True)
    rewritten = 0
    for path in sys.argv[2:]:
        try:
            with open(path) as file:
                text = file.read()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        text, moved = rewrite(text, path)
        with open(os.path.join(out_dir, os.path.basename(path)), "w") as file:
            file.write(text)
        if moved:
            rewritten += 1
            print(f"{os.path.basename(path)}: internal power moved to the bits of {', '.join(moved)}")
        else:
            print(f"{os.path.basename(path)}: copied unchanged")
    if rewritten == 0:
        fail("no view has internal power at bus level, so there is nothing to compare")


if __name__ == "__main__":
    main()
