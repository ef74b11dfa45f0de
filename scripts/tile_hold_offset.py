#!/usr/bin/env python3
"""Hold slack of the tile's own endpoints, flat against the tile alone."""

import argparse
import re
import statistics
import sys

LINE = re.compile(r"^(\S+) \(\S+\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$")
TILE = re.compile(r"^lane\[(\d+)\]\.u_lane/(.+)$")


def fail(text):
    print(f"tile_hold_offset: FAIL: {text}")
    sys.exit(1)


def read(path):
    slacks = {}
    try:
        text = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    started = False
    for number, line in enumerate(text, 1):
        if line.startswith("-----"):
            started = True
            continue
        if not started or not line.strip() or line.startswith(("min_delay", "Endpoint", " ")):
            continue
        match = LINE.match(line)
        if not match:
            fail(f"{path}:{number}: unparsed line: {line[:80]}")
        slacks[match.group(1)] = float(match.group(4))
    if not slacks:
        fail(f"{path} lists no endpoint")
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lane")
    parser.add_argument("flat")
    parser.add_argument("--flat-limit", type=float, required=True, help="slack under which the flat report lists every endpoint")
    args = parser.parse_args()

    alone = read(args.lane)
    flat = read(args.flat)
    offsets = []
    for name, slack in flat.items():
        match = TILE.match(name)
        if not match:
            continue
        pin = match.group(2)
        if pin not in alone:
            fail(f"{pin} is under {args.flat_limit} ps flat in lane {match.group(1)} but not listed alone")
        offsets.append((alone[pin] - slack, name, alone[pin], slack))
    if not offsets:
        fail("no tile endpoint in the flat report")
    offsets.sort()
    values = [offset for offset, *_ in offsets]
    worst_flat = min(offsets, key=lambda item: item[3])
    print(f"tile_hold_offset: {len(offsets)} tile endpoints under {args.flat_limit} ps flat, "
          f"tile alone less flat: median {statistics.median(values):+.2f} ps, "
          f"range {values[0]:+.2f} to {values[-1]:+.2f} ps")
    print(f"tile_hold_offset: worst flat {worst_flat[3]:.2f} ps at {worst_flat[1]}, {worst_flat[2]:.2f} ps alone")
    for offset, name, own, slack in offsets[-5:]:
        print(f"tile_hold_offset: {offset:+.2f} ps at {name} ({own:.2f} alone, {slack:.2f} flat)")


if __name__ == "__main__":
    main()
