#!/usr/bin/env python3
"""Power of the 833 ps grade on the sign-off workload, predicted by group from release 1.1's sign-off runs."""

import argparse
import collections
import gzip
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import sram_power  # noqa: E402
from power_groups import group as cell_group  # noqa: E402
from sram_power import (figure, groups, library_units, probability, read_activity, read_instances,  # noqa: E402
                        read_liberty, read_run_length, table_energy)

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# as scripts/vt_share.tcl counts them
PHYSICAL = ("TAPCELL", "FILLER", "DECAP", "TIEHI", "TIELO")
CLOCK_GROUP = "clock tree buffers and clock gates"
TILE = "rawenc_lane"


def fail(text):
    sys.exit(f"power_predict: FAIL: {text}")


sram_power.fail = fail


def read_table(path, columns):
    try:
        with open(path) as file:
            lines = [line.rstrip("\n").split("\t") for line in file if line.strip()]
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not lines or lines[0] != columns:
        fail(f"{path} does not begin with the header {' '.join(columns)}")
    rows = {}
    for number, fields in enumerate(lines[1:], 2):
        if len(fields) != len(columns):
            fail(f"{path}:{number}: {len(fields)} fields, not {len(columns)}")
        try:
            rows[fields[0]] = {key: (value if key in ("instance", "cell") else float(value))
                               for key, value in zip(columns, fields)}
        except ValueError:
            fail(f"{path}:{number}: numbers not read")
    if not rows:
        fail(f"{path} has no rows")
    return rows


def macro_figures(path):
    try:
        with open(path, "rb") as file:
            figures = tomllib.load(file).get("power", {}).get("macro_mw")
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read {path}: {error}")
    if not isinstance(figures, dict) or not figures:
        fail(f"{path} gives no [power] macro_mw")
    return {name: float(value) for name, value in figures.items()}


def clock_lines(run_log):
    """Period and cycles of clk, which the lane's run logs once for each tile of the bench."""
    try:
        with open(run_log) as file:
            lines = {tuple(line.split()[3:]) for line in file if line.startswith("SIGNOFF clock clk ")}
    except OSError as error:
        fail(f"cannot read {run_log}: {error}")
    if len(lines) != 1:
        fail(f"{run_log} has {len(lines)} different 'SIGNOFF clock clk' lines, not one")
    return list(lines.pop())


def reset_line(run_log):
    """Time out of reset and the run's length in ns, from the activity run's log."""
    try:
        with open(run_log) as file:
            lines = [line.split() for line in file if line.startswith("SIGNOFF reset ")]
    except OSError as error:
        fail(f"cannot read {run_log}: {error}")
    if len(lines) < 1 or any(len(line) != 4 for line in lines):
        fail(f"{run_log} has no line 'SIGNOFF reset RELEASED_NS RUN_NS'")
    try:
        return float(lines[0][2]), float(lines[0][3])
    except ValueError:
        fail(f"{run_log}: reset line not read: {' '.join(lines[0])}")


# standard-cell leakage at the power corner

def cell_leakage(paths):
    """Each cell's leakage in watts, from its leakage_power groups without a when condition."""
    leakage = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        unit = None
        cell = None
        group = None
        try:
            with opener(path, "rt") as file:
                for line in file:
                    if unit is None:
                        match = re.search(r'leakage_power_unit\s*:\s*"?1\s*(pW|nW|uW|mW)"?', line)
                        if match:
                            unit = {"pW": 1e-12, "nW": 1e-9, "uW": 1e-6, "mW": 1e-3}[match.group(1)]
                        continue
                    match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", line)
                    if match:
                        cell = match.group(1)
                        leakage.setdefault(cell, None)
                        continue
                    if re.match(r"\s*leakage_power\s*\(\s*\)\s*\{", line):
                        group = {}
                        continue
                    if group is None:
                        continue
                    match = re.match(r'\s*(value|when|related_pg_pin)\s*:\s*"?([^";]*)"?\s*;', line)
                    if match:
                        group[match.group(1)] = match.group(2).strip()
                    elif line.strip() == "}":
                        if cell is None or "value" not in group:
                            fail(f"{path}: leakage group outside a cell or without a value")
                        if "when" not in group and group.get("related_pg_pin", "VDD") == "VDD":
                            leakage[cell] = (leakage[cell] or 0.0) + float(group["value"]) * unit
                        group = None
        except (OSError, ValueError) as error:
            fail(f"cannot read {path}: {error}")
        if unit is None:
            fail(f"{path} gives no leakage_power_unit")
    return leakage


def slvt_allowance(instances, leakage, target, what):
    """Leakage added when a level's SLVT share of counted cells rises to target."""
    counted = {name: row for name, row in instances.items()
               if not row["cell"].startswith(PHYSICAL) and row["cell"].endswith(("_L", "_SL"))}
    others = [row["cell"] for row in instances.values()
              if not row["cell"].startswith(PHYSICAL) and not row["cell"].endswith(("_L", "_SL"))
              and not row["cell"].startswith("fakeram") and row["cell"] != TILE]
    if others:
        fail(f"{what}: cells of another flavour, such as {others[0]}, which the allowance does not cover")
    lvt = [row for row in counted.values() if row["cell"].endswith("_L")]
    slvt = len(counted) - len(lvt)
    share = slvt / len(counted)
    if target < share:
        fail(f"{what}: target SLVT share {target:.1%} is below the run's {share:.1%}")

    liberty_lvt = liberty_slvt = added = 0.0
    for row in lvt:
        twin = row["cell"][:-1] + "SL"
        own, other = leakage.get(row["cell"]), leakage.get(twin)
        if not own or other is None:
            fail(f"{what}: no leakage at the power corner for {row['cell']} or its twin {twin}")
        liberty_lvt += own
        liberty_slvt += other
        added += row["leakage_w"] * (other / own - 1.0)
    moved = round(target * len(counted)) - slvt
    return {
        "cells": len(counted), "slvt": slvt, "share": share, "target": target, "moved": moved,
        "liberty_lvt": liberty_lvt / len(lvt), "liberty_slvt": liberty_slvt / len(lvt),
        "per_cell": added / len(lvt), "added": moved * added / len(lvt),
    }


# the SRAM bus-pin energy, from the views and the workload's activity

def bus_pin_watts(instance, cell, library, units, activity, slew_ps, path):
    """Internal power that a view gives on the bits of its input buses."""
    high = {}
    watts = 0.0
    types = {group["args"][0]: group for group in groups(library, "type")}
    for bus in groups(cell, "bus"):
        power = groups(bus, "internal_power")
        if not power or bus["attrs"].get("direction") != "input":
            continue
        bus_type = types.get(bus["attrs"].get("bus_type"))
        if bus_type is None:
            fail(f"{path}: bus {bus['args'][0]} has no known bus_type")
        first, last = sorted(int(bus_type["attrs"][key]) for key in ("bit_from", "bit_to"))
        for bit in range(first, last + 1):
            name = f"{instance}.{bus['args'][0]}[{bit}]"
            if name not in activity:
                fail(f"no activity for {name}")
            rate = activity[name][0]
            for table_group in power:
                when = table_group["attrs"].get("when")
                if when:
                    for pin in re.findall(r"\w+", when):
                        if f"{instance}.{pin}" not in activity:
                            fail(f"no activity for {instance}.{pin}, which a when condition names")
                        high[pin] = activity[f"{instance}.{pin}"][1]
                weight = probability(when, high) if when else 1.0
                energy = sum(table_energy(library, table, slew_ps * 1e-12 / units["seconds"], 0.0, path)
                             for table in table_group["groups"] if table["name"] in ("rise_power", "fall_power"))
                watts += weight * energy * units["joules"] * rate / 2
    return watts


def pin_energy(args, instances, activity):
    columns = ["instance", "cell", "bus_pins", "internal_w", "internal_w_still", "total_w", "total_w_still"]
    as_run = read_table(args.pins_run, columns)
    as_bits = read_table(args.pins_bits, columns)
    srams = sorted(name for name, row in instances.items() if row["cell"].startswith("fakeram"))
    if sorted(as_run) != srams or sorted(as_bits) != srams:
        fail(f"the pin tables do not name the {len(srams)} SRAMs of the run's instance table")

    views = {}
    for path in args.sram_lib:
        library = read_liberty(path)
        for cell in groups(library, "cell"):
            views[cell["args"][0]] = (library, library_units(library, path), cell, path)

    rows = []
    for name in srams:
        run, bits = as_run[name], as_bits[name]
        # The session must reproduce the power check's own figure, and the
        # rewritten views must change nothing but the bus pins.
        if abs(run["internal_w"] - instances[name]["internal_w"]) > 1e-6 * instances[name]["internal_w"]:
            fail(f"{name}: the session gives {run['internal_w']:.6e} W, the run's table {instances[name]['internal_w']:.6e} W")
        if abs(bits["internal_w_still"] - run["internal_w_still"]) > 1e-6 * run["internal_w_still"]:
            fail(f"{name}: with the bus pins still, the rewritten views give {bits['internal_w_still']:.6e} W "
                 f"and the run's {run['internal_w_still']:.6e} W")
        if instances[name]["cell"] not in views:
            fail(f"no view for {instances[name]['cell']} among --sram-lib")
        library, units, cell, path = views[instances[name]["cell"]]
        liberty = bus_pin_watts(name, cell, library, units, activity, args.slew_ps, path)
        rows.append({
            "instance": name,
            "charged": run["internal_w"] - run["internal_w_still"],
            "missing": bits["internal_w"] - run["internal_w"],
            "liberty": liberty,
        })
    missing = sum(row["missing"] for row in rows)
    liberty = sum(row["liberty"] for row in rows)
    if liberty <= 0.0:
        fail("the views give no energy on the SRAM bus pins")
    if abs(missing - liberty) > 0.02 * liberty:
        fail(f"the timer with per-bit views adds {missing * 1e3:.4f} mW, "
             f"the views and activity give {liberty * 1e3:.4f} mW")
    return rows


def main():
    flow_home = os.environ.get("FLOW_HOME")
    nldm = os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM") if flow_home else None
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-run", required=True, help="sign-off run folder of release 1.1's top")
    parser.add_argument("--lane-run", required=True, help="sign-off run folder of the lane")
    parser.add_argument("--pins-run", required=True, help="sram_pin_power.tcl table on the run's own views")
    parser.add_argument("--pins-bits", required=True, help="sram_pin_power.tcl table on the per-bit views")
    parser.add_argument("--cell-libs", nargs="+", required=True, help="standard-cell Liberty at the power corner")
    parser.add_argument("--sram-lib", nargs="+",
                        default=[os.path.join(nldm, name) for name in ("fakeram_256x128.lib", "fakeram7_128x64.lib")]
                        if nldm else None)
    parser.add_argument("--limits", default=os.path.join(REPOSITORY, "signoff", "rawenc_eco.limits.toml"))
    parser.add_argument("--period-ns", type=float, required=True, help="the grade's clk period")
    parser.add_argument("--lane-slvt", type=float, required=True, help="the lane's SLVT share to allow for, in %%")
    parser.add_argument("--top-slvt", type=float, required=True, help="the top's SLVT share to allow for, in %%")
    parser.add_argument("--goal-mw", type=float, required=True)
    parser.add_argument("--slew-ps", type=float, default=40.0)
    args = parser.parse_args()
    if not args.sram_lib:
        fail("FLOW_HOME is not set, so give --sram-lib")

    # release 1.1's runs
    top_report = os.path.join(args.top_run, "report.json")
    lane_report = os.path.join(args.lane_run, "report.json")
    top_log = os.path.join(args.top_run, "activity", "run.log")
    period, cycles, run_ns = read_run_length(top_log, top_report)
    lane_clock = clock_lines(os.path.join(args.lane_run, "activity", "run.log"))
    if lane_clock != [f"{period:f}", str(cycles)] or figure(lane_report, "workload_ns") != run_ns:
        fail(f"the lane's run has {' cycles of '.join(reversed(lane_clock))} ns, the top's {cycles} of {period} ns")
    top_mw = figure(top_report, "power_mw")
    lane_mw = figure(lane_report, "power_mw")
    lane_leakage_mw = figure(lane_report, "leakage_power_mw")
    instances = read_instances(os.path.join(args.top_run, "power", "instances.tsv"))
    lane_instances = read_instances(os.path.join(args.lane_run, "power", "instances.tsv"))
    activity = read_activity(os.path.join(args.top_run, "activity", "activity.tcl"))
    fixed = macro_figures(args.limits)

    # top's own instances by group, in watts
    dynamic = collections.defaultdict(float)
    leakage = collections.defaultdict(float)
    tiles = fixed_mw = 0
    for name, row in instances.items():
        if row["cell"] == TILE:
            tiles += 1
            if row["total_w"] != 0.0:
                fail(f"{name} has {row['total_w']} W in the top's table, where the tiles count by their own run")
            continue
        if row["cell"].startswith("fakeram"):
            kind = "sram"
            if row["cell"] not in fixed:
                fail(f"{args.limits} gives no fixed figure for {row['cell']}")
            fixed_mw += fixed[row["cell"]]
        elif cell_group(name, row["cell"]) == CLOCK_GROUP:
            kind = "clock"
        else:
            kind = "cells"
        dynamic[kind] += row["internal_w"] + row["switching_w"]
        leakage[kind] += row["leakage_w"]
    own_mw = sum(row["total_w"] for row in instances.values()) * 1e3
    if tiles == 0:
        fail("no tile in the top's instance table")
    if abs(own_mw + tiles * lane_mw + fixed_mw - top_mw) > 0.005:
        fail(f"the top's instances ({own_mw:.3f} mW), {tiles} tiles of {lane_mw:.3f} mW and {fixed_mw:g} mW of "
             f"fixed SRAM figures do not add up to the run's {top_mw:.3f} mW")
    lane_table_mw = sum(row["total_w"] for row in lane_instances.values()) * 1e3
    if abs(lane_table_mw - lane_mw) > 0.005:
        fail(f"the lane's table adds up to {lane_table_mw:.3f} mW, its report gives {lane_mw:.3f} mW")

    # SLVT allowance at the power corner
    cell_leak = cell_leakage(args.cell_libs)
    lane_slvt = slvt_allowance(lane_instances, cell_leak, args.lane_slvt / 100, "lane")
    top_slvt = slvt_allowance(instances, cell_leak, args.top_slvt / 100, "top")

    # SRAM bus pins that the power check leaves out
    pins = pin_energy(args, instances, activity)

    scale = period / args.period_ns
    lane_dynamic_mw = lane_mw - lane_leakage_mw
    leakage_mw = tiles * lane_leakage_mw + sum(leakage.values()) * 1e3
    missing_mw = sum(row["missing"] for row in pins) * 1e3
    rows = [
        (f"tiles, {tiles} x own sign-off power, dynamic", tiles * lane_dynamic_mw, scale),
        ("top standard cells, dynamic", dynamic["cells"] * 1e3, scale),
        ("top clock tree and clock gates, dynamic", dynamic["clock"] * 1e3, scale),
        ("SRAMs, Liberty power, dynamic", dynamic["sram"] * 1e3, scale),
        ("SRAMs, fixed figures", fixed_mw, 1.0),
        ("leakage, tiles, top cells and SRAMs", leakage_mw, 1.0),
    ]
    release_mw = sum(value for _, value, _ in rows)
    added = [
        (f"SLVT, lane {lane_slvt['share']:.1%} to {lane_slvt['target']:.0%}, x {tiles}", 0.0,
         tiles * lane_slvt["added"] * 1e3),
        (f"SLVT, top {top_slvt['share']:.1%} to {top_slvt['target']:.0%}", 0.0, top_slvt["added"] * 1e3),
        ("SRAM bus-pin energy, left out by sign-off", missing_mw, missing_mw * scale),
    ]
    predicted_mw = sum(value * factor for _, value, factor in rows) + sum(value for _, _, value in added)

    print(f"release 1.1: {cycles} cycles of {period:g} ns ({run_ns:g} ns), {top_mw:.3f} mW")
    print(f"grade: clk at {args.period_ns:g} ns, dynamic power scaled by {scale:.5f}")
    print()
    print(f"{'group':52} {'1.1, mW':>9} {'grade, mW':>10}")
    for label, value, factor in rows:
        print(f"{label:52} {value:9.3f} {value * factor:10.3f}")
    for label, value, grade in added:
        print(f"{label:52} {value:9.3f} {grade:10.3f}")
    print(f"{'total':52} {release_mw:9.3f} {predicted_mw:10.3f}")
    verdict = "met" if predicted_mw <= args.goal_mw else "missed"
    print(f"goal: at most {args.goal_mw:g} mW, {verdict} by {abs(args.goal_mw - predicted_mw):.3f} mW")
    print()

    print("SLVT allowance, leakage at the power corner")
    for what, entry in (("lane", lane_slvt), ("top", top_slvt)):
        print(f"  {what}: {entry['slvt']} of {entry['cells']} cells SLVT ({entry['share']:.1%}), "
              f"{entry['moved']} more for {entry['target']:.0%}; Liberty mean over its LVT cells "
              f"{entry['liberty_lvt'] * 1e12:.0f} pW LVT, {entry['liberty_slvt'] * 1e12:.0f} pW SLVT; "
              f"{entry['per_cell'] * 1e12:.0f} pW more a cell on the workload, {entry['added'] * 1e3:.4f} mW")
    print()

    print("SRAM bus pins (addr_in, wd_in): charged by the run's views, added by per-bit views, from the views' tables")
    for row in pins:
        print(f"  {row['instance']:34} {row['charged'] * 1e3:8.4f} {row['missing'] * 1e3:8.4f} {row['liberty'] * 1e3:8.4f} mW")
    print(f"  {'ten SRAMs':34} {sum(row['charged'] for row in pins) * 1e3:8.4f} {missing_mw:8.4f} "
          f"{sum(row['liberty'] for row in pins) * 1e3:8.4f} mW")
    print()

    # The bench holds rst_n low while it shifts the ring's configuration in,
    # which takes a fixed time on ring_clk, so at a shorter period that part
    # of the run holds more clk cycles. The plain scaling above is exact if
    # a reset cycle costs what a running cycle does, and too high otherwise.
    released_ns, _ = reset_line(top_log)
    reset_ns = run_ns - released_ns
    grade_ns = reset_ns + released_ns / period * args.period_ns
    grade_cycles = round(reset_ns / args.period_ns + released_ns / period)
    dynamic_mw = sum(value * factor for _, value, factor in rows[:4]) + missing_mw * scale
    lowest_mw = dynamic_mw * (run_ns * args.period_ns) / (period * grade_ns)
    print(f"reset: rst_n low for the first {reset_ns:.1f} ns on ring_clk, so the grade's run is about "
          f"{grade_cycles} cycles in {grade_ns:.0f} ns; if reset cycles cost no dynamic power, "
          f"the prediction is {dynamic_mw - lowest_mw:.2f} mW lower ({predicted_mw - dynamic_mw + lowest_mw:.2f} mW)")


if __name__ == "__main__":
    main()
