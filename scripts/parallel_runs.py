#!/usr/bin/env python3
"""Net pairs with the longest parallel runs on neighbouring tracks of one layer of the top's routed DEF."""

import argparse
import collections
import re
import sys

TILE_SIZE = (93582, 93420)


def fail(text):
    print(f"FAIL: {text}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--layer", default="M7")
parser.add_argument("--top", type=int, default=10)
parser.add_argument("--place", help="only pairs whose longest run lies here (band, west, east, channel, tile)")
args = parser.parse_args()

with open(args.def_file) as handle:
    text = handle.read()

units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
pitches = {axis: re.search(rf"^TRACKS {axis} \d+ DO \d+ STEP (\d+) LAYER {args.layer} ;", text, re.M) for axis in "XY"}
components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
nets_section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
if not (units and components and nets_section):
    fail(f"{args.def_file} lacks UNITS, COMPONENTS or NETS")
if not all(pitches.values()):
    fail(f"{args.def_file} has no {args.layer} tracks")
units = int(units.group(1))
pitches = {axis: int(match.group(1)) for axis, match in pitches.items()}

# masters, and the tile origins that set the band and the channels
masters = {}
tiles = {}
for name, master, x, y in re.findall(r"^\s*- (\S+) (\S+) \+[^(;]*\( (\d+) (\d+) \)", components.group(1), re.M):
    name = name.replace("\\", "")
    masters[name] = master
    if master == "rawenc_lane":
        tiles[name.removesuffix(".u_lane")] = (int(x), int(y))
if not tiles:
    fail(f"{args.def_file} places no rawenc_lane tile")
band = (min(y for _, y in tiles.values()) + TILE_SIZE[1], max(y for _, y in tiles.values()))
west_edge = min(x for x, _ in tiles.values())
east_edge = max(x for x, _ in tiles.values()) + TILE_SIZE[0]


def place(x, y):
    for name, (left, bottom) in tiles.items():
        if left <= x <= left + TILE_SIZE[0] and bottom <= y <= bottom + TILE_SIZE[1]:
            return f"tile {name}"
    if x < west_edge:
        return "west"
    if x > east_edge:
        return "east"
    return "band" if band[0] <= y <= band[1] else "channel"


# connections and layer segments of every signal net
pins = {}
net_of = {}
vertical = collections.defaultdict(list)
horizontal = collections.defaultdict(list)
for net in nets_section.group(1).split(";\n")[:-1]:
    name = net.split()[1].replace("\\", "")
    if re.search(r"\+ USE (POWER|GROUND)", net):
        continue
    pins[name] = [(cell.replace("\\", ""), pin) for cell, pin in re.findall(r"\( (\S+) (\S+) \)", net.split("+")[0])]
    for connection in pins[name]:
        net_of[connection] = name
    for statement in re.findall(rf"(?:ROUTED|NEW) {args.layer} ([^\n]*)", net):
        points = []
        for x, y in re.findall(r"\( (\S+) (\S+)(?: \d+)? \)", re.sub(r"RECT \([^)]*\)", "", statement)):
            last = points[-1] if points else (0, 0)
            points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            if x1 == x2 and y1 != y2:
                vertical[x1].append((min(y1, y2), max(y1, y2), name))
            elif y1 == y2 and x1 != x2:
                horizontal[y1].append((min(x1, x2), max(x1, x2), name))
if not vertical and not horizontal:
    fail(f"{args.def_file} has no signal wires on {args.layer}")


def ends(net, seen=None):
    """Ports, macro and tile pins reached through buffers and inverters"""
    seen = seen if seen is not None else set()
    if net in seen:
        return set()
    seen.add(net)
    found = set()
    for cell, pin in pins.get(net, []):
        master = masters.get(cell, "")
        if cell == "PIN":
            found.add(pin)
        elif master.startswith(("BUF", "HB", "INV")):
            found |= ends(net_of.get((cell, "A" if pin == "Y" else "Y")), seen)
        elif master.startswith(("fakeram", "rawenc_lane")):
            found.add(f"{cell.removesuffix('.u_lane').removesuffix('.u_macro')} {pin}")
    return found


# overlap of every pair of nets on tracks one pitch apart
pairs = collections.defaultdict(lambda: [0, 0, None])
for across, tracks, pitch in ((False, vertical, pitches["X"]), (True, horizontal, pitches["Y"])):
    for track, segments in tracks.items():
        for low_a, high_a, net_a in segments:
            for low_b, high_b, net_b in tracks.get(track + pitch, []):
                overlap = min(high_a, high_b) - max(low_a, low_b)
                if net_a == net_b or overlap <= 0:
                    continue
                entry = pairs[tuple(sorted((net_a, net_b)))]
                entry[0] += overlap
                if overlap > entry[1]:
                    middle = (max(low_a, low_b) + min(high_a, high_b)) // 2
                    entry[1:] = [overlap, (middle, track) if across else (track, middle)]

wire = sum(high - low for tracks in (vertical, horizontal) for segments in tracks.values() for low, high, _ in segments)
print(f"{args.layer}: {wire / units:.1f} um of signal wire, track pitches {pitches['X'] / units:.3f} "
      f"and {pitches['Y'] / units:.3f} um, "
      f"{len(pairs)} net pairs on neighbouring tracks")
ranked = [item for item in sorted(pairs.items(), key=lambda item: -item[1][0])
          if not args.place or place(*item[1][2]).startswith(args.place)]
for (net_a, net_b), (total, longest, (x, y)) in ranked[:args.top]:
    print(f"{total / units:8.2f} um, longest {longest / units:6.2f} um at ({x / units:.2f}, {y / units:.2f}), "
          f"{place(x, y)}")
    for net in (net_a, net_b):
        reached = sorted(ends(net))
        more = f" and {len(reached) - 3} more" if len(reached) > 3 else ""
        print(f"    {net}: {', '.join(reached[:3]) or 'no port or macro pin'}{more}")
