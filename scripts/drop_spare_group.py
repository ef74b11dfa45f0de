#!/usr/bin/env python3
"""A placed DEF without one spare group, its flop's chain closed around it."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--group", type=int, required=True)
args = parser.parse_args()

group = f"spare_g{args.group:02d}_"
flop = group + "flop"
lines = open(args.source).read().split("\n")


def entries(section):
    """Index ranges of each '- ...;' entry between SECTION and END SECTION."""
    start = next(i for i, line in enumerate(lines) if line.startswith(section + " "))
    end = next(i for i, line in enumerate(lines) if line.startswith("END " + section))
    found = []
    i = start + 1
    while i < end:
        if lines[i].lstrip().startswith("- "):
            first = i
            while not lines[i].rstrip().endswith(";"):
                i += 1
            found.append((first, i + 1))
        i += 1
    return start, found


# components of the group
start, components = entries("COMPONENTS")
dropped = [(a, b) for a, b in components if lines[a].split()[1].startswith(group)]
if len(dropped) < 2:
    sys.exit(f"drop_spare_group: {group}* has {len(dropped)} cells in {args.source}")
kept_components = len(components) - len(dropped)

# The flop's scan output net goes: its loads join the flop's scan input net.
start_nets, nets = entries("NETS")
texts = {a: " ".join(lines[a:b]) for a, b in nets}
scan_in = [a for a in texts if f"( {flop} SI )" in texts[a]]
scan_out = [a for a in texts if f"( {flop} QN )" in texts[a]]
if len(scan_in) != 1 or len(scan_out) != 1:
    sys.exit(f"drop_spare_group: {flop} is on {len(scan_in)} scan input and {len(scan_out)} scan output nets")
loads = [pin for pin in re.findall(r"\( \S+ \S+ \)", texts[scan_out[0]]) if not pin.startswith(f"( {flop} ")]

pin = re.compile(r"\( " + re.escape(group) + r"\S+ \S+ \) ?")
new_nets = {}
removed_nets = 0
for a, b in nets:
    name = lines[a].split()[1]
    if a == scan_out[0] or name.startswith(group):
        removed_nets += 1
        continue
    text = "\n".join(lines[a:b])
    text = pin.sub("", text)
    if a == scan_in[0]:
        text = re.sub(r"^(\s*- \S+)", lambda match: match.group(1) + " " + " ".join(loads), text, count=1)
    new_nets[a] = text

out = []
skip = set()
for a, b in dropped:
    skip.update(range(a, b))
for a, b in nets:
    skip.update(range(a, b))
for i, line in enumerate(lines):
    if i == start:
        out.append(f"COMPONENTS {kept_components} ;")
    elif i == start_nets:
        out.append(f"NETS {len(nets) - removed_nets} ;")
    elif i in new_nets:
        out.append(new_nets[i])
    elif i not in skip:
        out.append(line)
open(args.target, "w").write("\n".join(out))
print(f"drop_spare_group: {len(dropped)} cells of {group}* and {removed_nets} nets removed, "
      f"{len(loads)} scan loads of {flop} moved to its scan input net")
