#!/usr/bin/env python3
"""A copy of a routed DEF with one cell, wire or via moved by one site or track."""

import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
what = parser.add_mutually_exclusive_group(required=True)
what.add_argument("--cell", action="store_true", help="move the first placed logic cell by one site")
what.add_argument("--wire", metavar="LAYER", help="move the first signal wire on LAYER by one track")
what.add_argument("--via", metavar="NAME", help="move the first signal via NAME by one track of its lower layer")
parser.add_argument("source")
parser.add_argument("target")
arguments = parser.parse_args()

lines = open(arguments.source).read().split("\n")

# pitches from the DEF itself
site_step = None
track_step = {}
for line in lines:
    row = re.match(r"ROW \S+ \S+ -?\d+ -?\d+ \S+ DO \d+ BY \d+ STEP (\d+) ", line)
    if row and site_step is None:
        site_step = int(row.group(1))
    track = re.match(r"TRACKS ([XY]) -?\d+ DO \d+ STEP (\d+) LAYER (\S+) ;", line)
    if track:
        track_step.setdefault((track.group(3), track.group(1)), int(track.group(2)))
    if line.startswith("COMPONENTS"):
        break

section = None
moved = None
for number, line in enumerate(lines):
    if re.match(r"(COMPONENTS|NETS|SPECIALNETS|PINS) \d+ ;", line):
        section = line.split()[0]
        continue
    if line.startswith("END "):
        section = None
        continue

    if arguments.cell and section == "COMPONENTS":
        cell = re.match(r"(    - (\S+) (\S+) .*\+ PLACED \( )(\d+)( \d+ \) \S+ ;)$", line)
        if cell and not re.match(r"(FILLER|TAP|PHY)", cell.group(2)) and not re.match(r"(DECAP|FILL|TAPCELL)", cell.group(3)):
            x = int(cell.group(4))
            lines[number] = "%s%d%s" % (cell.group(1), x + site_step, cell.group(5))
            moved = "cell %s (%s) from x = %d to %d" % (cell.group(2), cell.group(3), x, x + site_step)

    elif arguments.wire and section == "NETS":
        wire = re.match(r"(\s+(?:\+ ROUTED|NEW) %s )\( (\d+) (\d+) \) \( (\S+) (\S+) \)$" % re.escape(arguments.wire), line)
        if wire:
            x, y = int(wire.group(2)), int(wire.group(3))
            if wire.group(4) == "*":
                x += track_step[(arguments.wire, "X")]
                end = "( * %s )" % wire.group(5)
            elif wire.group(5) == "*":
                y += track_step[(arguments.wire, "Y")]
                end = "( %s * )" % wire.group(4)
            else:
                continue
            lines[number] = "%s( %d %d ) %s" % (wire.group(1), x, y, end)
            moved = "wire on %s from ( %s %s ) to ( %d %d ), line %d" % (
                arguments.wire, wire.group(2), wire.group(3), x, y, number + 1)

    elif arguments.via and section == "NETS":
        via = re.match(r"(\s+(?:\+ ROUTED|NEW) (\S+) )\( (\d+) (\d+) \) %s$" % re.escape(arguments.via), line)
        if via:
            x = int(via.group(3)) + track_step[(via.group(2), "X")]
            lines[number] = "%s( %d %s ) %s" % (via.group(1), x, via.group(4), arguments.via)
            moved = "via %s from x = %s to %d, line %d" % (arguments.via, via.group(3), x, number + 1)

    if moved:
        break

if not moved:
    sys.exit("move_def_shape: nothing to move in " + arguments.source)
open(arguments.target, "w").write("\n".join(lines))
print("move_def_shape: %s -> %s" % (moved, arguments.target))
