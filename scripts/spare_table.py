#!/usr/bin/env python3
"""Integration table of the spare cells of revision B's routed levels."""
import argparse
import re
import sys
import textwrap

KINDS = [
    ("nand", "NAND2x1_ASAP7_75t_L", "two-input NAND"),
    ("aoi", "AOI21x1_ASAP7_75t_L", "AND-OR-invert, (A1 A2) + B"),
    ("tie_high", "TIEHIx1_ASAP7_75t_L", "constant 1 for the group's inputs"),
    ("mux", "AO22x1_ASAP7_75t_L", "2:1 mux, with inv_x1 on its select"),
    ("nor", "NOR2x1_ASAP7_75t_L", "two-input NOR"),
    ("oai", "OAI21x1_ASAP7_75t_L", "OR-AND-invert, (A1 + A2) B"),
    ("inv_x1", "INVx1_ASAP7_75t_L", "inverter"),
    ("inv_x4", "INVx4_ASAP7_75t_L", "inverter, four times the drive"),
    ("tie_low", "TIELOx1_ASAP7_75t_L", "constant 0 for the group's inputs"),
    ("buf_x2", "BUFx2_ASAP7_75t_L", "buffer"),
    ("buf_x4", "BUFx4_ASAP7_75t_L", "buffer, twice the drive"),
    ("clock_gate", "ICGx1_ASAP7_75t_L", "clock gate, its clock pin tied low"),
    ("flop", "SDFHx1_ASAP7_75t_L", "scan flop on clk and a chain, D tied low"),
]
MASTERS = {kind: master for kind, master, _ in KINDS}
REPEATER = re.compile(r"^(BUF|HB|INV)")
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")


class Failure(Exception):
    pass


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise Failure(f"{path}: no UNITS line")
    scale = int(units.group(1))

    section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise Failure(f"{path}: no COMPONENTS section")
    cells = {}
    for entry in section.group(1).split(";"):
        entry = " ".join(entry.split())
        if not entry:
            continue
        match = re.match(r"- (\S+) (\S+)(.*)$", entry)
        if not match:
            raise Failure(f"{path}: unparsed component '{entry[:60]}'")
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        cells[name] = {"master": master, "place": place.groups() if place else None}

    section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise Failure(f"{path}: no NETS section")
    nets = {}
    pin_net = {}
    for entry in re.split(r";\s*\n", section.group(1)):
        entry = " ".join(entry.split())
        if not entry:
            continue
        match = re.match(r"- (\S+)(.*)$", entry)
        if not match:
            raise Failure(f"{path}: unparsed net '{entry[:60]}'")
        name, rest = match.groups()
        # connections come before the first property, wiring among them
        connections = CONNECTION.findall(rest.split(" + ")[0])
        nets[name] = connections
        for connection in connections:
            pin_net[connection] = name
    return scale, cells, nets, pin_net


def reached(net, cells, nets, pin_net):
    """Scan inputs, tile scan inputs and ports that a net reaches through repeaters."""
    found = []
    todo = [net]
    seen = set()
    while todo:
        net = todo.pop()
        if net in seen:
            continue
        seen.add(net)
        for cell, pin in nets[net]:
            master = cells.get(cell, {}).get("master", "")
            if cell == "PIN":
                found.append(("port", pin))
            elif master.startswith("SDFH") and pin == "SI":
                found.append(("flop", cell))
            elif master == "rawenc_lane" and pin.startswith("scan_in"):
                found.append(("tile", (cell, pin.replace("scan_in", "scan_out"))))
            elif REPEATER.match(master) and pin == "A" and (cell, "Y") in pin_net:
                todo.append(pin_net[(cell, "Y")])
    return found


def chains(cells, nets, pin_net):
    """Flops of each chain in order from its scan_in port, as {flop: (chain, position, length)}."""
    found = {}
    for cell, port in pin_net:
        match = re.fullmatch(r"scan_in\\?\[(\d+)\\?\]", port) if cell == "PIN" else None
        if not match:
            continue
        chain = int(match.group(1))
        order = []
        net = pin_net[("PIN", port)]
        while True:
            if net is None:
                raise Failure(f"chain {chain} has an unconnected link after {len(order)} flops")
            reach = reached(net, cells, nets, pin_net)
            stops = [stop for stop in reach if stop[0] != "port"]
            ends = [stop for stop in reach if stop[0] == "port" and "scan_out" in stop[1]]
            if len(stops) > 1:
                raise Failure(f"chain {chain} forks after {len(order)} flops")
            if not stops:
                if not ends:
                    raise Failure(f"chain {chain} stops after {len(order)} flops without reaching a scan_out port")
                break
            kind, stop = stops[0]
            if kind == "flop":
                if stop in order:
                    raise Failure(f"chain {chain} loops at {stop}")
                order.append(stop)
                net = pin_net.get((stop, "QN"))
            else:
                net = pin_net.get(stop)
        for position, flop in enumerate(order, 1):
            found[flop] = (chain, position, len(order))
    if not found:
        raise Failure("no scan chain found from a scan_in port")
    return found


def level_table(title, path):
    scale, cells, nets, pin_net = read_def(path)
    on_chain = chains(cells, nets, pin_net)

    groups = {}
    for name, cell in cells.items():
        if not name.startswith("spare"):
            continue
        match = re.fullmatch(r"spare_g(\d+)_(\w+)", name)
        if not match or match.group(2) not in MASTERS:
            raise Failure(f"{path}: {name} is in no spare group")
        groups.setdefault(int(match.group(1)), {})[match.group(2)] = cell
    if not groups:
        raise Failure(f"{path}: no spare cells")

    # Every group is one row of the same cells in the same order, so a
    # group's origin and the offsets give every cell's place.
    offsets = None
    rows = []
    for number in sorted(groups):
        group = groups[number]
        name = f"spare_g{number:02d}"
        if sorted(group) != sorted(MASTERS):
            raise Failure(f"{path}: {name} holds {', '.join(sorted(group))}")
        for kind, cell in group.items():
            if cell["master"] != MASTERS[kind]:
                raise Failure(f"{path}: {name}_{kind} is {cell['master']}")
            if not cell["place"] or cell["place"][0] != "FIXED":
                raise Failure(f"{path}: {name}_{kind} is not fixed")
        status, x0, y0, orient = group[KINDS[0][0]]["place"]
        here = []
        for kind, _, _ in KINDS:
            _, x, y, cell_orient = group[kind]["place"]
            if y != y0 or cell_orient != orient:
                raise Failure(f"{path}: {name}_{kind} is not in its group's row")
            here.append(int(x) - int(x0))
        if offsets is None:
            offsets = here
        elif here != offsets:
            raise Failure(f"{path}: {name} is not laid out as spare_g{min(groups):02d}")
        flop = f"{name}_flop"
        if flop not in on_chain:
            raise Failure(f"{path}: {flop} is on no chain from a scan_in port")
        chain, position, length = on_chain[flop]
        rows.append([name, f"{int(x0) / scale:.3f}", f"{int(y0) / scale:.3f}", orient,
                     f"{chain}", f"{position:,} of {length:,}"])

    lines = [title, "-" * len(title), ""]
    lines += textwrap.wrap(f"{len(groups)} groups of {len(KINDS)} cells, read from ``{path}``. A group's "
                           "origin is the lower left corner of its first cell, in um from the level's origin, "
                           "and each cell lies at the origin plus its offset.", 76) + [""]
    lines += table(["Group", "x (um)", "y (um)", "Orientation", "Flop chain", "Flop position"], rows)
    return lines, offsets, scale, sorted(groups)


def used_spares(path):
    """Spare cells of a changed top that the change took: a logic cell with a
    pin off its group's ties, or a flop whose D is off its tie."""
    _, cells, nets, pin_net = read_def(path)
    used = {}
    for (cell, pin), net in pin_net.items():
        match = re.fullmatch(r"spare_g(\d+)_(\w+)", cell)
        if not match or match.group(2) in ("tie_high", "tie_low"):
            continue
        kind = match.group(2)
        tie = re.fullmatch(rf"spare_g{match.group(1)}_(high|low)", net)
        if kind == "flop" and pin != "D":
            continue
        if not tie:
            used.setdefault(int(match.group(1)), set()).add(kind)
    return used


def changed_table(path, top_groups):
    used = used_spares(path)
    if not used:
        raise Failure(f"{path}: no spare cell is in use")
    rows = []
    remaining = {"band": {}, "west": {}}
    logic = [kind for kind, _, _ in KINDS if kind not in ("tie_high", "tie_low")]
    for number in top_groups:
        region = "band" if number < 18 else "west"
        taken = used.get(number, set())
        for kind in logic:
            if kind not in taken:
                remaining[region][kind] = remaining[region].get(kind, 0) + 1
        if taken:
            rows.append([f"spare_g{number:02d}", ", ".join(kind for kind in logic if kind in taken),
                         ", ".join(kind for kind in logic if kind not in taken) or "none"])
    count = sum(len(kinds) for kinds in used.values())
    lines = ["Revision B1", "-----------", ""]
    lines += textwrap.wrap(f"Revision B1's change of metal alone took {count} of the top's spare cells in "
                           f"{len(used)} groups, read from ``{path}``. The groups that it used, and what "
                           "each still holds:", 76) + [""]
    lines += table(["Group", "Used", "Left"], rows)
    lines += textwrap.wrap("What remains in each region of the top after revision B1:", 76) + [""]
    lines += table(["Region", "Groups"] + logic,
                   [[region, str(sum(1 for n in top_groups if (n < 18) == (region == "band")))]
                    + [str(remaining[region].get(kind, 0)) for kind in logic] for region in ("band", "west")])
    return lines


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    out = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    out += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return out + [rule, ""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane", required=True, help="routed DEF of the lane tile")
    parser.add_argument("--top", required=True, help="routed DEF of the top")
    parser.add_argument("--changed", help="routed DEF of the top after a change that used spares")
    parser.add_argument("--source", default="revision B's lane and top", help="the layouts read, for the header")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        lane, lane_offsets, scale, _ = level_table("Lane tile", args.lane)
        top, top_offsets, _, top_groups = level_table("Top", args.top)
        changed = changed_table(args.changed, top_groups) if args.changed else []
    except Failure as failure:
        sys.exit(f"spare_table: FAIL: {failure}")
    if lane_offsets != top_offsets:
        sys.exit("spare_table: FAIL: the lane's and the top's groups are laid out differently")

    paragraphs = [
        "Revisions B and B2 carry groups of spare cells on a regular grid, over the lane tile's core and over the "
        "top's band and west region, for fixes that change only metal. Every group holds the cells below, in "
        "this order from west to east in one row, and is fixed in place. Each instance is named after its group "
        "and kind, for example ``spare_g03_nand``. The library has no 2:1 mux cell, so the group's AO22x1 makes "
        "one with its inv_x1 on the select.",
        "Every logic input is tied to one of the group's two tie cells, and every output is unloaded. The scan "
        "flop is the exception: only its D is tied low, its clock comes from a leaf of the ``clk`` tree and its "
        "scan enable from ``scan_en``, and it sits on a scan chain, so that a fix can use it without new clock "
        "wiring. Its chain and its position counted from the chain's ``scan_in`` port are given below, and scan "
        "patterns count it like any other flop. The clock gate's clock pin is tied low, so it is off the tree "
        "until a fix connects it.",
    ]
    lines = [
        ".. Generated by scripts/spare_table.py from the routed DEFs of " + args.source + "; regenerate with make spare-table.",
        "",
        "Spare cells",
        "===========",
        "",
    ]
    for paragraph in paragraphs:
        lines += textwrap.wrap(paragraph, 76) + [""]
    lines += table(["Kind", "Cell", "Offset (um)", "Use"],
                   [[kind, master, f"{offset / scale:.3f}", use]
                    for (kind, master, use), offset in zip(KINDS, lane_offsets)])
    lines += lane + top + changed
    open(args.out, "w").write("\n".join(lines))
    print(f"spare_table: {args.out} written")


main()
