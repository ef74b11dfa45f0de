#!/usr/bin/env python3
"""Cell count of each unit of a level, from the synthesis that keeps its modules."""

import argparse
import collections
import fnmatch
import gzip
import re
import sys

# Rows of the size tables in the plan, in order. A unit's cells are those
# of the kept modules that its instance patterns name, where the longest
# pattern wins. At the lane, the level's own registers go to the row that
# their names fall under, with the cells of their input cones.
LEVELS = {
    "lane": [
        ("Row input, two transpose stores", ["u_green", "u_chroma"], ["row_valid_q", "row_plane_q", "row_data_q"]),
        ("DCT-II, row and column passes", ["u_rowpass", "u_colpass"], []),
        ("Coefficient store, zigzag read", ["u_coefstore", "u_zigzag"], []),
        ("Quantizer", ["u_coder.u_quant"], []),
        ("Coder and packer", ["u_coder", "u_packer"], []),
        ("Estimators", ["g_estimator[[]*[]].u_estimator"], []),
        ("Control, clock gates", ["u_control", "u_transform_gate", "u_coder_gate", "u_estimator_gate"],
         ["reset_n", "stall_q", "buffer_free_q", "row_room"]),
        ("Scale, word and count registers", [],
         ["held_*", "word_valid", "word_last", "word_data", "count_valid", "count_bits", "count_estimates"]),
    ],
    "top": [
        ("Staging", ["u_writer", "stage[[]*[]].u_sram"], []),
        ("Reconstruction", ["u_recon"], []),
        ("Distributor, row bus", ["u_distributor", "u_row_bus"], []),
        ("Lane buffers", ["lane[[]*[]].u_buffer"], []),
        ("Rate controller", ["u_rate"], []),
        ("Merger", ["u_merger"], []),
        ("Ring, synchronizers", ["u_config_ring", "u_config_core", "u_reset"], []),
    ],
}
BETWEEN = "Not attributed"

# The tiles and SRAMs, which the top's count leaves out
LEFT_OUT = {"lane": set(), "top": {"rawenc_lane", "fakeram_256x128", "fakeram7_128x64"}}

# Rows with one entry per repeated instance, printed with the count of each.
REPEATED = {"Estimators": r"g_estimator\[(\d+)\]", "Lane buffers": r"lane\[(\d+)\]"}


class Cell:
    def __init__(self, kind, name, pins):
        self.kind = kind
        self.name = name
        self.pins = pins


class Module:
    def __init__(self):
        self.cells = []
        self.aliases = []


def read_liberty(paths):
    """Output pins and whether it holds state, for every cell of the libraries."""
    cells = {}
    cell = pin = None
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as lib:
            for line in lib:
                words = line.strip()
                match = re.match(r'cell\s*\(\s*"?([^")\s]+)"?\s*\)', words)
                if match:
                    cell = match.group(1)
                    cells.setdefault(cell, {"outputs": set(), "state": False})
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r'(pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)', words)
                if match:
                    pin = match.group(2)
                elif re.match(r"(ff|latch|ff_bank|latch_bank)\s*\(", words) or words.startswith("clock_gating_integrated_cell"):
                    cells[cell]["state"] = True
                elif pin and re.match(r"direction\s*:\s*(output|inout)", words):
                    cells[cell]["outputs"].add(pin)
    if not cells:
        sys.exit("unit_sizes: no cells read from the Liberty files")
    return cells


def statements(path):
    """Statements of a netlist, comments dropped, escaped names kept whole."""
    with open(path) as netlist:
        text = netlist.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"(?m)//.*$", "", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    statement = []
    for token in re.findall(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bdhoBDHO][0-9a-fA-FxXzZ_]+|\d+|\S", text):
        if token.startswith("\\"):
            token = token[1:]
        if token == "endmodule":
            yield ["endmodule"]
            continue
        statement.append(token)
        if token == ";":
            yield statement
            statement = []
    if statement:
        sys.exit(f"unit_sizes: {path} ends inside a statement: {' '.join(statement[:8])}")


def net_name(tokens):
    """One net from the tokens of a connection, as name or name[bit]."""
    if len(tokens) == 1:
        return tokens[0]
    if len(tokens) == 4 and tokens[1] == "[" and tokens[3] == "]":
        return f"{tokens[0]}[{tokens[2]}]"
    return None


def read_netlist(path):
    modules = {}
    module = None
    for words in statements(path):
        head = words[0]
        if head == "module":
            module = modules.setdefault(words[1], Module())
        elif head == "endmodule":
            module = None
        elif module is None:
            sys.exit(f"unit_sizes: {path}: statement outside a module: {' '.join(words[:8])}")
        elif head in ("input", "output", "inout", "wire"):
            continue
        elif head == "assign":
            equal = words.index("=")
            left, right = net_name(words[1:equal]), net_name(words[equal + 1:-1])
            if left is None or right is None:
                sys.exit(f"unit_sizes: {path}: assignment not read: {' '.join(words)}")
            module.aliases.append((left, right))
        else:
            module.cells.append(read_instance(path, words))
    if not modules:
        sys.exit(f"unit_sizes: no module read from {path}")
    return modules


def connected_nets(path, cell, pin, tokens):
    """Nets on one pin: a net, a bit, a concatenation of those, or constants."""
    if tokens and tokens[0] == "{" and tokens[-1] == "}":
        parts, part = [], []
        for token in tokens[1:-1] + [","]:
            if token == ",":
                parts.append(part)
                part = []
            else:
                part.append(token)
    else:
        parts = [tokens] if tokens else []
    nets = []
    for part in parts:
        if len(part) == 1 and re.match(r"\d+'[bB][01]+$", part[0]):
            continue
        net = net_name(part)
        if net is None:
            sys.exit(f"unit_sizes: {path}: connection not read: {cell}.{pin}")
        nets.append(net)
    return nets


def read_instance(path, words):
    if len(words) < 4 or words[2] != "(" or words[-2] != ")":
        sys.exit(f"unit_sizes: {path}: statement not read: {' '.join(words[:8])}")
    pins = {}
    body = words[3:-2]
    index = 0
    while index < len(body):
        if body[index] == ",":
            index += 1
            continue
        if body[index] != "." or body[index + 2] != "(":
            sys.exit(f"unit_sizes: {path}: connection not read in {words[1]}")
        depth, end = 1, index + 3
        while depth:
            depth += {"(": 1, ")": -1}.get(body[end], 0)
            end += 1
        pins[body[index + 1]] = connected_nets(path, words[1], body[index + 1], body[index + 3:end - 1])
        index = end
    return Cell(words[0], words[1], pins)


def leaf_cells(modules, top):
    """Every leaf cell below the top: (instance path of its module, cell)."""
    if top not in modules:
        sys.exit(f"unit_sizes: no module {top} in the netlist")
    found = []
    stack = [("", top)]
    while stack:
        path, name = stack.pop()
        for cell in modules[name].cells:
            if cell.kind in modules:
                stack.append((f"{path}.{cell.name}" if path else cell.name, cell.kind))
            else:
                found.append((path, cell))
    return found


def usage(cells):
    return collections.Counter(cell.kind for _, cell in cells)


def same_cells(units, recorded):
    """Differences between two cell usages, one line per type."""
    lines = []
    for kind in sorted(set(units) | set(recorded)):
        if units[kind] != recorded[kind]:
            lines.append(f"{kind}: {units[kind]} in the unit synthesis, {recorded[kind]} in the recorded netlist")
    return lines


def register_base(name):
    """Register name without bit index and the synthesis suffix."""
    return re.split(r"[\[$]", name, maxsplit=1)[0]


def matches(text, patterns):
    return any(fnmatch.fnmatchcase(text, pattern) for pattern in patterns)


def own_groups(module, groups, library):
    """Row of each register in the level's own module and of the cells in its input cone."""
    net_source = {}
    for cell in module.cells:
        if cell.kind in library:
            for pin in library[cell.kind]["outputs"]:
                for net in cell.pins.get(pin, []):
                    net_source[net] = cell
    for left, right in module.aliases:
        if right in net_source:
            net_source[left] = net_source[right]

    rows = {}
    for cell in module.cells:
        if cell.kind not in library or not library[cell.kind]["state"]:
            continue
        for title, _, registers in groups:
            if matches(register_base(cell.name), registers):
                rows[cell.name] = title
                break

    # Input cones of the registers, through combinational cells of this
    # module alone. The reset's inverter tree lies in the cones of several
    # rows, so a shared cell goes to the row with the most registers behind
    # it, and on a tie to the row that comes first.
    behind = collections.defaultdict(collections.Counter)
    for cell in module.cells:
        if cell.name not in rows:
            continue
        todo = [net for pin, nets in cell.pins.items() if pin not in library[cell.kind]["outputs"] for net in nets]
        seen = set()
        while todo:
            source = net_source.get(todo.pop())
            if source is None or source.name in seen or library[source.kind]["state"]:
                continue
            seen.add(source.name)
            behind[source.name][rows[cell.name]] += 1
            todo.extend(net for pin, nets in source.pins.items() if pin not in library[source.kind]["outputs"] for net in nets)
    order = [title for title, _, _ in groups]
    for name, registers in behind.items():
        rows[name] = min(registers, key=lambda title: (-registers[title], order.index(title)))
    return rows


def unit_counts(modules, top, groups, library, left_out):
    counts = collections.OrderedDict((title, 0) for title, _, _ in groups)
    counts[BETWEEN] = 0
    repeated = collections.defaultdict(collections.Counter)
    macros = collections.Counter()
    unplaced = []

    rows = own_groups(modules[top], groups, library)
    for path, cell in leaf_cells(modules, top):
        full_name = f"{path}.{cell.name}" if path else cell.name
        if cell.kind in left_out:
            macros[cell.kind] += 1
            continue
        if cell.kind not in library:
            unplaced.append(f"{full_name} ({cell.kind}, in no library)")
            continue
        if path == "":
            title = rows.get(cell.name)
            if title is None and library[cell.kind]["state"] and any(registers for _, _, registers in groups):
                unplaced.append(full_name)
                continue
            counts[title or BETWEEN] += 1
            continue
        best = None
        for title, instances, _ in groups:
            for pattern in instances:
                depth = pattern.count(".") + 1
                prefix = ".".join(path.split(".")[:depth])
                if fnmatch.fnmatchcase(prefix, pattern) and (best is None or depth > best[1]):
                    best = (title, depth)
        if best is None:
            unplaced.append(full_name)
            continue
        counts[best[0]] += 1
        if best[0] in REPEATED:
            index = re.match(REPEATED[best[0]], path)
            repeated[best[0]][int(index.group(1))] += 1
    return counts, repeated, macros, unplaced


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("units", help="hierarchical netlist of the unit synthesis")
    parser.add_argument("recorded", help="flat netlist of the level's own synthesis")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--leave-out", action="append", default=[], metavar="ROW",
                        help="drop a row from the grouping (to see the check fail)")
    arguments = parser.parse_args()

    library = read_liberty(arguments.liberty)
    modules = read_netlist(arguments.units)
    recorded = read_netlist(arguments.recorded)
    groups = [group for group in LEVELS[arguments.level] if group[0] not in arguments.leave_out]
    if len(groups) + len(arguments.leave_out) != len(LEVELS[arguments.level]):
        sys.exit(f"unit_sizes: --leave-out names no row of the {arguments.level}")

    failures = []
    units_usage = usage(leaf_cells(modules, arguments.top))
    differences = same_cells(units_usage, usage(leaf_cells(recorded, arguments.top)))
    if differences:
        failures.append(f"{len(differences)} cell types differ from {arguments.recorded}")
        for line in differences[:20]:
            print(f"  {line}")

    left_out = LEFT_OUT[arguments.level]
    counts, repeated, macros, unplaced = unit_counts(modules, arguments.top, groups, library, left_out)
    if unplaced:
        failures.append(f"{len(unplaced):,} cells in no unit, such as {', '.join(sorted(unplaced)[:3])}")

    width = max(len(title) for title in counts) + 2
    print(f"{arguments.level} ({arguments.top})")
    for title, count in counts.items():
        line = f"  {title:<{width}}{count:>7,}"
        if title in repeated:
            each = repeated[title]
            mean = round(sum(each.values()) / len(each))
            line += f"  ({len(each)} x {mean:,}, each {min(each.values()):,} to {max(each.values()):,})"
        print(line)
    total = sum(counts.values())
    print(f"  {'Total':<{width}}{total:>7,}")
    if macros:
        print("  left out: " + ", ".join(f"{count} {kind}" for kind, count in sorted(macros.items())))
    if not differences:
        kinds = len(set(units_usage) - left_out)
        print(f"  same {kinds} cell types, in the same numbers, as {arguments.recorded}")

    for failure in failures:
        print(f"FAIL: {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
