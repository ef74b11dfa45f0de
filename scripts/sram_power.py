#!/usr/bin/env python3
"""Predicted power of each SRAM and of the top once every SRAM clock is gated by its ce_in."""

import argparse
import csv
import itertools
import json
import math
import os
import re
import sys
import tomllib

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# How the accesses follow from we_in, as each wrapper's parent drives it.
# code_buffer: we_in = !read_now, ce_in = read_now || pop, so reads are the
# cycles with we_in low. rawenc staging: we_in = write_here, ce_in =
# write_here || read_here, so writes are the cycles with we_in high.
ACCESS = {
    "fakeram7_128x64": "reads",
    "fakeram_256x128": "writes",
}
SRAM_LIBS = ["fakeram7_128x64.lib", "fakeram_256x128.lib"]
GATE_LIB = "asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib"
BUFFER_SUFFIX = "_clock_buffer"


def fail(text):
    sys.exit(f"sram_power: FAIL: {text}")


# Liberty reading

def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)


def read_liberty(path):
    try:
        with open(path) as file:
            tokens = liberty_tokens(file.read())
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    root = {"name": "", "args": [], "attrs": {}, "groups": []}
    stack = [root]
    i = 0
    while i < len(tokens):
        token = tokens[i]
        if token in (";", "}"):
            if token == "}":
                if len(stack) == 1:
                    fail(f"{path}: unbalanced braces")
                stack.pop()
            i += 1
            continue
        if i + 1 >= len(tokens):
            fail(f"{path}: ends inside a statement at {token}")
        if tokens[i + 1] == ":" and i + 2 < len(tokens):
            stack[-1]["attrs"][token] = tokens[i + 2].strip('"')
            i += 3
            continue
        if tokens[i + 1] != "(" or ")" not in tokens[i:]:
            fail(f"{path}: statement not read at {token} {tokens[i + 1]}")
        end = tokens.index(")", i)
        args = [word.strip('"') for word in tokens[i + 2:end] if word != ","]
        i = end + 1
        if i < len(tokens) and tokens[i] == "{":
            group = {"name": token, "args": args, "attrs": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
            i += 1
        else:
            stack[-1]["attrs"][token] = args
    if len(stack) != 1 or len(root["groups"]) != 1:
        fail(f"{path}: not one library group")
    return root["groups"][0]


def groups(group, name):
    return [child for child in group["groups"] if child["name"] == name]


def find_cell(library, name, path):
    for cell in groups(library, "cell"):
        if cell["args"] == [name]:
            return cell
    fail(f"{path} has no cell {name}")


def unit(text, units, path):
    match = re.fullmatch(r"(\d*\.?\d+)\s*([a-zA-Z]+)", text.strip())
    if not match or match.group(2).lower() not in units:
        fail(f"{path}: unit {text} not read")
    return float(match.group(1)) * units[match.group(2).lower()]


def library_units(library, path):
    attrs = library["attrs"]
    for name in ("time_unit", "voltage_unit", "leakage_power_unit", "capacitive_load_unit", "nom_voltage"):
        if name not in attrs:
            fail(f"{path} gives no {name}")
    capacitance = attrs["capacitive_load_unit"]
    if len(capacitance) != 2:
        fail(f"{path}: capacitive_load_unit not read")
    farads = unit("".join(capacitance), {"ff": 1e-15, "pf": 1e-12}, path)
    volts = unit(attrs["voltage_unit"], {"v": 1.0, "mv": 1e-3}, path)
    return {
        "seconds": unit(attrs["time_unit"], {"ns": 1e-9, "ps": 1e-12}, path),
        "farads": farads,
        "joules": farads * volts * volts,
        "watts": unit(attrs["leakage_power_unit"], {"w": 1.0, "mw": 1e-3, "uw": 1e-6, "nw": 1e-9, "pw": 1e-12}, path),
        "vdd": unit(attrs["nom_voltage"] + "v", {"v": 1.0}, path) * volts,
    }


def numbers(strings, path):
    try:
        return [[float(value) for value in text.split(",")] for text in strings]
    except ValueError:
        fail(f"{path}: numbers not read in {' '.join(strings)[:80]}")


def between(axis, values, x):
    if len(values) != len(axis):
        fail(f"a table of {len(values)} values on an index of {len(axis)}")
    if len(axis) == 1:
        return values[0]
    k = 1
    while k < len(axis) - 1 and x > axis[k]:
        k += 1
    return values[k - 1] + (values[k] - values[k - 1]) * (x - axis[k - 1]) / (axis[k] - axis[k - 1])


def table_energy(library, table, slew, load, path):
    """Energy of one power table at a slew and load given in the library's own units."""
    values = numbers(table["attrs"].get("values", []), path)
    if not values:
        fail(f"{path}: {table['name']} has no values")
    if table["args"] == ["scalar"]:
        return values[0][0]
    templates = [group for group in groups(library, "power_lut_template") if group["args"] == table["args"]]
    if len(templates) != 1:
        fail(f"{path}: template {table['args']} not found")
    template = templates[0]
    axes = []
    for n in ("1", "2"):
        variable = template["attrs"].get(f"variable_{n}")
        if variable is None:
            break
        index = table["attrs"].get(f"index_{n}") or template["attrs"].get(f"index_{n}")
        if not index:
            fail(f"{path}: no index_{n} for template {table['args'][0]}")
        if variable == "input_transition_time":
            axes.append((numbers(index, path)[0], slew))
        elif variable == "total_output_net_capacitance":
            axes.append((numbers(index, path)[0], load))
        else:
            fail(f"{path}: table variable {variable} not handled")
    if len(axes) == 1:
        return between(axes[0][0], values[0], axes[0][1])
    (first, x), (second, y) = axes
    return between(first, [between(second, row, y) for row in values], x)


# when conditions, evaluated as a probability with independent pins

def condition(text):
    tokens = re.findall(r"\w+|[!*&+|()]|\S", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take() if peek() is not None else None
        if token == "!":
            inner = primary()
            return lambda pins: not inner(pins)
        if token == "(":
            inner = either()
            if take() != ")":
                raise ValueError
            return inner
        if token is None or not re.fullmatch(r"\w+", token):
            raise ValueError
        return lambda pins: pins[token]

    def both():
        terms = [primary()]
        while peek() in ("*", "&"):
            take()
            terms.append(primary())
        return lambda pins: all(term(pins) for term in terms)

    def either():
        terms = [both()]
        while peek() in ("+", "|"):
            take()
            terms.append(both())
        return lambda pins: any(term(pins) for term in terms)

    try:
        function = either()
        if position != len(tokens):
            raise ValueError
    except (ValueError, IndexError):
        fail(f"when condition not read: {text}")
    return function, sorted(set(token for token in tokens if re.fullmatch(r"\w+", token)))


def probability(text, high):
    function, names = condition(text)
    total = 0.0
    for values in itertools.product((False, True), repeat=len(names)):
        pins = dict(zip(names, values))
        weight = 1.0
        for name, value in pins.items():
            if name not in high:
                fail(f"when condition {text} names pin {name} without activity")
            weight *= high[name] if value else 1.0 - high[name]
        if function(pins):
            total += weight
    return total


def pin_groups(cell):
    return [(group["args"][0], group) for group in groups(cell, "pin")]


def internal_watts(library, units, cell, activity, slew_ps, load_ff, path):
    """Internal power of each pin of a cell in watts, from {pin: (toggles per second, high)}."""
    # The VDD and VSS groups both count, each weighted by its when
    # condition, as the power tool charges them.
    high = {pin: values[1] for pin, values in activity.items()}
    slew = slew_ps * 1e-12 / units["seconds"]
    load = load_ff * 1e-15 / units["farads"]
    power = {}
    for name, pin in pin_groups(cell):
        for table_group in groups(pin, "internal_power"):
            if name not in activity:
                fail(f"no activity for pin {name} of {cell['args'][0]}")
            when = table_group["attrs"].get("when")
            weight = probability(when, high) if when else 1.0
            energy = sum(table_energy(library, table, slew, load, path)
                         for table in table_group["groups"] if table["name"] in ("rise_power", "fall_power"))
            power[name] = power.get(name, 0.0) + weight * energy * units["joules"] * activity[name][0] / 2
    return power


def leakage_watts(units, cell, high):
    conditional = [group for group in groups(cell, "leakage_power") if "when" in group["attrs"]]
    if conditional:
        value = sum(probability(group["attrs"]["when"], high) * float(group["attrs"]["value"]) for group in conditional)
    elif "cell_leakage_power" in cell["attrs"]:
        value = float(cell["attrs"]["cell_leakage_power"])
    else:
        fail(f"no leakage given for {cell['args'][0]}")
    return value * units["watts"]


def pin_capacitance_ff(units, cell, name, path):
    for pin_name, pin in pin_groups(cell):
        if pin_name == name and "capacitance" in pin["attrs"]:
            return float(pin["attrs"]["capacitance"]) * units["farads"] / 1e-15
    fail(f"{path}: no capacitance for pin {name}")


# sign-off run files

def read_activity(path):
    # The file ends in the Tcl block that applies the values, which is not read.
    line_pattern = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')
    activity = {}
    applying = False
    try:
        with open(path) as file:
            for number, line in enumerate(file, 1):
                match = line_pattern.fullmatch(line.rstrip("\n"))
                if match and not applying:
                    name = re.sub(r"\\(.)", r"\1", match.group(1))
                    try:
                        activity[name] = (float(match.group(2)), float(match.group(3)))
                    except ValueError:
                        fail(f"{path}:{number}: activity values not read")
                elif line.startswith("foreach ") and not applying:
                    applying = True
                elif not applying:
                    fail(f"{path}:{number}: line not read: {line.strip()[:80]}")
                elif match:
                    fail(f"{path}:{number}: activity after the block that applies it")
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not activity:
        fail(f"no activity lines in {path}")
    return activity


def read_instances(path):
    columns = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    rows = {}
    try:
        with open(path, newline="") as file:
            reader = csv.reader(file, delimiter="\t")
            if next(reader, None) != columns:
                fail(f"{path} does not begin with the header {' '.join(columns)}")
            for number, row in enumerate(reader, 2):
                if len(row) != len(columns):
                    fail(f"{path}:{number}: {len(row)} fields, not {len(columns)}")
                try:
                    rows[row[0]] = {"cell": row[1], **{key: float(value) for key, value in zip(columns[2:], row[2:])}}
                except ValueError:
                    fail(f"{path}:{number}: power not read")
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    return rows


def read_run_length(run_log, report):
    """Clock period in ns, clock cycles, and the run's length in ns."""
    try:
        with open(run_log) as file:
            lines = [line.split() for line in file if line.startswith("SIGNOFF clock clk ")]
    except OSError as error:
        fail(f"cannot read {run_log}: {error}")
    if len(lines) != 1 or len(lines[0]) != 5:
        fail(f"{run_log} has no single line 'SIGNOFF clock clk PERIOD CYCLES'")
    try:
        period, cycles = float(lines[0][3]), int(lines[0][4])
    except ValueError:
        fail(f"{run_log}: clock line not read: {' '.join(lines[0])}")
    # The high times in the activity cover the whole workload_ns, which can
    # end half a cycle after the last cycle counted, so the clock line only
    # checks it.
    run_ns = figure(report, "workload_ns")
    if math.floor(run_ns / period + 1e-6) != cycles:
        fail(f"{report} gives a run of {run_ns} ns, which is not the {cycles} cycles of {period} ns in {run_log}")
    return period, cycles, run_ns


def figure(report, name):
    try:
        with open(report) as file:
            value = json.load(file)["figures"][name]
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"no figure {name} in {report}: {error}")
    if not isinstance(value, (int, float)):
        fail(f"figure {name} in {report} is not a number")
    return float(value)


def power_goal(path):
    try:
        with open(path, "rb") as file:
            goals = tomllib.load(file).get("goal", [])
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read {path}: {error}")
    found = [goal["max"] for goal in goals if goal.get("figure") == "power_mw" and "max" in goal]
    if len(found) != 1:
        fail(f"{path} gives no single power_mw goal")
    return float(found[0])


def sram_rows(args, activity, instances, run_ns, span):
    def whole(high, what):
        count = high * span
        if abs(count - round(count)) > 0.05:
            fail(f"{what} is high for {count:.2f} cycles, not a whole number, so the run length does not fit the activity")
        return round(count)

    srams = {}
    for path in args.sram_lib:
        library = read_liberty(path)
        for cell in groups(library, "cell"):
            srams[cell["args"][0]] = (library, library_units(library, path), cell, path)
    gate_library = read_liberty(args.gate_lib)
    gate_units = library_units(gate_library, args.gate_lib)
    gate_cell = find_cell(gate_library, args.gate_cell, args.gate_lib)
    if "test_mode" not in activity:
        fail("no activity for test_mode, the gates' test enable")

    macros = sorted(name for name, row in instances.items() if row["cell"] in srams)
    if not macros:
        fail(f"no instance of {', '.join(sorted(srams))} in {args.instances}")

    rows = []
    for instance in macros:
        row = instances[instance]
        library, units, cell, path = srams[row["cell"]]
        if row["cell"] not in ACCESS:
            fail(f"{instance}: no rule for the accesses of {row['cell']}")
        pins = {name: activity[f"{instance}.{name}"] for name, _ in pin_groups(cell) if f"{instance}.{name}" in activity}
        for name in ("clk", "ce_in", "we_in"):
            if name not in pins:
                fail(f"no activity for {instance}.{name}")
        clock_rate, clock_high = pins["clk"]
        if abs(clock_rate * run_ns * 1e-9 - 2 * span) > 2:
            fail(f"{instance}.clk toggles {clock_rate * run_ns * 1e-9:.0f} times, "
                 f"not twice in each of {span:.1f} cycles, so it is not a free-running clock")

        # accesses
        ce_high, we_high = pins["ce_in"][1], pins["we_in"][1]
        accesses = whole(ce_high, f"{instance}.ce_in")
        if ACCESS[row["cell"]] == "reads":
            reads = whole(1.0 - we_high, f"{instance}.we_in low")
            writes = accesses - reads
        else:
            writes = whole(we_high, f"{instance}.we_in")
            reads = accesses - writes
        if reads < 0 or writes < 0:
            fail(f"{instance}: ce_in and we_in give {reads} reads and {writes} writes")

        # Internal power is split into the clock's and the other pins'. The
        # views give their bus pins' energy (addr_in, wd_in) in groups at bus
        # level, which the timer in the power check drops, so bus groups are
        # left out here as well, and the table's figure is matched below.
        # scripts/power_predict.py adds that energy back.
        internal = internal_watts(library, units, cell, pins, args.clock_slew_ps, 0.0, path)
        clock_w = internal.pop("clk", 0.0)
        if clock_w <= 0.0:
            fail(f"{path}: no internal energy on clk")
        other_w = sum(internal.values())
        if abs(clock_w + other_w - row["internal_w"]) > 0.01 * row["internal_w"]:
            fail(f"{instance}: internal power {row['internal_w'] * 1e3:.4f} mW in the table, "
                 f"{(clock_w + other_w) * 1e3:.4f} mW from its view and activity")
        cycle_j = clock_w / (clock_rate / 2)
        after_w = cycle_j * accesses / (run_ns * 1e-9) + other_w + row["switching_w"] + row["leakage_w"]

        # gate cell, clocked every cycle, passing the clock in access cycles
        duty = accesses / span
        gate_pins = {
            "CLK": (clock_rate, clock_high),
            "ENA": pins["ce_in"],
            "SE": activity["test_mode"],
            "GCLK": (duty * clock_rate, duty * clock_high),
        }
        # The gate's output net is taken as the SRAM's clk pin, without wire.
        load_ff = pin_capacitance_ff(units, cell, "clk", path)
        gate_w = sum(internal_watts(gate_library, gate_units, gate_cell, gate_pins,
                                    args.clock_slew_ps, load_ff, args.gate_lib).values())
        gate_w += leakage_watts(gate_units, gate_cell, {pin: values[1] for pin, values in gate_pins.items()})
        gate_w += 0.5 * load_ff * 1e-15 * gate_units["vdd"] ** 2 * gate_pins["GCLK"][0]

        rows.append({"instance": instance, "cell": row["cell"], "ce": ce_high, "we": we_high, "reads": reads,
                     "writes": writes, "before": row["total_w"], "after": after_w, "gate": gate_w})
    return rows


def main():
    flow_home = os.environ.get("FLOW_HOME")
    nldm = os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM") if flow_home else None
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("activity", help="activity.tcl of a sign-off run")
    parser.add_argument("instances", help="instances.tsv of the same run")
    parser.add_argument("--run-log", help="the activity run's log (default: run.log beside the activity file)")
    parser.add_argument("--report", help="the run's report.json (default: in the folder above the activity's)")
    parser.add_argument("--goals", default=os.path.join(REPOSITORY, "signoff", "rawenc_eco.toml"))
    parser.add_argument("--sram-lib", nargs="+", default=[os.path.join(nldm, name) for name in SRAM_LIBS] if nldm else None)
    parser.add_argument("--gate-lib", default=os.path.join(nldm, GATE_LIB) if nldm else None)
    parser.add_argument("--gate-cell", default="ICGx4_ASAP7_75t_L")
    parser.add_argument("--clock-slew-ps", type=float, default=40.0)
    args = parser.parse_args()
    if not args.sram_lib or not args.gate_lib:
        fail("FLOW_HOME is not set, so give --sram-lib and --gate-lib")
    folder = os.path.dirname(os.path.abspath(args.activity))
    run_log = args.run_log or os.path.join(folder, "run.log")
    report = args.report or os.path.join(os.path.dirname(folder), "report.json")

    activity = read_activity(args.activity)
    instances = read_instances(args.instances)
    period, cycles, run_ns = read_run_length(run_log, report)
    top_mw = figure(report, "power_mw")
    goal_mw = power_goal(args.goals)
    rows = sram_rows(args, activity, instances, run_ns, run_ns / period)

    # clock buffers that drove one SRAM each, which the gates replace
    macros = {row["instance"] for row in rows}
    buffers = [name for name in instances if name.endswith(BUFFER_SUFFIX) and name[:-len(BUFFER_SUFFIX)] in macros]
    buffers_w = sum(instances[name]["total_w"] for name in buffers)

    before_w = sum(row["before"] for row in rows)
    after_w = sum(row["after"] for row in rows)
    gates_w = sum(row["gate"] for row in rows)
    change_mw = (after_w - before_w + gates_w - buffers_w) * 1e3
    predicted_mw = top_mw + change_mw

    print(f"run: {cycles} cycles of {period:g} ns ({run_ns:g} ns)")
    print(f"clock gates: {args.gate_cell} at {args.clock_slew_ps:g} ps clock slew")
    print()
    heading = ("instance", "cell", "ce_in", "we_in", "reads", "writes", "1.0 mW", "1.1 mW", "gate mW")
    print("{:<34} {:<16} {:>6} {:>6} {:>6} {:>6} {:>7} {:>7} {:>7}".format(*heading))
    for row in rows:
        print(f"{row['instance']:<34} {row['cell']:<16} {row['ce']:6.4f} {row['we']:6.4f} {row['reads']:6d} "
              f"{row['writes']:6d} {row['before'] * 1e3:7.3f} {row['after'] * 1e3:7.3f} {row['gate'] * 1e3:7.4f}")
    print()
    print(f"SRAMs, {len(rows)}: {before_w * 1e3:.3f} mW, predicted {after_w * 1e3:.3f} mW")
    print(f"clock gates added, {len(rows)}: {gates_w * 1e3:+.3f} mW")
    print(f"SRAM clock buffers removed, {len(buffers)}: {-buffers_w * 1e3:+.3f} mW")
    print(f"top: {top_mw:.3f} mW, predicted {predicted_mw:.3f} mW ({change_mw:+.3f} mW)")
    verdict = "met" if predicted_mw <= goal_mw else "missed"
    print(f"goal: at most {goal_mw:g} mW, {verdict} by {abs(goal_mw - predicted_mw):.3f} mW")


if __name__ == "__main__":
    main()
