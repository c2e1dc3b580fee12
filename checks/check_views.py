#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_views.py  Hand-off views read back against the abstract
# ------------------------------------------------------------------

import argparse
import decimal
import math
import re
import sys
import xml.etree.ElementTree as tree
from collections import Counter, defaultdict
from pathlib import Path


class CannotRun(Exception):
    pass


def read_text(path):
    try:
        return Path(path).read_text(errors="replace")
    except OSError as error:
        raise CannotRun(f"{path}: {error.strerror}") from None


def number(text, where):
    try:
        return decimal.Decimal(text)
    except decimal.InvalidOperation:
        raise CannotRun(f"{where}: '{text}' is not a number") from None


def plural(count, word):
    return f"{count:,} {word}" if count == 1 else f"{count:,} {word}s"


def listed(names, most=4):
    names = list(names)
    shown = ", ".join(names[:most])
    return shown + (f" and {len(names) - most} more" if len(names) > most else "")


def microns(value):
    return f"{value.normalize():f}" if isinstance(value, decimal.Decimal) else f"{value:g}"


BIT = re.compile(r"^(.*)\[(\d+)\]$")


def plain_name(name):
    return name.replace("\\", "")


# ------------------------------------------------------------------
# Technology
# ------------------------------------------------------------------

def read_technology(path):
    """Layer names in stack order with their TYPE."""
    layers = {}
    name = None
    for line in read_text(path).splitlines():
        words = line.split("#")[0].split()
        if len(words) == 2 and words[0] == "LAYER":
            name = words[1]
        elif name and words[:1] == ["TYPE"] and name not in layers:
            layers[name] = words[1].rstrip(";")
        elif name and words == ["END", name]:
            name = None
    if not any(kind == "ROUTING" for kind in layers.values()):
        raise CannotRun(f"{path}: no routing layers found")
    return layers


def layer_range(text, technology):
    routing = [name for name, kind in technology.items() if kind == "ROUTING"]
    first, _, last = text.partition("-")
    last = last or first
    for name in (first, last):
        if name not in routing:
            raise CannotRun(f"layer {name} is not a routing layer of the technology")
    return routing[routing.index(first):routing.index(last) + 1]


def span(layers, order):
    """M1, M2, M3 and M5 as M1-M3, M5."""
    ranks = sorted(order.index(layer) for layer in layers)
    parts = []
    for rank in ranks:
        if parts and rank == parts[-1][1] + 1:
            parts[-1][1] = rank
        else:
            parts.append([rank, rank])
    return ", ".join(order[low] if low == high else f"{order[low]}-{order[high]}" for low, high in parts)


# ------------------------------------------------------------------
# LEF abstract
# ------------------------------------------------------------------

class Tokens:
    def __init__(self, text, path):
        self.path = path
        self.items = []
        for line_number, line in enumerate(text.splitlines(), 1):
            for token in re.findall(r'"[^"]*"|;|[^\s;]+', line.split("#")[0]):
                self.items.append((token, line_number))
        self.at = 0

    def next(self):
        if self.at >= len(self.items):
            raise CannotRun(f"{self.path}: ends in the middle of a statement")
        token, self.line = self.items[self.at]
        self.at += 1
        return token

    def done(self):
        return self.at >= len(self.items)

    def statement(self):
        words = []
        while (token := self.next()) != ";":
            words.append(token)
        return words

    def fail(self, what):
        raise CannotRun(f"{self.path}, line {self.line}: {what}")


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.use = "SIGNAL"
        self.shapes = []

    @property
    def supply(self):
        return self.use in ("POWER", "GROUND")


class Macro:
    def __init__(self, name):
        self.name = name
        self.size = None
        self.origin = None
        self.foreign = None
        self.pins = {}
        self.obstructions = []

    @property
    def box(self):
        """Outline in the abstract's own coordinates."""
        x, y = self.origin or (0, 0)
        return (-x, -y, self.size[0] - x, self.size[1] - y)


MACRO_STATEMENTS = {"CLASS", "SYMMETRY", "SITE", "PROPERTY", "EEQ", "LEQ", "SOURCE", "FIXEDMASK", "POWER"}
PIN_STATEMENTS = {"SHAPE", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "MUSTJOIN", "PROPERTY"}


def read_geometry(tokens, where):
    """Shapes up to the END of a PORT or OBS, as (layer, points)."""
    shapes = []
    layer = None
    while (token := tokens.next()) != "END":
        if token == "LAYER":
            layer = tokens.statement()[0]
        elif token in ("RECT", "POLYGON"):
            words = tokens.statement()
            if words[:1] == ["MASK"]:
                words = words[2:]
            values = [number(word, f"{tokens.path}, line {tokens.line}") for word in words]
            if layer is None:
                tokens.fail(f"{token} before any LAYER in {where}")
            if token == "RECT":
                if len(values) != 4:
                    tokens.fail(f"RECT with {len(values)} values in {where}")
                x1, y1, x2, y2 = values
                values = [min(x1, x2), min(y1, y2), max(x1, x2), min(y1, y2),
                          max(x1, x2), max(y1, y2), min(x1, x2), max(y1, y2)]
            elif len(values) < 6 or len(values) % 2:
                tokens.fail(f"POLYGON with {len(values)} values in {where}")
            shapes.append((layer, list(zip(values[0::2], values[1::2]))))
        elif token in ("CLASS", "WIDTH"):
            tokens.statement()
        else:
            tokens.fail(f"{token} in {where} is not read by this check")
    return shapes


def read_pin(tokens, name):
    pin = Pin(plain_name(name))
    while (token := tokens.next()) != "END":
        if token == "DIRECTION":
            pin.direction = tokens.statement()[0]
        elif token == "USE":
            pin.use = tokens.statement()[0]
        elif token == "PORT":
            pin.shapes += read_geometry(tokens, f"PIN {name}")
        elif token in PIN_STATEMENTS or token.startswith("ANTENNA"):
            tokens.statement()
        else:
            tokens.fail(f"{token} in PIN {name} is not read by this check")
    if tokens.next() != name:
        tokens.fail(f"PIN {name} is not closed by END {name}")
    if pin.direction is None:
        tokens.fail(f"PIN {name} has no DIRECTION")
    return pin


def read_macro(tokens, name, where):
    macro = Macro(name)
    while (token := tokens.next()) != "END":
        if token == "SIZE":
            words = tokens.statement()
            if len(words) != 3 or words[1] != "BY":
                tokens.fail("SIZE is not 'SIZE width BY height'")
            macro.size = (number(words[0], where), number(words[2], where))
        elif token == "ORIGIN":
            words = tokens.statement()
            macro.origin = (number(words[0], where), number(words[1], where))
        elif token == "FOREIGN":
            words = tokens.statement()
            offset = tuple(number(word, where) for word in words[1:3]) if len(words) >= 3 else (0, 0)
            orient = words[3] if len(words) > 3 else "N"
            if orient != "N":
                tokens.fail(f"FOREIGN {words[0]} is turned {orient}, which this check does not follow")
            macro.foreign = (words[0], offset)
        elif token == "PIN":
            pin = read_pin(tokens, tokens.next())
            if pin.name in macro.pins:
                tokens.fail(f"PIN {pin.name} is given twice")
            macro.pins[pin.name] = pin
        elif token == "OBS":
            macro.obstructions += read_geometry(tokens, "OBS")
        elif token in MACRO_STATEMENTS:
            tokens.statement()
        else:
            tokens.fail(f"{token} in MACRO {name} is not read by this check")
    if tokens.next() != name:
        tokens.fail(f"MACRO {name} is not closed by END {name}")
    if macro.size is None:
        tokens.fail(f"MACRO {name} has no SIZE")
    return macro


def read_lef(path):
    tokens = Tokens(read_text(path), path)
    units = 100
    macros = []
    while not tokens.done():
        token = tokens.next()
        if token == "UNITS":
            while (token := tokens.next()) != "END":
                words = tokens.statement()
                if token == "DATABASE":
                    units = int(words[1])
            tokens.next()
        elif token == "MACRO":
            macros.append(read_macro(tokens, tokens.next(), str(path)))
        elif token in ("PROPERTYDEFINITIONS", "SITE"):
            while tokens.next() != "END":
                pass
            tokens.next()
        elif token == "END":
            tokens.next()
        else:
            tokens.statement()
    if len(macros) != 1:
        raise CannotRun(f"{path}: {len(macros)} MACROs, where the abstract has one")
    macros[0].units = units
    return macros[0]


# ------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------

ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def def_points(words, at, path, line):
    """Points ( x y ) from words[at], with DEF's * for a repeated value."""
    points = []
    while at < len(words) and words[at] == "(":
        if at + 3 >= len(words) or words[at + 3] != ")":
            raise CannotRun(f"{path}, line {line}: a point is not '( x y )'")
        values = []
        for index, word in enumerate(words[at + 1:at + 3]):
            if word == "*":
                if not points:
                    raise CannotRun(f"{path}, line {line}: '*' in the first point")
                values.append(points[-1][index])
            else:
                values.append(int(word))
        points.append(tuple(values))
        at += 4
    return points, at


def read_def_pin(words, path, line):
    pin = Pin(plain_name(words[1]))
    pin.use = None
    ports = [[]]
    at = 2
    while at < len(words):
        if words[at] != "+":
            raise CannotRun(f"{path}, line {line}: '{words[at]}' in pin {pin.name} where '+' was expected")
        key = words[at + 1]
        at += 2
        if key in ("NET", "DIRECTION", "USE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"):
            if key == "DIRECTION":
                pin.direction = words[at]
            elif key == "USE":
                pin.use = words[at]
            at += 1
        elif key == "SPECIAL":
            pass
        elif key == "PORT":
            if ports[-1]:
                ports.append([])
        elif key == "LAYER":
            layer = words[at]
            at += 1
            while words[at] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                at += 2
            points, at = def_points(words, at, path, line)
            if len(points) != 2:
                raise CannotRun(f"{path}, line {line}: LAYER {layer} of pin {pin.name} has {len(points)} points")
            ports[-1].append(("rect", layer, points))
        elif key == "POLYGON":
            layer = words[at]
            at += 1
            while words[at] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                at += 2
            points, at = def_points(words, at, path, line)
            ports[-1].append(("polygon", layer, points))
        elif key in ("PLACED", "FIXED", "COVER"):
            points, at = def_points(words, at, path, line)
            ports[-1].append(("place", points[0], words[at]))
            at += 1
        elif key.startswith("ANTENNA"):
            while at < len(words) and words[at] != "+":
                at += 1
        else:
            raise CannotRun(f"{path}, line {line}: '+ {key}' in pin {pin.name} is not read by this check")
    pin.use = pin.use or "SIGNAL"
    for port in ports:
        places = [item for item in port if item[0] == "place"]
        if len(places) != 1:
            raise CannotRun(f"{path}, line {line}: a port of pin {pin.name} has {len(places)} placements")
        (x0, y0), orient = places[0][1:]
        if orient not in ORIENTATIONS:
            raise CannotRun(f"{path}, line {line}: orientation {orient} of pin {pin.name}")
        turn = ORIENTATIONS[orient]
        for kind, layer, points in (item for item in port if item[0] != "place"):
            if kind == "rect":
                (x1, y1), (x2, y2) = points
                points = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
            moved = [turn(x, y) for x, y in points]
            pin.shapes.append((layer, [(x + x0, y + y0) for x, y in moved]))
    return pin


def def_statements(lines, path, end):
    """Statements from '-' to ';' up to the END line of a section."""
    words = []
    first = None
    for line, text in lines:
        if not words and text.split()[:2] == ["END", end]:
            return
        tokens = text.replace("(", " ( ").replace(")", " ) ").replace(";", " ; ").split()
        for token in tokens:
            if token == ";":
                if words[:1] != ["-"]:
                    raise CannotRun(f"{path}, line {first}: a statement of {end} does not start with '-'")
                yield words, first
                words = []
            else:
                if not words:
                    first = line
                words.append(token)
    raise CannotRun(f"{path}: section {end} has no END")


class Design:
    def __init__(self):
        self.name = None
        self.units = None
        self.die = None
        self.pins = {}
        self.blockages = []


def read_def(path):
    design = Design()
    declared = None
    try:
        handle = open(path, errors="replace")
    except OSError as error:
        raise CannotRun(f"{path}: {error.strerror}") from None
    with handle:
        lines = enumerate(handle, 1)
        for line, text in lines:
            words = text.split()
            if not words:
                continue
            if words[0] == "DESIGN" and design.name is None:
                design.name = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"] and design.units is None:
                design.units = int(words[3])
            elif words[0] == "DIEAREA":
                points, _ = def_points(text.replace("(", " ( ").replace(")", " ) ").split(), 1, path, line)
                xs = [x for x, _ in points]
                ys = [y for _, y in points]
                if len(points) > 2 and len(set(xs)) * len(set(ys)) != 4:
                    raise CannotRun(f"{path}, line {line}: DIEAREA is not a rectangle")
                design.die = (min(xs), min(ys), max(xs), max(ys))
            elif words[0] == "PINS":
                declared = int(words[1])
                for statement, first in def_statements(lines, path, "PINS"):
                    try:
                        pin = read_def_pin(statement, path, first)
                    except (IndexError, ValueError):
                        raise CannotRun(f"{path}, line {first}: pin {statement[1]} cannot be read") from None
                    if pin.name in design.pins:
                        raise CannotRun(f"{path}, line {first}: pin {pin.name} is given twice")
                    design.pins[pin.name] = pin
            elif words[0] == "BLOCKAGES":
                for statement, first in def_statements(lines, path, "BLOCKAGES"):
                    if statement[1] != "LAYER":
                        continue
                    at = statement.index("RECT") if "RECT" in statement else None
                    while at is not None and at < len(statement) and statement[at] == "RECT":
                        points, at = def_points(statement, at + 1, path, first)
                        (x1, y1), (x2, y2) = points
                        design.blockages.append((statement[2], [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]))
                    if "POLYGON" in statement:
                        points, _ = def_points(statement, statement.index("POLYGON") + 1, path, first)
                        design.blockages.append((statement[2], points))
            elif words[0] == "END" and words[1:] == ["DESIGN"]:
                break
    for what, value in (("DESIGN", design.name), ("UNITS DISTANCE MICRONS", design.units), ("DIEAREA", design.die)):
        if value is None:
            raise CannotRun(f"{path}: no {what}")
    if declared is None:
        raise CannotRun(f"{path}: no PINS section")
    if declared != len(design.pins):
        raise CannotRun(f"{path}: PINS {declared} declared, {len(design.pins)} read")
    return design


# ------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------

LIBERTY = re.compile(r"""
    (?P<space>(?:\s|/\*.*?\*/|\\\n)+)
  | (?P<group>[A-Za-z_]\w*)\s*\((?P<names>(?:[^()"]|"[^"]*")*)\)\s*\{
  | (?P<complex>[A-Za-z_]\w*)\s*\((?:[^()"]|"[^"]*")*\)[ \t]*;?
  | (?P<simple>[A-Za-z_]\w*)\s*:\s*(?P<value>"(?:[^"\\]|\\.)*"|[^;\n{}]*?)[ \t]*(?:;|(?=\n)|(?=\}))
  | (?P<close>\}\s*;?)
""", re.S | re.X)


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.groups = []

    def all(self, *kinds):
        return [group for group in self.groups if group.kind in kinds]

    @property
    def name(self):
        return self.names[0] if self.names else ""


def read_liberty(path):
    text = read_text(path)
    root = Group("file", [])
    stack = [root]
    at = 0
    while at < len(text):
        match = LIBERTY.match(text, at)
        if match is None:
            line = text.count("\n", 0, at) + 1
            raise CannotRun(f"{path}, line {line}: cannot read '{text[at:at + 30].splitlines()[0]}'")
        if match["group"]:
            names = [name.strip().strip('"') for name in match["names"].split(",") if name.strip()]
            group = Group(match["group"], names)
            stack[-1].groups.append(group)
            stack.append(group)
        elif match["simple"]:
            stack[-1].attributes[match["simple"]] = match["value"].strip().strip('"')
        elif match["close"]:
            if len(stack) == 1:
                line = text.count("\n", 0, at) + 1
                raise CannotRun(f"{path}, line {line}: '}}' closes no group")
            stack.pop()
        at = match.end()
    if len(stack) != 1:
        raise CannotRun(f"{path}: group {stack[-1].kind} ({stack[-1].name}) is not closed")
    libraries = root.all("library")
    if len(libraries) != 1:
        raise CannotRun(f"{path}: {len(libraries)} library groups")
    return libraries[0]


# ------------------------------------------------------------------
# Verilog netlist
# ------------------------------------------------------------------

DECLARATION = re.compile(r"^(input|output|inout)\b\s*(?:(?:wire|reg|logic|signed)\s+)*"
                         r"(?:\[\s*([^:\]]+?)\s*:\s*([^\]]+?)\s*\])?\s*(.*)$", re.S)


def read_netlist(path, top):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = [match for match in re.finditer(r"\bmodule\s+(\\?\S+?)\s*[#(;]", text) if plain_name(match[1]) == top]
    if len(modules) != 1:
        raise CannotRun(f"{path}: {len(modules)} modules named {top}")
    start = modules[0].start()
    end = text.find("endmodule", start)
    if end < 0:
        raise CannotRun(f"{path}: module {top} has no endmodule")
    body = text[start:end]
    header = re.match(r"module\s+\S+?\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?\((.*?)\)\s*;", body, re.S)
    if header is None:
        raise CannotRun(f"{path}: the port list of module {top} cannot be read")
    ports = {}

    def declare(statement):
        match = DECLARATION.match(statement.strip())
        direction, msb, lsb, names = match.groups()
        try:
            width = None if msb is None else (int(msb), int(lsb))
        except ValueError:
            raise CannotRun(f"{path}: the range [{msb}:{lsb}] of a {direction} is not numeric") from None
        for name in names.split(","):
            name = plain_name(name.strip())
            if not re.fullmatch(r"[^\s\[\]]+", name):
                raise CannotRun(f"{path}: cannot read the {direction} declaration '{statement.strip()[:60]}'")
            if name in ports:
                raise CannotRun(f"{path}: port {name} is declared twice")
            ports[name] = (direction, width)

    items = [item.strip() for item in header[1].split(",") if item.strip()]
    if items and DECLARATION.match(items[0]):
        current = None
        for item in items:
            if DECLARATION.match(item):
                current = DECLARATION.match(item)
            elif current is None:
                raise CannotRun(f"{path}: cannot read the port list item '{item[:60]}'")
            else:
                item = f"{current[1]} [{current[2]}:{current[3]}] {item}" if current[2] else f"{current[1]} {item}"
            declare(item)
        listed_names = list(ports)
    else:
        listed_names = [plain_name(item) for item in items]
        for statement in body[header.end():].split(";"):
            if re.match(r"\s*(input|output|inout)\b", statement):
                declare(statement)
    unlisted = sorted(set(ports) ^ set(listed_names))
    if unlisted:
        raise CannotRun(f"{path}: port list and declarations of {top} differ on {listed(unlisted)}")
    return ports


# ------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------

def geometry():
    try:
        import klayout.db as db
    except ImportError:
        try:
            import pya as db
        except ImportError:
            raise CannotRun("the klayout Python module is not installed for this interpreter") from None
    return db


def on_grid(value, scale, what):
    scaled = decimal.Decimal(value) * scale
    if scaled != scaled.to_integral_value():
        raise CannotRun(f"{what}: {microns(decimal.Decimal(value))} is off the grid of 1/{scale} um")
    return int(scaled)


def regions(shapes, scale, shift=(0, 0)):
    """{layer: Region} of shapes in microns, on a grid of 1/scale um."""
    db = geometry()
    found = defaultdict(db.Region)
    for layer, points in shapes:
        found[layer].insert(db.Polygon([db.Point(on_grid(x + shift[0], scale, layer), on_grid(y + shift[1], scale, layer))
                                        for x, y in points]))
    for region in found.values():
        region.merge()
    return found


def region_text(region, scale):
    box = region.bbox()
    return (f"{microns(decimal.Decimal(box.left) / scale)} {microns(decimal.Decimal(box.bottom) / scale)} "
            f"{microns(decimal.Decimal(box.right) / scale)} {microns(decimal.Decimal(box.top) / scale)}")


def compare_regions(ours, theirs, scale, view):
    """Differences of two {layer: Region} as short words."""
    words = []
    for layer in sorted(set(ours) | set(theirs)):
        if layer not in theirs:
            words.append(f"{layer} only in the LEF")
        elif layer not in ours:
            words.append(f"{layer} not in the LEF")
        elif not (ours[layer] ^ theirs[layer]).is_empty():
            words.append(f"{layer} LEF ({region_text(ours[layer], scale)}) "
                         f"against {view} ({region_text(theirs[layer], scale)})")
    return words


def lef_frame(macro):
    """Shift from the layout's coordinates to the abstract's."""
    return macro.foreign[1] if macro.foreign else (0, 0)


def def_microns(design, points):
    return [(decimal.Decimal(x) / design.units, decimal.Decimal(y) / design.units) for x, y in points]


# ------------------------------------------------------------------
# Comparisons
# ------------------------------------------------------------------

class Views:
    def __init__(self, args):
        self.args = args
        self.cache = {}

    def get(self, key, reader):
        if key not in self.cache:
            try:
                self.cache[key] = reader()
            except CannotRun as error:
                self.cache[key] = error
        value = self.cache[key]
        if isinstance(value, CannotRun):
            raise value
        return value

    @property
    def lef(self):
        return self.get("lef", lambda: read_lef(self.args.lef))

    @property
    def design(self):
        return self.get("def", lambda: read_def(self.args.def_file))

    @property
    def technology(self):
        return self.get("technology", lambda: read_technology(self.args.tech_lef))

    def liberty(self, corner, path):
        return self.get(f"liberty {corner}", lambda: read_liberty(path))

    @property
    def netlist(self):
        return self.get("netlist", lambda: read_netlist(self.args.netlist, self.lef.name))

    @property
    def gds(self):
        return self.get("gds", self.read_gds)

    @property
    def layer_map(self):
        return self.get("layer map", self.read_layer_map)

    def read_layer_map(self):
        """Outline, pin and label layers that the flow's stream-out writes."""
        path = self.args.layer_map
        try:
            root = tree.parse(path).getroot()
        except (OSError, tree.ParseError) as error:
            raise CannotRun(f"{path}: {error}") from None
        lefdef = root.find("reader-options/lefdef")
        if lefdef is None:
            raise CannotRun(f"{path}: no LEF/DEF reader options")
        entries = dict(re.findall(r"'([^':]+?)\s*:\s*(\d+/\d+)'", lefdef.findtext("layer-map", "")))
        outline = lefdef.findtext("cell-outline-layer", "").strip()
        pin_suffix = lefdef.findtext("pins-suffix", ".PIN")
        label_suffix = lefdef.findtext("labels-suffix", ".LABEL")
        if outline not in entries:
            raise CannotRun(f"{path}: the outline layer '{outline}' has no GDS number")
        pins = {name[:-len(pin_suffix)]: gds for name, gds in entries.items() if name.endswith(pin_suffix)}
        labels = {name[:-len(label_suffix)]: gds for name, gds in entries.items() if name.endswith(label_suffix)}
        return {"outline": (outline, entries[outline]), "pins": pins, "labels": labels, "all": entries}

    def read_gds(self):
        db = geometry()
        path = self.args.gds
        if not Path(path).is_file():
            raise CannotRun(f"{path}: no such file")
        layout = db.Layout()
        try:
            layout.read(str(path))
        except RuntimeError as error:
            raise CannotRun(f"{path}: {error}") from None
        tops = list(layout.top_cells())
        if len(tops) != 1:
            raise CannotRun(f"{path}: {len(tops)} top cells")
        return layout, tops[0]


def lef_reach(macro):
    """How far pins and obstructions stand out of the outline, in um."""
    left, bottom, right, top = macro.box
    points = [point for pin in macro.pins.values() for _, shape in pin.shapes for point in shape]
    points += [point for _, shape in macro.obstructions for point in shape]
    return max([0] + [max(left - x, bottom - y, x - right, y - top) for x, y in points])


def compare_outline(views, other):
    macro = views.lef
    scale = decimal.Decimal(macro.units)
    size = f"SIZE {microns(macro.size[0])} BY {microns(macro.size[1])}"
    origin = f"ORIGIN {microns(macro.origin[0])} {microns(macro.origin[1])}" if macro.origin else "no ORIGIN (0 0)"
    shift = lef_frame(macro)
    if other == "def":
        design = views.design
        if design.name != macro.name:
            return False, f"DESIGN {design.name} against MACRO {macro.name}"
        die = def_microns(design, [design.die[:2], design.die[2:]])
        box = (die[0][0] + shift[0], die[0][1] + shift[1], die[1][0] + shift[0], die[1][1] + shift[1])
        source = f"DIEAREA ( {design.die[0]} {design.die[1]} ) ( {design.die[2]} {design.die[3]} ) at {design.units} per um"
        reach = lef_reach(macro)
        extra = f", LEF shapes reach {microns(reach)} um past it" if reach > 0 else ""
    else:
        layout, top = views.gds
        if top.name != macro.name:
            return False, f"top cell {top.name} against MACRO {macro.name}"
        if macro.foreign and macro.foreign[0] != top.name:
            return False, f"FOREIGN {macro.foreign[0]} against top cell {top.name}"
        name, numbers = views.layer_map["outline"]
        layer, datatype = map(int, numbers.split("/"))
        index = layout.find_layer(layer, datatype)
        db = geometry()
        region = db.Region(top.begin_shapes_rec(index)) if index is not None else db.Region()
        region.merge()
        if region.is_empty():
            return False, f"no outline on {name} ({numbers}) in the top cell"
        if region.count() != 1 or not region.is_box():
            return False, f"the outline on {name} ({numbers}) is not one rectangle"
        dbu = decimal.Decimal(str(layout.dbu))
        outline = region.bbox()
        corners = (outline.left, outline.bottom, outline.right, outline.top)
        box = tuple(value * dbu + shift[axis % 2] for axis, value in enumerate(corners))
        source = f"outline {name} ({numbers})"
        names = {gds: name for name, gds in views.layer_map["all"].items()}
        reaches = {}
        for index in layout.layer_indexes():
            extent = top.bbox(index)
            if not extent.empty():
                info = f"{layout.get_info(index).layer}/{layout.get_info(index).datatype}"
                reaches[names.get(info, info)] = max(outline.left - extent.left, outline.bottom - extent.bottom,
                                                     extent.right - outline.right, extent.top - outline.top)
        past = sorted((layer for layer, reach in reaches.items() if reach > 0), key=lambda layer: -reaches[layer])
        extra = ""
        if past:
            extra = (f", shapes of {plural(len(past), 'layer')} reach past it, most {microns(reaches[past[0]] * dbu)} um "
                     f"on {past[0]}")
    ours = macro.box
    if any(abs(a - b) * scale >= decimal.Decimal("0.5") for a, b in zip(ours, box)):
        width, height = box[2] - box[0], box[3] - box[1]
        return False, (f"{size}, {origin} against {source}: {microns(width)} x {microns(height)} um "
                       f"at {microns(box[0])} {microns(box[1])}")
    return True, f"{size}, {origin} matches {source}{extra}"


def compare_def_pins(views):
    macro = views.lef
    design = views.design
    scale = math.lcm(macro.units, design.units)
    shift = lef_frame(macro)
    differences = []
    missing = sorted(set(macro.pins) - set(design.pins))
    extra = sorted(set(design.pins) - set(macro.pins))
    if missing:
        differences.append(f"not in the DEF: {listed(missing)}")
    if extra:
        differences.append(f"not in the LEF: {listed(extra)}")
    shapes = 0
    for name in sorted(set(macro.pins) & set(design.pins)):
        ours, theirs = macro.pins[name], design.pins[name]
        words = []
        if ours.direction != theirs.direction:
            words.append(f"DIRECTION {ours.direction} against {theirs.direction}")
        if ours.use != theirs.use:
            words.append(f"USE {ours.use} against {theirs.use}")
        placed = [(layer, def_microns(design, points)) for layer, points in theirs.shapes]
        words += compare_regions(regions(ours.shapes, scale), regions(placed, scale, shift), scale, "DEF")
        shapes += len(ours.shapes)
        if words:
            differences.append(f"{name} ({'; '.join(words)})")
    if differences:
        return False, f"{plural(len(differences), 'difference')}: {listed(differences, 6)}"
    return True, f"{plural(len(macro.pins), 'pin')}, {plural(shapes, 'shape')}, DEF at {design.units} per um"


def compare_gds_pins(views):
    macro = views.lef
    layout, top = views.gds
    layers = views.layer_map
    db = geometry()
    dbu = decimal.Decimal(str(layout.dbu))
    scale = math.lcm(macro.units, int(round(1 / dbu)))
    ratio = int(scale * dbu)
    shift = lef_frame(macro)

    named = defaultdict(lambda: defaultdict(db.Region))
    unnamed = Counter()
    labels = []
    for metal, numbers in layers["pins"].items():
        index = layout.find_layer(*map(int, numbers.split("/")))
        if index is None:
            continue
        for shape in top.shapes(index).each():
            if shape.is_text():
                continue
            name = shape.property(1)
            polygon = shape.polygon.transformed(db.ICplxTrans(ratio))
            if name is None:
                unnamed[metal] += 1
            else:
                named[plain_name(str(name))][metal].insert(polygon)
    for metal, numbers in layers["labels"].items():
        index = layout.find_layer(*map(int, numbers.split("/")))
        if index is None:
            continue
        for shape in top.shapes(index).each():
            if shape.is_text():
                labels.append((plain_name(shape.text_string), metal, shape.text_pos * ratio))
    if not named and not labels:
        return False, "no pin shapes and no pin labels in the top cell"
    if unnamed:
        return False, f"pin shapes without a pin name on {listed(sorted(unnamed))}"

    differences = []
    missing = sorted(set(macro.pins) - set(named))
    extra = sorted(set(named) - set(macro.pins))
    if missing:
        differences.append(f"no pin shapes: {listed(missing)}")
    if extra:
        differences.append(f"not in the LEF: {listed(extra)}")
    ours_by_pin = {}
    for name in sorted(set(macro.pins) & set(named)):
        ours = regions(macro.pins[name].shapes, scale)
        ours_by_pin[name] = ours
        theirs = {}
        for metal, region in named[name].items():
            region.merge()
            theirs[metal] = region.moved(on_grid(shift[0], scale, "FOREIGN"), on_grid(shift[1], scale, "FOREIGN"))
        words = compare_regions(ours, theirs, scale, "GDS")
        if words:
            differences.append(f"{name} ({'; '.join(words)})")

    unlabelled = set(macro.pins)
    misplaced = []
    for name, metal, position in labels:
        shifted = position + db.Vector(on_grid(shift[0], scale, "FOREIGN"), on_grid(shift[1], scale, "FOREIGN"))
        if name not in macro.pins:
            misplaced.append(f"{name} on {metal} is not a LEF pin")
            continue
        ours = ours_by_pin.get(name) or regions(macro.pins[name].shapes, scale)
        if metal not in ours or not ours[metal].interacting(db.Region(db.Box(shifted, shifted).enlarged(1, 1))):
            misplaced.append(f"{name} on {metal} lies off its pin")
        else:
            unlabelled.discard(name)
    if misplaced:
        differences.append(f"labels: {listed(misplaced)}")
    if unlabelled:
        differences.append(f"no label: {listed(sorted(unlabelled))}")
    if differences:
        return False, f"{plural(len(differences), 'difference')}: {listed(differences, 6)}"
    shapes = sum(region.count() for by_metal in named.values() for region in by_metal.values())
    return True, (f"{plural(len(named), 'pin')}, {plural(shapes, 'shape')} and {plural(len(labels), 'label')} "
                  f"in the top cell; the GDS holds no pin directions and no obstructions")


def compare_layers(views):
    macro = views.lef
    technology = views.technology
    order = [name for name, kind in technology.items() if kind == "ROUTING"]
    signal_layers = layer_range(views.args.signal_layers, technology)
    supply_layers = layer_range(views.args.supply_layers, technology)
    faults = []
    used = {"signal": set(), "supply": set()}
    for pin in macro.pins.values():
        kind = "supply" if pin.supply else "signal"
        allowed = supply_layers if pin.supply else signal_layers
        for layer, _ in pin.shapes:
            used[kind].add(layer)
            if layer not in allowed:
                faults.append(f"{kind} pin {pin.name} on {layer}")
        if not pin.shapes:
            faults.append(f"{pin.name} has no shape")
    obstructed = {layer for layer, _ in macro.obstructions}
    others = Counter()
    for layer in sorted(obstructed):
        kind = technology.get(layer)
        if kind is None:
            faults.append(f"obstruction on {layer}, which the technology does not have")
        elif kind == "ROUTING" and layer not in supply_layers:
            faults.append(f"obstruction on {layer}")
        elif kind != "ROUTING":
            others[kind.lower()] += 1
    if faults:
        return False, f"{plural(len(set(faults)), 'fault')}: {listed(sorted(set(faults)), 6)}"
    routing = [layer for layer in obstructed if technology.get(layer) == "ROUTING"]
    rest = "".join(f" and {count} {kind} layers" for kind, count in sorted(others.items()))
    return True, (f"signal pins on {span(used['signal'], order) or 'none'} (allowed {views.args.signal_layers}), "
                  f"supply pins on {span(used['supply'], order) or 'none'} (allowed {views.args.supply_layers}), "
                  f"obstructions on {span(routing, order) or 'none'}{rest}")


def compare_reserved(views):
    macro = views.lef
    design = views.design
    layer = views.args.reserved_layer
    scale = math.lcm(macro.units, design.units)
    stripes = [(name, def_microns(design, points)) for name, points in design.blockages if name == layer]
    if not stripes:
        return False, f"the DEF has no routing blockage on {layer} to compare"
    reserved = regions(stripes, scale, lef_frame(macro))[layer]
    obstructions = regions([shape for shape in macro.obstructions if shape[0] == layer], scale).get(layer)
    pins = regions([shape for pin in macro.pins.values() for shape in pin.shapes if shape[0] == layer], scale).get(layer)
    faults = []
    for what, region in (("obstructions", obstructions), ("pins", pins)):
        if region is not None and not (region & reserved).is_empty():
            covered = (region & reserved).area() / scale ** 2
            faults.append(f"LEF {what} cover {covered:.3f} um2 of them")
    widths = sorted({decimal.Decimal(polygon.bbox().width()) / scale for polygon in reserved.each()})
    summary = f"{plural(reserved.count(), 'stripe')} of {' and '.join(microns(width) for width in widths)} um"
    if faults:
        return False, f"{summary} reserved in the DEF, {'; '.join(faults)}"
    return True, f"{summary} free in the abstract"


def lef_ports(macro):
    """{port: (direction, set of bits or None)} of the signal pins."""
    ports = {}
    for pin in macro.pins.values():
        if pin.supply:
            continue
        bit = BIT.match(pin.name)
        base = bit[1] if bit else pin.name
        direction, bits = ports.get(base, (pin.direction, set() if bit else None))
        if (bits is None) != (bit is None):
            raise CannotRun(f"LEF pin {pin.name} is both a bus bit and a scalar")
        if direction != pin.direction:
            direction = "mixed"
        if bit:
            bits.add(int(bit[2]))
        ports[base] = (direction, bits)
    return ports


def compare_ports(ours, theirs, view):
    """Differences of {port: (direction, bits)}, with the LEF's first."""
    words = []
    for port in sorted(set(ours) | set(theirs)):
        if port not in theirs:
            words.append(f"{port} not in {view}")
        elif port not in ours:
            words.append(f"{port} not in the LEF")
        else:
            (direction, bits), (their_direction, their_bits) = ours[port], theirs[port]
            if direction.lower() != their_direction.lower():
                words.append(f"{port} {direction} in the LEF, {their_direction} in {view}")
            if bits != their_bits:
                if bits is None or their_bits is None:
                    words.append(f"{port} scalar in one, bus in the other")
                else:
                    words.append(f"{port} bits {bus_text(bits)} in the LEF, {bus_text(their_bits)} in {view}")
    return words


def bus_text(bits):
    if bits and bits == set(range(min(bits), max(bits) + 1)):
        return f"[{max(bits)}:{min(bits)}]"
    return f"{len(bits)} bits"


def supply_note(macro, found, view):
    """Words on the supply pins of a view, and its faults against the LEF.

    found is {name: (group, kind)}: a pg_pin with its pg_type, or a pin
    or port with its direction, which is not compared.
    """
    supplies = {name: pin.use for name, pin in macro.pins.items() if pin.supply}
    if not found:
        return f"no supply pins in {view} ({', '.join(sorted(supplies))} not compared)", []
    faults = [f"{name} is a supply in {view} and not in the LEF" for name in sorted(set(found) - set(supplies))]
    faults += [f"supply {name} not in {view}" for name in sorted(set(supplies) - set(found))]
    words = []
    for name, (group, kind) in sorted(found.items()):
        if name not in supplies:
            continue
        if group == "pg_pin":
            if not kind.endswith(supplies[name].lower()):
                faults.append(f"{name} is {kind} in {view} and USE {supplies[name]} in the LEF")
            words.append(f"{name} {kind}")
        else:
            words.append(f"{name} {kind} {group}")
    plain = any(group != "pg_pin" for group, _ in found.values())
    return f"supplies {', '.join(words)}" + (", direction not compared" if plain else ""), faults


def compare_liberty(views, corner, path):
    macro = views.lef
    library = views.liberty(corner, path)
    cells = library.all("cell")
    names = [cell.name for cell in cells]
    if names != [macro.name]:
        return False, f"library {library.name} has cells {listed(names) or 'none'}, not {macro.name} alone"
    cell = cells[0]
    types = {}
    for kind in library.all("type") + cell.all("type"):
        try:
            types[kind.name] = (int(kind.attributes["bit_from"]), int(kind.attributes["bit_to"]))
        except (KeyError, ValueError):
            raise CannotRun(f"{path}: type {kind.name} has no numeric bit_from and bit_to") from None
    supplies = {name for name, pin in macro.pins.items() if pin.supply}
    ports = {}
    found_supplies = {}
    for group in cell.all("pin", "bus", "pg_pin", "bundle"):
        direction = group.attributes.get("direction")
        if group.kind == "pg_pin":
            found_supplies[group.name] = ("pg_pin", group.attributes.get("pg_type", "pg_pin without pg_type"))
        elif group.kind == "bundle":
            raise CannotRun(f"{path}: bundle {group.name} is not read by this check")
        elif group.kind == "bus":
            bus_type = group.attributes.get("bus_type")
            if bus_type not in types:
                raise CannotRun(f"{path}: bus {group.name} has no type with bit_from and bit_to")
            first, last = types[bus_type]
            bits = set(range(min(first, last), max(first, last) + 1))
            for member in group.all("pin"):
                for name in member.names:
                    bit = BIT.match(plain_name(name))
                    if not bit or bit[1] != group.name or int(bit[2]) not in bits:
                        raise CannotRun(f"{path}: pin {name} of bus {group.name} is outside {bus_text(bits)}")
                    if member.attributes.get("direction", direction) != direction:
                        direction = "mixed"
            ports[group.name] = (direction or "undirected", bits)
        else:
            for name in group.names:
                name = plain_name(name)
                if name in supplies:
                    found_supplies[name] = ("pin", direction)
                elif direction != "internal":
                    ports[name] = (direction or "undirected", None)
    note, faults = supply_note(macro, found_supplies, "the Liberty")
    words = faults + compare_ports(lef_ports(macro), ports, "the Liberty")
    if words:
        return False, f"{library.name}: {plural(len(words), 'difference')}: {listed(words, 6)}"
    buses = sum(1 for _, bits in ports.values() if bits is not None)
    bits = sum(len(bits) if bits is not None else 1 for _, bits in ports.values())
    return True, f"{library.name}, cell {cell.name}: {plural(len(ports), 'port')} ({buses} buses, {bits:,} bits); {note}"


def compare_netlist(views):
    macro = views.lef
    declared = views.netlist
    supplies = {name for name, pin in macro.pins.items() if pin.supply}
    found_supplies = {name: ("port", direction) for name, (direction, _) in declared.items() if name in supplies}
    ports = {}
    for name, (direction, width) in declared.items():
        if name not in supplies:
            bits = None if width is None else set(range(min(width), max(width) + 1))
            ports[name] = (direction, bits)
    note, faults = supply_note(macro, found_supplies, "the netlist")
    words = faults + compare_ports(lef_ports(macro), ports, "the netlist")
    if words:
        return False, f"module {macro.name}: {plural(len(words), 'difference')}: {listed(words, 6)}"
    bits = sum(len(bits) if bits is not None else 1 for _, bits in ports.values())
    return True, f"module {macro.name}: {plural(len(ports), 'port')}, {bits:,} bits; {note}"


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--liberty", action="append", default=[], metavar="CORNER=FILE", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--layer-map", required=True, help="KLayout technology of the stream-out")
    parser.add_argument("--signal-layers", default="M1-M7")
    parser.add_argument("--supply-layers", default="M1-M9")
    parser.add_argument("--reserved-layer", default="M7", help="layer of the stripes left to the top")
    args = parser.parse_args()

    views = Views(args)
    comparisons = [
        ("lef-gds outline", lambda: compare_outline(views, "gds")),
        ("lef-def outline", lambda: compare_outline(views, "def")),
        ("lef-def pins", lambda: compare_def_pins(views)),
        ("lef-gds pins", lambda: compare_gds_pins(views)),
        ("lef layers", lambda: compare_layers(views)),
        (f"lef-def {args.reserved_layer} stripes", lambda: compare_reserved(views)),
    ]
    for entry in args.liberty:
        corner, _, path = entry.partition("=")
        comparisons.append((f"lef-liberty {corner}", lambda corner=corner, path=path: compare_liberty(views, corner, path)))
    comparisons.append(("lef-netlist ports", lambda: compare_netlist(views)))

    failed = []
    width = max(len(name) for name, _ in comparisons)
    for name, compare in comparisons:
        try:
            passed, words = compare()
        except CannotRun as error:
            passed, words = False, f"cannot run: {error}"
        except (IndexError, ValueError, KeyError) as error:
            passed, words = False, f"cannot run: a view cannot be read ({type(error).__name__}: {error})"
        print(f"{'PASS' if passed else 'FAIL'}  {name:<{width}}  {words}", flush=True)
        if not passed:
            failed.append(name)

    if failed:
        print(f"FAIL  views-check  {len(failed)} of {len(comparisons)} comparisons failed: {', '.join(failed)}")
        sys.exit(1)
    print(f"PASS  views-check  {len(comparisons)} comparisons")


if __name__ == "__main__":
    main()
