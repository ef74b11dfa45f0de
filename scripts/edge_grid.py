#!/usr/bin/env python3
"""Check that no ring_clk edge of a bench falls on a clk edge at a given period."""

import argparse
import math
import re
import sys

STEP_NS = 0.0001


def constant(text, name, path):
    match = re.search(r"localparam\s+(?:real|longint|int)\s+%s\s*=\s*([0-9.]+)\s*;" % name, text)
    if not match:
        sys.exit(f"FAIL: {path} has no {name}")
    return float(match.group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("bench")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--ring-phase-ns", type=float, help="in place of the bench's own")
    args = parser.parse_args()

    with open(args.bench) as source:
        text = source.read()
    ring_phase = args.ring_phase_ns if args.ring_phase_ns is not None else constant(text, "RING_PHASE_NS", args.bench)
    ring_half = constant(text, "RING_HALF_NS", args.bench)
    cycles = int(constant(text, "CYCLE_LIMIT", args.bench))

    # The bench rounds clk's period to its 0.1 ps grid and splits it into a
    # high and a low phase; the ring toggles every half period after its phase.
    period = round(args.period_ns / STEP_NS)
    high = period // 2
    low = period - high
    phase = round(ring_phase / STEP_NS)
    half = round(ring_half / STEP_NS)
    end = cycles * period

    # Rising clk edges lie at low + k * period, falling ones at k * period.
    # A ring edge phase + m * half meets one where m * half = edge - phase
    # (mod period) has a solution m with phase + m * half <= end.
    meetings = []
    for name, offset in (("rising", low % period), ("falling", 0)):
        gap = (offset - phase) % period
        common = math.gcd(half, period)
        if gap % common:
            continue
        modulus = period // common
        m = (gap // common) * pow(half // common, -1, modulus) % modulus if modulus > 1 else 0
        if phase + m * half <= end:
            meetings.append((name, (phase + m * half) * STEP_NS))

    nearest = min(min((phase + m * half - low) % period, (phase + m * half) % period,
                      (low - phase - m * half) % period, (-phase - m * half) % period)
                  for m in range(min(end // half + 1, 4 * period)))

    print(f"edge_grid: clk {period * STEP_NS:.4f} ns ({high * STEP_NS * 1000:.1f} ps high), ring phase {ring_phase} ns, "
          f"half period {ring_half} ns, {cycles} clk cycles")
    if meetings:
        for name, time in meetings:
            print(f"FAIL: a ring_clk edge falls on a {name} clk edge at {time:.4f} ns")
        sys.exit(1)
    print(f"edge_grid: PASS, no ring_clk edge on a clk edge; the nearest lie {nearest * STEP_NS * 1000:.1f} ps apart")


if __name__ == "__main__":
    main()
