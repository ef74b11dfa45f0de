#!/usr/bin/env python3
"""Setup endpoints of sign-off runs that a shorter clock period breaks, by unit and class."""

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

FACTS = Path("timing/func/SS/sta.tsv")

# record kinds of the timing facts
KNOWN_KINDS = {
    "sdc", "call", "cell", "cell_arc", "clock", "end", "loaded", "nearest", "port", "reference",
    "register", "sink", "slack", "width", "worst", "warning", "unannotated", "no_view",
    "pin_latency", "included", "derived", "origin", "macro_pin", "pad", "diode",
}

ARRAY_ELEMENT = re.compile(r"^\w+\[\d+\]$")


class Fail(Exception):
    pass


def instance_of(point):
    """The instance of a pin name, or None for a port."""
    return point.rsplit("/", 1)[0] if "/" in point else None


def unit_of(instance):
    """The hierarchy prefix that names a unit: the first level, and the
    second too where the first is one element of an array (lane[3].u_buffer)."""
    if instance is None:
        return None
    parts = instance.split(".")
    if len(parts) == 1:
        return "(level's own registers)"
    if ARRAY_ELEMENT.match(parts[0]) and len(parts) >= 3:
        return parts[0] + "." + parts[1]
    return parts[0]


def read_facts(folder):
    path = folder / FACTS
    if not path.is_file():
        raise Fail(f"{path} is missing")
    report = folder / "report.json"
    if not report.is_file():
        raise Fail(f"{report} is missing")
    try:
        header = json.loads(report.read_text())
        name = header["name"]
        design = header["top"]
    except (ValueError, KeyError) as error:
        raise Fail(f"{report} gives no run name or top ({error})")

    slacks = []
    worst = None
    cells = {}
    clocks = {}
    ended = False
    with path.open() as facts:
        for number, line in enumerate(facts, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            where = f"{path}:{number}"
            if kind not in KNOWN_KINDS:
                raise Fail(f"{where}: unknown record '{kind}'")
            if ended:
                raise Fail(f"{where}: record after the end record")
            try:
                if kind == "slack" and fields[1] == "max":
                    if len(fields) != 7 or fields[3] not in ("0", "1"):
                        raise ValueError("not 7 fields")
                    slacks.append({
                        "role": fields[2],
                        "slack": float(fields[4]) * 1000.0,
                        "end": fields[5],
                        "start": fields[6],
                    })
                elif kind == "slack":
                    if fields[1] != "min" or len(fields) != 7:
                        raise ValueError("not a min or max slack")
                    float(fields[4])
                elif kind == "worst" and fields[1] == "max":
                    worst = float(fields[2]) * 1000.0
                elif kind == "cell":
                    for instance in fields[3:]:
                        cells[instance] = fields[1]
                elif kind == "sink":
                    if len(fields) != 4:
                        raise ValueError("not 4 fields")
                    clocks[instance_of(fields[2])] = fields[1]
                elif kind == "end":
                    ended = True
            except (ValueError, IndexError) as error:
                raise Fail(f"{where}: unparsed {kind} line ({error}): {line.strip()}")
    if not ended:
        raise Fail(f"{path} has no end record, so it was cut short")
    if not slacks:
        raise Fail(f"{path} holds no setup slack")
    if worst is None:
        raise Fail(f"{path} gives no worst setup slack")
    lowest = min(item["slack"] for item in slacks)
    if abs(lowest - worst) > 0.01:
        raise Fail(f"{path}: the endpoints' lowest slack {lowest:.3f} ps is not the worst slack {worst:.3f} ps")
    return name, design, slacks, cells, clocks


def classify(item, design, cells, clocks, cut):
    """Path class, unit and the slack that the class loses at the new period.

    Paths inside the core clock lose the whole cut, and so do the stream
    ports, whose external delays stay. A tile's own ports lose half of it,
    since each side of the boundary keeps half the period, and paths on the
    ring clock lose nothing.
    """
    end_instance = instance_of(item["end"])
    start_instance = instance_of(item["start"])
    end_cell = cells.get(end_instance, "")
    start_cell = cells.get(start_instance, "")
    ring_ports = item["start"].startswith("ring_") or item["end"].startswith("ring_")
    start_clock = clocks.get(start_instance)
    end_clock = clocks.get(end_instance)
    on_ring = {start_clock, end_clock} & {"ring_clk"} or ring_ports
    unit = unit_of(end_instance) or unit_of(start_instance)

    if end_cell.startswith("ICG"):
        if ".u_sram.u_gate." in item["end"]:
            return "SRAM clock-gate enable", item["end"].split(".u_sram.u_gate.")[0] + ".u_sram.u_gate", cut
        return "clock-gate enable", unit, cut
    if end_cell.startswith("fakeram") or start_cell.startswith("fakeram"):
        return "SRAM pin", unit, cut
    if end_cell == "rawenc_lane":
        return "tile input (top)", end_instance + " boundary", cut
    if start_cell == "rawenc_lane":
        return "tile output (top)", start_instance + " boundary", cut
    if on_ring:
        if start_clock == end_clock == "ring_clk" or ring_ports:
            return "ring clock", unit, 0.0
        return "ring crossing", unit, cut
    tile_port = design == "rawenc_lane"
    if start_instance is None:
        return "input port", unit, cut / 2 if tile_port else cut
    if item["role"] == "output setup":
        return "output port", unit, cut / 2 if tile_port else cut
    return "reg-to-reg", unit, cut


def table(headings, rows):
    widths = [max(len(str(value)) for value in column) for column in zip(headings, *rows)]
    lines = ["  ".join(str(value).ljust(width) for value, width in zip(headings, widths)).rstrip()]
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
    return "\n".join(lines)


def ps(seconds):
    return seconds * 1e12


def vt_of(cell):
    for suffix, flavour in (("_SL", "SLVT"), ("_L", "LVT"), ("_R", "RVT")):
        if cell.endswith("ASAP7_75t" + suffix):
            return flavour
    return "other"


def stages(paths):
    """Each path stage by stage, with its sums of cell and wire delay."""
    for path in paths:
        if not path.is_file():
            raise Fail(f"{path} is missing")
        for number, line in enumerate(path.read_text().splitlines(), 1):
            try:
                record = json.loads(line)
                check = record["report"]["checks"][0]
                source = check["source_path"]
                launch = check.get("source_clock_path", [])
                capture = check.get("target_clock_path", [])
                missing = [key for key in ("slack", "crpr", "margin", "startpoint", "endpoint") if key not in check]
                if missing:
                    raise KeyError(", ".join(missing))
            except (ValueError, KeyError, IndexError, TypeError) as error:
                raise Fail(f"{path}:{number}: unparsed path ({error})")
            launch_at = ps(launch[-1]["arrival"]) if launch else 0.0
            capture_at = ps(capture[-1]["arrival"]) if capture else 0.0
            cell_delay = wire_delay = 0.0
            flavours = defaultdict(int)
            rows = []
            previous = None
            for point in source:
                arrival = ps(point["arrival"])
                step = arrival - (ps(previous["arrival"]) if previous else launch_at)
                same = previous is not None and previous.get("instance") == point.get("instance") and point.get("instance")
                if previous is None and launch:
                    cell_delay += step
                    what = "clock to output"
                elif same:
                    cell_delay += step
                    flavours[vt_of(point["cell"])] += 1
                    what = "cell"
                elif previous is None:
                    what = "port arrival"
                else:
                    wire_delay += step
                    what = "wire"
                rows.append([point["pin"], point["cell"], what, f"{step:.1f}", f"{arrival:.1f}",
                             f"{ps(point['slew']):.1f}", f"{point.get('capacitance', 0.0) * 1e15:.1f}"
                             if "capacitance" in point else ""])
                previous = point
            print(f"{record['level']}, {record['class']}, {record['unit']}: {check['startpoint']} -> {check['endpoint']}")
            if launch:
                start_text = (f"launch clock {launch_at:.1f}, capture clock {capture_at:.1f}, reconvergence credit "
                              f"{ps(check['crpr']):.1f}, so the capture is {capture_at + ps(check['crpr']) - launch_at:+.1f} ps "
                              f"from the launch")
            else:
                start_text = f"input arrives at {ps(source[0]['arrival']):.1f}, capture clock {capture_at:.1f}"
            print(f"  slack {ps(check['slack']):+.1f} ps; {start_text}; setup or output delay {ps(check['margin']):.1f} ps")
            print(f"  {sum(flavours.values())} logic stages, cell delay {cell_delay:.1f} ps, wire delay {wire_delay:.1f} ps; "
                  + ", ".join(f"{count} {flavour}" for flavour, count in sorted(flavours.items())))
            print("  " + table(["pin", "cell", "step", "delay", "arrival", "slew", "fF"], rows).replace("\n", "\n  "))
            print()


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("runs", nargs="*", type=Path, help="sign-off run folders")
    parser.add_argument("--period", type=float, default=889.0, help="period of the runs, ps")
    parser.add_argument("--target", type=float, default=833.0, help="new period, ps")
    parser.add_argument("--list", type=Path, help="write the listed endpoints here (TSV)")
    parser.add_argument("--worst", type=Path, help="write the worst endpoint of each class and listed unit here (TSV)")
    parser.add_argument("--stages", type=Path, nargs="+", help="print these paths of scripts/triage_paths.tcl stage by stage")
    arguments = parser.parse_args()
    cut = arguments.period - arguments.target
    if arguments.stages:
        stages(arguments.stages)
        return
    if not arguments.runs:
        parser.error("no run folder given")

    listed = []
    chosen = {}
    for folder in arguments.runs:
        level, design, slacks, cells, clocks = read_facts(folder)
        by_class = defaultdict(list)
        by_unit = defaultdict(list)
        for item in slacks:
            kind, unit, loss = classify(item, design, cells, clocks, cut)
            item.update(level=level, design=design, kind=kind, unit=unit, projected=item["slack"] - loss)
            by_class[kind].append(item)
            if item["slack"] < cut:
                by_unit[unit].append(item)
                listed.append(item)

        below = sum(len(items) for items in by_unit.values())
        failing = sum(1 for item in slacks if item["projected"] < 0)
        worst = min(item["slack"] for item in slacks)
        print(f"{level} ({folder}): {len(slacks)} setup endpoints, worst {worst:+.1f} ps, "
              f"{below} under {cut:.0f} ps, {failing} below zero at {arguments.target:.0f} ps")
        rows = []
        for kind, items in sorted(by_class.items(), key=lambda entry: min(item["slack"] for item in entry[1])):
            rows.append([
                kind, len(items), sum(1 for item in items if item["slack"] < cut),
                f"{min(item['slack'] for item in items):+.1f}",
                f"{min(item['projected'] for item in items):+.1f}",
            ])
        print(table(["class", "endpoints", f"under {cut:.0f}", "worst, ps", f"at {arguments.target:.0f}, ps"], rows))
        if by_unit:
            rows = []
            for unit, items in sorted(by_unit.items(), key=lambda entry: (-len(entry[1]), entry[0])):
                kinds = sorted({item["kind"] for item in items})
                rows.append([unit, len(items), f"{min(item['slack'] for item in items):+.1f}", ", ".join(kinds)])
            print(table(["unit", f"under {cut:.0f}", "worst, ps", "classes"], rows))
        for kind, items in by_class.items():
            worst_item = min(items, key=lambda item: item["slack"])
            chosen[(level, worst_item["end"])] = worst_item
        for unit, items in by_unit.items():
            worst_item = min(items, key=lambda item: item["slack"])
            chosen[(level, worst_item["end"])] = worst_item
        print(f"FIGURE triage_{level}_endpoints {below}")
        print(f"FIGURE triage_{level}_failing {failing}")
        print()

    if arguments.list:
        arguments.list.parent.mkdir(parents=True, exist_ok=True)
        with arguments.list.open("w") as out:
            out.write("level\tclass\tunit\tslack_ps\tprojected_ps\tendpoint\tstartpoint\n")
            for item in sorted(listed, key=lambda item: item["slack"]):
                out.write(f"{item['level']}\t{item['kind']}\t{item['unit']}\t{item['slack']:.1f}\t"
                          f"{item['projected']:.1f}\t{item['end']}\t{item['start']}\n")

    if arguments.worst:
        arguments.worst.parent.mkdir(parents=True, exist_ok=True)
        with arguments.worst.open("w") as out:
            out.write("level\tdesign\tclass\tunit\tslack_ps\tendpoint\tstartpoint\n")
            for item in sorted(chosen.values(), key=lambda item: (item["level"], item["slack"])):
                out.write(f"{item['level']}\t{item['design']}\t{item['kind']}\t{item['unit']}\t{item['slack']:.1f}\t"
                          f"{item['end']}\t{item['start']}\n")


if __name__ == "__main__":
    try:
        main()
    except Fail as error:
        print(f"slack_triage: FAIL: {error}")
        sys.exit(1)
