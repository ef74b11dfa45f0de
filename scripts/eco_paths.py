#!/usr/bin/env python3
"""Table of the nets that a metal-only change touched: worst setup at SS and
hold at FF through each, before and after, and its routed wire before and
after; and each used spare with its distance to the pins it connects."""

import argparse
import csv
import re
import sys


def fail(text):
    print(f"eco_paths: FAIL: {text}")
    sys.exit(1)


def slacks(path):
    try:
        with open(path) as handle:
            rows = list(csv.reader(handle, delimiter="\t"))
    except OSError as error:
        fail(f"can't read {path}: {error}")
    if not rows or len(rows[0]) != 3:
        fail(f"{path} has no table")
    return {row[0]: row[2] for row in rows[1:]}


def def_nets(path, wanted):
    """Routed length (um) of each wanted net, and each component's place."""
    text = open(path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    places = {m.group(1): (int(m.group(2)), int(m.group(3)))
              for m in re.finditer(r"^\s*- (\S+) \S+ \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text, re.M)}
    nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S).group(1)
    lengths, pins = {}, {}
    for statement in re.split(r"(?<=;)\n", nets):
        match = re.match(r"\s*- (\S+)", statement)
        if not match or match.group(1) not in wanted:
            continue
        name = match.group(1)
        head = re.split(r"\+ (?:ROUTED|FIXED)", statement)[0]
        pins[name] = re.findall(r"\( (\S+) (\S+) \)", head)
        total = 0
        for seg in re.finditer(r"(?:ROUTED|NEW|FIXED) \S+ (?:TAPER )?\( (-?\d+) (-?\d+)(?: -?\d+)? \) \( (\*|-?\d+) (\*|-?\d+)", statement):
            x1, y1 = int(seg.group(1)), int(seg.group(2))
            x2 = x1 if seg.group(3) == "*" else int(seg.group(3))
            y2 = y1 if seg.group(4) == "*" else int(seg.group(4))
            total += abs(x2 - x1) + abs(y2 - y1)
        lengths[name] = total / units
    return lengths, pins, places, units


def rst_table(header, rows):
    widths = [max(len(str(row[k])) for row in [header] + rows) for k in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)), rule]
    lines += ["  ".join(str(c).ljust(w) for c, w in zip(row, widths)) for row in rows]
    lines.append(rule)
    return "\n".join(lines)


parser = argparse.ArgumentParser()
parser.add_argument("--nets", required=True, help="the change's list of nets wired anew and joined")
parser.add_argument("--eco-log", required=True, help="the change's log, with its ECO cell lines")
parser.add_argument("--before-def", required=True)
parser.add_argument("--after-def", required=True)
for name in ("before-ss", "after-ss", "before-ff", "after-ff"):
    parser.add_argument(f"--{name}", required=True)
args = parser.parse_args()

changed = []
with open(args.nets) as handle:
    for line in handle:
        words = line.split()
        if words and words[0] in ("full", "tap"):
            changed.append((words[1], "wired anew" if words[0] == "full" else "joined"))
if not changed:
    fail(f"{args.nets} lists no nets")
names = {name for name, _ in changed}
timing = {key: slacks(getattr(args, key.replace("-", "_"))) for key in ("before-ss", "after-ss", "before-ff", "after-ff")}
before_len, _, _, _ = def_nets(args.before_def, names)
after_len, after_pins, places, units = def_nets(args.after_def, names)

rows = []
added = 0.0
for name, how in changed:
    for key in timing:
        if name not in timing[key]:
            fail(f"{name} is missing from the {key} table")
    before, after = before_len.get(name, 0.0), after_len.get(name)
    if after is None:
        fail(f"{name} is not in {args.after_def}")
    added += after - before
    rows.append([name, how, timing["before-ss"][name], timing["after-ss"][name],
                 timing["before-ff"][name], timing["after-ff"][name], f"{before:.1f}", f"{after:.1f}"])
print(rst_table(["Net", "Change", "Setup SS before", "after", "Hold FF before", "after", "Wire before (um)", "after"], rows))
print(f"\neco_paths: {len(rows)} nets, {added:.1f} um of wire added")

cells = re.findall(r"^ECO cell: (\S+)\s+(\S+)\s+on (\S+)\s+(\S+)", open(args.eco_log).read(), re.M)
if not cells:
    fail(f"{args.eco_log} has no ECO cell lines")
spare_rows = []
for cell, kind, spare, master in cells:
    if spare not in places:
        fail(f"{spare} is not placed in {args.after_def}")
    x, y = places[spare]
    far = 0
    for net, connections in after_pins.items():
        if any(inst == spare for inst, _ in connections):
            for inst, _ in connections:
                if inst in places and inst != spare:
                    px, py = places[inst]
                    far = max(far, abs(px - x) + abs(py - y))
    spare_rows.append([cell, kind, spare, master, f"{x / units:.3f}", f"{y / units:.3f}", f"{far / units:.1f}"])
print()
print(rst_table(["Cell", "Kind", "Spare", "Master", "x (um)", "y (um)", "Farthest pin (um)"], spare_rows))
worst_setup = min(float(row[3]) for row in rows if row[3] not in ("-", "unconstrained"))
worst_hold = min(float(row[5]) for row in rows if row[5] not in ("-", "unconstrained"))
print(f"\neco_paths: worst setup through a changed net {worst_setup:.1f} ps at SS, worst hold {worst_hold:.1f} ps at FF")
