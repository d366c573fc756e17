#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_floorplan.py    Floorplan and scan targets of a placed level
# ----------------------------------------------------------------------

import argparse
import fnmatch
import math
import os
import re
import shutil
import sys
import tempfile

# ----------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------

UTILIZATION_TARGET = 62.0       # %, slice
UTILIZATION_BAND = 1.0          # % either side
SQUARE_TOLERANCE = 0.01         # slice core, width over height
SLICE_RAMS = {"fakeram_256x128": 24, "fakeram_256x64": 4}
SLICE_TOP_LAYER = "M6"
SLICE_SUPPLY_LAYER = "M6"
SLICE_CHAINS = [0, 1, 2, 3]

TOP_ASPECT = (0.85, 1.15)
CHANNEL_LIMIT = 12.0            # um between the upper and lower slice of a side
PHY_KEEPOUT = 8.0               # um
TOP_RAMS = {"fakeram_256x64": 4}
TOP_TOP_LAYER = "M7"
TOP_SUPPLY_LAYERS = ("M8", "M9")
TOP_OWN_CHAINS = [16, 17, 18, 19]
SLICE_PASS_CHAINS = list(range(16))

SLVT_LIMIT = 28.0               # % of the level's cells

# Readings of figures that the documents leave open
MESH_INNER_SHARE = 1.0 / 3      # mesh pins within the inner third of the north edge
CLOCK_MID_TOLERANCE = 0.01      # slice clock pin within 1% of the height from mid-height
PHY_CENTRE_TOLERANCE = 1.0      # um
EDGE_TOLERANCE = 0.05           # um between a pin and the die edge it is on
SPINE_TOLERANCE = 0.10          # share of the flow's spine width

NON_LOGIC_CLASSES = {"CORE WELLTAP", "CORE SPACER", "CORE ANTENNACELL", "ENDCAP"}
UNSWAPPED_FLOP = re.compile(r"^(ASYNC_)?DFF|^DHL|^DLL")
BUFFER_CELL = re.compile(r"^(BUF|HB\d|INV|CKINV)")
INVERTER_CELL = re.compile(r"^(INV|CKINV)")


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------

def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def box_distance(a, b):
    dx = max(0.0, b[0] - a[2], a[0] - b[2])
    dy = max(0.0, b[1] - a[3], a[1] - b[3])
    return math.hypot(dx, dy)


def uncovered_area(target, boxes):
    """Area of target that no box covers."""
    clipped = []
    for box in boxes:
        x0, y0 = max(box[0], target[0]), max(box[1], target[1])
        x1, y1 = min(box[2], target[2]), min(box[3], target[3])
        if x0 < x1 and y0 < y1:
            clipped.append((x0, y0, x1, y1))
    xs = sorted({target[0], target[2]} | {v for b in clipped for v in (b[0], b[2])})
    ys = sorted({target[1], target[3]} | {v for b in clipped for v in (b[1], b[3])})
    missing = 0.0
    for i in range(len(xs) - 1):
        for j in range(len(ys) - 1):
            cx, cy = (xs[i] + xs[i + 1]) / 2, (ys[j] + ys[j + 1]) / 2
            if not any(b[0] <= cx <= b[2] and b[1] <= cy <= b[3] for b in clipped):
                missing += (xs[i + 1] - xs[i]) * (ys[j + 1] - ys[j])
    return missing


# Placed point of a master's point (px, py), by DEF orientation
def orient_point(orient, px, py, width, height):
    return {
        "N": (px, py),
        "S": (width - px, height - py),
        "FN": (width - px, py),
        "FS": (px, height - py),
        "W": (height - py, px),
        "E": (py, width - px),
        "FW": (py, px),
        "FE": (height - py, width - px),
    }[orient]


def orient_box(orient, box, width, height):
    ax, ay = orient_point(orient, box[0], box[1], width, height)
    bx, by = orient_point(orient, box[2], box[3], width, height)
    return (min(ax, bx), min(ay, by), max(ax, bx), max(ay, by))


# Pin shape of a DEF pin, relative to its placement point
def orient_offset(orient, box):
    def turn(x, y):
        return {
            "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
        }[orient]
    ax, ay = turn(box[0], box[1])
    bx, by = turn(box[2], box[3])
    return (min(ax, bx), min(ay, by), max(ax, bx), max(ay, by))


# ----------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------

class Macro:
    def __init__(self, name):
        self.name = name
        self.cls = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}          # name -> {"direction", "use", "shapes": [(layer, box)]}


class Library:
    def __init__(self):
        self.metals = []        # routing layers, bottom up
        self.layer_order = {}   # every layer, bottom up
        self.vias = {}          # via name -> layers
        self.sites = {}         # name -> (width, height)
        self.macros = {}

    def metal_index(self, layer):
        if layer not in self.metals:
            raise CheckError(f"layer {layer} is not a routing layer of the technology LEF")
        return self.metals.index(layer)

    def below(self, layer, ceiling):
        """Layer lies under the routing layer ceiling (cuts by their order)."""
        return self.layer_order[layer] < self.layer_order[ceiling]


def read_lef(path, library):
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"cannot read LEF {path}: {error.strerror}")

    lines = [line.split("#", 1)[0].split() for line in text.splitlines()]
    index = 0
    count = len(lines)

    def block_end(name):
        nonlocal index
        while index < count:
            words = lines[index]
            index += 1
            if words[:2] == ["END", name]:
                return
        raise CheckError(f"{path}: no END {name}")

    while index < count:
        words = lines[index]
        index += 1
        if not words:
            continue
        keyword = words[0]

        if keyword == "LAYER" and len(words) >= 2:
            name = words[1]
            layer_type = None
            while index < count:
                inner = lines[index]
                index += 1
                if inner[:1] == ["TYPE"] and len(inner) >= 2:
                    layer_type = inner[1]
                if inner[:2] == ["END", name]:
                    break
            library.layer_order.setdefault(name, len(library.layer_order))
            if layer_type == "ROUTING":
                library.metals.append(name)

        elif keyword == "VIA" and len(words) >= 2:
            name = words[1]
            layers = set()
            while index < count:
                inner = lines[index]
                index += 1
                if inner[:1] == ["LAYER"] and len(inner) >= 2:
                    layers.add(inner[1])
                if inner[:2] == ["END", name]:
                    break
            library.vias[name] = layers

        elif keyword == "SITE" and len(words) >= 2:
            name = words[1]
            while index < count:
                inner = lines[index]
                index += 1
                if inner[:1] == ["SIZE"] and len(inner) >= 4:
                    library.sites[name] = (float(inner[1]), float(inner[3]))
                if inner[:2] == ["END", name]:
                    break

        elif keyword in ("SPACING", "PROPERTYDEFINITIONS", "UNITS"):
            block_end(keyword)

        elif keyword in ("VIARULE", "NONDEFAULTRULE") and len(words) >= 2:
            block_end(words[1])

        elif keyword == "MACRO" and len(words) >= 2:
            macro = Macro(words[1])
            while index < count:
                inner = lines[index]
                index += 1
                if not inner:
                    continue
                if inner[0] == "CLASS":
                    macro.cls = " ".join(word for word in inner[1:] if word != ";")
                elif inner[0] == "SIZE" and len(inner) >= 4:
                    macro.width, macro.height = float(inner[1]), float(inner[3])
                elif inner[0] == "PIN" and len(inner) >= 2:
                    pin_name = inner[1]
                    pin = {"direction": "", "use": "SIGNAL", "shapes": []}
                    layer = None
                    while index < count:
                        pin_words = lines[index]
                        index += 1
                        if not pin_words:
                            continue
                        if pin_words[:2] == ["END", pin_name]:
                            break
                        if pin_words[0] == "DIRECTION":
                            pin["direction"] = pin_words[1]
                        elif pin_words[0] == "USE":
                            pin["use"] = pin_words[1]
                        elif pin_words[0] == "LAYER":
                            layer = pin_words[1]
                        elif pin_words[0] == "RECT" and layer:
                            values = [float(word) for word in pin_words[1:] if word not in (";", "MASK") and not word.startswith("MASK")][-4:]
                            pin["shapes"].append((layer, (min(values[0], values[2]), min(values[1], values[3]),
                                                          max(values[0], values[2]), max(values[1], values[3]))))
                        elif pin_words[0] == "POLYGON" and layer:
                            values = [float(word) for word in pin_words[1:] if word != ";"]
                            xs, ys = values[0::2], values[1::2]
                            pin["shapes"].append((layer, (min(xs), min(ys), max(xs), max(ys))))
                    macro.pins[pin_name] = pin
                elif inner[0] == "OBS":
                    while index < count and lines[index] != ["END"]:
                        index += 1
                    index += 1
                elif inner[:2] == ["END", macro.name]:
                    break
            library.macros[macro.name] = macro


def read_library(paths):
    library = Library()
    if not paths:
        raise CheckError("no LEF given")
    for path in paths:
        read_lef(path, library)
    if not library.metals:
        raise CheckError("no routing layers in the LEFs (technology LEF missing)")
    return library


# ----------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------

class Component:
    def __init__(self, name, master, status, x, y, orient):
        self.name = name
        self.master = master
        self.status = status
        self.x = x
        self.y = y
        self.orient = orient
        self.box = None


class Design:
    def __init__(self):
        self.dbu = 1000.0
        self.die = None
        self.rows = []
        self.vias = {}                  # DEF vias -> layers
        self.components = []
        self.pins = {}                  # name -> {"net", "direction", "use", "shapes": [(layer, box)]}
        self.routing_blockages = []     # (layer, box)
        self.placement_blockages = []   # box
        self.special_shapes = {}        # net -> [(layer, box)]
        self.special_vias = {}          # net -> [(via, x, y)]
        self.signal_shapes = []         # (net, layer, box)
        self.signal_vias = []           # (net, via, x, y)


def def_statements(lines, start):
    """Statements of a DEF section from line start, up to its END line."""
    statement = []
    index = start
    while index < len(lines):
        words = lines[index].split()
        index += 1
        if not statement and words[:1] == ["END"]:
            return index
        for word in words:
            if word == ";":
                yield statement
                statement = []
            elif word.endswith(";") and not word.startswith("("):
                statement.append(word[:-1])
                yield statement
                statement = []
            else:
                statement.append(word)
    raise CheckError("DEF section without END")


def parse_point(words, index, last):
    """( x y [ext] ) at words[index], with * repeating the last point."""
    if words[index] != "(":
        raise CheckError(f"DEF point expected, found {words[index]}")
    x = last[0] if words[index + 1] == "*" else float(words[index + 1])
    y = last[1] if words[index + 2] == "*" else float(words[index + 2])
    end = index + 3
    while words[end] != ")":
        end += 1
    return (x, y), end + 1


def parse_routing(words, start, special, shapes, vias):
    """Wires and vias from a ROUTED/FIXED/COVER/SHIELD part of a net."""
    index = start
    layer = None
    width = 0.0
    last = (0.0, 0.0)
    points = 0
    while index < len(words):
        word = words[index]
        if word in ("+", "NEW"):
            if word == "+" and index + 1 < len(words) and words[index + 1] == "VIA":
                via = words[index + 2]
                index += 3
                if words[index] != "(":
                    index += 1
                while index < len(words) and words[index] == "(":
                    point, index = parse_point(words, index, last)
                    vias.append((via, point[0], point[1]))
                continue
            if word == "+" and index + 1 < len(words) and words[index + 1] not in ("ROUTED", "FIXED", "COVER", "SHIELD", "SHAPE", "STYLE", "MASK", "RECT"):
                return index
            if word == "+" and words[index + 1] in ("SHAPE", "STYLE", "MASK"):
                index += 3
                continue
            if word == "+" and words[index + 1] == "RECT":
                rect_layer = words[index + 2]
                (x0, y0), after = parse_point(words, index + 3, last)
                (x1, y1), after = parse_point(words, after, last)
                shapes.append((rect_layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
                index = after
                continue
            if word == "+":
                index += 1
                if words[index] == "SHIELD":
                    index += 1
            index += 1
            layer = words[index]
            index += 1
            points = 0
            if special and index < len(words) and re.fullmatch(r"-?\d+(\.\d+)?", words[index]):
                width = float(words[index])
                index += 1
            elif not special:
                width = 0.0
            continue
        if word == "(":
            point, after = parse_point(words, index, last)
            if points and layer is not None:
                x0, x1 = sorted((last[0], point[0]))
                y0, y1 = sorted((last[1], point[1]))
                half = width / 2
                if y0 == y1:
                    shapes.append((layer, (x0, y0 - half, x1, y1 + half)))
                else:
                    shapes.append((layer, (x0 - half, y0, x1 + half, y1)))
            last = point
            points += 1
            index = after
            continue
        if word in ("MASK", "TAPER", "TAPERRULE", "STYLE"):
            index += 2 if word != "TAPER" else 1
            continue
        if word == "RECT":
            x0, y0, x1, y1 = (float(value) for value in words[index + 2:index + 6])
            shapes.append((layer, (last[0] + min(x0, x1), last[1] + min(y0, y1),
                                   last[0] + max(x0, x1), last[1] + max(y0, y1))))
            index += 7
            continue
        if word == "VIRTUAL":
            _, index = parse_point(words, index + 1, last)
            continue
        if word == "DO":
            index += 7
            continue
        vias.append((word, last[0], last[1]))
        index += 1
    return index


def read_def(path, library):
    try:
        lines = [line for line in open(path).read().splitlines() if not line.lstrip().startswith("#")]
    except OSError as error:
        raise CheckError(f"cannot read DEF {path}: {error.strerror}")
    design = Design()
    index = 0
    sections = set()
    while index < len(lines):
        words = lines[index].split()
        index += 1
        if not words:
            continue
        keyword = words[0]

        if keyword == "UNITS":
            design.dbu = float(words[3])
        elif keyword == "DIEAREA":
            values = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
            xs, ys = values[0::2], values[1::2]
            design.die = (min(xs), min(ys), max(xs), max(ys))
        elif keyword == "ROW":
            design.rows.append((float(words[3]), float(words[4])))

        elif keyword == "VIAS":
            sections.add(keyword)
            statements = def_statements(lines, index)
            for statement in statements:
                if statement[:1] != ["-"]:
                    continue
                layers = set()
                for position, word in enumerate(statement):
                    if word == "LAYERS":
                        layers.update(statement[position + 1:position + 4])
                    elif word in ("RECT", "POLYGON"):
                        layers.add(statement[position + 1])
                design.vias[statement[1]] = layers
            index = skip_section(lines, index)

        elif keyword == "COMPONENTS":
            sections.add(keyword)
            for statement in def_statements(lines, index):
                if statement[:1] != ["-"]:
                    continue
                name, master = statement[1].replace("\\", ""), statement[2]
                status, x, y, orient = "UNPLACED", 0.0, 0.0, "N"
                for position, word in enumerate(statement):
                    if word in ("PLACED", "FIXED", "COVER"):
                        status = word
                        x, y = float(statement[position + 2]), float(statement[position + 3])
                        orient = statement[position + 5]
                design.components.append(Component(name, master, status, x / design.dbu, y / design.dbu, orient))
            index = skip_section(lines, index)

        elif keyword == "PINS":
            sections.add(keyword)
            for statement in def_statements(lines, index):
                if statement[:1] != ["-"]:
                    continue
                pin = {"net": None, "direction": "", "use": "SIGNAL", "special": False, "shapes": []}
                ports = []
                current = None
                position = 2
                while position < len(statement):
                    word = statement[position]
                    if word == "NET":
                        pin["net"] = statement[position + 1]
                    elif word == "DIRECTION":
                        pin["direction"] = statement[position + 1]
                    elif word == "USE":
                        pin["use"] = statement[position + 1]
                    elif word == "SPECIAL":
                        pin["special"] = True
                    elif word == "PORT" or (word == "LAYER" and current is None):
                        current = {"shapes": [], "place": None}
                        ports.append(current)
                        if word == "LAYER":
                            continue
                    elif word == "LAYER":
                        layer = statement[position + 1]
                        while statement[position] != "(":
                            position += 1
                        (x0, y0), position = parse_point(statement, position, (0, 0))
                        (x1, y1), position = parse_point(statement, position, (0, 0))
                        current["shapes"].append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
                        continue
                    elif word in ("PLACED", "FIXED", "COVER") and current is not None:
                        point, after = parse_point(statement, position + 1, (0, 0))
                        current["place"] = (point, statement[after])
                        position = after + 1
                        continue
                    position += 1
                for port in ports:
                    if port["place"] is None:
                        continue
                    (px, py), orient = port["place"]
                    for layer, box in port["shapes"]:
                        ox0, oy0, ox1, oy1 = orient_offset(orient, box)
                        pin["shapes"].append((layer, ((px + ox0) / design.dbu, (py + oy0) / design.dbu,
                                                      (px + ox1) / design.dbu, (py + oy1) / design.dbu)))
                design.pins[statement[1].replace("\\", "")] = pin
            index = skip_section(lines, index)

        elif keyword == "BLOCKAGES":
            sections.add(keyword)
            for statement in def_statements(lines, index):
                if statement[:1] != ["-"]:
                    continue
                boxes = []
                position = 0
                while position < len(statement):
                    if statement[position] == "RECT":
                        (x0, y0), after = parse_point(statement, position + 1, (0, 0))
                        (x1, y1), after = parse_point(statement, after, (0, 0))
                        boxes.append(tuple(value / design.dbu for value in
                                           (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
                        position = after
                        continue
                    position += 1
                if statement[1] == "LAYER":
                    design.routing_blockages.extend((statement[2], box) for box in boxes)
                elif statement[1] == "PLACEMENT":
                    if "SOFT" not in statement and "PARTIAL" not in statement:
                        design.placement_blockages.extend(boxes)
            index = skip_section(lines, index)

        elif keyword in ("SPECIALNETS", "NETS"):
            sections.add(keyword)
            special = keyword == "SPECIALNETS"
            for statement in def_statements(lines, index):
                if statement[:1] != ["-"]:
                    continue
                net = statement[1].replace("\\", "")
                shapes, vias = [], []
                position = 2
                while position < len(statement):
                    if statement[position] == "+" and position + 1 < len(statement) and \
                            statement[position + 1] in ("ROUTED", "FIXED", "COVER", "SHIELD", "RECT", "VIA"):
                        position = parse_routing(statement, position, special, shapes, vias)
                        continue
                    position += 1
                scale = design.dbu
                shapes = [(layer, tuple(value / scale for value in box)) for layer, box in shapes]
                vias = [(via, x / scale, y / scale) for via, x, y in vias]
                if special:
                    design.special_shapes.setdefault(net, []).extend(shapes)
                    design.special_vias.setdefault(net, []).extend(vias)
                else:
                    design.signal_shapes.extend((net, layer, box) for layer, box in shapes)
                    design.signal_vias.extend((net, via, x, y) for via, x, y in vias)
            index = skip_section(lines, index)

    if design.die is None:
        raise CheckError(f"{path}: no DIEAREA")
    if "COMPONENTS" not in sections or "PINS" not in sections:
        raise CheckError(f"{path}: no COMPONENTS or PINS section")
    design.die = tuple(value / design.dbu for value in design.die)
    design.rows = [(x / design.dbu, y / design.dbu) for x, y in design.rows]

    for component in design.components:
        macro = library.macros.get(component.master)
        if macro is None:
            raise CheckError(f"{path}: master {component.master} of {component.name} is in no LEF")
        width, height = macro.width, macro.height
        if component.orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        component.box = (component.x, component.y, component.x + width, component.y + height)
    return design


def skip_section(lines, index):
    while index < len(lines):
        if lines[index].split()[:1] == ["END"]:
            return index + 1
        index += 1
    return index


# ----------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------

VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=]")


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}         # bit name -> direction
        self.instances = {}     # name -> (master, {pin: net})
        self.drivers = {}       # net -> ("port", name), ("pin", instance, pin), ("alias", net) or ("constant", net)
        self.loads = {}         # net -> [(instance, pin)]


def read_netlist(path, library):
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"cannot read netlist {path}: {error.strerror}")
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    tokens = VERILOG_TOKEN.findall(text)
    netlist = Netlist()
    position = 0
    count = len(tokens)

    def name_of(token):
        return token[1:] if token.startswith("\\") else token

    def net_reference(at):
        """Bits of one reference at tokens[at], and the position after it."""
        token = tokens[at]
        if re.match(r"\d+'", token):
            return [None], at + 1
        name = name_of(token)
        at += 1
        if at < count and tokens[at] == "[":
            high = int(tokens[at + 1])
            if tokens[at + 2] == ":":
                low = int(tokens[at + 3])
                at += 5
                step = 1 if high >= low else -1
                return [f"{name}[{bit}]" for bit in range(high, low - step, -step)], at
            return [f"{name}[{high}]"], at + 3
        return [name], at

    def expression(at):
        """Bits of a connection, most significant first."""
        if tokens[at] == ")":
            return [], at
        if tokens[at] == "{":
            bits = []
            at += 1
            while tokens[at] != "}":
                if tokens[at] == ",":
                    at += 1
                    continue
                more, at = net_reference(at)
                bits.extend(more)
            return bits, at + 1
        return net_reference(at)

    while position < count:
        token = tokens[position]
        if token == "module":
            netlist.module = name_of(tokens[position + 1])
            while tokens[position] != ";":
                position += 1
            position += 1
            continue
        if token == "endmodule":
            break
        if token in ("input", "output", "inout", "wire"):
            direction = token
            position += 1
            width = None
            if tokens[position] == "[":
                width = (int(tokens[position + 1]), int(tokens[position + 3]))
                position += 5
            while tokens[position] != ";":
                if tokens[position] != ",":
                    name = name_of(tokens[position])
                    if direction != "wire":
                        if width is None:
                            netlist.ports[name] = direction
                        else:
                            low, high = min(width), max(width)
                            for bit in range(low, high + 1):
                                netlist.ports[f"{name}[{bit}]"] = direction
                position += 1
            position += 1
            continue
        if token == "assign":
            target, position = net_reference(position + 1)
            position += 1
            source, position = expression(position)
            for target_bit, source_bit in zip(target, source):
                netlist.drivers[target_bit] = ("alias", source_bit) if source_bit else ("constant", target_bit)
                if source_bit:
                    netlist.loads.setdefault(source_bit, []).append((None, target_bit))
            position += 1
            continue
        if token == ";":
            position += 1
            continue

        # Instance with named connections
        master = name_of(token)
        instance = name_of(tokens[position + 1])
        position += 2
        if tokens[position] != "(":
            raise CheckError(f"{path}: cannot parse the instance {instance} of {master}")
        position += 1
        connections = {}
        while tokens[position] != ")":
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] != ".":
                raise CheckError(f"{path}: positional connection in {instance}")
            pin = name_of(tokens[position + 1])
            position += 3
            bits, position = expression(position)
            position += 1
            if len(bits) == 1:
                connections[pin] = bits[0]
            else:
                for offset, bit in enumerate(reversed(bits)):
                    connections[f"{pin}[{offset}]"] = bit
        position += 2
        netlist.instances[instance] = (master, connections)

    if netlist.module is None:
        raise CheckError(f"{path}: no module")

    for name, direction in netlist.ports.items():
        if direction == "input":
            netlist.drivers[name] = ("port", name)
        else:
            netlist.loads.setdefault(name, []).append((None, name))

    for instance, (master, connections) in netlist.instances.items():
        macro = library.macros.get(master)
        if macro is None:
            raise CheckError(f"{path}: master {master} of {instance} is in no LEF")
        for pin, net in connections.items():
            if net is None:
                continue
            lef_pin = macro.pins.get(pin)
            if lef_pin is None:
                raise CheckError(f"{path}: {master} has no pin {pin} ({instance})")
            if lef_pin["direction"] == "OUTPUT":
                netlist.drivers[net] = ("pin", instance, pin)
            else:
                netlist.loads.setdefault(net, []).append((instance, pin))
    return netlist


def buffer_kind(library, master):
    """None, or True for an inverter and False for a buffer."""
    if not BUFFER_CELL.match(master):
        return None
    macro = library.macros[master]
    signals = [pin for pin in macro.pins.values() if pin["use"] not in ("POWER", "GROUND")]
    if len(signals) != 2:
        return None
    return bool(INVERTER_CELL.match(master))


def trace_back(netlist, library, net, limit=200):
    """The source behind net through buffers, inverters and aliases, with the inversions counted."""
    inversions = 0
    for _ in range(limit):
        driver = netlist.drivers.get(net)
        if driver is None:
            return ("open", net), inversions
        if driver[0] == "alias":
            net = driver[1]
            continue
        if driver[0] != "pin":
            return driver, inversions
        instance, pin = driver[1], driver[2]
        master, connections = netlist.instances[instance]
        kind = buffer_kind(library, master)
        if kind is None:
            return driver, inversions
        inputs = [name for name, pin_data in library.macros[master].pins.items()
                  if pin_data["direction"] == "INPUT" and pin_data["use"] not in ("POWER", "GROUND")]
        net = connections.get(inputs[0])
        if net is None:
            return ("open", instance), inversions
        inversions += kind
    return ("loop", net), inversions


def trace_forward(netlist, library, net):
    """Pins reached from net through buffers, inverters and aliases."""
    reached = []
    pending = [net]
    seen = set()
    while pending and len(seen) < 100000:
        current = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for instance, pin in netlist.loads.get(current, []):
            if instance is None:
                if netlist.drivers.get(pin, ("",))[0] == "alias" and pin != current:
                    pending.append(pin)
                else:
                    reached.append(("port", pin))
                continue
            master, connections = netlist.instances[instance]
            if buffer_kind(library, master) is not None:
                outputs = [name for name, pin_data in library.macros[master].pins.items()
                           if pin_data["direction"] == "OUTPUT"]
                if outputs and connections.get(outputs[0]):
                    pending.append(connections[outputs[0]])
                continue
            reached.append((instance, pin))
    return reached


# ----------------------------------------------------------------------
# Settings of the flow
# ----------------------------------------------------------------------

def read_settings(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"cannot read settings {path}: {error.strerror}")
    settings = {}
    for line in text.splitlines():
        line = line.split(";#", 1)[0].strip()
        match = re.match(r"set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
        if match:
            value = match.group(2)
            settings[match.group(1)] = value[1:-1].split() if value.startswith("{") else value
    return settings


def setting(settings, name, kind=float):
    if name not in settings:
        raise CheckError(f"the flow's settings have no {name}")
    value = settings[name]
    try:
        return kind(value) if kind is not list else (value if isinstance(value, list) else [value])
    except (TypeError, ValueError):
        raise CheckError(f"setting {name} = {value} is not a {kind.__name__}")


def layer_range(library, text):
    match = re.fullmatch(r"(\w+)-(\w+)", text)
    if not match:
        raise CheckError(f"layer range {text} is not LOW-HIGH")
    return library.metal_index(match.group(1)), library.metal_index(match.group(2))


# ----------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------

class Result:
    def __init__(self, name, passed, figure, limit, detail=""):
        self.name = name
        self.passed = passed
        self.figure = figure
        self.limit = limit
        self.detail = detail

    def line(self):
        text = f"{'PASS' if self.passed else 'FAIL'}  {self.name:<26} {self.figure}   (limit: {self.limit})"
        if self.detail:
            text += f"   {self.detail}"
        return text


def listing(items, most=4):
    items = list(items)
    shown = ", ".join(str(item) for item in items[:most])
    return shown + (f" and {len(items) - most} more" if len(items) > most else "")


class Level:
    """Inputs of one level, read once, with what went wrong in reading."""

    def __init__(self, options):
        self.options = options
        self.cache = {}

    def get(self, what):
        if what not in self.cache:
            try:
                self.cache[what] = (self.load(what), None)
            except CheckError as error:
                self.cache[what] = (None, str(error))
            except (ValueError, IndexError, KeyError) as error:
                self.cache[what] = (None, f"cannot parse the {what}: {type(error).__name__} {error}")
        value, error = self.cache[what]
        if error:
            raise CheckError(error)
        return value

    def load(self, what):
        options = self.options
        if what == "library":
            return read_library(options.lef)
        if what == "settings":
            return read_settings(need(options.settings, "settings"))
        if what == "design":
            return read_def(need(options.def_file, "DEF"), self.get("library"))
        if what == "netlist":
            return read_netlist(need(options.netlist, "netlist"), self.get("library"))
        if what == "chains":
            return read_chain_report(need(options.chains, "chain report"))
        if what == "scan":
            return trace_chains(self)
        raise KeyError(what)


def need(path, what):
    if not path:
        raise CheckError(f"no {what} given")
    if not os.path.isfile(path):
        raise CheckError(f"{what} {path} is missing")
    return path


# ----------------------------------------------------------------------
# Checks shared by the levels
# ----------------------------------------------------------------------

def core_box(level, margin_name):
    design = level.get("design")
    margin = setting(level.get("settings"), margin_name)
    die = design.die
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    for x, y in design.rows:
        if not (core[0] - 1e-6 <= x <= core[2] and core[1] - 1e-6 <= y <= core[3]):
            raise CheckError(f"a row at ({x:.3f}, {y:.3f}) lies outside the core set by {margin_name}")
    return core


def components_of(level, masters):
    return [component for component in level.get("design").components if component.master in masters]


def macros_by_master(level):
    library = level.get("library")
    found = {}
    for component in level.get("design").components:
        if library.macros[component.master].cls.startswith("BLOCK"):
            found.setdefault(component.master, []).append(component)
    return found


def check_macro_count(level, expected):
    found = macros_by_master(level)
    counts = {master: len(found.get(master, [])) for master in expected}
    others = {master: len(items) for master, items in found.items() if master not in expected}
    unplaced = [component.name for items in found.values() for component in items
                if component.status not in ("PLACED", "FIXED", "COVER")]
    figure = ", ".join(f"{master} x {counts[master]}" for master in expected)
    detail = ""
    if others:
        detail = "unexpected: " + listing(f"{master} x {count}" for master, count in others.items())
    if unplaced:
        detail += (" " if detail else "") + "unplaced: " + listing(unplaced)
    limit = ", ".join(f"{master} x {count}" for master, count in expected.items())
    return counts == expected and not others and not unplaced, figure, limit, detail


def pin_edge(level, component):
    """Side of the placed macro on which its signal pins lie."""
    macro = level.get("library").macros[component.master]
    boxes = [orient_box(component.orient, box, macro.width, macro.height)
             for pin in macro.pins.values() if pin["use"] not in ("POWER", "GROUND")
             for _, box in pin["shapes"]]
    if not boxes:
        raise CheckError(f"{component.master} has no signal pin shapes")
    width, height = component.box[2] - component.box[0], component.box[3] - component.box[1]
    sides = {
        "west": all(box[0] <= 1e-3 for box in boxes),
        "east": all(box[2] >= width - 1e-3 for box in boxes),
        "south": all(box[1] <= 1e-3 for box in boxes),
        "north": all(box[3] >= height - 1e-3 for box in boxes),
    }
    found = [side for side, on in sides.items() if on]
    if len(found) != 1:
        raise CheckError(f"{component.master}: signal pins lie on no single edge")
    return found[0]


def facing_space(level, component, side, depth, inside):
    """Free depth in front of a macro's side, up to depth, clipped by other macros and the box inside."""
    box = component.box
    if side == "east":
        strip = (box[2], box[1], box[2] + depth, box[3])
    elif side == "west":
        strip = (box[0] - depth, box[1], box[0], box[3])
    elif side == "north":
        strip = (box[0], box[3], box[2], box[3] + depth)
    else:
        strip = (box[0], box[1] - depth, box[2], box[1])
    free = depth
    limits = {"east": inside[2] - box[2], "west": box[0] - inside[0],
              "north": inside[3] - box[3], "south": box[1] - inside[1]}
    free = min(free, limits[side])
    for items in macros_by_master(level).values():
        for other in items:
            if other is component or not overlaps(strip, other.box):
                continue
            gaps = {"east": other.box[0] - box[2], "west": box[0] - other.box[2],
                    "north": other.box[1] - box[3], "south": box[1] - other.box[3]}
            free = min(free, gaps[side])
    return free


def check_pin_edges(level, masters, channel, inside, tolerance, toward=None):
    """Each macro's pin edge faces a free channel, and the box toward if one is given."""
    worst = None
    failing = []
    checked = 0
    for component in components_of(level, masters):
        side = pin_edge(level, component)
        free = facing_space(level, component, side, channel, inside)
        checked += 1
        if worst is None or free < worst[0]:
            worst = (free, component.name)
        if free < channel - tolerance:
            failing.append(f"{component.name} {component.orient} pins {side} face {max(free, 0):.2f} um")
        if toward is not None:
            centre = (component.box[0] + component.box[2]) / 2
            wanted = "east" if centre < toward[0] else "west" if centre > toward[2] else None
            if side != wanted:
                failing.append(f"{component.name} {component.orient} pins {side}, away from the PHY")
    if not checked:
        raise CheckError("no macros to check")
    figure = f"{checked} macros, narrowest space before a pin edge {worst[0]:.3f} um ({worst[1]})"
    limit = f">= {channel:.2f} um free before every pin edge, within {tolerance:.3f} um" + \
        (", facing the PHY" if toward is not None else "")
    return not failing, figure, limit, listing(failing, 3)


def pin_box(design, name):
    pin = design.pins[name]
    if not pin["shapes"]:
        raise CheckError(f"pin {name} is not placed")
    boxes = [box for _, box in pin["shapes"]]
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def pin_sides(design, name):
    box = pin_box(design, name)
    die = design.die
    sides = set()
    if box[3] >= die[3] - EDGE_TOLERANCE:
        sides.add("north")
    if box[1] <= die[1] + EDGE_TOLERANCE:
        sides.add("south")
    if box[2] >= die[2] - EDGE_TOLERANCE:
        sides.add("east")
    if box[0] <= die[0] + EDGE_TOLERANCE:
        sides.add("west")
    return sides, box


def signal_pins(design, patterns):
    return sorted(name for name, pin in design.pins.items()
                  if pin["use"] not in ("POWER", "GROUND") and any(fnmatch.fnmatchcase(name, p) for p in patterns))


def check_pin_rule(level, patterns, rule, figure_text, limit):
    design = level.get("design")
    names = signal_pins(design, patterns)
    if not names:
        raise CheckError(f"no pin matches {' '.join(patterns)}")
    failing = []
    figures = []
    for name in names:
        sides, box = pin_sides(design, name)
        problem, value = rule(name, sides, box)
        if value is not None:
            figures.append(value)
        if problem:
            failing.append(f"{name} {problem}")
    figure = figure_text(len(names), figures)
    return not failing, figure, limit, listing(failing, 3)


def check_layers_setting(level, ceiling):
    """The settings' layer ranges, and every set_routing_layers of the level's scripts."""
    library = level.get("library")
    settings = level.get("settings")
    signal = setting(settings, "signal_layers", str)
    clock = setting(settings, "clock_layers", str)
    values = {"$signal_layers": signal, "$clock_layers": clock}
    limit_index = library.metal_index(ceiling)

    # Scripts of the level and the common ones beside it
    folder = os.path.dirname(os.path.abspath(level.options.settings))
    scripts = [os.path.join(where, name)
               for where in (folder, os.path.join(os.path.dirname(folder), "common")) if os.path.isdir(where)
               for name in sorted(os.listdir(where)) if name.endswith(".tcl")]
    ranges = [signal, clock]
    failing = []
    commands = 0
    for script in scripts:
        for number, line in enumerate(open(script), 1):
            if not line.split("#", 1)[0].strip().startswith("set_routing_layers"):
                continue
            commands += 1
            for option, value in re.findall(r"-(signal|clock)\s+(\S+)", line):
                if value.startswith("$") and value not in values:
                    failing.append(f"{os.path.basename(script)}:{number} -{option} {value}")
                ranges.append(values.get(value, value))
    if not commands:
        failing.append("no set_routing_layers in the level's scripts")
    top = max(layer_range(library, text)[1] for text in ranges)
    if top > limit_index:
        failing.append(f"layers up to {library.metals[top]}")
    figure = f"signal {signal}, clock {clock}, {commands} set_routing_layers, highest {library.metals[top]}"
    return not failing, figure, f"M1-{ceiling}", listing(failing)


def check_layers_used(level, ceiling):
    """No signal pin or signal wire above the ceiling."""
    library = level.get("library")
    design = level.get("design")
    limit_index = library.metal_index(ceiling)
    high_pins = sorted({name for name, pin in design.pins.items() if pin["use"] not in ("POWER", "GROUND")
                        for layer, _ in pin["shapes"]
                        if layer in library.metals and library.metal_index(layer) > limit_index})
    high_wires = {net for net, layer, _ in design.signal_shapes
                  if layer in library.metals and library.metal_index(layer) > limit_index}
    for net, via, _, _ in design.signal_vias:
        layers = via_layers(library, design, via)
        if any(layer in library.metals and library.metal_index(layer) > limit_index for layer in layers):
            high_wires.add(net)
    pin_layers = {layer for pin in design.pins.values() if pin["use"] not in ("POWER", "GROUND")
                  for layer, _ in pin["shapes"]}
    highest = max((library.metal_index(layer) for layer in pin_layers if layer in library.metals), default=None)
    wired = len({net for net, _, _ in design.signal_shapes})
    figure = (f"pins up to {library.metals[highest] if highest is not None else 'none'}, "
              f"{wired} routed signal nets" + (f", {len(high_wires)} above {ceiling}" if wired else " (not routed yet)"))
    detail = ""
    if high_pins:
        detail = "pins above: " + listing(high_pins)
    if high_wires:
        detail += (" " if detail else "") + "nets above: " + listing(sorted(high_wires))
    return not high_pins and not high_wires, figure, f"signals on M1-{ceiling}", detail


def via_layers(library, design, via):
    if via in design.vias:
        return design.vias[via]
    if via in library.vias:
        return library.vias[via]
    raise CheckError(f"via {via} is in neither the DEF nor the LEF")


# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------

def read_chain_report(path):
    chains = {}
    current = None
    with open(path) as report:
        for line in report:
            if not line.strip() or line.startswith("#"):
                continue
            match = re.match(r"chain\s+(\d+)\s+length\s+(\d+)", line)
            if match:
                current = int(match.group(1))
                if current in chains:
                    raise CheckError(f"chain report lists chain {current} twice")
                chains[current] = {"length": int(match.group(2)), "flops": []}
            elif current is not None and line.startswith(" "):
                chains[current]["flops"].append(line.strip().replace("\\", ""))
            else:
                raise CheckError(f"chain report line not understood: {line.strip()[:60]}")
    if not chains:
        raise CheckError("chain report lists no chain")
    return chains


def scan_flops(level):
    netlist = level.get("netlist")
    library = level.get("library")
    return sorted(name for name, (master, _) in netlist.instances.items()
                  if "SI" in library.macros[master].pins and "SE" in library.macros[master].pins)


def block_instances(level):
    netlist = level.get("netlist")
    library = level.get("library")
    return {name: master for name, (master, _) in netlist.instances.items()
            if library.macros[master].cls.startswith("BLOCK") and "scan_en" in library.macros[master].pins}


def block_number(name):
    match = re.search(r"(\d)\D*$", name)
    if not match:
        raise CheckError(f"no slice number in {name}")
    return int(match.group(1))


def trace_chains(level):
    """Each chain from its scan_out port back to a scan_in port."""
    netlist = level.get("netlist")
    library = level.get("library")
    settings = level.get("settings")
    scan_in = setting(settings, "scan_in", str)
    scan_out = setting(settings, "scan_out", str)
    blocks = block_instances(level)
    flop_set = set(scan_flops(level))
    chains = {}
    for port in sorted(netlist.ports):
        match = re.fullmatch(re.escape(scan_out) + r"\[(\d+)\]", port)
        if not match or netlist.ports[port] != "output":
            continue
        number = int(match.group(1))
        chain = {"flops": [], "blocks": [], "start": None, "problem": None, "inversions": 0}
        net = port
        seen = set()
        while True:
            (source, inversions) = trace_back(netlist, library, net)
            chain["inversions"] += inversions
            if source[0] == "port":
                chain["start"] = source[1]
                break
            if source[0] != "pin":
                chain["problem"] = f"reaches {source[0]} {source[1]}"
                break
            instance, pin = source[1], source[2]
            key = (instance, pin) if instance in blocks else instance
            if key in seen:
                chain["problem"] = f"loops at {instance}"
                break
            seen.add(key)
            if instance in flop_set and pin in ("QN", "Q"):
                chain["flops"].append(instance)
                chain["inversions"] += pin == "QN"
                net = netlist.instances[instance][1].get("SI")
            elif instance in blocks:
                match = re.fullmatch(r"scan_out\[(\d+)\]", pin)
                if not match:
                    chain["problem"] = f"reaches {instance}/{pin}"
                    break
                chain["blocks"].append((instance, int(match.group(1)), len(chain["flops"])))
                net = netlist.instances[instance][1].get(f"scan_in[{match.group(1)}]")
            else:
                chain["problem"] = f"reaches {netlist.instances[instance][0]} {instance}/{pin}"
                break
            if net is None:
                chain["problem"] = f"{instance} has an open scan input"
                break
        chain["flops"].reverse()
        chain["blocks"].reverse()
        chains[number] = chain
    return chains


def check_chain_count(level, own, through):
    chains = level.get("scan")
    netlist = level.get("netlist")
    scan_in = setting(level.get("settings"), "scan_in", str)
    expected = sorted(own + through)
    failing = []
    for number in expected:
        chain = chains.get(number)
        if chain is None:
            failing.append(f"chain {number} missing")
            continue
        if chain["problem"]:
            failing.append(f"chain {number} {chain['problem']}")
            continue
        if chain["start"] != f"{scan_in}[{number}]":
            failing.append(f"chain {number} starts at {chain['start']}")
        if number in through:
            slices = {block_number(name): name for name in block_instances(level)}
            want = (slices.get(number // 4, "?"), number % 4)
            passes = [(name, index) for name, index, _ in chain["blocks"]]
            if passes != [want] or chain["flops"]:
                failing.append(f"chain {number} runs through {passes or 'no slice'} with {len(chain['flops'])} own flops")
        elif chain["blocks"] or not chain["flops"]:
            failing.append(f"chain {number} has {len(chain['flops'])} flops and passes {len(chain['blocks'])} blocks")
        if chain["inversions"] % 2:
            failing.append(f"chain {number} inverts between its ports")
    extra = sorted(set(chains) - set(expected))
    if extra:
        failing.append("unexpected chains " + listing(extra))
    lengths = [len(chains[n]["flops"]) for n in own if n in chains]
    figure = f"{len([n for n in expected if n in chains and not chains[n]['problem']])} chains traced"
    if lengths:
        figure += f", own chains of {min(lengths)} to {max(lengths)} flops"
    if through:
        figure += f", {len(through)} through the slices"
    limit = f"chains {own[0]}-{own[-1]}" + (f" and {through[0]}-{through[-1]} through slice N = chain / 4" if through else "")
    return not failing, figure, limit, listing(failing, 3)


def check_chain_membership(level):
    chains = level.get("scan")
    flops = scan_flops(level)
    count = {}
    for chain in chains.values():
        for flop in chain["flops"]:
            count[flop] = count.get(flop, 0) + 1
    missing = [flop for flop in flops if flop not in count]
    doubled = [flop for flop, times in count.items() if times > 1]
    figure = f"{len(flops)} scan flops, {len(flops) - len(missing)} on a chain, {len(doubled)} on two or more"
    detail = ""
    if missing:
        detail = "on no chain: " + listing(missing, 3)
    if doubled:
        detail += (" " if detail else "") + "shared: " + listing(doubled, 3)
    return bool(flops) and not missing and not doubled, figure, "every scan flop on exactly one chain", detail


def check_unswapped(level):
    netlist = level.get("netlist")
    plain = sorted(f"{name} ({master})" for name, (master, _) in netlist.instances.items()
                   if UNSWAPPED_FLOP.match(master))
    figure = f"{len(plain)} flops or latches without scan"
    return not plain, figure, "0, the flow excludes none", listing(plain, 3)


def synchronizer_first_stages(level):
    """Flops named by the flow's list, and flops fed straight from an input port that feed only one flop."""
    netlist = level.get("netlist")
    library = level.get("library")
    patterns = setting(level.get("settings"), "scan_sync_first", list)
    scan_out = setting(level.get("settings"), "scan_out", str)
    flops = scan_flops(level)
    named = {pattern: [flop for flop in flops if fnmatch.fnmatchcase(flop, pattern)] for pattern in patterns}

    found = set()
    flop_set = set(flops)
    for flop in flops:
        connections = netlist.instances[flop][1]
        data = connections.get("D")
        if data is None:
            continue
        source, _ = trace_back(netlist, library, data)
        if source[0] != "port":
            continue
        output = connections.get("QN") or connections.get("Q")
        if output is None:
            continue
        reached = [(instance, pin) for instance, pin in trace_forward(netlist, library, output)
                   if pin != "SI" and not (instance == "port" and pin.startswith(scan_out + "["))]
        if len(reached) == 1 and reached[0][0] in flop_set and reached[0][1] == "D":
            found.add(flop)
    return named, found


def check_chain_ends(level, own):
    chains = level.get("scan")
    named, found = synchronizer_first_stages(level)
    unmatched = [pattern for pattern, flops in named.items() if not flops]
    first_stages = found.union(*named.values()) if named else set(found)
    ends = {number: chains[number]["flops"][-1] for number in own
            if number in chains and chains[number]["flops"]}
    failing = [f"chain {number} ends on {flop}" for number, flop in sorted(ends.items()) if flop in first_stages]
    if len(ends) != len(own):
        failing.append("chains without an end flop: " + listing(sorted(set(own) - set(ends))))
    if unmatched:
        failing.append("the flow's synchronizer list matches nothing: " + listing(unmatched))
    unlisted = sorted(found - set().union(*named.values())) if named else sorted(found)
    figure = (f"{len(first_stages)} synchronizer first stages ({len(found)} by structure, "
              f"{sum(len(flops) for flops in named.values())} by the flow's list), {len(ends)} chain ends")
    detail = listing(failing, 3)
    if unlisted:
        detail += (" " if detail else "") + "note: by structure only: " + listing(unlisted, 2)
    return not failing, figure, "no chain ends on a first stage", detail


def check_scan_enable(level):
    netlist = level.get("netlist")
    library = level.get("library")
    port = setting(level.get("settings"), "scan_enable", str)
    if netlist.ports.get(port) != "input":
        raise CheckError(f"no input port {port}")
    targets = [(flop, "SE") for flop in scan_flops(level)] + \
              [(block, "scan_en") for block in sorted(block_instances(level))]
    failing = []
    for instance, pin in targets:
        net = netlist.instances[instance][1].get(pin)
        if net is None:
            failing.append(f"{instance}/{pin} open")
            continue
        source, inversions = trace_back(netlist, library, net)
        if source != ("port", port) or inversions % 2:
            failing.append(f"{instance}/{pin} from {source[0]} {source[-1]}" + (" inverted" if inversions % 2 else ""))
    figure = f"{len(targets) - len(failing)} of {len(targets)} scan enables driven from {port}"
    return bool(targets) and not failing, figure, f"every SE from {port} through buffers", listing(failing, 3)


def check_chain_report(level, own):
    chains = level.get("scan")
    report = level.get("chains")
    failing = []
    if sorted(report) != sorted(own):
        failing.append(f"report lists chains {listing(sorted(report), 20)}")
    for number in own:
        if number not in report or number not in chains:
            continue
        listed = report[number]
        traced = chains[number]["flops"]
        if listed["length"] != len(listed["flops"]):
            failing.append(f"chain {number} length line {listed['length']} against {len(listed['flops'])} names")
        if listed["flops"] != traced:
            first = next((i for i, (a, b) in enumerate(zip(listed["flops"], traced)) if a != b),
                         min(len(listed["flops"]), len(traced)))
            failing.append(f"chain {number} differs from the netlist at position {first} "
                           f"({len(listed['flops'])} listed, {len(traced)} traced)")
    figure = f"{len(report)} chains, {sum(len(c['flops']) for c in report.values())} flops listed"
    return not failing, figure, "the report equals the netlist's chains", listing(failing, 3)


def check_slvt(level):
    netlist = level.get("netlist")
    library = level.get("library")
    cells = [master for master, _ in netlist.instances.values()
             if library.macros[master].cls.startswith("CORE") and library.macros[master].cls not in NON_LOGIC_CLASSES]
    if not cells:
        raise CheckError("the netlist has no standard cells")
    slvt = sum(1 for master in cells if master.endswith("_SL"))
    share = 100.0 * slvt / len(cells)
    figure = f"{share:.1f} % ({slvt} of {len(cells)} cells)"
    return share <= SLVT_LIMIT, figure, f"<= {SLVT_LIMIT:.0f} %", ""


# ----------------------------------------------------------------------
# Slice
# ----------------------------------------------------------------------

def slice_checks(level):
    checks = []

    def utilization():
        design = level.get("design")
        library = level.get("library")
        core = core_box(level, "core_margin")
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        cells = macros = taps = 0.0
        for component in design.components:
            macro = library.macros[component.master]
            area = macro.width * macro.height
            if macro.cls.startswith("BLOCK"):
                macros += area
            elif macro.cls in NON_LOGIC_CLASSES:
                taps += area if macro.cls == "CORE WELLTAP" else 0.0
            elif macro.cls.startswith("CORE"):
                cells += area
        share = 100.0 * (cells + macros) / core_area
        with_taps = 100.0 * (cells + macros + taps) / core_area
        figure = (f"{share:.2f} % (cells {cells:.0f} + SRAMs {macros:.0f} um2 over core {core_area:.0f} um2; "
                  f"{with_taps:.2f} % with taps)")
        low, high = UTILIZATION_TARGET - UTILIZATION_BAND, UTILIZATION_TARGET + UTILIZATION_BAND
        return low <= share <= high, figure, f"{low:.0f} to {high:.0f} %, fill, decap and taps excluded", ""
    checks.append(("slice.utilization", utilization))

    def square():
        core = core_box(level, "core_margin")
        width, height = core[2] - core[0], core[3] - core[1]
        ratio = width / height
        figure = f"core {width:.3f} x {height:.3f} um, ratio {ratio:.4f}"
        return abs(ratio - 1.0) <= SQUARE_TOLERANCE, figure, f"ratio within {100 * SQUARE_TOLERANCE:.0f} % of 1", ""
    checks.append(("slice.square", square))

    checks.append(("slice.srams", lambda: check_macro_count(level, SLICE_RAMS)))

    def pin_edges():
        settings = level.get("settings")
        channel = setting(settings, "channel_width")
        site = setting(settings, "site_name", str)
        if site not in level.get("library").sites:
            raise CheckError(f"no site {site} in the LEFs")
        tolerance = level.get("library").sites[site][0]
        return check_pin_edges(level, set(SLICE_RAMS), channel, core_box(level, "core_margin"), tolerance)
    checks.append(("slice.sram_pin_edges", pin_edges))

    def mesh_pins():
        die = level.get("design").die
        width = die[2] - die[0]
        boundary = die[2] - MESH_INNER_SHARE * width

        def rule(name, sides, box):
            if "north" not in sides:
                return f"on {'/'.join(sorted(sides)) or 'no edge'}", None
            if box[0] < boundary:
                return f"at x = {box[0]:.2f} um", box[0]
            return None, box[0]
        return check_pin_rule(level, ["mesh_*"], rule,
                              lambda count, xs: f"{count} pins, westmost at x = {min(xs):.2f} um" if xs else f"{count} pins",
                              f"north edge, x >= {boundary:.2f} um (inner third)")
    checks.append(("slice.pins.mesh", mesh_pins))

    def d2d_pins():
        die = level.get("design").die
        middle = (die[1] + die[3]) / 2

        def rule(name, sides, box):
            if "east" not in sides:
                return f"on {'/'.join(sorted(sides)) or 'no edge'}", None
            if box[3] > middle:
                return f"at y = {box[3]:.2f} um", box[3]
            return None, box[3]
        return check_pin_rule(level, ["d2d_*"], rule,
                              lambda count, ys: f"{count} pins, northmost at y = {max(ys):.2f} um" if ys else f"{count} pins",
                              f"east (inner) edge, y <= {middle:.2f} um")
    checks.append(("slice.pins.d2d", d2d_pins))

    def bank_pins():
        def rule(name, sides, box):
            return (None if "west" in sides else f"on {'/'.join(sorted(sides)) or 'no edge'}"), None
        return check_pin_rule(level, ["bank_*"], rule, lambda count, _: f"{count} pins", "west (outer) edge")
    checks.append(("slice.pins.bank", bank_pins))

    def clock_pin():
        die = level.get("design").die
        height = die[3] - die[1]
        middle = (die[1] + die[3]) / 2
        tolerance = CLOCK_MID_TOLERANCE * height

        def rule(name, sides, box):
            centre = (box[1] + box[3]) / 2
            if "east" not in sides:
                return f"on {'/'.join(sorted(sides)) or 'no edge'}", centre - middle
            if abs(centre - middle) > tolerance:
                return f"{centre - middle:+.2f} um from mid-height", centre - middle
            return None, centre - middle
        return check_pin_rule(level, ["clk"], rule,
                              lambda count, offsets: f"{offsets[0]:+.2f} um from mid-height" if offsets else "",
                              f"east edge, within {tolerance:.2f} um of mid-height")
    checks.append(("slice.pins.clk", clock_pin))

    def control_pins():
        def rule(name, sides, box):
            return (None if "east" in sides else f"on {'/'.join(sorted(sides)) or 'no edge'}"), None
        return check_pin_rule(level, ["rst_n", "config_*", "status_*", "scan_*"], rule,
                              lambda count, _: f"{count} pins", "east (inner) edge")
    checks.append(("slice.pins.control", control_pins))

    def unassigned_pins():
        design = level.get("design")
        known = ["mesh_*", "d2d_*", "bank_*", "clk", "rst_n", "config_*", "status_*", "scan_*"]
        names = [name for name, pin in design.pins.items() if pin["use"] not in ("POWER", "GROUND")]
        others = sorted(name for name in names if not any(fnmatch.fnmatchcase(name, p) for p in known))
        return not others, f"{len(names)} signal pins, {len(others)} outside the interface", \
            "every pin has a side", listing(others)
    checks.append(("slice.pins.other", unassigned_pins))

    checks.append(("slice.layers.settings", lambda: check_layers_setting(level, SLICE_TOP_LAYER)))
    checks.append(("slice.layers.signals", lambda: check_layers_used(level, SLICE_TOP_LAYER)))

    def supply():
        design = level.get("design")
        library = level.get("library")
        ceiling = library.metal_index(SLICE_TOP_LAYER)
        failing = []
        pin_layers = {}
        for name, pin in design.pins.items():
            if pin["use"] in ("POWER", "GROUND"):
                layers = {layer for layer, _ in pin["shapes"]}
                pin_layers[name] = layers
                if layers != {SLICE_SUPPLY_LAYER}:
                    failing.append(f"{name} on {'/'.join(sorted(layers)) or 'nothing'}")
        uses = {design.pins[name]["use"] for name in pin_layers}
        if uses != {"POWER", "GROUND"}:
            failing.append("supply pins of both kinds needed, found " + (", ".join(sorted(uses)) or "none"))
        high = sorted({layer for shapes in design.special_shapes.values() for layer, _ in shapes
                       if layer in library.metals and library.metal_index(layer) > ceiling})
        if high:
            failing.append("grid on " + ", ".join(high))
        figure = ", ".join(f"{name} on {'/'.join(sorted(layers))}" for name, layers in sorted(pin_layers.items())) or "no supply pins"
        return not failing, figure, f"supply pins on {SLICE_SUPPLY_LAYER}, grid up to {SLICE_TOP_LAYER}", listing(failing)
    checks.append(("slice.supply", supply))

    checks.extend(scan_checks(level, SLICE_CHAINS, []))
    return checks


# ----------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------

def top_checks(level):
    checks = []

    def slices():
        components = components_of(level, {"pf_slice"})
        if len(components) != 4:
            raise CheckError(f"{len(components)} pf_slice instances, 4 expected")
        numbered = {block_number(component.name): component for component in components}
        if sorted(numbered) != [0, 1, 2, 3]:
            raise CheckError(f"slices numbered {sorted(numbered)}")
        return numbered

    def slice_layout():
        numbered = slices()
        die = level.get("design").die
        centre = (die[0] + die[2]) / 2
        failing = []
        wanted = {0: ("N", "west"), 1: ("FN", "east"), 2: ("N", "west"), 3: ("FN", "east")}
        for number, (orient, side) in wanted.items():
            component = numbered[number]
            actual = "west" if (component.box[0] + component.box[2]) / 2 < centre else "east"
            if component.orient != orient or actual != side:
                failing.append(f"slice {number} {component.orient} on the {actual}")
        for upper, lower in ((0, 2), (1, 3)):
            if numbered[upper].box[1] <= numbered[lower].box[1]:
                failing.append(f"slice {upper} not above slice {lower}")
        names = {"N": "R0", "FN": "MY"}
        figure = ", ".join(f"{n} {names.get(numbered[n].orient, numbered[n].orient)} "
                           f"({numbered[n].x:.1f}, {numbered[n].y:.1f})" for n in range(4))
        return not failing, figure, "0 and 2 R0 west, 1 and 3 MY east, 0 and 1 upper", listing(failing)

    def outline():
        die = level.get("design").die
        width, height = die[2] - die[0], die[3] - die[1]
        ratio = width / height
        return TOP_ASPECT[0] <= ratio <= TOP_ASPECT[1], f"die {width:.3f} x {height:.3f} um, ratio {ratio:.3f}", \
            f"{TOP_ASPECT[0]:.2f} to {TOP_ASPECT[1]:.2f}", ""
    checks.append(("top.outline", outline))
    checks.append(("top.slices", slice_layout))

    def channels():
        numbered = slices()
        gaps = []
        failing = []
        for upper, lower in ((0, 2), (1, 3)):
            a, b = numbered[upper].box, numbered[lower].box
            gap = a[1] - b[3]
            gaps.append(gap)
            if min(a[2], b[2]) - max(a[0], b[0]) <= 0:
                failing.append(f"slices {upper} and {lower} do not share a column")
            if gap < 0:
                failing.append(f"slices {upper} and {lower} overlap")
            elif gap > CHANNEL_LIMIT + 1e-6:
                failing.append(f"{gap:.3f} um between slices {upper} and {lower}")
        figure = f"west {gaps[0]:.3f} um, east {gaps[1]:.3f} um"
        return not failing, figure, f"<= {CHANNEL_LIMIT:.0f} um", listing(failing)
    checks.append(("top.channels", channels))

    def spine():
        numbered = slices()
        die = level.get("design").die
        planned = setting(level.get("settings"), "spine_width")
        west_edge = max(numbered[0].box[2], numbered[2].box[2])
        east_edge = min(numbered[1].box[0], numbered[3].box[0])
        width = east_edge - west_edge
        centre = (die[0] + die[2]) / 2
        failing = []
        if not west_edge < centre < east_edge:
            failing.append("the die's centre line is not in the spine")
        if abs(width - planned) > SPINE_TOLERANCE * planned:
            failing.append(f"width {width:.3f} um")
        figure = f"{width:.3f} um from x = {west_edge:.3f} to {east_edge:.3f} um"
        return not failing, figure, f"{planned:.0f} um +-{100 * SPINE_TOLERANCE:.0f} % (flow setting), on the centre line", \
            listing(failing)
    checks.append(("top.spine", spine))

    def phy():
        components = components_of(level, {"d2d_phy"})
        if len(components) != 1:
            raise CheckError(f"{len(components)} d2d_phy instances, 1 expected")
        return components[0]

    def phy_place():
        component = phy()
        die = level.get("design").die
        margin = setting(level.get("settings"), "core_space")
        offset = (component.box[0] + component.box[2]) / 2 - (die[0] + die[2]) / 2
        south = component.box[1] - die[1]
        side = pin_edge(level, component)
        failing = []
        if abs(offset) > PHY_CENTRE_TOLERANCE:
            failing.append(f"{offset:+.3f} um off centre")
        if south > margin + 1e-3:
            failing.append(f"{south:.3f} um above the south edge")
        if side != "north":
            failing.append(f"pins face {side}")
        figure = f"centre {offset:+.3f} um from the die's, {south:.3f} um from the south edge, pins {side}"
        return not failing, figure, \
            f"centred within {PHY_CENTRE_TOLERANCE:.1f} um, on the core's south edge ({margin} um), pins north", listing(failing)
    checks.append(("top.phy", phy_place))

    def keepout():
        component = phy()
        library = level.get("library")
        zone = grow(component.box, PHY_KEEPOUT)
        near = grow(component.box, 5 * PHY_KEEPOUT)
        inside = []
        nearest = None
        for other in level.get("design").components:
            if not library.macros[other.master].cls.startswith("CORE") or not overlaps(near, other.box):
                continue
            if overlaps(zone, other.box):
                inside.append(other.name)
            distance = box_distance(component.box, other.box)
            if nearest is None or distance < nearest:
                nearest = distance
        figure = f"{len(inside)} cells inside, nearest cell " + \
            (f"{nearest:.3f} um from the PHY" if nearest is not None else f"beyond {5 * PHY_KEEPOUT:.0f} um")
        return not inside, figure, f"no cell within {PHY_KEEPOUT:.0f} um", listing(inside, 3)
    checks.append(("top.phy_keepout", keepout))

    def keepout_blockage():
        component = phy()
        zone = grow(component.box, PHY_KEEPOUT)
        zone = (zone[0], max(zone[1], level.get("design").die[1]), zone[2], zone[3])
        missing = uncovered_area(zone, level.get("design").placement_blockages)
        figure = f"{missing:.2f} um2 of the keep-out outside placement blockages"
        return missing <= 1e-6, figure, "the keep-out is a placement blockage", ""
    checks.append(("top.phy_keepout_blockage", keepout_blockage))

    def phy_blocked_box():
        component = phy()
        clearance = setting(level.get("settings"), "phy_pin_clearance")
        box = component.box
        return (box[0], box[1], box[2], box[3] - clearance), clearance

    def route_blockage():
        library = level.get("library")
        target, clearance = phy_blocked_box()
        layers = [layer for layer in library.metals if library.below(layer, TOP_SUPPLY_LAYERS[0])]
        failing = []
        for layer in layers:
            boxes = [box for blocked, box in level.get("design").routing_blockages if blocked == layer]
            missing = uncovered_area(target, boxes)
            if missing > 1e-6:
                failing.append(f"{layer} {missing:.1f} um2 open")
        figure = f"{len(layers) - len(failing)} of {len(layers)} layers ({layers[0]}-{layers[-1]}) blocked over the PHY"
        return not failing, figure, f"{layers[0]}-{layers[-1]} blocked, but {clearance} um at the pin edge", listing(failing)
    checks.append(("top.phy_route_blockage", route_blockage))

    def over_phy():
        library = level.get("library")
        design = level.get("design")
        target, _ = phy_blocked_box()
        ceiling = TOP_SUPPLY_LAYERS[0]
        crossing = []
        for net, shapes in design.special_shapes.items():
            for layer, box in shapes:
                if layer in library.layer_order and library.below(layer, ceiling) and overlaps(box, target):
                    crossing.append(f"{net} {layer}")
        for net, layer, box in design.signal_shapes:
            if layer in library.layer_order and library.below(layer, ceiling) and overlaps(box, target):
                crossing.append(f"{net} {layer}")
        vias = [(net, via, x, y) for net, items in design.special_vias.items() for via, x, y in items] + \
            list(design.signal_vias)
        for net, via, x, y in vias:
            if target[0] < x < target[2] and target[1] < y < target[3]:
                low = [layer for layer in via_layers(library, design, via)
                       if layer in library.layer_order and library.below(layer, ceiling)]
                if low:
                    crossing.append(f"{net} via {via}")
        routed = bool(design.signal_shapes)
        figure = f"{len(crossing)} wires or vias below {ceiling} over the PHY" + ("" if routed else " (signals not routed yet)")
        return not crossing, figure, f"none below {ceiling}", listing(sorted(set(crossing)), 3)
    checks.append(("top.phy_overhead", over_phy))

    checks.append(("top.macros", lambda: check_macro_count(level, dict(TOP_RAMS, pf_slice=4, d2d_phy=1))))

    def ram_edges():
        settings = level.get("settings")
        channel = setting(settings, "ram_channel")
        die = level.get("design").die
        margin = setting(settings, "core_space")
        core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
        return check_pin_edges(level, set(TOP_RAMS), channel, core, setting(settings, "macro_grid_x"),
                               toward=grow(phy().box, PHY_KEEPOUT))
    checks.append(("top.sram_pin_edges", ram_edges))

    def side_rule(wanted):
        def rule(name, sides, box):
            return (None if wanted in sides else f"on {'/'.join(sorted(sides)) or 'no edge'}"), None
        return rule

    checks.append(("top.pins.mesh", lambda: check_pin_rule(
        level, ["mesh*"], side_rule("north"), lambda count, _: f"{count} pins", "north edge")))
    checks.append(("top.pins.bank_west", lambda: check_pin_rule(
        level, ["bank0_*", "bank2_*"], side_rule("west"), lambda count, _: f"{count} pins", "west edge")))
    checks.append(("top.pins.bank_east", lambda: check_pin_rule(
        level, ["bank1_*", "bank3_*"], side_rule("east"), lambda count, _: f"{count} pins", "east edge")))

    def centre_pins(patterns):
        numbered = slices()
        west_edge = max(numbered[0].box[2], numbered[2].box[2])
        east_edge = min(numbered[1].box[0], numbered[3].box[0])

        def rule(name, sides, box):
            if "north" not in sides:
                return f"on {'/'.join(sorted(sides)) or 'no edge'}", None
            if box[0] < west_edge or box[2] > east_edge:
                return f"at x = {box[0]:.2f} um", box[0]
            return None, box[0]
        return check_pin_rule(level, patterns, rule,
                              lambda count, xs: f"{count} pins from x = {min(xs):.2f} to {max(xs):.2f} um" if xs else f"{count} pins",
                              f"north edge over the spine, x {west_edge:.2f} to {east_edge:.2f} um")
    checks.append(("top.pins.axi", lambda: centre_pins(["axi_*"])))
    checks.append(("top.pins.clk", lambda: centre_pins(["clk"])))

    checks.append(("top.layers.settings", lambda: check_layers_setting(level, TOP_TOP_LAYER)))
    checks.append(("top.layers.signals", lambda: check_layers_used(level, TOP_TOP_LAYER)))

    def supply():
        design = level.get("design")
        library = level.get("library")
        failing = []
        figures = []
        for net in ("VDD", "VSS"):
            layers = {layer for layer, _ in design.special_shapes.get(net, []) if layer in library.metals}
            for layer in TOP_SUPPLY_LAYERS:
                if layer not in layers:
                    failing.append(f"{net} has no {layer} straps")
            figures.append(f"{net} on {', '.join(sorted(layers, key=library.metal_index)) or 'nothing'}")
        for name, pin in design.pins.items():
            if pin["use"] in ("POWER", "GROUND"):
                wrong = {layer for layer, _ in pin["shapes"]} - set(TOP_SUPPLY_LAYERS)
                if wrong:
                    failing.append(f"supply pin {name} on {'/'.join(sorted(wrong))}")
        supply_pins = [name for name, pin in design.pins.items() if pin["use"] in ("POWER", "GROUND")]
        figures.append(f"{len(supply_pins)} supply pins")
        return not failing, "; ".join(figures), f"VDD and VSS straps on {' and '.join(TOP_SUPPLY_LAYERS)}", listing(failing)
    checks.append(("top.supply", supply))

    def slice_numbers():
        """Slices numbered by name against those numbered by their mesh request port."""
        numbered = slices()
        netlist = level.get("netlist")
        library = level.get("library")
        failing = []
        for number, component in numbered.items():
            instance = netlist.instances.get(component.name)
            if instance is None:
                failing.append(f"{component.name} not in the netlist")
                continue
            net = instance[1].get("mesh_req_valid")
            source, _ = trace_back(netlist, library, net) if net else (("open", ""), 0)
            if source != ("port", f"mesh{number}_req_valid"):
                failing.append(f"{component.name} fed from {source[0]} {source[-1]}")
        return not failing, "each slice's mesh_req_valid traced to its port", "meshN_req_valid drives slice N", listing(failing)
    checks.append(("top.slice_numbers", slice_numbers))

    checks.extend(scan_checks(level, TOP_OWN_CHAINS, SLICE_PASS_CHAINS))
    return checks


def scan_checks(level, own, through):
    return [
        ("scan.chains", lambda: check_chain_count(level, own, through)),
        ("scan.membership", lambda: check_chain_membership(level)),
        ("scan.unswapped", lambda: check_unswapped(level)),
        ("scan.chain_ends", lambda: check_chain_ends(level, own)),
        ("scan.enable", lambda: check_scan_enable(level)),
        ("scan.report", lambda: check_chain_report(level, own)),
        ("slvt.share", lambda: check_slvt(level)),
    ]


# ----------------------------------------------------------------------
# Running
# ----------------------------------------------------------------------

def run_checks(options):
    level = Level(options)
    checks = slice_checks(level) if options.level == "pf_slice" else top_checks(level)
    results = []
    for name, check in checks:
        try:
            passed, figure, limit, detail = check()
            results.append(Result(name, passed, figure, limit, detail))
        except CheckError as error:
            results.append(Result(name, False, "cannot run", "-", str(error)))
        except (ValueError, IndexError, KeyError, ZeroDivisionError) as error:
            results.append(Result(name, False, "cannot run", "-", f"{type(error).__name__}: {error}"))
    return results


def parse_arguments(argv):
    parser = argparse.ArgumentParser(description="Floorplan and scan checks of a placed level.")
    parser.add_argument("--level", choices=("pf_slice", "pf_top"))
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--netlist")
    parser.add_argument("--chains")
    parser.add_argument("--settings")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--selftest", metavar="CASES", help="run the failure cases in this folder")
    options = parser.parse_args(argv)
    if not options.selftest and not options.level:
        parser.error("--level or --selftest is needed")
    return options


def main(argv):
    options = parse_arguments(argv)
    if options.selftest:
        return selftest(options.selftest)
    results = run_checks(options)
    for result in results:
        print(result.line())
    failed = [result for result in results if not result.passed]
    print(f"{options.level}: {len(results) - len(failed)} of {len(results)} checks pass")
    return 1 if failed else 0


# ----------------------------------------------------------------------
# Failure cases
# ----------------------------------------------------------------------

# Inputs of each level's clean case, in the cases folder
BASES = {
    "slice": {"level": "pf_slice", "def_file": "slice.def", "netlist": "slice.v",
              "chains": "slice_chains.txt", "settings": "slice_settings.tcl",
              "lef": ["tech.lef", "cells.lef", "macros.lef"]},
    "top": {"level": "pf_top", "def_file": "top.def", "netlist": "top.v",
            "chains": "top_chains.txt", "settings": "top_settings.tcl",
            "lef": ["tech.lef", "cells.lef", "macros.lef"]},
}


def read_case(path):
    case = {"edits": [], "expect": None, "says": None, "base": None}
    edit = None
    with open(path) as source:
        for line in source:
            if line.startswith("#") or not line.strip():
                continue
            key, _, value = line.rstrip("\n").partition(" ")
            value = value.strip().replace("\\n", "\n")
            if key == "base":
                case["base"] = value
            elif key == "file":
                edit = {"file": value, "from": None, "to": ""}
                case["edits"].append(edit)
            elif key == "remove":
                case["edits"].append({"file": value, "remove": True})
                edit = None
            elif key == "from" and edit is not None:
                edit["from"] = value
            elif key == "to" and edit is not None:
                edit["to"] = value
            elif key == "expect":
                case["expect"] = value
            elif key == "says":
                case["says"] = value
            else:
                raise CheckError(f"{path}: line not understood: {line.strip()}")
    if case["base"] not in BASES or not case["expect"] or not case["edits"]:
        raise CheckError(f"{path}: needs base, an edit and expect")
    return case


def options_for(base, folder):
    spec = BASES[base]
    options = argparse.Namespace(selftest=None)
    options.level = spec["level"]
    for key in ("def_file", "netlist", "chains", "settings"):
        setattr(options, key, os.path.join(folder, spec[key]))
    options.lef = [os.path.join(folder, name) for name in spec["lef"]]
    return options


def selftest(folder):
    problems = 0

    # Clean cases: every check passes
    for base in BASES:
        results = run_checks(options_for(base, folder))
        failed = [result for result in results if not result.passed]
        for result in failed:
            print(f"FAIL  clean {base}: {result.line()}")
        print(f"{'PASS' if not failed else 'FAIL'}  clean {base}: {len(results) - len(failed)} of {len(results)} checks pass")
        problems += bool(failed)

    # Each failure case fails its own check with its message
    cases = sorted(name for name in os.listdir(folder) if name.endswith(".case"))
    for name in cases:
        try:
            case = read_case(os.path.join(folder, name))
        except (CheckError, OSError) as error:
            print(f"FAIL  {name}: {error}")
            problems += 1
            continue
        work = tempfile.mkdtemp(prefix="check_floorplan.")
        try:
            for file_name in os.listdir(folder):
                if not file_name.endswith(".case"):
                    shutil.copy(os.path.join(folder, file_name), work)
            problem = None
            for edit in case["edits"]:
                path = os.path.join(work, edit["file"])
                if edit.get("remove"):
                    os.remove(path)
                    continue
                text = open(path).read()
                if edit["from"] is None or text.count(edit["from"]) != 1:
                    problem = f"'{edit['from']}' is not found exactly once in {edit['file']}"
                    break
                open(path, "w").write(text.replace(edit["from"], edit["to"]))
            if problem is None:
                results = run_checks(options_for(case["base"], work))
                target = [result for result in results if result.name == case["expect"]]
                if not target:
                    problem = f"no check {case['expect']}"
                elif target[0].passed:
                    problem = f"{case['expect']} passed: {target[0].line()}"
                elif case["says"] and case["says"] not in target[0].line():
                    problem = f"{case['expect']} failed without '{case['says']}': {target[0].line()}"
        finally:
            shutil.rmtree(work)
        if problem:
            print(f"FAIL  {name}: {problem}")
            problems += 1
        else:
            print(f"PASS  {name}: {target[0].line()}")
    if not cases:
        print(f"FAIL  no failure cases in {folder}")
        problems += 1
    print(f"selftest: {problems} problems in {len(cases) + len(BASES)} cases")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
