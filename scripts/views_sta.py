#!/usr/bin/env python3
"""Liberty views of a level against the routed level, both in one timer."""

import argparse
import re
import sys

failures = []


def fail(text):
    failures.append(text)
    print(f"FAIL: {text}")


def harness(arguments):
    """A top that holds one instance of the view, port for port."""
    try:
        text = open(arguments.netlist).read()
    except OSError as error:
        sys.exit(f"views_sta: FAIL: {error}")
    body = re.search(rf"^module {re.escape(arguments.design)} \((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    if not body:
        sys.exit(f"views_sta: FAIL: no module {arguments.design} in {arguments.netlist}")
    names = [name.strip() for name in body.group(1).split(",")]
    declared = {}
    for direction, width, listed in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([^;]+);", body.group(2), re.M):
        for name in (item.strip() for item in listed.split(",")):
            declared[name] = f"{direction} {width or ''}{name};"
    missing = [name for name in names if name not in declared]
    if missing or not names:
        sys.exit(f"views_sta: FAIL: ports without a declaration in {arguments.netlist}: {missing[:5]}")
    lines = [f"module {arguments.top} ({', '.join(names)});"]
    lines += [f"  {declared[name]}" for name in names]
    lines.append(f"  {arguments.design} u_view (" + ", ".join(f".{name}({name})" for name in names) + ");")
    lines.append("endmodule")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def read_table(path):
    """Each port's slack and each clock's insertion from one session."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(str(error))
        return None
    if not lines or not lines[0].startswith("# "):
        fail(f"{path}: no header line")
        return None
    table = {"header": lines[0][2:].split(), "arcs": {}, "insertion": {}}
    for number, line in enumerate(lines[1:], 2):
        words = line.split()
        try:
            if words[0] == "ARC" and len(words) == 5:
                table["arcs"][(words[1], words[2])] = (None if words[3] == "none" else float(words[3]), words[4])
            elif words[0] == "INSERTION" and len(words) == 5:
                table["insertion"][(words[1], words[2])] = (float(words[3]), float(words[4]))
            else:
                raise ValueError
        except (ValueError, IndexError):
            fail(f"{path}:{number}: unparsed line")
            return None
    if not table["arcs"] or not table["insertion"]:
        fail(f"{path}: no port or insertion lines")
        return None
    return table


def compare(arguments):
    routed, views = read_table(arguments.routed), read_table(arguments.views)
    if routed is None or views is None:
        return finish(arguments)
    if routed["header"][:1] != ["routed"] or views["header"][:1] != ["views"] or routed["header"][1:2] != views["header"][1:2]:
        fail(f"{arguments.label}: tables of {' '.join(routed['header'][:2])} and {' '.join(views['header'][:2])}, "
             "not of one check on the routed level and its views")
        return finish(arguments)

    # port arcs
    if set(routed["arcs"]) != set(views["arcs"]):
        fail(f"ports differ, only routed {sorted(set(routed['arcs']) - set(views['arcs']))[:5]}, "
             f"only in the views {sorted(set(views['arcs']) - set(routed['arcs']))[:5]}")
        return finish(arguments)
    rows = []
    for key in sorted(routed["arcs"]):
        (routed_slack, far), (views_slack, _) = routed["arcs"][key], views["arcs"][key]
        if routed_slack is None and views_slack is None:
            continue
        if key[0] in arguments.exception:
            print(f"note: {arguments.label} {key[0]} not judged (its bound is an exception that no Liberty arc carries), "
                  f"routed {routed_slack} ps, views {views_slack} ps")
            continue
        if routed_slack is None or views_slack is None:
            fail(f"{arguments.label} {key[0]}: an arc on one side only, routed {routed_slack}, views {views_slack}")
            continue
        rows.append((views_slack - routed_slack, key[0], routed_slack, views_slack, far))
    if not rows:
        fail(f"{arguments.label}: no port arc timed on both sides")
        return finish(arguments)
    checks = {check for _, check in routed["arcs"]}
    if len(checks) != 1:
        fail(f"{arguments.label}: the routed table mixes checks {sorted(checks)}")
        return finish(arguments)
    kind = "setup" if checks == {"max"} else "hold"
    if arguments.list:
        with open(arguments.list, "w") as handle:
            handle.write("port\trouted_ps\tviews_ps\tdifference_ps\tfar_end\n")
            for difference, port, routed_slack, views_slack, far in sorted(rows):
                handle.write(f"{port}\t{routed_slack:.3f}\t{views_slack:.3f}\t{difference:+.3f}\t{far}\n")
    kinder = [row for row in rows if row[0] > arguments.tolerance_ps]
    harsher = [row for row in rows if row[0] < -arguments.tolerance_ps]
    worst_routed = min(rows, key=lambda row: row[2])
    worst_views = min(rows, key=lambda row: row[3])
    print(f"note: {arguments.label} {kind}, {len(rows)} arcs, worst port slack with the budgets counted from the clock pin's "
          f"edge: routed {worst_routed[2]:+.1f} ps ({worst_routed[1]}), views {worst_views[3]:+.1f} ps ({worst_views[1]})")
    for name, group in (("kinder", kinder), ("harsher", harsher)):
        if group:
            top = sorted(group, key=lambda row: -abs(row[0]))[:arguments.show]
            fail(f"{arguments.label} {kind}: {len(group)} of {len(rows)} arcs {name} in the views by more than "
                 f"{arguments.tolerance_ps:g} ps, " + ", ".join(f"{row[1]} {row[0]:+.1f}" for row in top))
    if not kinder and not harsher:
        spread = max(abs(row[0]) for row in rows)
        print(f"ok: {arguments.label} {kind}: {len(rows)} arcs within {arguments.tolerance_ps:g} ps (largest {spread:.2f} ps)")

    # clock insertion
    if set(routed["insertion"]) != set(views["insertion"]):
        fail(f"clock edges differ: routed {sorted(routed['insertion'])}, views {sorted(views['insertion'])}")
        return finish(arguments)
    for key in sorted(routed["insertion"]):
        for index, end in enumerate(("shortest", "longest")):
            routed_value, views_value = routed["insertion"][key][index], views["insertion"][key][index]
            line = (f"{arguments.label} insertion {key[0]} {key[1]} {end}: routed {routed_value:.1f} ps, "
                    f"views {views_value:.1f} ps, difference {views_value - routed_value:+.1f} ps")
            if abs(views_value - routed_value) > arguments.tolerance_ps:
                fail(line)
            else:
                print(f"ok: {line}")
    return finish(arguments)


def finish(arguments):
    print(f"views_sta: {arguments.label}: {'FAIL' if failures else 'PASS'}, {len(failures)} failures")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    make = commands.add_parser("harness", help="write a top around the view")
    make.add_argument("netlist")
    make.add_argument("--design", required=True)
    make.add_argument("--top", default="views_harness")
    make.add_argument("--out", required=True)
    judge = commands.add_parser("compare", help="hold the views' session to the routed one")
    judge.add_argument("routed")
    judge.add_argument("views")
    judge.add_argument("--label", required=True)
    judge.add_argument("--tolerance-ps", type=float, required=True)
    judge.add_argument("--list", help="every arc's slack on both sides, as a table")
    judge.add_argument("--show", type=int, default=4, help="arcs named in each failure")
    judge.add_argument("--exception", action="append", default=[], metavar="PORT",
                       help="a port whose bound no Liberty arc carries, printed but not judged")
    arguments = parser.parse_args()
    if arguments.command == "harness":
        harness(arguments)
        return 0
    return compare(arguments)


if __name__ == "__main__":
    sys.exit(main())
