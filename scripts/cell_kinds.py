#!/usr/bin/env python3
"""Cells of a placed or routed DEF by kind, and the hold-fixed endpoints by group.

usage: cell_kinds.py DEF LEF... [--csv OUT]

Kinds follow the instance names that the flow gives the cells it adds
(hold*, load_slew*, rebuffer*, clkbuf*, ...) and the masters of taps,
fill and ties. Each hold-buffer chain is traced back to the pin that
drives it and forward to the pins it reaches, through the flow's added
buffers, and grouped by what those pins belong to.
"""

import collections
import re
import sys

ADDED = re.compile(r"^(hold|load_slew|rebuffer|max_|split|wire|input|output|clone)")


def read_lef_outputs(paths):
    """Output pin names of every macro in the LEF files."""
    outputs = collections.defaultdict(set)
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1] in ("OUTPUT", "INOUT"):
                    outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return outputs


def read_def(path):
    """Components (name -> master) and nets (name -> [(component, pin)])."""
    components = {}
    nets = {}
    section = None
    statement = []
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            statement.extend(words)
            if words[-1] != ";":
                continue
            if section == "COMPONENTS" and statement[0] == "-":
                components[statement[1]] = statement[2]
            elif section == "NETS" and statement[0] == "-":
                pins = []
                for index, word in enumerate(statement):
                    if word == "(" and index + 3 < len(statement) and statement[index + 3] == ")":
                        pins.append((statement[index + 1], statement[index + 2]))
                    if word == "+":
                        break
                nets[statement[1]] = pins
            statement = []
    if not components or not nets:
        sys.exit(f"cell_kinds: no components or nets read from {path}")
    return components, nets


def cell_kind(name, master):
    if master == "rawenc_lane":
        return "tiles"
    if master.startswith("fakeram"):
        return "SRAM macros"
    if master.startswith("TAPCELL"):
        return "taps"
    if master.startswith(("FILLER", "DECAP")):
        return "fill and decap"
    if master.startswith("TIE"):
        return "tie cells"
    if name.startswith("hold"):
        return "hold buffers"
    if name.startswith("load_slew"):
        return "slew and load buffers (repair_design)"
    if name.startswith(("max_", "wire", "split")):
        return "fanout and wire buffers (repair_design)"
    if name.startswith(("rebuffer", "clone")):
        return "timing repair buffers and clones"
    if name.startswith(("input", "output")):
        return "port buffers"
    if name.startswith(("clkbuf", "clkload")) or name.endswith("_clock_buffer"):
        return "clock tree buffers"
    if master.startswith(("SDFH", "DFF", "ICG")):
        return "synthesized registers and clock gates"
    return "synthesized logic"


def pin_group(component, pin, master, is_driver):
    if component == "PIN":
        return "port"
    if master == "rawenc_lane":
        return "tile"
    if master.startswith("fakeram"):
        return "SRAM"
    if master.startswith("SDFH"):
        if not is_driver and pin == "SI":
            return "scan input"
        return "ring register" if component.startswith("u_config_ring") else "top register"
    if master.startswith("ICG"):
        return "clock gate"
    return "logic"


def main(argv):
    csv_out = None
    if "--csv" in argv:
        index = argv.index("--csv")
        csv_out = argv[index + 1]
        argv = argv[:index] + argv[index + 2:]
    if len(argv) < 2:
        sys.exit(__doc__)
    components, nets = read_def(argv[0])
    outputs = read_lef_outputs(argv[1:])

    # where each pin sits: net by pin, driver of each net
    net_of = {}
    driver_of = {}
    for net, pins in nets.items():
        for component, pin in pins:
            net_of[(component, pin)] = net
            master = components.get(component)
            if component == "PIN":
                continue
            if master is None:
                sys.exit(f"cell_kinds: net {net} names unknown component {component}")
            if pin in outputs.get(master, ()):
                driver_of[net] = (component, pin)
        if net not in driver_of and any(component == "PIN" for component, _ in pins):
            driver_of[net] = ("PIN", net)

    # buffer inputs, found once
    buffer_input = {}
    for (component, pin), net in net_of.items():
        if component != "PIN" and ADDED.match(component) and pin not in outputs.get(components[component], ()):
            buffer_input[component] = net

    def root(net):
        for _ in range(500):
            driver = driver_of.get(net)
            if driver is None:
                return ("none", "")
            component, pin = driver
            if component == "PIN" or not ADDED.match(component):
                return driver
            net = buffer_input.get(component)
        return ("loop", "")

    loads = collections.defaultdict(list)
    for (component, pin), net in net_of.items():
        if component == "PIN":
            loads[net].append(("PIN", pin))
        elif pin not in outputs.get(components[component], ()):
            loads[net].append((component, pin))

    def output_net(component):
        master = components[component]
        for pin in outputs.get(master, ()):
            if (component, pin) in net_of:
                return net_of[(component, pin)]
        return None

    def sinks(component, depth=0):
        found = []
        net = output_net(component)
        if net is None or depth > 500:
            return found
        for load in loads[net]:
            if load[0] != "PIN" and ADDED.match(load[0]):
                found.extend(sinks(load[0], depth + 1))
            else:
                found.append(load)
        return found

    kinds = collections.Counter(cell_kind(name, master) for name, master in components.items())
    print(f"{'kind':44} {'cells':>7}")
    for kind, count in sorted(kinds.items(), key=lambda item: -item[1]):
        print(f"{kind:44} {count:7d}")

    # hold-fixed endpoints: every pin behind a hold buffer, grouped by the
    # chain's root and the pin
    endpoints = {}
    buffers = collections.Counter()
    for name in components:
        if not name.startswith("hold"):
            continue
        net = buffer_input.get(name)
        start = root(net) if net else ("none", "")
        start_group = pin_group(start[0], start[1], components.get(start[0], ""), True) if start[0] not in ("none", "loop") else start[0]
        for component, pin in sinks(name):
            end_group = pin_group(component, pin, components.get(component, ""), False)
            endpoints[(component, pin)] = (start_group, end_group)
        ends = {pin_group(c, p, components.get(c, ""), False) for c, p in sinks(name)}
        buffers[(start_group, "/".join(sorted(ends)))] += 1
    groups = collections.Counter(endpoints.values())
    print()
    print(f"{'hold-fixed endpoints: from':24} {'to':14} {'pins':>6}")
    for (start, end), count in sorted(groups.items(), key=lambda item: -item[1]):
        print(f"{start:24} {end:14} {count:6d}")
    print(f"{'total':39} {sum(groups.values()):6d}")
    print()
    print(f"{'hold buffers: from':24} {'to':28} {'cells':>6}")
    for (start, end), count in sorted(buffers.items(), key=lambda item: -item[1]):
        print(f"{start:24} {end:28} {count:6d}")

    if csv_out:
        with open(csv_out, "w") as out:
            out.write("kind,cells\n")
            for kind, count in sorted(kinds.items()):
                out.write(f"{kind},{count}\n")


if __name__ == "__main__":
    main(sys.argv[1:])
