#!/usr/bin/env python3
"""Route a metal-only change with every other net's wiring held.

scratch: from the patched DEF, write a DEF in which the nets that change are
the only regular nets. Every other net near them becomes a special net whose
wires are rectangles, so that the router sees them as fixed shapes and can't
move them. A net that only gains loads keeps its wires there as special
shapes of its own, and routes from its nearest pin to the new loads.

splice: put the router's wiring of the changed nets back into the patched
DEF, after the nets that only gained loads their existing wires.
"""

import argparse
import re
import sys


def fail(text):
    print(f"eco_routing: {text}")
    sys.exit(1)


def sections(text):
    nets = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS\n", text, re.M | re.S)
    special = re.search(r"^SPECIALNETS (\d+) ;\n(.*?)^END SPECIALNETS\n", text, re.M | re.S)
    if not nets or not special:
        fail("DEF lacks NETS or SPECIALNETS")
    return nets, special


def statements(body):
    """Each net's statement, from its dash to its semicolon."""
    found = []
    for chunk in re.split(r"(?<=;)\n", body):
        if not chunk.strip():
            continue
        if not chunk.lstrip().startswith("- ") or not chunk.rstrip().endswith(";"):
            fail(f"unparsed NETS text: {chunk.strip()[:80]}")
        found.append(chunk.rstrip()[:-1].rstrip())
    return found


def raw_statements(body):
    return [chunk + "\n" for chunk in re.split(r"(?<=;)\n", body) if chunk.strip()]


def split_statement(statement):
    """Name, the connection part, and the routing part (from + ROUTED)."""
    name = statement.split()[1]
    match = re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)\b", statement)
    if not match:
        return name, statement, ""
    return name, statement[: match.start()].rstrip(), statement[match.start():]


def read_nets_file(path):
    full, taps, window = set(), {}, None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "full":
                full.add(words[1])
            elif words[0] == "tap":
                taps[words[1]] = words[2:]
            elif words[0] == "window":
                window = tuple(int(word) for word in words[1:5])
            else:
                fail(f"unparsed line in {path}: {line.strip()}")
    if window is None:
        fail(f"{path} gives no window")
    return full, taps, window


def layer_widths(lef_path):
    widths = {}
    layer = None
    with open(lef_path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "LAYER":
                layer = words[1]
            elif layer and len(words) >= 2 and words[0] == "WIDTH" and layer not in widths:
                widths[layer] = float(words[1])
            elif words[:1] == ["END"] and layer and len(words) > 1 and words[1] == layer:
                layer = None
    return widths


def ndr_widths(text, units):
    rules = {}
    block = re.search(r"^NONDEFAULTRULES \d+ ;\n(.*?)^END NONDEFAULTRULES", text, re.M | re.S)
    if block:
        for rule in re.findall(r"- (\S+)(.*?);", block.group(1), re.S):
            rules[rule[0]] = {m[0]: int(m[1]) for m in re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", rule[1])}
    return rules


TOKEN = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+([-\d]+))?\s*\)|RECT\s*\(\s*([-\d]+)\s+([-\d]+)\s+([-\d]+)\s+([-\d]+)\s*\)|(\+ ROUTED|\+ FIXED|\+ COVER|NEW)\s+(\S+)|(MASK)\s+\d+|(VIRTUAL)|(\S+)")


def shapes(routing, width_of, default_width):
    """Rectangles (layer, x1, y1, x2, y2) and vias (name, x, y) of a regular net's wiring."""
    rects, vias = [], []
    layer, last, width, extension = None, None, 0, 0
    for match in TOKEN.finditer(routing):
        if match.group(8):
            layer = match.group(9)
            width = width_of(layer)
            last = None
        elif match.group(1) is not None:
            if layer is None:
                fail("a point before any layer")
            x = last[0] if match.group(1) == "*" else int(match.group(1))
            y = last[1] if match.group(2) == "*" else int(match.group(2))
            ext = int(match.group(3)) if match.group(3) else width // 2
            if last is not None:
                (x0, y0, ext0) = last
                half = width // 2
                if x0 == x:
                    low, high = sorted([(y0, ext0), (y, ext)])
                    rects.append((layer, x - half, low[0] - low[1], x + half, high[0] + high[1]))
                elif y0 == y:
                    low, high = sorted([(x0, ext0), (x, ext)])
                    rects.append((layer, low[0] - low[1], y - half, high[0] + high[1], y + half))
                else:
                    fail(f"a diagonal wire on {layer}")
            last = (x, y, ext)
        elif match.group(4) is not None:
            if last is None:
                fail("RECT without a point")
            dx1, dy1, dx2, dy2 = (int(match.group(k)) for k in (4, 5, 6, 7))
            rects.append((layer, last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2))
        elif match.group(10) or match.group(11):
            continue
        elif match.group(12):
            word = match.group(12)
            if word in ("+", ";"):
                continue
            if word == "TAPER":
                # this stretch takes the layer's own width, not the rule's
                width = default_width(layer)
                continue
            if word.startswith("+"):
                fail(f"unparsed routing option {word}")
            if last is None:
                fail(f"via {word} without a point")
            vias.append((word, last[0], last[1]))
    return rects, vias


def via_bottom(name):
    match = re.match(r"(?i)via(\d)_?(\d)", name)
    if not match:
        fail(f"can't tell the layers of via {name}")
    return f"M{match.group(1)}"


def special_statement(connections, rects, vias):
    # the net keeps its pins, so that its wires meet them as its own
    name = connections.split()[1]
    pins = " ".join(re.findall(r"\([^()]*\)", connections))
    use = re.search(r"\+ USE (\S+)", connections)
    lines = [f"    - {name} {pins} + USE {use.group(1) if use else 'SIGNAL'}"]
    for layer, x1, y1, x2, y2 in rects:
        lines.append(f"      + RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )")
    first = True
    for via, x, y in vias:
        keyword = "+ ROUTED" if first else "NEW"
        lines.append(f"      {keyword} {via_bottom(via)} 0 ( {x} {y} ) {via}")
        first = False
    return "\n".join(lines) + " ;\n"


def inside(rects, vias, window):
    x1, y1, x2, y2 = window
    for _, a, b, c, d in rects:
        if c >= x1 and a <= x2 and d >= y1 and b <= y2:
            return True
    return any(x1 <= x <= x2 and y1 <= y <= y2 for _, x, y in vias)


def scratch(args):
    text = open(args.patched).read()
    full, taps, window = read_nets_file(args.nets)
    widths = layer_widths(args.tech_lef)
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    rules = ndr_widths(text, units)
    nets, special = sections(text)

    regular, held = [], []
    seen = set()
    for statement in statements(nets.group(2)):
        name, connections, routing = split_statement(statement)
        seen.add(name)
        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", connections)
        rule_widths = rules.get(rule.group(1), {}) if rule else {}

        def default_width(layer):
            if layer not in widths:
                fail(f"no width for layer {layer}")
            return round(widths[layer] * units)

        def width_of(layer):
            return rule_widths.get(layer, default_width(layer))

        if name in full:
            if routing:
                fail(f"{name} is to be wired anew but still has wires")
            regular.append(connections + " ;\n")
            continue
        rects, vias = shapes(routing, width_of, default_width) if routing else ([], [])
        if name in taps:
            # its wires stay as fixed wiring of its own, which the router
            # keeps while it joins the new loads
            regular.append(connections + "\n      " + re.sub(r"^\+ ROUTED", "+ FIXED", routing) + " ;\n")
            continue
        if (rects or vias) and inside(rects, vias, window):
            held.append(special_statement(connections, rects, vias))

    missing = (full | set(taps)) - seen
    if missing:
        fail(f"nets not in the DEF: {' '.join(sorted(missing))}")

    special_body = special.group(2) + "".join(held)
    count = int(special.group(1)) + len(held)
    out = text[: special.start()] + f"SPECIALNETS {count} ;\n" + special_body + "END SPECIALNETS\n"
    out += f"NETS {len(regular)} ;\n" + "".join(regular) + "END NETS\n" + text[nets.end():]
    with open(args.out, "w") as handle:
        handle.write(out)
    print(f"eco_routing: {len(regular)} nets to route, {len(held)} held as fixed shapes inside "
          f"{window[0] / units:.1f} {window[1] / units:.1f} {window[2] / units:.1f} {window[3] / units:.1f} um")


def splice(args):
    text = open(args.patched).read()
    routed_text = open(args.routed).read()
    full, taps, _ = read_nets_file(args.nets)
    routed_nets, _ = sections(routed_text)
    wiring, fixed = {}, {}
    for statement in statements(routed_nets.group(2)):
        name, _, routing = split_statement(statement)
        new = re.search(r"\+ ROUTED\b.*?(?=\+ FIXED\b|$)", routing, re.S)
        old = re.search(r"\+ FIXED\b.*?(?=\+ ROUTED\b|$)", routing, re.S)
        wiring[name] = new.group(0).strip() if new else ""
        fixed[name] = old.group(0).strip() if old else ""
    for name in full | set(taps):
        if name not in wiring:
            fail(f"{name} is missing from the routed DEF")

    nets, _ = sections(text)
    out = []
    added = 0
    for statement, raw in zip(statements(nets.group(2)), raw_statements(nets.group(2))):
        name, connections, routing = split_statement(statement)
        if name in full:
            new = wiring[name]
            out.append(connections + ("\n      " + new if new else "") + " ;\n")
            added += 1 if new else 0
        elif name in taps:
            new = wiring[name]
            if not new:
                fail(f"the router left {name}'s new loads unwired")
            if " ".join(fixed[name].split()[2:]) != " ".join(routing.split()[2:]):
                fail(f"the router changed {name}'s existing wires")
            new = re.sub(r"^\+ ROUTED", "NEW", new) if routing else new
            out.append(connections + "\n      " + (routing + "\n      " if routing else "") + new + " ;\n")
            added += 1
        else:
            out.append(raw)
    body = "".join(out)
    result = text[: nets.start()] + f"NETS {len(out)} ;\n" + body + "END NETS\n" + text[nets.end():]
    with open(args.out, "w") as handle:
        handle.write(result)
    print(f"eco_routing: wiring of {added} nets spliced into {args.out}")


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
one = commands.add_parser("scratch")
one.add_argument("patched")
one.add_argument("nets")
one.add_argument("tech_lef")
one.add_argument("out")
two = commands.add_parser("splice")
two.add_argument("patched")
two.add_argument("routed")
two.add_argument("nets")
two.add_argument("out")
arguments = parser.parse_args()
scratch(arguments) if arguments.command == "scratch" else splice(arguments)
