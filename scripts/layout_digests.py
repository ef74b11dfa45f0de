#!/usr/bin/env python3
"""Digests of a routed DEF's outline, placement and wiring, and the check against them."""

import argparse
import collections
import hashlib
import re
import sys
import time

# Shapes are kept in half database units so that a wire of odd width keeps
# exact edges.

ORIENTS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (-y, -x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x),
}
TURNED = {"W", "E", "FW", "FE"}

# Items that a change of metal on M1 to M4 may alter at the top. A via
# between M4 and M5 puts a cut on V4 and a pad on M5, so it is held.
METAL_FREE_LAYERS = {"M1", "M2", "M3", "M4", "V1", "V2", "V3"}
METAL_FREE_ITEMS = {"nets", "routing", "gcellgrid", "fills"}

IGNORED_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "NAMESCASESENSITIVE", "HISTORY"}
RAW_SECTIONS = {"BLOCKAGES", "REGIONS", "GROUPS", "SCANCHAINS", "PROPERTYDEFINITIONS",
                "PINPROPERTIES", "STYLES", "COMPONENTMASKSHIFT"}


class LayoutError(Exception):
    pass


def digest(records):
    records.sort()
    hasher = hashlib.sha256()
    for record in records:
        hasher.update(record.encode())
        hasher.update(b"\n")
    return hasher.hexdigest()[:32]


def transform_rect(rect, orient, dx=0, dy=0):
    turn = ORIENTS[orient]
    x1, y1 = turn(rect[0], rect[1])
    x2, y2 = turn(rect[2], rect[3])
    return (min(x1, x2) + dx, min(y1, y2) + dy, max(x1, x2) + dx, max(y1, y2) + dy)


def rect_text(rect, mask=None):
    text = "R %d %d %d %d" % rect
    return text if mask is None else text + " mask " + mask


def cut_grid(rects):
    """(bbox, columns, rows, width, height) where the cuts form a full grid, else None."""
    widths = {r[2] - r[0] for r in rects}
    heights = {r[3] - r[1] for r in rects}
    if len(widths) != 1 or len(heights) != 1:
        return None
    xs = sorted({r[0] for r in rects})
    ys = sorted({r[1] for r in rects})
    if len(xs) * len(ys) != len(rects) or len(set(rects)) != len(rects):
        return None
    for axis in (xs, ys):
        steps = {b - a for a, b in zip(axis, axis[1:])}
        if len(steps) > 1:
            return None
    width, height = widths.pop(), heights.pop()
    bbox = (xs[0], ys[0], xs[-1] + width, ys[-1] + height)
    return bbox, len(xs), len(ys), width, height


class Via:
    """A via's shapes relative to its origin, by layer."""

    def __init__(self, name, metals, cuts, stack):
        self.name = name
        self.metals = metals
        self.cuts = {}
        for layer, rects in cuts.items():
            self.cuts[layer] = cut_grid(rects) or sorted(rects)
        routing = sorted({layer for layer, _ in metals}, key=stack.index)
        if len(routing) != 2 or len(self.cuts) != 1:
            raise LayoutError("via %s: expected two metal layers and one cut layer" % name)
        self.bottom, self.top = routing

    def other(self, layer):
        if layer == self.bottom:
            return self.top
        if layer == self.top:
            return self.bottom
        raise LayoutError("via %s does not land on %s" % (self.name, layer))

    def shapes(self, x, y, orient="N", mask=None):
        for layer, rect in self.metals:
            yield layer, rect_text(transform_rect(rect, orient, x, y), mask)
        for layer, cut in self.cuts.items():
            if isinstance(cut, tuple):
                bbox, columns, rows, width, height = cut
                if orient in TURNED:
                    columns, rows, width, height = rows, columns, height, width
                box = transform_rect(bbox, orient, x, y)
                yield layer, "A %d %d %d %d %dx%d %dx%d" % (box + (columns, rows, width, height))
            else:
                placed = sorted(transform_rect(rect, orient, x, y) for rect in cut)
                yield layer, "C " + " ".join("%d %d %d %d" % rect for rect in placed)


class Technology:
    """Layers, default widths, fixed vias and sites from LEF files."""

    def __init__(self, paths):
        self.stack = []
        self.kind = {}
        self.width = {}
        self.lef_vias = {}
        self.sites = {}
        for path in paths:
            self.read(path)
        if not self.stack:
            raise LayoutError("no layers found in " + " ".join(paths))

    def read(self, path):
        try:
            text = open(path).read()
        except OSError as error:
            raise LayoutError(str(error))
        text = re.sub(r'"[^"]*"', '""', text)
        text = re.sub(r"#[^\n]*", "", text)
        block = r"^[ \t]*%s[ \t]+(\S+)[^\n;]*\n(.*?)^[ \t]*END[ \t]+\1[ \t]*$"

        for match in re.finditer(block % "LAYER", text, re.M | re.S):
            name, body = match.groups()
            kind = re.search(r"^\s*TYPE\s+(\S+)\s*;", body, re.M)
            if name in self.kind or not kind:
                continue
            self.stack.append(name)
            self.kind[name] = kind.group(1)
            width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
            if width:
                self.width[name] = float(width.group(1))

        for match in re.finditer(block % "VIA", text, re.M | re.S):
            name, body = match.groups()
            shapes = []
            layer = None
            for statement in body.split(";"):
                words = statement.split()
                if not words:
                    continue
                if words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT":
                    values = [float(w) for w in words[1:] if w != "MASK"][-4:]
                    shapes.append((layer, values))
                elif words[0] not in ("RESISTANCE", "PROPERTY"):
                    raise LayoutError("%s: via %s has a statement that is not read: %s" % (path, name, words[0]))
            self.lef_vias[name] = shapes

        for match in re.finditer(block % "SITE", text, re.M | re.S):
            name, body = match.groups()
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                self.sites[name] = (float(size.group(1)), float(size.group(2)))

    def layers(self):
        return [layer for layer in self.stack if self.kind[layer] in ("ROUTING", "CUT")]


def point_pairs(tokens):
    """Coordinates of '( x y )' groups."""
    values = [t for t in tokens if t not in ("(", ")")]
    return [(int(values[k]), int(values[k + 1])) for k in range(0, len(values), 2)]


class Level:
    """One DEF, read into digest items."""

    def __init__(self, path, tech):
        self.path = path
        self.tech = tech
        self.units = None
        self.design = None
        self.die = None
        self.rows = []
        self.row_boxes = []
        self.tracks = []
        self.gcellgrid = []
        self.vias = {}
        self.rules = {}
        self.components = []
        self.pins = []
        self.nets = []
        self.routing = []
        self.fills = []
        self.sections = collections.defaultdict(list)
        self.shapes = {layer: [] for layer in tech.layers()}
        self.read()

    # reading

    def fail(self, message):
        raise LayoutError("%s: %s" % (self.path, message))

    def read(self):
        handlers = {
            "VIAS": self.read_via,
            "NONDEFAULTRULES": self.read_rule,
            "COMPONENTS": self.read_component,
            "PINS": self.read_pin,
            "SPECIALNETS": lambda t: self.read_net(t, True),
            "NETS": lambda t: self.read_net(t, False),
            "FILLS": self.read_fill,
        }
        try:
            handle = open(self.path)
        except OSError as error:
            self.fail(error.strerror)
        section = None
        lines = []
        ended = False
        statements = 0
        declared = None
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            if ended:
                self.fail("line %d follows END DESIGN" % number)
            words = text.split()
            if section is None and not lines:
                if words[0] in handlers or words[0] in RAW_SECTIONS:
                    section = words[0]
                    declared = int(words[1]) if len(words) > 1 and words[1].isdigit() else None
                    statements = 0
                    continue
                if text == "END DESIGN":
                    ended = True
                    continue
            elif section is not None and words[0] == "END" and len(words) == 2:
                if words[1] != section or lines:
                    self.fail("line %d: END %s inside %s" % (number, words[1], section))
                if declared is not None and declared != statements:
                    self.fail("%s declares %d entries and holds %d" % (section, declared, statements))
                section = None
                continue
            lines.append(text)
            if not text.endswith(";"):
                continue
            tokens = " ".join(lines).split()
            lines = []
            statements += 1
            try:
                if section is None:
                    self.read_statement(tokens)
                elif section in handlers:
                    handlers[section](tokens)
                else:
                    self.sections[section].append(" ".join(tokens))
            except (IndexError, ValueError, KeyError, TypeError) as error:
                self.fail("statement ending on line %d is not understood (%s: %s)"
                          % (number, type(error).__name__, error))
        handle.close()
        if not ended:
            self.fail("no END DESIGN: the file is cut short")
        if lines or section:
            self.fail("unfinished statement at the end")
        if self.units is None or self.die is None or self.design is None:
            self.fail("DESIGN, UNITS or DIEAREA missing")

    def read_statement(self, tokens):
        keyword = tokens[0]
        if keyword in IGNORED_STATEMENTS:
            return
        if keyword == "DESIGN":
            self.design = tokens[1]
        elif keyword == "UNITS":
            self.units = int(tokens[3])
            self.load_lef_vias()
        elif keyword == "DIEAREA":
            self.die = " ".join("%d %d" % p for p in point_pairs(tokens[1:-1]))
        elif keyword == "ROW":
            self.read_row(tokens)
        elif keyword == "TRACKS":
            self.tracks.append(" ".join(tokens[1:-1]))
        elif keyword == "GCELLGRID":
            self.gcellgrid.append(" ".join(tokens[1:-1]))
        else:
            self.fail("statement %s is not read" % keyword)

    def dbu(self, microns):
        return int(round(microns * self.units))

    def load_lef_vias(self):
        for name, shapes in self.tech.lef_vias.items():
            metals, cuts = [], collections.defaultdict(list)
            for layer, values in shapes:
                rect = tuple(2 * self.dbu(v) for v in values)
                rect = (min(rect[0], rect[2]), min(rect[1], rect[3]), max(rect[0], rect[2]), max(rect[1], rect[3]))
                if self.tech.kind.get(layer) == "CUT":
                    cuts[layer].append(rect)
                else:
                    metals.append((layer, rect))
            self.vias[name] = Via(name, metals, cuts, self.tech.stack)

    def read_row(self, tokens):
        name, site, x, y, orient = tokens[1:6]
        columns = rows = 1
        step_x = step_y = 0
        if "DO" in tokens:
            k = tokens.index("DO")
            columns, rows = int(tokens[k + 1]), int(tokens[k + 3])
            if "STEP" in tokens:
                step_x, step_y = int(tokens[k + 5]), int(tokens[k + 6])
        if site not in self.tech.sites:
            self.fail("site %s of row %s is in no LEF given" % (site, name))
        width, height = (self.dbu(v) for v in self.tech.sites[site])
        if orient in TURNED:
            width, height = height, width
        x, y = int(x), int(y)
        self.row_boxes.append((x, y, x + (columns - 1) * step_x + width, y + (rows - 1) * step_y + height))
        self.rows.append(" ".join(tokens[1:-1]))

    def read_via(self, tokens):
        name = tokens[1]
        fields = self.plus_fields(tokens[2:-1])
        metals, cuts = [], collections.defaultdict(list)
        if fields and fields[0][0] == "VIARULE":
            values = {f[0]: f[1:] for f in fields}
            if "PATTERN" in values:
                self.fail("via %s uses a cut PATTERN, which is not read" % name)
            cut_w, cut_h = (int(v) for v in values["CUTSIZE"])
            bottom, cut, top = values["LAYERS"]
            space_x, space_y = (int(v) for v in values["CUTSPACING"])
            bottom_x, bottom_y, top_x, top_y = (int(v) for v in values["ENCLOSURE"])
            rows, columns = (int(v) for v in values.get("ROWCOL", ["1", "1"]))
            origin_x, origin_y = (int(v) for v in values.get("ORIGIN", ["0", "0"]))
            offsets = [int(v) for v in values.get("OFFSET", ["0", "0", "0", "0"])]
            span_x = columns * cut_w + (columns - 1) * space_x
            span_y = rows * cut_h + (rows - 1) * space_y
            left, low = 2 * origin_x - span_x, 2 * origin_y - span_y
            for c in range(columns):
                for r in range(rows):
                    x = left + 2 * c * (cut_w + space_x)
                    y = low + 2 * r * (cut_h + space_y)
                    cuts[cut].append((x, y, x + 2 * cut_w, y + 2 * cut_h))
            box = (left, low, left + 2 * span_x, low + 2 * span_y)
            for layer, ex, ey, ox, oy in ((bottom, bottom_x, bottom_y, offsets[0], offsets[1]),
                                           (top, top_x, top_y, offsets[2], offsets[3])):
                metals.append((layer, (box[0] - 2 * ex + 2 * ox, box[1] - 2 * ey + 2 * oy,
                                       box[2] + 2 * ex + 2 * ox, box[3] + 2 * ey + 2 * oy)))
        else:
            for field in fields:
                if field[0] != "RECT":
                    self.fail("via %s has a %s shape, which is not read" % (name, field[0]))
                layer, words = field[1], field[2:]
                if words[0] == "MASK":
                    words = words[2:]
                (x1, y1), (x2, y2) = point_pairs(words)
                rect = (2 * min(x1, x2), 2 * min(y1, y2), 2 * max(x1, x2), 2 * max(y1, y2))
                if self.tech.kind.get(layer) == "CUT":
                    cuts[layer].append(rect)
                else:
                    metals.append((layer, rect))
        self.vias[name] = Via(name, metals, cuts, self.tech.stack)

    def read_rule(self, tokens):
        name = tokens[1]
        widths, extensions = {}, {}
        for field in self.plus_fields(tokens[2:-1]):
            if field[0] == "LAYER":
                values = dict(zip(field[2::2], field[3::2]))
                widths[field[1]] = int(values["WIDTH"])
                if "WIREEXT" in values:
                    extensions[field[1]] = int(values["WIREEXT"])
        self.rules[name] = (widths, extensions)

    @staticmethod
    def plus_fields(tokens):
        fields, current = [], None
        for token in tokens:
            if token == "+":
                current = []
                fields.append(current)
            elif current is None:
                raise ValueError("field without '+': " + token)
            else:
                current.append(token)
        return fields

    def read_component(self, tokens):
        name, master = tokens[1], tokens[2]
        status, place, extra = "UNPLACED", "", []
        for field in self.plus_fields(tokens[3:-1]):
            keyword = field[0]
            if keyword in ("SOURCE", "WEIGHT"):
                continue
            if keyword in ("PLACED", "FIXED", "COVER"):
                x, y = point_pairs(field[1:5])[0]
                status, place = keyword, " %d %d %s" % (x, y, field[5])
            elif keyword == "UNPLACED":
                status = keyword
            else:
                extra.append(" ".join(field))
        self.components.append(" ".join([name, master, status + place] + extra))

    def read_pin(self, tokens):
        name = tokens[1]
        header, ports, port = [], [], None
        for field in self.plus_fields(tokens[2:-1]):
            keyword = field[0]
            if keyword == "PORT":
                port = {"place": None, "shapes": []}
                ports.append(port)
            elif keyword in ("LAYER", "POLYGON", "VIA", "PLACED", "FIXED", "COVER"):
                if port is None:
                    port = {"place": None, "shapes": []}
                    ports.append(port)
                if keyword in ("PLACED", "FIXED", "COVER"):
                    port["place"] = (keyword,) + point_pairs(field[1:5])[0] + (field[5],)
                else:
                    port["shapes"].append(field)
            else:
                header.append(" ".join(field))
        texts = []
        for port in ports:
            shapes = sorted(" ".join(field) for field in port["shapes"])
            place = port["place"]
            texts.append("port %s %s" % ("%s %d %d %s" % place if place else "UNPLACED", " | ".join(shapes)))
            if not place:
                continue
            _, x, y, orient = place
            for field in port["shapes"]:
                for layer, record in self.pin_shapes(field, x, y, orient):
                    self.add(layer, record)
        self.pins.append(" ".join([name] + header + sorted(texts)))

    def pin_shapes(self, field, x, y, orient):
        keyword, layer = field[0], field[1]
        words = field[2:]
        mask = None
        if words and words[0] == "MASK":
            mask, words = words[1], words[2:]
        if words and words[0] in ("SPACING", "DESIGNRULEWIDTH"):
            words = words[2:]
        if keyword == "LAYER":
            (x1, y1), (x2, y2) = point_pairs(words)
            rect = (2 * min(x1, x2), 2 * min(y1, y2), 2 * max(x1, x2), 2 * max(y1, y2))
            yield layer, rect_text(transform_rect(rect, orient, 2 * x, 2 * y), mask)
        elif keyword == "POLYGON":
            turn = ORIENTS[orient]
            points = [turn(px, py) for px, py in point_pairs(words)]
            yield layer, "P " + " ".join("%d %d" % (2 * (px + x), 2 * (py + y)) for px, py in points)
        else:
            via = self.find_via(field[1])
            (px, py), = point_pairs(field[2:])
            px, py = ORIENTS[orient](px, py)
            yield from via.shapes(2 * (x + px), 2 * (y + py))

    def find_via(self, name):
        if name not in self.vias:
            self.fail("via %s is neither in the VIAS section nor in the technology LEF" % name)
        return self.vias[name]

    def add(self, layer, record):
        if layer not in self.shapes:
            self.fail("shape on layer %s, which the technology LEF does not list" % layer)
        self.shapes[layer].append(record)

    def read_net(self, tokens, special):
        name = tokens[1]
        i = 2
        connections = []
        while tokens[i] == "(":
            j = tokens.index(")", i)
            connections.append(" ".join(tokens[i + 1:j]))
            i = j + 1
        attributes = []
        shapes = []
        rule = None
        while tokens[i] != ";":
            if tokens[i] != "+":
                self.fail("net %s: unexpected %s" % (name, tokens[i]))
            keyword = tokens[i + 1]
            if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"):
                attributes.append(keyword)
                i += 2
                if keyword == "SHIELD":
                    attributes.append(tokens[i])
                    i += 1
                i = self.read_route(tokens, i, special, rule, shapes, name)
            elif special and keyword in ("RECT", "POLYGON", "VIA"):
                i = self.read_special_shape(tokens, i + 2, keyword, shapes)
            else:
                j = i + 2
                while tokens[j] not in ("+", ";"):
                    j += 1
                field = tokens[i + 1:j]
                if keyword == "NONDEFAULTRULE":
                    rule = field[1]
                    if rule not in self.rules:
                        self.fail("net %s names an undefined rule %s" % (name, rule))
                attributes.append(" ".join(field))
                i = j
        kind = "special" if special else "net"
        self.nets.append(" ".join([kind, name] + sorted(connections) + attributes))
        records = []
        for layer, record in shapes:
            self.add(layer, record)
            records.append(layer + " " + record)
        self.routing.append("%s %s %d %s" % (kind, name, len(records), digest(records)))

    def read_special_shape(self, tokens, i, keyword, shapes):
        j = i
        while tokens[j] not in ("+", ";"):
            j += 1
        words = tokens[i:j]
        if keyword == "VIA":
            via = self.find_via(words[0])
            orient, points = "N", words[1:]
            if points and points[0] in ORIENTS:
                orient, points = points[0], points[1:]
            for x, y in point_pairs(points):
                shapes.extend(via.shapes(2 * x, 2 * y, orient))
            return j
        layer, words = words[0], words[1:]
        mask = None
        if words and words[0] == "MASK":
            mask, words = words[1], words[2:]
        points = point_pairs(words)
        if keyword == "RECT":
            (x1, y1), (x2, y2) = points
            shapes.append((layer, rect_text((2 * min(x1, x2), 2 * min(y1, y2), 2 * max(x1, x2), 2 * max(y1, y2)), mask)))
        else:
            shapes.append((layer, "P " + " ".join("%d %d" % (2 * x, 2 * y) for x, y in points)))
        return j

    def wire_width(self, layer, special, width, rule, taper_rule):
        if special:
            return width, 0
        chosen = taper_rule if taper_rule is not None else rule
        if chosen:
            widths, extensions = self.rules[chosen]
            if layer in widths:
                return widths[layer], extensions.get(layer, widths[layer] / 2)
        if layer not in self.tech.width:
            self.fail("layer %s has no default width in the technology LEF" % layer)
        width = self.dbu(self.tech.width[layer])
        return width, width / 2

    def read_route(self, tokens, i, special, rule, shapes, net):
        while True:
            layer = tokens[i]
            i += 1
            width = None
            taper_rule = None
            if special:
                width = int(tokens[i])
                i += 1
                while tokens[i] == "+" and tokens[i + 1] in ("SHAPE", "STYLE"):
                    if tokens[i + 1] == "STYLE":
                        self.fail("net %s uses a wire STYLE, which is not read" % net)
                    i += 3
            elif tokens[i] == "TAPER":
                taper_rule = ""
                i += 1
            elif tokens[i] == "TAPERRULE":
                taper_rule = tokens[i + 1]
                i += 2
            if tokens[i] == "STYLE":
                self.fail("net %s uses a wire STYLE, which is not read" % net)
            width, extension = self.wire_width(layer, special, width, rule, taper_rule)
            i = self.read_points(tokens, i, layer, width, extension, shapes, net)
            if tokens[i] != "NEW":
                return i
            i += 1

    def read_points(self, tokens, i, layer, width, extension, shapes, net):
        last = None
        mask = None
        while True:
            token = tokens[i]
            if token == "(":
                x = tokens[i + 1]
                y = tokens[i + 2]
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                if tokens[i + 3] == ")":
                    point = (x, y, extension)
                    i += 4
                else:
                    point = (x, y, int(tokens[i + 3]))
                    i += 5
                if last is not None:
                    shapes.append((layer, rect_text(self.segment(last, point, width, net), mask)))
                last = point
                mask = None
            elif token == "MASK":
                mask = tokens[i + 1]
                i += 2
            elif token == "RECT":
                dx1, dy1, dx2, dy2 = (int(v) for v in tokens[i + 2:i + 6])
                rect = (2 * (last[0] + min(dx1, dx2)), 2 * (last[1] + min(dy1, dy2)),
                        2 * (last[0] + max(dx1, dx2)), 2 * (last[1] + max(dy1, dy2)))
                shapes.append((layer, rect_text(rect, mask)))
                mask = None
                i += 7
            elif token == "VIRTUAL":
                x, y = tokens[i + 2], tokens[i + 3]
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                last = (x, y, extension)
                i += 5
            elif token in ("NEW", "+", ";"):
                return i
            else:
                via = self.find_via(token)
                i += 1
                orient = "N"
                if tokens[i] in ORIENTS:
                    orient = tokens[i]
                    i += 1
                columns = rows = 1
                step_x = step_y = 0
                if tokens[i] == "DO":
                    columns, rows = int(tokens[i + 1]), int(tokens[i + 3])
                    step_x, step_y = int(tokens[i + 5]), int(tokens[i + 6])
                    i += 7
                if last is None:
                    self.fail("net %s: via %s without a point" % (net, token))
                for c in range(columns):
                    for r in range(rows):
                        x = 2 * (last[0] + c * step_x)
                        y = 2 * (last[1] + r * step_y)
                        shapes.extend(via.shapes(x, y, orient, mask))
                layer = via.other(layer)
                mask = None

    def segment(self, start, end, width, net):
        (x1, y1, e1), (x2, y2, e2) = sorted([start, end])
        if x1 != x2 and y1 != y2:
            self.fail("net %s has a diagonal wire" % net)
        if y1 == y2:
            return (int(2 * (x1 - e1)), 2 * y1 - width, int(2 * (x2 + e2)), 2 * y1 + width)
        return (2 * x1 - width, int(2 * (y1 - e1)), 2 * x1 + width, int(2 * (y2 + e2)))

    def read_fill(self, tokens):
        fields = tokens[1:-1]
        if fields[0] == "LAYER":
            layer = fields[1]
            mask = None
            if "MASK" in fields:
                mask = fields[fields.index("MASK") + 1]
            k = 2
            while k < len(fields):
                if fields[k] in ("RECT", "POLYGON"):
                    j = k + 1
                    while j < len(fields) and fields[j] not in ("RECT", "POLYGON"):
                        j += 1
                    points = point_pairs(fields[k + 1:j])
                    if fields[k] == "RECT":
                        (x1, y1), (x2, y2) = points
                        rect = (2 * min(x1, x2), 2 * min(y1, y2), 2 * max(x1, x2), 2 * max(y1, y2))
                        record = rect_text(rect, mask)
                    else:
                        record = "P " + " ".join("%d %d" % (2 * x, 2 * y) for x, y in points)
                    self.add(layer, record)
                    self.fills.append(layer + " " + record)
                    k = j
                else:
                    k += 1
        elif fields[0] == "VIA":
            via = self.find_via(fields[1])
            points = fields[2:]
            while points and points[0] == "+":
                points = points[3:] if points[1] == "MASK" else points[2:]
            for x, y in point_pairs(points):
                for layer, record in via.shapes(2 * x, 2 * y):
                    self.add(layer, record)
                    self.fills.append(layer + " " + record)
        else:
            self.fail("fill statement %s is not read" % fields[0])

    # items

    def items(self, level):
        core = [min(b[0] for b in self.row_boxes), min(b[1] for b in self.row_boxes),
                max(b[2] for b in self.row_boxes), max(b[3] for b in self.row_boxes)] if self.row_boxes else []
        result = [
            ("design", "%s units %d" % (self.design, self.units)),
            ("outline", "die %s core %s" % (self.die, " ".join(map(str, core)) or "none")),
        ]
        lists = [("rows", self.rows), ("tracks", self.tracks), ("gcellgrid", self.gcellgrid),
                 ("pins", self.pins), ("components", self.components), ("nets", self.nets),
                 ("routing", self.routing)]
        if self.fills:
            lists.append(("fills", self.fills))
        for section in sorted(self.sections):
            lists.append(("section " + section, self.sections[section]))
        for layer in self.tech.layers():
            lists.append(("layer " + layer, self.shapes[layer]))
        for name, records in lists:
            result.append((name, "%d %s" % (len(records), digest(records))))
        return [("%s %s" % (level, name), value) for name, value in result]

    def records(self, item):
        if item.startswith("layer "):
            return self.shapes.get(item.split()[1], [])
        if item.startswith("section "):
            return self.sections.get(item.split()[1], [])
        if item in ("rows", "tracks", "gcellgrid", "pins", "components", "nets", "routing", "fills"):
            return getattr(self, item)
        return None


# digests file

def item_key(words):
    return " ".join(words[:3] if words[1] in ("layer", "section") else words[:2])


def read_digests(path):
    items = collections.OrderedDict()
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise LayoutError("%s: %s" % (path, error.strerror))
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        key = item_key(words)
        if len(words) < len(key.split()) + 1 or key in items:
            raise LayoutError("%s:%d: line not understood: %s" % (path, number, line))
        items[key] = " ".join(words[len(key.split()):])
    if not items:
        raise LayoutError("%s holds no digests" % path)
    return items


def count_of(value):
    first = value.split()[0] if value else ""
    return first if first.isdigit() else None


def held(key, profile):
    level, item = key.split(" ", 1)
    if profile == "base" or level != "top":
        return True
    if item.startswith("layer "):
        return item.split()[1] not in METAL_FREE_LAYERS
    return item not in METAL_FREE_ITEMS


def shown(record):
    """A shape record in database units, for the report."""
    words = record.split()
    if words[0] not in ("R", "A", "C", "P"):
        return record

    def half(word):
        return "%g" % (int(word) / 2) if word.lstrip("-").isdigit() else word

    if words[0] == "A":
        width, height = words[6].split("x")
        return " ".join([words[0]] + [half(w) for w in words[1:5]] + [words[5], half(width) + "x" + half(height)])
    return " ".join(half(w) for w in words)


def shape_changes(item, level, reference):
    """(removed, added, examples) between the reference's records and the level's."""
    before = collections.Counter(reference.records(item))
    after = collections.Counter(level.records(item))
    removed = before - after
    added = after - before
    examples = ["- " + shown(r) for r in sorted(removed)[:3]] + ["+ " + shown(r) for r in sorted(added)[:3]]
    return sum(removed.values()), sum(added.values()), examples


def check(arguments, tech):
    expected = read_digests(arguments.digests)
    levels = {"top": arguments.top, "lane": arguments.lane}
    in_file = {key.split()[0] for key in expected}
    given = {name for name, path in levels.items() if path}
    if not given:
        raise LayoutError("no DEF given to check")
    if in_file - given and not arguments.partial:
        raise LayoutError("the digests hold %s, but no DEF was given for it (use --partial to compare less)"
                          % " and ".join(sorted(in_file - given)))
    if given - in_file:
        raise LayoutError("the digests hold no %s" % " or ".join(sorted(given - in_file)))

    actual = collections.OrderedDict()
    read = {}
    for name in ("top", "lane"):
        if name in given:
            start = time.time()
            read[name] = Level(levels[name], tech)
            actual.update(read[name].items(name))
            print("read %s: %s (%.1f s)" % (name, levels[name], time.time() - start))
    reference = None
    if arguments.against:
        start = time.time()
        reference = Level(arguments.against, tech)
        print("read reference top: %s (%.1f s)" % (arguments.against, time.time() - start))
    for name in sorted(in_file - given):
        print("%s: not compared (no DEF given)" % name)

    failures, changed_masks = [], []
    keys = [k for k in expected if k.split()[0] in given]
    keys += [k for k in actual if k not in expected]
    for key in keys:
        want, got = expected.get(key), actual.get(key)
        if want == got:
            continue
        is_held = held(key, arguments.profile)
        counts = "%s -> %s" % (count_of(want or "") or want, count_of(got or "") or got)
        line = "%-22s %s %s" % (key, "DIFFERS" if is_held else "changed (allowed)", counts)
        level_name, item = key.split(" ", 1)
        detail = []
        if reference is not None and level_name == "top" and read["top"].records(item) is not None:
            removed, added, detail = shape_changes(item, read["top"], reference)
            line += ": %d removed, %d added against %s" % (removed, added, arguments.against)
        print(line)
        for example in detail:
            print("    " + example[:160])
        if is_held:
            failures.append(key)
        if item.startswith("layer "):
            changed_masks.append(item.split()[1])
    compared = len([k for k in expected if k.split()[0] in given])
    print("compared %d items with %s, profile %s" % (compared, arguments.digests, arguments.profile))
    if "top" in given:
        print("changed masks at the top: %d%s" % (len([m for m in changed_masks]),
                                                  (" (" + " ".join(changed_masks) + ")") if changed_masks else ""))
    if failures:
        print("FAIL: %d held item%s differ%s: %s" % (len(failures), "s" if len(failures) > 1 else "",
                                                    "" if len(failures) > 1 else "s", ", ".join(failures)))
        return 1
    print("PASS")
    return 0


def write(arguments, tech):
    lines = ["# Generated by scripts/layout_digests.py (%s) from %s. Do not edit."
             % (arguments.command, arguments.source),
             "# level, item, count, first 32 hex digits of SHA-256 over the sorted records;"
             " a layer counts its shapes, each via's cuts as one"]
    for name, path in (("top", arguments.top), ("lane", arguments.lane)):
        if not path:
            continue
        start = time.time()
        for key, value in Level(path, tech).items(name):
            lines.append("%s %s" % (key, value))
        print("read %s: %s (%.1f s)" % (name, path, time.time() - start))
    if len(lines) == 2:
        raise LayoutError("no DEF given")
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("wrote %s: %d items" % (arguments.output, len(lines) - 2))
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mode", choices=["write", "check"])
    parser.add_argument("--top", help="routed DEF of the top")
    parser.add_argument("--lane", help="routed DEF of the lane tile")
    parser.add_argument("--lef", action="append", required=True,
                        help="technology LEF, and a cell LEF for the row site (repeatable)")
    parser.add_argument("--digests", help="digests file to check against")
    parser.add_argument("--profile", choices=["base", "metal"], default="base")
    parser.add_argument("--against", help="check: a top DEF to count changed shapes against")
    parser.add_argument("--partial", action="store_true", help="check: compare only the levels given")
    parser.add_argument("--output", help="write: digests file")
    parser.add_argument("--source", default="an unnamed build", help="write: the build's name for the header")
    parser.add_argument("--command", default="write", help="write: the command for the header")
    arguments = parser.parse_args()

    start = time.time()
    try:
        tech = Technology(arguments.lef)
        if arguments.mode == "write":
            if not arguments.output:
                raise LayoutError("write needs --output")
            status = write(arguments, tech)
        else:
            if not arguments.digests:
                raise LayoutError("check needs --digests")
            status = check(arguments, tech)
    except LayoutError as error:
        print("layout_digests: ERROR: %s" % error)
        status = 2
    print("time %.1f s" % (time.time() - start))
    return status


if __name__ == "__main__":
    sys.exit(main())
