#!/usr/bin/env python3
"""Tile boundary paths of the top through the lane's model against flat timing."""

import argparse
import json
import statistics
import sys
from pathlib import Path

PS = 1e12


class Fail(Exception):
    pass


def read_records(path):
    if not path.is_file():
        raise Fail(f"{path} is missing")
    records = {}
    with path.open() as lines:
        for number, line in enumerate(lines, 1):
            try:
                record = json.loads(line)
                check = record["report"]["checks"]
                if len(check) != 1:
                    raise ValueError(f"{len(check)} paths")
                key = (record["kind"], record["start"], record["through"], record["end"])
            except (ValueError, KeyError, TypeError) as error:
                raise Fail(f"{path}:{number}: unparsed record ({error})")
            records[key] = check[0]
    if not records:
        raise Fail(f"{path} holds no path")
    return records


def read_pairs(path):
    if not path.is_file():
        raise Fail(f"{path} is missing")
    pairs = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 4 or fields[0] not in ("in", "out"):
            raise Fail(f"{path}:{number}: unparsed pair: {line}")
        pairs.append(tuple(fields))
    return pairs


def tile_of(pin):
    return pin.split("/", 1)[0]


def inside(point, tile):
    return point["pin"].startswith(tile + "/")


def first_inside(points, tile):
    for point in points:
        if inside(point, tile):
            return point
    raise Fail(f"no point of {tile} in a flat path")


def last_before(points, tile):
    found = None
    for point in points:
        if inside(point, tile):
            return found
        found = point
    raise Fail(f"the flat path never enters {tile}")


def first_after(points, tile):
    entered = False
    for point in points:
        if inside(point, tile) or point["pin"] == tile:
            entered = True
        elif entered:
            return point
    raise Fail(f"the path never leaves {tile}")


def named(points, pin):
    for point in points:
        if point["pin"] == pin:
            return point
    raise Fail(f"{pin} is not on the path")


# Each gap (model slack less flat slack) is split into the clock at the
# tile's clock pin, the clock reconvergence credit, the top's side of the
# path up to the tile pin and the tile's side behind it. Flat paths list
# leaf pins only, so the tile pin is placed between the last top pin and
# the first pin inside the tile.
def split_input(through, model, flat):
    """Gap terms of top register -> tile input -> tile register."""
    tile = tile_of(through)
    clock_pin = tile + "/clk"
    source_m = model["source_path"]
    source_f = flat["source_path"]
    driver_m = source_m[-2]
    driver_f = last_before(source_f, tile)
    if driver_m["pin"] != driver_f["pin"]:
        raise Fail(f"{through}: the tile is driven by {driver_m['pin']} through the model and {driver_f['pin']} flat")
    clock_m = named(model["target_clock_path"], clock_pin)["arrival"]
    clock_f = first_inside(flat["target_clock_path"], tile)["arrival"]
    capture_f = flat["target_clock_path"][-1]["arrival"]
    insertion = capture_f - clock_f
    terms = {
        "clock": clock_m - clock_f,
        "crpr": model["crpr"] - flat["crpr"],
        "top": driver_f["arrival"] - driver_m["arrival"],
        "tile": (flat["data_arrival_time"] - driver_f["arrival"] + flat["margin"] - insertion)
        - (model["data_arrival_time"] - driver_m["arrival"] + model["margin"]),
    }
    detail = {
        "register": flat["endpoint"],
        "insertion": insertion,
        "model_setup": model["margin"],
        "flat_inside": flat["data_arrival_time"] - driver_f["arrival"] + flat["margin"] - insertion,
    }
    return terms, detail


def split_output(through, model, flat):
    """Gap terms of tile register -> tile output -> top register."""
    tile = tile_of(through)
    clock_pin = tile + "/clk"
    clock_m = named(model["source_clock_path"], clock_pin)["arrival"]
    clock_f = first_inside(flat["source_clock_path"], tile)["arrival"]
    launch_f = flat["source_clock_path"][-1]["arrival"]
    after_m = first_after(model["source_path"], tile)
    after_f = first_after(flat["source_path"], tile)
    if after_m["pin"] != after_f["pin"]:
        raise Fail(f"{through}: the tile drives {after_m['pin']} through the model and {after_f['pin']} flat")
    capture_m = model["target_clock_path"][-1]["arrival"] if model["target_clock_path"] else 0.0
    capture_f = flat["target_clock_path"][-1]["arrival"] if flat["target_clock_path"] else 0.0
    terms = {
        "clock": clock_f - clock_m,
        "crpr": model["crpr"] - flat["crpr"],
        "top": (flat["data_arrival_time"] - after_f["arrival"]) - (model["data_arrival_time"] - after_m["arrival"])
        + (capture_m - capture_f) + (flat["margin"] - model["margin"]),
        "tile": (after_f["arrival"] - clock_f) - (after_m["arrival"] - clock_m),
    }
    detail = {
        "register": flat["startpoint"],
        "insertion": launch_f - clock_f,
        "model_arc": after_m["arrival"] - clock_m,
        "flat_inside": after_f["arrival"] - clock_f,
    }
    return terms, detail


def table(headings, rows):
    widths = [max(len(str(value)) for value in column) for column in zip(headings, *rows)]
    lines = ["  ".join(str(value).ljust(width) for value, width in zip(headings, widths)).rstrip()]
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("model", type=Path, help="model session folder (pairs.tsv, model.json)")
    parser.add_argument("flat", type=Path, help="flat session folder (flat.json)")
    parser.add_argument("--facts", type=Path, help="the top's sign-off timing facts, to check the model session against")
    parser.add_argument("--worst", type=int, default=20, help="paths in the table")
    parser.add_argument("--out", type=Path, help="write every pair here (TSV)")
    arguments = parser.parse_args()

    pairs = read_pairs(arguments.model / "pairs.tsv")
    model = read_records(arguments.model / "model.json")
    flat = read_records(arguments.flat / "flat.json")

    rows = []
    untimed = {"in": 0, "out": 0}
    no_flat = []
    for pair in pairs:
        kind, start, through, end = pair
        if pair not in model:
            untimed[kind] += 1
            continue
        if pair not in flat:
            no_flat.append(pair)
            continue
        split = split_input if kind == "in" else split_output
        terms, detail = split(through, model[pair], flat[pair])
        slack_m = model[pair]["slack"] * PS
        slack_f = flat[pair]["slack"] * PS
        gap = slack_m - slack_f
        # The report gives four significant figures, so times past 1 ns
        # are read to 1 ps and the terms need not add up exactly.
        if abs(sum(terms.values()) * PS - gap) > 2.0:
            raise Fail(f"{through}: the terms add to {sum(terms.values()) * PS:.2f} ps, not the gap {gap:.2f} ps")
        rows.append({"kind": kind, "start": start, "through": through, "end": end, "model": slack_m, "flat": slack_f,
                     "gap": gap, **{name: value * PS for name, value in terms.items()},
                     **{name: (value * PS if isinstance(value, float) else value) for name, value in detail.items()}})
    if not rows:
        raise Fail("no pair was timed both ways")

    # the model session against the sign-off's own figures for the tile inputs
    if arguments.facts:
        if not arguments.facts.is_file():
            raise Fail(f"{arguments.facts} is missing")
        signed = {}
        for line in arguments.facts.read_text().splitlines():
            fields = line.split("\t")
            if fields[0] == "slack" and fields[1] == "max":
                signed[fields[5]] = float(fields[4]) * 1000.0
        differences = [abs(signed[row["through"]] - row["model"]) for row in rows if row["kind"] == "in" and row["through"] in signed]
        if not differences:
            raise Fail(f"{arguments.facts} holds none of the tile inputs")
        print(f"model session against sign-off: {len(differences)} tile inputs, largest difference {max(differences):.2f} ps")
        print(f"FIGURE gap_model_vs_signoff_ps {max(differences):.2f}")

    print(f"pairs timed both ways: {len(rows)}; untimed through the model: {untimed['in']} inputs, "
          f"{untimed['out']} outputs; without a flat path: {len(no_flat)}")
    for pair in no_flat[:10]:
        print("  no flat path: " + " ".join(pair))

    for kind, label in (("in", "top register -> tile input -> tile register"),
                        ("out", "tile register -> tile output -> top register")):
        chosen = [row for row in rows if row["kind"] == kind]
        if not chosen:
            continue
        gaps = sorted(row["gap"] for row in chosen)
        worst_model = min(row["model"] for row in chosen)
        worst_flat = min(row["flat"] for row in chosen)
        print(f"\n{label}: {len(chosen)} paths")
        print(f"  worst slack through the model {worst_model:+.1f} ps, flat {worst_flat:+.1f} ps")
        print(f"  gap (model less flat): min {gaps[0]:+.1f}, median {statistics.median(gaps):+.1f}, "
              f"max {gaps[-1]:+.1f} ps")
        for term in ("clock", "crpr", "top", "tile"):
            values = [row[term] for row in chosen]
            print(f"  term {term:5s}: min {min(values):+.1f}, median {statistics.median(values):+.1f}, max {max(values):+.1f} ps")
        edges = [-100, -10, -5, -2, 2, 5, 10, 15, 20, 30, 40, 100]
        counts = []
        for low, high in zip(edges, edges[1:]):
            counts.append([f"{low:+d} to {high:+d}", sum(1 for gap in gaps if low <= gap < high)])
        outside = len(gaps) - sum(count for _, count in counts)
        if outside:
            counts.append(["outside", outside])
        print(table(["gap, ps", "paths"], counts))
        print(f"FIGURE gap_{kind}_median_ps {statistics.median(gaps):.1f}")
        print(f"FIGURE gap_{kind}_max_ps {gaps[-1]:.1f}")
        print(f"FIGURE flat_{kind}_worst_ps {worst_flat:.1f}")

    print(f"\nworst {arguments.worst} boundary paths, flat")
    worst_rows = []
    for row in sorted(rows, key=lambda row: row["flat"])[:arguments.worst]:
        far = row["start"] if row["kind"] == "in" else row["end"]
        worst_rows.append([row["kind"], row["through"], far, row["register"], f"{row['model']:+.1f}", f"{row['flat']:+.1f}",
                           f"{row['gap']:+.1f}", f"{row['clock']:+.1f}", f"{row['crpr']:+.1f}", f"{row['top']:+.1f}",
                           f"{row['tile']:+.1f}", f"{row['insertion']:.1f}"])
    print(table(["dir", "tile pin", "top end", "tile register", "model", "flat", "gap", "clock", "crpr", "top", "tile",
                 "tile clock"], worst_rows))

    if arguments.out:
        arguments.out.parent.mkdir(parents=True, exist_ok=True)
        names = ["kind", "through", "start", "end", "register", "model", "flat", "gap", "clock", "crpr", "top", "tile",
                 "insertion"]
        with arguments.out.open("w") as out:
            out.write("\t".join(names) + "\n")
            for row in sorted(rows, key=lambda row: row["flat"]):
                out.write("\t".join(f"{row[name]:.2f}" if isinstance(row[name], float) else str(row[name])
                                    for name in names) + "\n")


if __name__ == "__main__":
    try:
        main()
    except Fail as error:
        print(f"boundary_gap: FAIL: {error}")
        sys.exit(1)
