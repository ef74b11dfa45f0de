#!/usr/bin/env python3
"""Power of a level by group, from the sign-off power run's instance table.

usage: power_groups.py INSTANCES.tsv

The table is the power check's per-instance output (instance, cell,
internal, switching, leakage and total power in watts, on the workload's
activity at TT). Groups follow the cell kinds of cell_kinds.py, with the
clock gates counted in the clock tree.
"""

import collections
import csv
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cell_kinds import cell_kind  # noqa: E402


def group(name, cell):
    if cell.startswith("ICG"):
        return "clock tree buffers and clock gates"
    kind = cell_kind(name, cell)
    if kind == "clock tree buffers":
        return "clock tree buffers and clock gates"
    if kind == "synthesized registers and clock gates":
        return "registers"
    return kind


def main(path):
    totals = collections.defaultdict(lambda: [0, 0.0, 0.0])
    with open(path) as table:
        rows = list(csv.DictReader(table, delimiter="\t"))
    if not rows or "total_w" not in rows[0]:
        sys.exit(f"power_groups: no instance rows with total_w in {path}")
    for row in rows:
        entry = totals[group(row["instance"], row["cell"])]
        entry[0] += 1
        entry[1] += float(row["total_w"])
        entry[2] += float(row["leakage_w"])
    print(f"{'group':44} {'cells':>7} {'mW':>8} {'leakage uW':>11}")
    for name, (cells, total, leakage) in sorted(totals.items(), key=lambda item: -item[1][1]):
        print(f"{name:44} {cells:7d} {total * 1e3:8.2f} {leakage * 1e6:11.1f}")
    print(f"{'total':44} {sum(v[0] for v in totals.values()):7d} "
          f"{sum(v[1] for v in totals.values()) * 1e3:8.2f}")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    main(sys.argv[1])
