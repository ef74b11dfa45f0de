#!/usr/bin/env python3
"""Read-back check of the top's hand-off views."""

import argparse
import collections
import fnmatch
import os
import re
import sys

failures = []


def fail(text):
    failures.append(text)
    print(f"FAIL: {text}")


def ok(text):
    print(f"ok: {text}")


def read(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"missing or empty: {path}")
        return None
    with open(path) as handle:
        return handle.read()


# pin plan of the top: edge and layers by port name, first match wins
PIN_PLAN = [("in_*", "west", {"M4", "M6"}), ("out_*", "east", {"M4", "M6"}), ("*", "south", {"M3", "M5"})]
SUPPLY_LAYER = "M9"
OBSTRUCTED = [f"M{level}" for level in range(1, 8)]

# The ring and its scan chain (the last one) are on ring_clk, the rest on clk.
RING_PORTS = {"ring_clk", "ring_rst_n", "ring_shift", "ring_update", "ring_capture", "ring_si", "ring_so",
              "scan_in[37]", "scan_out[37]"}
CLOCKS = {"clk", "ring_clk"}

# Ports that no arc can reach in the functional mode: the ignored upper
# bits of each pixel field, and the test inputs held by case analysis.
NO_ARC = {f"in_data[{16 * pixel + bit}]" for pixel in range(4) for bit in range(12, 16)} | {"test_mode", "scan_en"}

# The two timers round to 0.1 ps, and the hand-off constraints take one
# reference register for both corners where the flow takes the nearest at
# each, so the read-back may differ from the flow by a fraction of a ps.
# On revision B's top the two timers took different delays for the same
# arcs of cells whose Liberty tables depend on the other inputs' states
# (an OA331x1 A1 to Y fall, 34.9 ps here and 38.6 ps in the flow, at the
# same slew and load), and the check fails there (runs revb-2, revb-3).
SLACK_TOLERANCE_PS = 1.0


def netlist_ports(text, module):
    """Ports of a module, bus bits expanded, with their direction."""
    body = re.search(rf"^module {module} \(.*?^endmodule", text, re.M | re.S)
    if not body:
        fail(f"no module {module} in the netlist")
        return {}
    ports = {}
    for direction, msb, lsb, names in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", body.group(0), re.M):
        for name in (item.strip() for item in names.split(",")):
            if msb:
                for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    return ports


def netlist_masters(text, module):
    """Instance count of each master in a module."""
    body = re.search(rf"^module {module} \(.*?^endmodule", text, re.M | re.S)
    if not body:
        return collections.Counter()
    masters = collections.Counter(re.findall(r"^\s*([A-Za-z_]\w*)\s+\S+\s*\(", body.group(0), re.M))
    del masters["module"]
    return masters


def lef_macro(text):
    """SIZE, pins and obstructions of the first macro of a LEF."""
    macro = {"size": None, "pins": {}, "obs": collections.defaultdict(list)}
    pin = None
    layer = None
    in_obs = False
    for line in text.splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE" and macro["size"] is None:
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            macro["pins"][words[1]] = pin
        elif words[0] == "OBS":
            in_obs = True
            pin = None
        elif words[0] == "END" and len(words) == 1 and in_obs:
            in_obs = False
        elif words[0] == "END" and pin is not None and len(words) == 2 and words[1] in macro["pins"]:
            pin = None
        elif words[0] == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif words[0] == "USE" and pin is not None:
            pin["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            box = tuple(float(value) for value in words[1:5])
            if in_obs:
                macro["obs"][layer].append(box)
            elif pin is not None:
                pin["shapes"].append((layer, box))
    return macro


def liberty_arcs(text):
    """Library name, operating point and, for every pin, its (related pin, timing type) pairs."""
    arcs = {}
    pin = None
    related = None
    for line in text.splitlines():
        match = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
        if match:
            pin = match.group(1)
            arcs.setdefault(pin, set())
            continue
        match = re.match(r'\s*related_pin\s*:\s*"?([^";]+)"?', line)
        if match:
            related = match.group(1).strip()
            continue
        match = re.match(r"\s*timing_type\s*:\s*(\w+)", line)
        if match and pin is not None:
            arcs[pin].add((related, match.group(1)))
    cell = re.search(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)', text, re.M)
    voltage = re.search(r"^\s*nom_voltage\s*:\s*([\d.]+)", text, re.M)
    temperature = re.search(r"^\s*nom_temperature\s*:\s*(-?[\d.]+)", text, re.M)
    return (cell.group(1) if cell else None, voltage and float(voltage.group(1)),
            temperature and float(temperature.group(1)), arcs)


def first_delay(text, pin):
    """First cell_rise value of a pin's first timing group."""
    block = re.search(rf'pin\("{re.escape(pin)}"\).*?cell_rise\([^)]*\)\s*{{\s*values\("([\d.]+)', text, re.S)
    return float(block.group(1)) if block else None


def plan_for(name):
    return next((edge, layers) for pattern, edge, layers in PIN_PLAN if fnmatch.fnmatchcase(name, pattern))


def config_settings(path):
    """A flow configuration's exported settings, with those of the files it includes."""
    settings = {}
    text = read(path) or ""
    for included, name, value in re.findall(r"^\s*(?:include\s+(\S+)|export\s+(\w+)\s*\??=\s*(.*?))\s*$", text, re.M):
        if included:
            settings.update(config_settings(included))
        else:
            settings[name] = value
    return settings


def gds_contents(path, layer_map, lane_master):
    """Top-level labels, instance counts by master at the top and in the tile."""
    try:
        import klayout.db as db
    except ImportError as error:
        fail(f"cannot read GDS without the klayout module: {error}")
        return None
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"the GDS has {len(tops)} top cells")
        return None
    top = tops[0]
    labels = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layer = layer_map.get((info.layer, info.datatype))
        if layer is None:
            continue
        for shape in top.shapes(index).each():
            if shape.is_text():
                position = shape.text_trans.disp
                labels.append((shape.text_string, layer, position.x * layout.dbu, position.y * layout.dbu))
    top_masters = collections.Counter(instance.cell.name for instance in top.each_inst())
    tile = layout.cell(lane_master)
    tile_masters = collections.Counter(instance.cell.name for instance in tile.each_inst()) if tile else None
    return top.name, labels, top_masters, tile_masters


def label_layers(lyt_path):
    """GDS (layer, datatype) of each metal's labels, from the platform's layer map."""
    text = read(lyt_path) or ""
    return {(int(layer), int(datatype)): metal for metal, layer, datatype in re.findall(r"'(M\d)\.LABEL : (\d+)/(\d+)'", text)}


def within(value, low, high, slack=1e-6):
    return low - slack <= value <= high + slack


def check_pins(lef, ports, labels, spans):
    width, height = lef["size"]
    signal_pins = {name: pin for name, pin in lef["pins"].items() if pin["use"] == "SIGNAL"}

    if set(signal_pins) != set(ports):
        fail(f"pins: LEF and netlist differ, only in LEF {sorted(set(signal_pins) - set(ports))[:5]}, "
             f"only in netlist {sorted(set(ports) - set(signal_pins))[:5]}")
    else:
        ok(f"pins: the LEF's {len(signal_pins)} signal pins are the netlist's ports")
    wrong_direction = [name for name in set(signal_pins) & set(ports) if (signal_pins[name]["direction"] or "").lower() != ports[name]]
    if wrong_direction:
        fail(f"pins: direction differs from the netlist for {sorted(wrong_direction)[:5]}")

    label_names = {name for name, *_ in labels if name not in ("VDD", "VSS")}
    if label_names != set(ports):
        fail(f"pins: GDS labels and netlist differ, only in GDS {sorted(label_names - set(ports))[:5]}, "
             f"only in netlist {sorted(set(ports) - label_names)[:5]}")
    else:
        ok(f"pins: the GDS's {len(label_names)} signal labels are the netlist's ports")

    misplaced = collections.defaultdict(list)
    by_edge = collections.Counter()
    for name, pin in sorted(signal_pins.items()):
        edge, layers = plan_for(name)
        low, high = spans[edge]
        by_edge[edge] += 1
        if not pin["shapes"]:
            misplaced[name].append("no shape")
        for layer, (x1, y1, x2, y2) in pin["shapes"]:
            on_edge = {"west": abs(x1) < 1e-6, "east": abs(x2 - width) < 1e-6, "south": abs(y1) < 1e-6}[edge]
            along = (y1, y2) if edge in ("west", "east") else (x1, x2)
            if layer not in layers or not on_edge or not (within(along[0], low, high) and within(along[1], low, high)):
                misplaced[name].append(f"on {layer} at ({x1:g} {y1:g} {x2:g} {y2:g}), planned {edge} "
                                       f"{'/'.join(sorted(layers))} within {low:.3f}-{high:.3f}")
    for name, layer, x, y in labels:
        if name not in signal_pins:
            continue
        if not any(shape_layer == layer and within(x, box[0], box[2], 1e-3) and within(y, box[1], box[3], 1e-3)
                   for shape_layer, box in signal_pins[name]["shapes"]):
            misplaced[name].append(f"GDS label on {layer} at ({x:g} {y:g}) on no LEF shape of the pin")
    if misplaced:
        first = sorted(misplaced)[:3]
        fail(f"pins: {len(misplaced)} off their planned edge or layer, " + "; ".join(f"{name} {', '.join(misplaced[name])}" for name in first))
    else:
        ok("pins: every signal pin on its planned edge, layer and span, "
           + ", ".join(f"{edge} {count}" for edge, count in sorted(by_edge.items())))

    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = lef["pins"].get(name)
        if pin is None or pin["use"] != use:
            fail(f"supply: no {use} pin {name} in the LEF")
            continue
        layers = {layer for layer, _ in pin["shapes"]}
        full = [box for layer, box in pin["shapes"] if layer == SUPPLY_LAYER and box[1] <= 1e-6 and box[3] >= height - 1e-6]
        if layers != {SUPPLY_LAYER} or not full:
            fail(f"supply: {name} on {sorted(layers)}, {len(full)} full-height {SUPPLY_LAYER} straps")
        elif not any(label == name and layer == SUPPLY_LAYER for label, layer, *_ in labels):
            fail(f"supply: no {name} label on {SUPPLY_LAYER} in the GDS")
        else:
            ok(f"supply: {name} as {len(full)} full-height {SUPPLY_LAYER} straps, labelled in the GDS")

    closed = [layer for layer in sorted(lef["obs"], key=lambda name: (len(name), name))
              if any(box[0] <= 1e-6 and box[1] <= 1e-6 and box[2] >= width - 1e-6 and box[3] >= height - 1e-6
                     for box in lef["obs"][layer])]
    open_layers = [layer for layer in OBSTRUCTED if layer not in closed]
    if open_layers:
        fail(f"obstructions: {open_layers} not closed over the whole outline")
    else:
        ok(f"obstructions: {', '.join(closed)} closed over {width:g} x {height:g} um")


def check_liberty(name, text, ports):
    cell, voltage, temperature, arcs = liberty_arcs(text)
    if cell != "rawenc":
        fail(f"{name}: cell {cell}, not rawenc")
        return
    if set(arcs) != set(ports):
        fail(f"{name}: pins differ from the netlist's ports, only in Liberty {sorted(set(arcs) - set(ports))[:5]}, "
             f"only in netlist {sorted(set(ports) - set(arcs))[:5]}")
    missing = []
    wrong_clock = []
    counted = collections.Counter()
    for port in sorted(ports):
        pairs = arcs.get(port, set())
        if port in CLOCKS:
            if not any(related == port for related, _ in pairs):
                missing.append(port)
            continue
        timed = {related for related, _ in pairs if related in CLOCKS}
        if not timed:
            if port not in NO_ARC:
                missing.append(port)
            continue
        want = "ring_clk" if port in RING_PORTS else "clk"
        if timed != {want}:
            wrong_clock.append(f"{port} against {sorted(timed)}, not {want}")
        for related, kind in pairs:
            counted[(related, kind)] += 1
    if missing:
        fail(f"{name}: no arc or constraint against clk or ring_clk for {missing[:8]}")
    if wrong_clock:
        fail(f"{name}: {wrong_clock[:5]}")
    if not missing and not wrong_clock:
        ok(f"{name}: {voltage} V, {temperature:g} C, every port timed against its own clock but the "
           f"{len(NO_ARC & set(ports))} that no path reaches in func mode ("
           + ", ".join(f"{kind} {related} {count}" for (related, kind), count in sorted(counted.items())) + ")")


def slack_from_log(path, kind):
    text = read(path)
    if text is None:
        return None, []
    match = re.search(rf"^FIGURE {kind}_slack_ps (-?[\d.]+)$", text, re.M)
    if not match or "views_timing: done" not in text:
        fail(f"no {kind} slack or an unfinished run in {path}")
        return None, []
    return float(match.group(1)), re.findall(r"^SRAM_PORT (.*)$", text, re.M)


def slack_from_report(path, check):
    text = read(path)
    if text is None:
        return None
    match = re.search(rf"^worst slack {check} (-?[\d.]+)$", text, re.M)
    if not match:
        fail(f"no 'worst slack {check}' line in {path}")
        return None
    return float(match.group(1))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", default="build/views")
    parser.add_argument("--lane-views", help="folder of the lane's views, default VIEWS")
    parser.add_argument("--lef", help="the top's LEF, default VIEWS/rawenc.lef")
    parser.add_argument("--flow-ss", required=True)
    parser.add_argument("--flow-ff", required=True)
    parser.add_argument("--timing-ss", required=True)
    parser.add_argument("--timing-ff", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--period-ps", type=float, default=889, help="clk's period in func mode")
    parser.add_argument("--layer-map", required=True)
    args = parser.parse_args()
    views = os.path.normpath(args.views)
    lane_views = os.path.normpath(args.lane_views or views)

    # every hand-off file
    paths = {name: os.path.join(views, name) for name in ("rawenc.gds", "rawenc.lef", "rawenc_ss.lib", "rawenc_ff.lib",
                                                         "rawenc.v", "rawenc.spef", "rawenc_func.sdc", "rawenc_shift.sdc")}
    paths.update({name: os.path.join(lane_views, name) for name in ("rawenc_lane.v", "rawenc_lane.spef", "rawenc_lane.lef",
                                                                   "rawenc_lane_ss.lib", "rawenc_lane_tt.lib", "rawenc_lane_ff.lib")})
    if args.lef:
        paths["rawenc.lef"] = args.lef
    texts = {name: read(path) for name, path in paths.items() if name != "rawenc.gds"}
    if any(text is None for text in texts.values()) or not os.path.isfile(paths["rawenc.gds"]):
        fail("hand-off files are missing")
        return 1
    ok(f"files: {len(paths)} hand-off views in {views}" + (f", the lane's in {lane_views}" if lane_views != views else ""))

    ports = netlist_ports(texts["rawenc.v"], "rawenc")
    lane_ports = netlist_ports(texts["rawenc_lane.v"], "rawenc_lane")
    if not ports or not lane_ports:
        return 1
    for name, design in (("rawenc.spef", "rawenc"), ("rawenc_lane.spef", "rawenc_lane")):
        if not re.search(rf'^\*DESIGN "{design}"', texts[name], re.M):
            fail(f"{name} is not the parasitics of {design}")
    for mode, period in (("func", args.period_ps), ("shift", 10000)):
        text = texts[f"rawenc_{mode}.sdc"]
        for clock, want in (("clk", period), ("ring_clk", 10000)):
            match = re.search(rf"^create_clock -name {clock} -period ([\d.]+)", text, re.M)
            if not match or abs(float(match.group(1)) - want) > 1e-3:
                fail(f"rawenc_{mode}.sdc: {clock} is not a {want} ps clock")
        if "/opt/" in text or "at_mean_arrival" in text:
            fail(f"rawenc_{mode}.sdc still needs the sign-off command")
    ok("constraints: func and shift, clocks as planned, reference registers written out")

    # layout: tiles merged, pins against the plan
    lef = lef_macro(texts["rawenc.lef"])
    lane_lef = lef_macro(texts["rawenc_lane.lef"])
    if lef["size"] is None or lane_lef["size"] is None:
        fail("a LEF without SIZE")
        return 1
    settings = config_settings(args.config)
    try:
        tile_width, tile_height = lane_lef["size"]
        west, channel, centre, band = (float(settings[key]) for key in ("TOP_WEST", "TOP_CHANNEL", "TOP_CENTRE_CHANNEL", "TOP_BAND"))
    except (KeyError, ValueError) as error:
        fail(f"the top's floorplan settings in {args.config} are incomplete: {error}")
        return 1
    centre_low = west + 2 * tile_width + channel
    spans = {"west": (tile_height, tile_height + band), "east": (tile_height, tile_height + band),
             "south": (centre_low, centre_low + centre)}

    layer_map = label_layers(args.layer_map)
    if len(layer_map) < 9:
        fail(f"no label layers for M1 to M9 in {args.layer_map}")
        return 1
    contents = gds_contents(paths["rawenc.gds"], layer_map, "rawenc_lane")
    if contents is None:
        return 1
    top_name, labels, top_masters, tile_masters = contents
    if top_name != "rawenc":
        fail(f"the GDS's top cell is {top_name}")
    top_cells = netlist_masters(texts["rawenc.v"], "rawenc")
    lane_cells = netlist_masters(texts["rawenc_lane.v"], "rawenc_lane")
    short = {master: (count, top_masters.get(master, 0)) for master, count in top_cells.items() if top_masters.get(master, 0) != count}
    if short:
        fail(f"GDS: the top's instances differ from its netlist, such as {list(short.items())[:4]}")
    if tile_masters is None:
        fail("GDS: no rawenc_lane cell, so the tile's layout is not merged")
    else:
        lane_short = {master: (count, tile_masters.get(master, 0)) for master, count in lane_cells.items() if tile_masters.get(master, 0) != count}
        if lane_short:
            fail(f"GDS: the tile's instances differ from its netlist, such as {list(lane_short.items())[:4]}")
        elif not short:
            ok(f"GDS: {sum(top_cells.values())} top instances ({top_cells['rawenc_lane']} tiles) and "
               f"{sum(lane_cells.values())} tile cells as in the netlists, the tile's flops among them")

    check_pins(lef, ports, labels, spans)

    # timing models
    for corner in ("ss", "ff"):
        check_liberty(f"rawenc_{corner}.lib", texts[f"rawenc_{corner}.lib"], ports)
    slow, fast = (first_delay(texts[f"rawenc_{corner}.lib"], "out_valid") for corner in ("ss", "ff"))
    if slow is None or fast is None or not fast < slow:
        fail(f"Liberty: out_valid clock-to-output {fast} ps at FF against {slow} ps at SS")
    else:
        ok(f"Liberty: out_valid clock-to-output {fast:.1f} ps at FF, {slow:.1f} ps at SS, each corner its own")

    # timing read back against the flow's final reports
    for kind, log, report, check, corner in (("setup", args.timing_ss, args.flow_ss, "max", "SS"),
                                             ("hold", args.timing_ff, args.flow_ff, "min", "FF")):
        views_slack, sram_ports = slack_from_log(log, kind)
        flow_slack = slack_from_report(report, check)
        if views_slack is None or flow_slack is None:
            continue
        difference = views_slack - flow_slack
        line = f"timing: func {kind} at {corner}, views {views_slack:+.1f} ps, flow {flow_slack:+.1f} ps, difference {difference:+.1f} ps"
        if abs(difference) > SLACK_TOLERANCE_PS or views_slack < 0:
            fail(line)
        else:
            ok(line)
        print(f"note: port arcs through an SRAM at {corner}: {', '.join(sram_ports) if sram_ports else 'none'}")

    print(f"views_check: {'FAIL' if failures else 'PASS'}, {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
