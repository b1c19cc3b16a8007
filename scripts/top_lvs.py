#!/usr/bin/env python3
# ============================================================================
# top_lvs.py -- das_top's GDS wiring against the nets of its DEF
# ============================================================================
import argparse
import collections
import json
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

FLOW_PLATFORM = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "ihp-sg13g2")
KIT_TECH = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.tech", "klayout", "tech")

# DEF orientation as (rotation in quarter turns, mirrored at x first)
ORIENTATIONS = {
    "N":  (0, False),
    "W":  (1, False),
    "S":  (2, False),
    "E":  (3, False),
    "FN": (2, True),
    "FS": (0, True),
    "FW": (3, True),
    "FE": (1, True),
}

# Faults listed on the terminal, the rest go to the report file
SHOWN = 12


class ReadError(Exception):
    pass


# ----------------------------------------------------------------------------
# Tokens
# ----------------------------------------------------------------------------

TOKEN = re.compile(r'"[^"]*"|\S+')
COMMENT = re.compile(r'(^|\s)#.*')


class Tokens:
    def __init__(self, path, words, lines, start=0, end=None):
        self.path = path
        self.words = words
        self.lines = lines
        self.position = start
        self.end = len(words) if end is None else end

    def done(self):
        return self.position >= self.end

    def line(self):
        index = min(self.position, self.end - 1)
        return self.lines[index] if index >= 0 and self.lines else 0

    def fail(self, message):
        raise ReadError(f"{self.path}:{self.line()}: {message}")

    def peek(self, ahead=0):
        index = self.position + ahead
        return self.words[index] if index < self.end else None

    def take(self):
        if self.done():
            self.fail("unexpected end of input")
        word = self.words[self.position]
        self.position += 1
        return word

    def expect(self, *words):
        word = self.take()
        if word not in words:
            self.position -= 1
            self.fail(f"expected {' or '.join(words)}, found {word}")
        return word

    def number(self):
        word = self.take()
        try:
            return float(word)
        except ValueError:
            self.position -= 1
            self.fail(f"expected a number, found {word}")

    def statement(self):
        start = self.position
        while self.take() != ";":
            pass
        return self.words[start:self.position - 1]

    def item(self):
        """Splits off the tokens up to the next ';' as their own stream."""
        start = self.position
        while self.take() != ";":
            pass
        return Tokens(self.path, self.words, self.lines, start, self.position - 1)

    def skip_to_end(self, name):
        while not (self.take() == "END" and self.peek() == name):
            pass
        self.take()


def tokenize(path):
    if not os.path.isfile(path):
        raise ReadError(f"{path}: no such file")
    words, lines = [], []
    with open(path) as stream:
        for number, text in enumerate(stream, 1):
            if "#" in text:
                text = COMMENT.sub("", text)
            for word in TOKEN.findall(text):
                words.append(word)
                lines.append(number)
    return Tokens(path, words, lines)


# ----------------------------------------------------------------------------
# Layer map
# ----------------------------------------------------------------------------

class Stack:
    """The wiring layers from Metal1 to TopMetal2 and their GDS numbers."""

    def __init__(self):
        self.order = []
        self.kind = {}
        self.drawing = {}
        self.pin = {}
        self.fill = {}
        self.text = {}
        self.boundary = None

    def metals(self):
        return [name for name in self.order if self.kind[name] == "ROUTING"]


def read_stack(layers, tech_lef, map_path, props_path):
    stack = Stack()
    names = [name for name, _ in layers]
    if "Metal1" not in names or "TopMetal2" not in names:
        raise ReadError(f"{tech_lef}: Metal1 or TopMetal2 missing")
    for name, kind in layers[names.index("Metal1"):names.index("TopMetal2") + 1]:
        expected = "ROUTING" if len(stack.order) % 2 == 0 else "CUT"
        if kind != expected:
            raise ReadError(f"{tech_lef}: layer {name} is {kind}, {expected} expected in the stack")
        stack.order.append(name)
        stack.kind[name] = kind

    # Map file of the kit
    known = set(stack.order)
    for number, text in enumerate(open(map_path), 1):
        fields = text.split()
        if not fields or fields[0].startswith("#"):
            continue
        if len(fields) != 4:
            raise ReadError(f"{map_path}:{number}: expected four fields")
        name, purposes, layer, datatype = fields[0], set(fields[1].split(",")), int(fields[2]), int(fields[3])
        if name == "NAME":
            owner = fields[1].split("/")[0]
            if owner in known and stack.kind[owner] == "ROUTING":
                stack.text[owner] = (layer, datatype)
            continue
        if name == "DIEAREA":
            stack.boundary = (layer, datatype)
            continue
        if name not in known:
            continue
        if "NET" in purposes or "VIA" in purposes:
            stack.drawing[name] = (layer, datatype)
        elif purposes <= {"PIN", "LEFPIN"} and stack.kind[name] == "ROUTING":
            stack.pin[name] = (layer, datatype)
        elif purposes == {"FILL"}:
            stack.fill[name] = (layer, datatype)
        elif not purposes <= {"PIN", "LEFPIN", "LEFOBS"}:
            raise ReadError(f"{map_path}:{number}: unknown purposes {fields[1]}")
    for name in stack.order:
        tables = [stack.drawing]
        if stack.kind[name] == "ROUTING":
            tables += [stack.pin, stack.fill, stack.text]
        for table in tables:
            if name not in table:
                raise ReadError(f"{map_path}: no GDS layer for {name} in every purpose")
    if stack.boundary is None:
        raise ReadError(f"{map_path}: no DIEAREA layer")

    # Cross-check against the kit's layer names
    sources = {}
    for entry in ElementTree.parse(props_path).getroot().iter("properties"):
        name, source = entry.findtext("name"), entry.findtext("source")
        if name and source and "/" in source:
            layer, datatype = source.split("/")
            sources[name] = (int(layer), int(datatype.split("@")[0]))
    checks = [("prBoundary.boundary", stack.boundary)]
    for name in stack.order:
        checks.append((f"{name}.drawing", stack.drawing[name]))
        if stack.kind[name] == "ROUTING":
            checks += [(f"{name}.pin", stack.pin[name]), (f"{name}.filler", stack.fill[name]),
                       (f"{name}.text", stack.text[name])]
    for name, numbers in checks:
        if sources.get(name) != numbers:
            raise ReadError(f"{props_path}: {name} is {sources.get(name)}, the map gives {numbers}")
    return stack


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.size = None
        self.pins = {}
        self.obstructions = []


class Library:
    def __init__(self, units):
        self.stack = None
        self.units = units
        self.layers = []
        self.macros = {}
        self.vias = {}


def lef_shape(tokens, library, layer, word):
    values = tokens.statement()
    if values[:1] == ["MASK"]:
        values = values[2:]
    if layer is None:
        tokens.fail(f"{word} before any LAYER")
    try:
        numbers = [round(float(value) * library.units) for value in values]
    except ValueError:
        tokens.fail(f"unreadable {word}: {' '.join(values)}")
    if word == "RECT" and len(numbers) == 4:
        return db.Polygon(db.Box(*numbers))
    if word == "POLYGON" and len(numbers) >= 6 and len(numbers) % 2 == 0:
        return db.Polygon([db.Point(numbers[i], numbers[i + 1]) for i in range(0, len(numbers), 2)])
    tokens.fail(f"unreadable {word}: {' '.join(values)}")


def lef_geometry(tokens, library):
    shapes = []
    layer = None
    while True:
        word = tokens.take()
        if word == "END":
            return shapes
        if word == "LAYER":
            layer = tokens.statement()[0]
            if layer not in library.stack.kind:
                tokens.fail(f"layer {layer} is outside Metal1 to TopMetal2")
        elif word in ("RECT", "POLYGON"):
            shapes.append((layer, lef_shape(tokens, library, layer, word)))
        elif word in ("WIDTH", "CLASS"):
            tokens.statement()
        else:
            tokens.fail(f"unsupported geometry statement {word}")


def lef_macro(tokens, library):
    macro = Macro(tokens.take())
    while True:
        word = tokens.take()
        if word == "END":
            tokens.expect(macro.name)
            break
        if word == "CLASS":
            macro.kind = tokens.statement()[0]
        elif word in ("SYMMETRY", "SITE", "PROPERTY", "EEQ", "LEQ", "SOURCE", "FIXEDMASK"):
            tokens.statement()
        elif word == "FOREIGN":
            values = tokens.statement()
            if len(values) >= 3 and (float(values[1]) != 0 or float(values[2]) != 0):
                tokens.fail(f"FOREIGN offset of {macro.name} is not handled")
        elif word == "ORIGIN":
            values = tokens.statement()
            if float(values[0]) != 0 or float(values[1]) != 0:
                tokens.fail(f"ORIGIN of {macro.name} is not handled")
        elif word == "SIZE":
            values = tokens.statement()
            if len(values) != 3 or values[1] != "BY":
                tokens.fail("unreadable SIZE")
            macro.size = (round(float(values[0]) * library.units), round(float(values[2]) * library.units))
        elif word == "PIN":
            name = tokens.take()
            shapes = macro.pins.setdefault(name, [])
            while True:
                word = tokens.take()
                if word == "END":
                    tokens.expect(name)
                    break
                if word == "PORT":
                    shapes += lef_geometry(tokens, library)
                elif word in ("DIRECTION", "USE", "SHAPE", "NETEXPR", "MUSTJOIN", "SUPPLYSENSITIVITY",
                              "GROUNDSENSITIVITY", "TAXIMODE", "PROPERTY") or word.startswith("ANTENNA"):
                    tokens.statement()
                else:
                    tokens.fail(f"unsupported pin statement {word}")
            if not shapes:
                tokens.fail(f"pin {name} of {macro.name} has no shapes")
        elif word == "OBS":
            macro.obstructions += lef_geometry(tokens, library)
        elif word == "DENSITY":
            tokens.skip_to_end("DENSITY")
        else:
            tokens.fail(f"unsupported macro statement {word}")
    if macro.size is None:
        tokens.fail(f"macro {macro.name} has no SIZE")
    if macro.name in library.macros:
        tokens.fail(f"macro {macro.name} is defined twice")
    library.macros[macro.name] = macro


def read_lef(path, library):
    tokens = tokenize(path)
    while not tokens.done():
        # The kit writes some keywords in mixed case (ViaRULE, Via)
        word = tokens.take().upper()
        if word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID",
                    "CLEARANCEMEASURE", "USEMINSPACING", "FIXEDMASK"):
            tokens.statement()
        elif word in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
            tokens.skip_to_end(word)
        elif word == "LAYER":
            name = tokens.take()
            kind = None
            while not (tokens.peek() == "END" and tokens.peek(1) == name):
                values = tokens.statement()
                if values[0].upper() == "TYPE":
                    kind = values[1]
            tokens.skip_to_end(name)
            library.layers.append((name, kind))
        elif word in ("VIARULE", "SITE", "NONDEFAULTRULE"):
            tokens.skip_to_end(tokens.take())
        elif word == "VIA":
            name = tokens.take()
            if tokens.peek() in ("DEFAULT", "GENERATED"):
                tokens.take()
            layers = set()
            while not (tokens.peek() == "END" and tokens.peek(1) == name):
                values = tokens.statement()
                if values[0].upper() == "LAYER":
                    layers.add(values[1])
                elif values[0].upper() == "LAYERS":
                    layers.update(values[1:])
            tokens.skip_to_end(name)
            library.vias[name] = layers
        elif word == "MACRO":
            if library.stack is None:
                tokens.fail("macros are read after the technology LEF")
            lef_macro(tokens, library)
        elif word == "END":
            tokens.expect("LIBRARY")
            break
        else:
            tokens.position -= 1
            tokens.fail(f"unsupported LEF statement {word}")


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

class Design:
    def __init__(self):
        self.name = None
        self.units = None
        self.die = None
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.vias = {}
        self.counts = collections.Counter()


class Net:
    def __init__(self, name, special):
        self.name = name
        self.special = special
        self.use = "SIGNAL"
        self.members = []


def def_point(tokens):
    tokens.expect("(")
    x, y = tokens.number(), tokens.number()
    tokens.expect(")")
    return round(x), round(y)


def def_options_until_plus(tokens):
    while not tokens.done() and tokens.peek() != "+":
        tokens.take()


def def_component(tokens, design, library):
    name, master = tokens.take(), tokens.take()
    if master not in library.macros:
        tokens.fail(f"component {name}: no LEF macro {master}")
    placement = None
    while not tokens.done():
        tokens.expect("+")
        word = tokens.take()
        if word in ("PLACED", "FIXED", "COVER"):
            x, y = def_point(tokens)
            orient = tokens.take()
            if orient not in ORIENTATIONS:
                tokens.fail(f"unknown orientation {orient}")
            placement = (x, y, orient)
        elif word == "UNPLACED":
            placement = None
        elif word in ("SOURCE", "WEIGHT", "REGION", "EEQMASTER", "MASKSHIFT"):
            tokens.take()
        elif word in ("HALO", "ROUTEHALO", "PROPERTY", "GENERATE"):
            def_options_until_plus(tokens)
        else:
            tokens.fail(f"unsupported component option {word}")
    if placement is None:
        tokens.fail(f"component {name} is not placed")
    x, y, orient = placement
    rotation, mirror = ORIENTATIONS[orient]
    width, height = library.macros[master].size
    box = db.Trans(rotation, mirror, 0, 0) * db.Box(0, 0, width, height)
    if name in design.components:
        tokens.fail(f"component {name} given twice")
    design.components[name] = (master, db.Trans(rotation, mirror, x - box.left, y - box.bottom))


def def_pin(tokens, design, stack):
    name = tokens.take()
    pin = {"net": None, "use": "SIGNAL", "ports": []}
    port = None

    def current():
        nonlocal port
        if port is None:
            port = {"shapes": [], "place": None}
            pin["ports"].append(port)
        return port

    while not tokens.done():
        tokens.expect("+")
        word = tokens.take()
        if word == "NET":
            pin["net"] = tokens.take()
        elif word == "USE":
            pin["use"] = tokens.take()
        elif word in ("DIRECTION", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"):
            tokens.take()
        elif word == "SPECIAL":
            pass
        elif word == "PORT":
            port = None
            current()
        elif word in ("LAYER", "POLYGON"):
            layer = tokens.take()
            if stack.kind.get(layer) != "ROUTING":
                tokens.fail(f"pin {name} on unknown layer {layer}")
            while tokens.peek() in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                tokens.take()
                tokens.number()
            points = []
            while tokens.peek() == "(":
                points.append(def_point(tokens))
            if word == "LAYER" and len(points) == 2:
                (x1, y1), (x2, y2) = points
                shape = db.Polygon(db.Box(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            elif word == "POLYGON" and len(points) >= 3:
                shape = db.Polygon([db.Point(x, y) for x, y in points])
            else:
                tokens.fail(f"unreadable shape of pin {name}")
            current()["shapes"].append((layer, shape))
        elif word in ("PLACED", "FIXED", "COVER"):
            x, y = def_point(tokens)
            orient = tokens.take()
            if orient not in ORIENTATIONS:
                tokens.fail(f"unknown orientation {orient}")
            current()["place"] = db.Trans(*ORIENTATIONS[orient], x, y)
        elif word.startswith("ANTENNA"):
            def_options_until_plus(tokens)
        else:
            tokens.fail(f"unsupported pin option {word}")
    shapes = []
    for port in pin["ports"]:
        if port["place"] is None or not port["shapes"]:
            tokens.fail(f"pin {name} has a port without placement or shapes")
        shapes += [(layer, shape.transformed(port["place"])) for layer, shape in port["shapes"]]
    if not shapes:
        tokens.fail(f"pin {name} has no shapes")
    pin["shapes"] = shapes
    if name in design.pins:
        tokens.fail(f"pin {name} given twice")
    design.pins[name] = pin


def def_route(tokens, design, library, special):
    """Reads the wiring of one net. Its shapes are taken from the GDS, so the
    statement is only checked for syntax and names."""
    vias = set(library.vias) | set(design.vias)
    while True:
        layer = tokens.take()
        if library.stack.kind.get(layer) != "ROUTING":
            tokens.fail(f"wiring on unknown layer {layer}")
        if special:
            tokens.number()
        while not tokens.done():
            word = tokens.peek()
            if word == "NEW":
                break
            if word == "+":
                if not special or tokens.peek(1) not in ("SHAPE", "STYLE", "MASK"):
                    return
                tokens.take()
                tokens.take()
                tokens.take()
                continue
            tokens.take()
            if word == "(":
                for _ in range(2):
                    if tokens.peek() == "*":
                        tokens.take()
                    else:
                        tokens.number()
                if tokens.peek() != ")":
                    tokens.number()
                tokens.expect(")")
            elif word in ("MASK", "STYLE"):
                tokens.number()
            elif word == "TAPERRULE":
                tokens.take()
            elif word == "TAPER":
                pass
            elif word == "RECT":
                tokens.expect("(")
                for _ in range(4):
                    tokens.number()
                tokens.expect(")")
            elif word == "VIRTUAL":
                def_point(tokens)
            elif word in vias:
                if tokens.peek() in ORIENTATIONS:
                    tokens.take()
            else:
                tokens.position -= 1
                tokens.fail(f"unreadable wiring token {word}")
        if tokens.done():
            return
        tokens.expect("NEW")


def def_net(tokens, design, library, special):
    net = Net(tokens.take(), special)
    if net.name == "MUSTJOIN":
        tokens.fail("MUSTJOIN nets are not handled")
    while tokens.peek() == "(":
        tokens.take()
        owner, pin = tokens.take(), tokens.take()
        if tokens.peek() == "+":
            tokens.take()
            tokens.expect("SYNTHESIZED")
        tokens.expect(")")
        net.members.append((owner, pin))
    while not tokens.done():
        tokens.expect("+")
        word = tokens.take()
        if word in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            def_route(tokens, design, library, special)
        elif word == "SHIELD":
            tokens.take()
            def_route(tokens, design, library, special)
        elif word == "USE":
            net.use = tokens.take()
        elif word in ("SOURCE", "WEIGHT", "NONDEFAULTRULE", "ORIGINAL", "PATTERN", "ESTCAP", "VOLTAGE",
                      "XTALK", "FREQUENCY", "SHIELDNET"):
            tokens.take()
        elif word in ("FIXEDBUMP",):
            pass
        elif word == "PROPERTY":
            def_options_until_plus(tokens)
        elif special and word in ("RECT", "POLYGON"):
            layer = tokens.take()
            if library.stack.kind.get(layer) is None:
                tokens.fail(f"shape on unknown layer {layer}")
            def_options_until_plus(tokens)
        else:
            tokens.fail(f"unsupported net option {word}")
    if net.name in design.nets:
        tokens.fail(f"net {net.name} given twice")
    design.nets[net.name] = net


def def_via(tokens, design, library):
    name = tokens.take()
    layers = set()
    while not tokens.done():
        tokens.expect("+")
        word = tokens.take()
        if word == "LAYERS":
            layers.update(tokens.take() for _ in range(3))
        elif word in ("RECT", "POLYGON"):
            layers.add(tokens.take())
            def_options_until_plus(tokens)
        elif word in ("VIARULE", "CUTSIZE", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN", "OFFSET", "PATTERN"):
            def_options_until_plus(tokens)
        else:
            tokens.fail(f"unsupported via option {word}")
    unknown = layers - set(library.stack.kind)
    if not layers or unknown:
        tokens.fail(f"via {name} on unknown layers {sorted(unknown)}")
    design.vias[name] = layers


def def_unused(tokens, words):
    """Checks an item the comparison has no use for: every option keyword
    must be known, so that a changed writer is noticed."""
    for position in range(tokens.position, tokens.end):
        if tokens.words[position] == "+" and position + 1 < tokens.end:
            if tokens.words[position + 1] not in words:
                tokens.position = position
                tokens.fail(f"unsupported option {tokens.words[position + 1]}")


BLOCKAGE_WORDS = {"SOFT", "PARTIAL", "COMPONENT", "SLOTS", "FILLS", "PUSHDOWN", "EXCEPTPGNET", "SPACING",
                  "DESIGNRULEWIDTH", "MASK"}
RULE_WORDS = {"HARDSPACING", "LAYER", "VIA", "VIARULE", "MINCUTS", "PROPERTY"}


def read_def(path, library):
    tokens = tokenize(path)
    design = Design()
    while not tokens.done():
        word = tokens.take()
        if word in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "TECHNOLOGY", "ROW", "TRACKS", "GCELLGRID",
                    "HISTORY"):
            tokens.statement()
        elif word == "DESIGN":
            design.name = tokens.statement()[0]
        elif word == "UNITS":
            values = tokens.statement()
            if values[:2] != ["DISTANCE", "MICRONS"] or len(values) != 3:
                tokens.fail("unreadable UNITS")
            design.units = int(values[2])
            if design.units != library.units:
                tokens.fail(f"DEF units {design.units} differ from {library.units}")
        elif word == "DIEAREA":
            item = tokens.item()
            points = []
            while not item.done():
                points.append(def_point(item))
            if len(points) != 2:
                item.fail("only a rectangular die is handled")
            (x1, y1), (x2, y2) = points
            design.die = db.Box(x1, y1, x2, y2)
        elif word == "PROPERTYDEFINITIONS":
            tokens.skip_to_end(word)
        elif word in ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS"):
            section = word
            expected = int(tokens.statement()[0])
            found = 0
            while True:
                if tokens.peek() == "END":
                    tokens.take()
                    tokens.expect(section)
                    break
                tokens.expect("-")
                item = tokens.item()
                found += 1
                if section == "VIAS":
                    def_via(item, design, library)
                elif section == "COMPONENTS":
                    def_component(item, design, library)
                elif section == "PINS":
                    def_pin(item, design, library.stack)
                elif section in ("SPECIALNETS", "NETS"):
                    def_net(item, design, library, section == "SPECIALNETS")
                elif section == "BLOCKAGES":
                    def_unused(item, BLOCKAGE_WORDS)
                else:
                    def_unused(item, RULE_WORDS)
            if found != expected:
                tokens.fail(f"{section} announces {expected} items, {found} found")
            design.counts[section] = found
        elif word == "END":
            tokens.expect("DESIGN")
            break
        else:
            tokens.fail(f"unsupported DEF section {word}")
    if design.units is None or design.die is None:
        raise ReadError(f"{path}: no UNITS or DIEAREA")
    return design


# ----------------------------------------------------------------------------
# Terminals
# ----------------------------------------------------------------------------

def inside_point(polygon):
    part = polygon.decompose_trapezoids()[0]
    points = list(part.each_point())
    point = db.Point(sum(p.x for p in points) // len(points), sum(p.y for p in points) // len(points))
    if not polygon.inside(point):
        raise ReadError(f"no label point found inside {polygon}")
    return point


class Abstract:
    """A macro's pins merged per layer, each polygon with a label point, and its
    obstructions less its own pins."""

    def __init__(self, macro, stack):
        self.pins = {}
        pin_regions = collections.defaultdict(db.Region)
        for pin, shapes in sorted(macro.pins.items()):
            regions = collections.defaultdict(db.Region)
            for layer, shape in shapes:
                regions[layer].insert(shape)
                pin_regions[layer].insert(shape)
            entries = []
            for layer in stack.order:
                if layer in regions:
                    for polygon in regions[layer].merged().each():
                        point = inside_point(polygon) if stack.kind[layer] == "ROUTING" else None
                        entries.append((layer, polygon, point))
            if all(point is None for _, _, point in entries):
                raise ReadError(f"pin {pin} of {macro.name} has no metal shape")
            self.pins[pin] = entries
        obstructions = collections.defaultdict(db.Region)
        for layer, shape in macro.obstructions:
            obstructions[layer].insert(shape)
        self.reserved = []
        for layer in stack.order:
            if layer in obstructions:
                for polygon in (obstructions[layer] - pin_regions[layer]).each():
                    self.reserved.append((layer, polygon))


class Terminal:
    def __init__(self, owner, pin, net, shape=None):
        self.owner = owner
        self.pin = pin
        self.net = net
        self.shape = shape
        self.where = None

    def name(self):
        if self.owner is None:
            return f"PIN {self.pin}" + (f" shape {self.shape}" if self.shape is not None else "")
        return f"{self.owner}/{self.pin}"

    def text(self):
        return f"{self.name()} at ({self.where[0]:.3f}, {self.where[1]:.3f})"


def net_members(design, library):
    """Maps every instance pin and die pin named by a DEF net to that net."""
    owners = collections.defaultdict(list)
    for name, (master, _) in design.components.items():
        for pin in library.macros[master].pins:
            owners[pin].append(name)
    assigned = {}
    problems = []
    for net in design.nets.values():
        for owner, pin in net.members:
            if owner == "PIN":
                if pin not in design.pins:
                    raise ReadError(f"net {net.name} names unknown die pin {pin}")
                keys = [(None, pin)]
            elif owner == "*":
                keys = [(name, pin) for name in owners.get(pin, [])]
            else:
                if owner not in design.components:
                    raise ReadError(f"net {net.name} names unknown component {owner}")
                master = design.components[owner][0]
                if pin not in library.macros[master].pins:
                    raise ReadError(f"net {net.name}: {master} has no pin {pin}")
                keys = [(owner, pin)]
            for key in keys:
                if assigned.get(key, net.name) != net.name:
                    problems.append(f"{key[0] or 'PIN'}/{key[1]} is in nets {assigned[key]} and {net.name}")
                assigned[key] = net.name
    for name, pin in design.pins.items():
        if pin["net"] is not None and assigned.get((None, name), pin["net"]) != pin["net"]:
            problems.append(f"die pin {name} is on net {pin['net']} but listed in {assigned[(None, name)]}")
        assigned.setdefault((None, name), pin["net"])
    return assigned, problems


# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

class Layout:
    def __init__(self, path, top, stack, library, design):
        if not os.path.isfile(path):
            raise ReadError(f"{path}: no such file")
        self.layout = db.Layout()
        self.layout.read(path)
        self.top = self.layout.cell(top)
        if self.top is None:
            raise ReadError(f"{path}: no cell {top}")
        if abs(self.layout.dbu * design.units - 1) > 1e-9:
            raise ReadError(f"{path}: database unit {self.layout.dbu} does not match the DEF")
        self.stack = stack
        self.masters = set()
        self.wiring_cells = set()
        for index in self.top.each_child_cell():
            cell = self.layout.cell(index)
            if cell.name in library.macros:
                self.masters.add(index)
            else:
                self.wiring_cells.add(index)
        for index in sorted(self.wiring_cells):
            cell = self.layout.cell(index)
            if cell.hierarchy_levels() > 2:
                raise ReadError(f"{path}: wiring cell {cell.name} is {cell.hierarchy_levels()} levels deep")
            for child in cell.called_cells():
                if self.layout.cell(child).name in library.macros:
                    raise ReadError(f"{path}: wiring cell {cell.name} holds instance of {self.layout.cell(child).name}")
            self.wiring_cells.update(cell.called_cells())
        for index in sorted(self.wiring_cells):
            cell = self.layout.cell(index)
            for layer in self.layout.layer_indexes():
                if any(True for _ in cell.shapes(layer).each(db.Shapes.STexts)):
                    raise ReadError(f"{path}: wiring cell {cell.name} holds labels")

    def region(self, numbers):
        """The shapes of das_top and its wiring cells, flat, on one layer."""
        index = self.layout.find_layer(*numbers)
        if index is None:
            return db.Region()
        iterator = db.RecursiveShapeIterator(self.layout, self.top, index)
        iterator.unselect_cells(list(self.masters))
        iterator.max_depth = 3
        iterator.shape_flags = db.Shapes.SPolygons | db.Shapes.SBoxes | db.Shapes.SPaths
        return db.Region(iterator)

    def texts(self, numbers):
        index = self.layout.find_layer(*numbers)
        found = []
        if index is not None:
            for shape in self.top.shapes(index).each(db.Shapes.STexts):
                found.append((shape.text_string, shape.text_pos))
        return found

    def used_layers(self):
        used = collections.defaultdict(set)
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            for cell_index in [self.top.cell_index()] + sorted(self.wiring_cells):
                if not self.layout.cell(cell_index).shapes(index).is_empty():
                    used[(info.layer, info.datatype)].add(self.layout.cell(cell_index).name)
        return used


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.checked = collections.OrderedDict()
        self.faults = collections.OrderedDict()
        self.notes = []

    def category(self, name, checked):
        self.checked[name] = checked
        self.faults.setdefault(name, [])

    def fault(self, name, text, **details):
        self.faults[name].append(dict(text=text, **details))

    def note(self, text):
        self.notes.append(text)
        print(text, flush=True)


def micron(point, units):
    return (point.x / units, point.y / units)


def check_layers(layout, stack, library, design, report):
    allowed = {stack.boundary}
    for name in stack.order:
        allowed.add(stack.drawing[name])
        if stack.kind[name] == "ROUTING":
            allowed.update([stack.pin[name], stack.fill[name], stack.text[name]])
    used = layout.used_layers()
    unknown = {numbers: cells for numbers, cells in used.items() if numbers not in allowed}
    if unknown:
        text = ", ".join(f"{l}/{d} in {sorted(cells)[:3]}" for (l, d), cells in sorted(unknown.items()))
        raise ReadError(f"GDS layers not in the wiring stack: {text}")

    # Via cells against the via definitions
    numbers_of = {stack.drawing[name]: name for name in stack.order}
    definitions = dict(library.vias)
    definitions.update(design.vias)
    checked = 0
    for index in sorted(layout.wiring_cells):
        cell = layout.layout.cell(index)
        if not cell.name.startswith("VIA_") or cell.name[4:] not in definitions:
            report.note(f"wiring cell {cell.name} is not a known via, its shapes are taken as wiring")
            continue
        found = set()
        for layer_index in layout.layout.layer_indexes():
            if not cell.shapes(layer_index).is_empty():
                info = layout.layout.get_info(layer_index)
                found.add(numbers_of.get((info.layer, info.datatype), f"{info.layer}/{info.datatype}"))
        expected = set(definitions[cell.name[4:]])
        if found != expected:
            raise ReadError(f"via cell {cell.name} holds {sorted(found)}, its definition {sorted(expected)}")
        checked += 1
    return checked


def check_placement(layout, design, library, stack, report):
    report.category("placement", f"{len(design.components)} instances")
    in_def = collections.Counter((master, str(trans)) for master, trans in design.components.values())
    in_gds = collections.Counter()
    for instance in layout.top.each_inst():
        if instance.cell_index not in layout.masters:
            continue
        if instance.is_complex() or instance.is_regular_array():
            report.fault("placement", f"{instance.cell.name} placed with {instance.cplx_trans} (array or complex)")
            continue
        in_gds[(instance.cell.name, str(instance.trans))] += 1
    for (master, trans), count in sorted((in_def - in_gds).items()):
        report.fault("placement", f"{master} at {trans}: {count} in the DEF not in the GDS")
    for (master, trans), count in sorted((in_gds - in_def).items()):
        report.fault("placement", f"{master} at {trans}: {count} in the GDS not in the DEF")
    boxes = [shape.bbox() for shape in layout.region(stack.boundary).each()]
    if boxes != [design.die]:
        report.fault("placement", f"die boundary {boxes} in the GDS, {design.die} in the DEF")


def check_abstracts(layout, design, library, stack, report):
    """LEF pins must be metal in each master's GDS, and for standard cells the
    LEF pins and obstructions must be exactly the cell's metal."""
    masters = sorted({master for master, _ in design.components.values()})
    report.category("abstracts", f"{len(masters)} masters")
    for master in masters:
        cell = layout.layout.cell(master)
        if cell is None:
            report.fault("abstracts", f"{master} is not in the GDS")
            continue
        macro = library.macros[master]
        exact = macro.kind == "CORE"
        blocked = {layer for layer, _ in macro.obstructions}
        for layer in stack.order:
            index = layout.layout.find_layer(*stack.drawing[layer])
            pins = db.Region([shape for name in macro.pins for shape_layer, shape in macro.pins[name]
                              if shape_layer == layer])
            if not exact and stack.kind[layer] == "ROUTING" and layer not in blocked:
                # The top may route over the block here, so it must be empty
                if index is not None and not cell.bbox(index).empty():
                    report.fault("abstracts", f"{master} has {layer} metal in {cell.bbox(index)} "
                                 f"that its LEF neither blocks nor shows")
                continue
            metal = db.Region()
            if exact:
                shapes = db.Region([shape for shape_layer, shape in macro.obstructions if shape_layer == layer]) + pins
                if index is not None:
                    iterator = db.RecursiveShapeIterator(layout.layout, cell, index)
                    iterator.max_depth = 2
                    metal = db.Region(iterator)
                difference = metal ^ shapes
            else:
                # Only the pins' windows of the partition's own cell and its
                # direct children are read. Its full hierarchy runs to tens of
                # millions of instances.
                if index is not None:
                    for box in pins.each():
                        iterator = db.RecursiveShapeIterator(layout.layout, cell, index, box.bbox(), True)
                        iterator.max_depth = 1
                        metal += db.Region(iterator)
                difference = pins - metal
            if not difference.is_empty():
                box = difference.bbox()
                report.fault("abstracts", f"{master} {layer}: LEF and GDS differ by "
                             f"{difference.area() / design.units ** 2:.3f} um2 within {box}")


def build_flat(layout, design, library, stack, assigned):
    """The top's wiring with every instance pin added from its LEF, plus a
    label for each pin polygon that names its terminal."""
    flat = db.Layout()
    flat.dbu = layout.layout.dbu
    cell = flat.create_cell(design.name)
    index = {}
    for layer in stack.order:
        index[layer] = flat.layer(db.LayerInfo(layer))
        if stack.kind[layer] == "ROUTING":
            index[layer + ".label"] = flat.layer(db.LayerInfo(layer + ".label"))

    # Top wiring
    wiring = {}
    for layer in stack.order:
        region = layout.region(stack.drawing[layer])
        if stack.kind[layer] == "ROUTING":
            region += layout.region(stack.fill[layer])
        wiring[layer] = region
        cell.shapes(index[layer]).insert(region)

    # Instance pins
    terminals = []
    abstracts = {}
    reserved = collections.defaultdict(db.Region)
    for name in sorted(design.components):
        master, trans = design.components[name]
        if master not in abstracts:
            abstracts[master] = Abstract(library.macros[master], stack)
        abstract = abstracts[master]
        for pin, entries in abstract.pins.items():
            terminal = Terminal(name, pin, assigned.get((name, pin)))
            label = f"t{len(terminals)}"
            for layer, polygon, point in entries:
                cell.shapes(index[layer]).insert(polygon.transformed(trans))
                if point is not None:
                    where = trans * point
                    cell.shapes(index[layer + ".label"]).insert(db.Text(label, db.Trans(where)))
                    if terminal.where is None:
                        terminal.where = micron(where, design.units)
            terminals.append(terminal)
        for layer, polygon in abstract.reserved:
            reserved[layer].insert(polygon.transformed(trans))

    # Die pins, one terminal a shape and no metal of their own
    for name in sorted(design.pins):
        pin = design.pins[name]
        for number, (layer, shape) in enumerate(pin["shapes"]):
            terminal = Terminal(None, name, assigned.get((None, name)), number if len(pin["shapes"]) > 1 else None)
            where = inside_point(shape)
            terminal.where = micron(where, design.units)
            cell.shapes(index[layer + ".label"]).insert(db.Text(f"t{len(terminals)}", db.Trans(where)))
            terminals.append(terminal)
    return flat, cell, index, terminals, wiring, reserved


def extract(flat, cell, index, stack, threads):
    extractor = db.LayoutToNetlist(db.RecursiveShapeIterator(flat, cell, []))
    extractor.threads = threads
    regions = {layer: extractor.make_layer(index[layer], layer) for layer in stack.order}
    labels = {layer: extractor.make_text_layer(index[layer + ".label"], layer + ".label")
              for layer in stack.metals()}
    for layer in stack.order:
        extractor.connect(regions[layer])
    for lower, cut, upper in zip(stack.order[0::2], stack.order[1::2], stack.order[2::2]):
        extractor.connect(regions[lower], regions[cut])
        extractor.connect(regions[cut], regions[upper])
    for layer in stack.metals():
        extractor.connect(regions[layer], labels[layer])
    extractor.extract_netlist()
    circuit = extractor.netlist().circuit_by_name(cell.name)
    clusters = []
    for net in circuit.each_net():
        # Labels on one net come back joined into its name
        names = [word for word in net.name.split(",") if word] if net.name else []
        clusters.append([int(word[1:]) for word in names])
    return clusters


class Joins:
    def __init__(self, size):
        self.parent = list(range(size))

    def find(self, item):
        while self.parent[item] != item:
            self.parent[item] = self.parent[self.parent[item]]
            item = self.parent[item]
        return item

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[max(first, second)] = min(first, second)


def listing(terminals, members, limit=6):
    names = [terminals[member].text() for member in members[:limit]]
    if len(members) > limit:
        names.append(f"... {len(members) - limit} more")
    return "; ".join(names)


def check_connectivity(terminals, clusters, design, report):
    # Terminals to extracted nets
    placed = collections.defaultdict(set)
    for number, members in enumerate(clusters):
        for member in members:
            if member >= len(terminals):
                raise ReadError(f"extracted label t{member} was never placed")
            placed[member].add(number)
    missing = [terminals[t].name() for t in range(len(terminals))
               if terminals[t].owner is not None and t not in placed]
    if missing:
        raise ReadError(f"{len(missing)} instance pin labels lost in extraction, e.g. {missing[:3]}")

    # An instance pin's polygons are joined inside the instance
    joins = Joins(len(clusters))
    for number, found in placed.items():
        found = sorted(found)
        if terminals[number].owner is not None:
            for other in found[1:]:
                joins.join(found[0], other)
        elif len(found) > 1:
            raise ReadError(f"die pin shape {terminals[number].name()} lies on {len(found)} nets")
    piece = {}
    unplaced = 0
    for number in range(len(terminals)):
        if number in placed:
            piece[number] = joins.find(min(placed[number]))
        else:
            piece[number] = ("off metal", number)
            unplaced += 1
    pieces = collections.defaultdict(list)
    for number, key in piece.items():
        pieces[key].append(number)

    by_net = collections.defaultdict(list)
    for number, terminal in enumerate(terminals):
        if terminal.net is not None:
            by_net[terminal.net].append(number)
    for name in design.nets:
        by_net.setdefault(name, [])

    # Opens
    special = sum(1 for net in design.nets.values() if net.special)
    report.category("opens", f"{len(by_net) - special} nets and {special} special nets, "
                    f"{sum(len(v) for v in by_net.values())} pins")
    report.category("floating", "pins of nets with two or more pins")
    for name in sorted(by_net):
        members = by_net[name]
        if len(members) < 2:
            continue
        keys = collections.defaultdict(list)
        for member in members:
            keys[piece[member]].append(member)
        if len(keys) > 1:
            parts = sorted(keys.values(), key=len, reverse=True)
            lines = [f"piece {i + 1} ({len(part)} pins): {listing(terminals, part)}"
                     for i, part in enumerate(parts[:8])]
            if len(parts) > 8:
                lines.append(f"... {len(parts) - 8} more pieces")
            report.fault("opens", f"net {name} is in {len(parts)} pieces", net=name, details=lines)
        for part in keys.values():
            if len(part) == 1 and len(pieces[piece[part[0]]]) == 1 and len(members) > 1:
                report.fault("floating", f"{terminals[part[0]].text()} of net {name} touches no other pin",
                             net=name, terminal=terminals[part[0]].name())

    # Shorts
    report.category("shorts", f"{len(pieces)} connected pieces holding pins")
    for key, members in sorted(pieces.items(), key=lambda item: str(item[0])):
        nets = collections.defaultdict(list)
        loose = []
        for member in members:
            if terminals[member].net is None:
                loose.append(member)
            else:
                nets[terminals[member].net].append(member)
        if len(nets) > 1 or (nets and loose) or len(loose) > 1:
            lines = [f"net {net}: {listing(terminals, part, 3)}" for net, part in sorted(nets.items())[:8]]
            if len(nets) > 8:
                lines.append(f"... {len(nets) - 8} more nets")
            if loose:
                lines.append(f"pins on no DEF net: {listing(terminals, loose, 3)}")
            names = sorted(nets)
            shown = ", ".join(names[:4]) + (f" and {len(names) - 4} more" if len(names) > 4 else "")
            report.fault("shorts", f"nets {shown} joined" + (f" with {len(loose)} unlisted pins" if loose else ""),
                         nets=names, pins=sorted({terminals[m].pin for m in members if terminals[m].owner is None}),
                         details=lines)

    # Supplies
    supplies = sorted(name for name, net in design.nets.items() if net.special or net.use in ("POWER", "GROUND"))
    report.category("supply", ", ".join(supplies) or "no supply nets")
    if not supplies:
        report.fault("supply", "the DEF has no supply nets")
    for name in supplies:
        members = by_net[name]
        keys = {piece[member] for member in members}
        raw = set()
        for member in members:
            raw.update(placed.get(member, ()))
        text = (f"{name}: {len(members)} pins, {len(keys)} piece(s), "
                f"{len(raw)} piece(s) of top wiring before joining through instance pins")
        report.note(text)
        if len(keys) != 1:
            report.fault("supply", f"{name} is in {len(keys)} pieces", net=name)
    loose_pins = sum(1 for terminal in terminals if terminal.net is None)
    empty = sorted(name for name, members in by_net.items() if not members)
    report.note(f"{unplaced} die pin shapes have no metal under their label")
    report.note(f"{loose_pins} instance pins are on no DEF net, "
                f"{sum(1 for members in clusters if not members)} extracted nets hold no pin, "
                f"{len(empty)} DEF nets hold no pin ({', '.join(empty[:5])})")
    return unplaced


def check_ports(layout, design, stack, wiring, report):
    report.category("ports", f"{len(design.pins)} die pins")
    shapes = collections.defaultdict(list)
    for name in sorted(design.pins):
        for layer, shape in design.pins[name]["shapes"]:
            shapes[layer].append((name, shape))
    labelled = set()
    for layer in stack.metals():
        if not shapes[layer]:
            continue

        # Metal and pin layer under every shape, one boolean a layer
        outline = db.Region([shape for _, shape in shapes[layer]])
        for what, cover in (("metal", wiring[layer]), ("the pin layer", layout.region(stack.pin[layer]))):
            for polygon in (outline - cover).each():
                names = sorted({name for name, shape in shapes[layer] if shape.bbox().overlaps(polygon.bbox())})
                report.fault("ports", f"{', '.join(names)}: {layer} {polygon.bbox()} is not covered by {what}",
                             pins=names)

        # Labels
        for text, position in layout.texts(stack.text[layer]):
            on_shape = any(name == text and shape.inside(position) for name, shape in shapes[layer])
            if on_shape:
                labelled.add(text)
            else:
                report.fault("ports", f"label {text} on {layer} at {position} names no die pin at that place")
    for name in sorted(set(design.pins) - labelled):
        report.fault("ports", f"{name}: no label with its name on its shapes", pins=[name])


def check_reserved(design, library, stack, wiring, reserved, report):
    """Top wiring must not overlap an instance's obstructions, which are the
    standard cells' own metal and the partitions' blocked layers."""
    report.category("internals", f"{sum(r.count() for r in reserved.values())} obstruction shapes")
    grid = collections.defaultdict(list)
    step = 50 * design.units
    for name, (master, trans) in design.components.items():
        box = trans * db.Box(0, 0, *library.macros[master].size)
        for x in range(box.left // step, box.right // step + 1):
            for y in range(box.bottom // step, box.top // step + 1):
                grid[(x, y)].append((box, name))
    for layer in stack.order:
        if layer not in reserved:
            continue
        overlap = (wiring[layer] & reserved[layer]).merged()
        for polygon in list(overlap.each())[:200]:
            box = polygon.bbox()
            owners = sorted({name for outline, name in grid[(box.left // step, box.bottom // step)]
                             if outline.overlaps(box)})
            report.fault("internals", f"{layer} wiring overlaps an obstruction of {', '.join(owners)} at "
                         f"({box.left / design.units:.3f}, {box.bottom / design.units:.3f}) to "
                         f"({box.right / design.units:.3f}, {box.top / design.units:.3f})", instances=owners)
        if overlap.count() > 200:
            report.fault("internals", f"{layer}: {overlap.count() - 200} more overlaps")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def write_report(report, path, summary, elapsed, status):
    with open(path, "w") as stream:
        stream.write(f"status {status}\nruntime {elapsed:.0f} s\n\n")
        for text in report.notes:
            stream.write(text + "\n")
        for name, faults in report.faults.items():
            stream.write(f"\n{name}: {len(faults)} fault(s), checked {report.checked[name]}\n")
            for fault in faults:
                stream.write(f"  {fault['text']}\n")
                for line in fault.get("details", []):
                    stream.write(f"      {line}\n")
    with open(summary, "w") as stream:
        json.dump({"status": status, "runtime": round(elapsed), "checked": report.checked,
                   "faults": report.faults, "notes": report.notes}, stream, indent=1)


def main():
    parser = argparse.ArgumentParser(description="Compare the top-level wiring of a GDS with its DEF.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", default="das_top")
    parser.add_argument("--tech-lef", default=os.path.join(FLOW_PLATFORM, "lef", "sg13g2_tech.lef"))
    parser.add_argument("--lef", action="append", default=[],
                        help="cell and partition LEFs (default the platform's standard cells)")
    parser.add_argument("--layer-map", default=os.path.join(KIT_TECH, "sg13g2.map"))
    parser.add_argument("--layer-props", default=os.path.join(KIT_TECH, "sg13g2.lyp"))
    parser.add_argument("--out", default="build/lvs_top")
    parser.add_argument("--threads", type=int, default=3)
    args = parser.parse_args()
    lefs = args.lef or [os.path.join(FLOW_PLATFORM, "lef", "sg13g2_stdcell.lef")]

    start = time.time()
    os.makedirs(args.out, exist_ok=True)
    report = Report()
    status = "FAIL"
    try:
        library = Library(1000)
        read_lef(args.tech_lef, library)
        stack = read_stack(library.layers, args.tech_lef, args.layer_map, args.layer_props)
        library.stack = stack
        report.note(f"{'layer':<10}{'drawing':<9}{'pin':<9}{'fill':<9}text")
        for layer in stack.order:
            numbers = [stack.drawing[layer]] + ([stack.pin[layer], stack.fill[layer], stack.text[layer]]
                                                if stack.kind[layer] == "ROUTING" else [])
            columns = "".join(f"{f'{number}/{datatype}':<9}" for number, datatype in numbers)
            report.note(f"{layer:<10}{columns}".rstrip())

        for path in lefs:
            read_lef(path, library)
        design = read_def(args.def_path, library)
        report.note(f"DEF: {len(design.components)} components, {len(design.pins)} die pins, "
                    f"{design.counts['NETS']} nets, {design.counts['SPECIALNETS']} special nets "
                    f"({time.time() - start:.0f} s)")
        assigned, problems = net_members(design, library)

        layout = Layout(args.gds, args.top, stack, library, design)
        vias = check_layers(layout, stack, library, design, report)
        report.note(f"GDS: {len(layout.masters)} masters, {len(layout.wiring_cells)} wiring cells "
                    f"({vias} via cells match their definitions) ({time.time() - start:.0f} s)")

        check_placement(layout, design, library, stack, report)
        report.category("netlist", "DEF pin assignments")
        for problem in problems:
            report.fault("netlist", problem)
        check_abstracts(layout, design, library, stack, report)
        report.note(f"placement and abstracts checked ({time.time() - start:.0f} s)")

        flat, cell, index, terminals, wiring, reserved = build_flat(layout, design, library, stack, assigned)
        report.note(f"{len(terminals)} terminals placed ({time.time() - start:.0f} s)")
        clusters = extract(flat, cell, index, stack, args.threads)
        report.note(f"{len(clusters)} nets extracted ({time.time() - start:.0f} s)")
        check_connectivity(terminals, clusters, design, report)
        report.note(f"connectivity checked ({time.time() - start:.0f} s)")
        check_ports(layout, design, stack, wiring, report)
        report.note(f"ports checked ({time.time() - start:.0f} s)")
        check_reserved(design, library, stack, wiring, reserved, report)
        report.note(f"obstructions checked ({time.time() - start:.0f} s)")
        status = "PASS" if not any(report.faults.values()) else "FAIL"
    except Exception as error:
        # Any failure to read or compute is a failed check, never a skip
        report.category("errors", "inputs")
        report.fault("errors", f"cannot run: {type(error).__name__}: {error}")

    elapsed = time.time() - start
    write_report(report, os.path.join(args.out, "report.txt"), os.path.join(args.out, "summary.json"),
                 elapsed, status)

    print()
    print(f"{'category':<12} {'faults':>6}  checked")
    for name, faults in report.faults.items():
        print(f"{name:<12} {len(faults):>6}  {report.checked[name]}")
    for name, faults in report.faults.items():
        for fault in faults[:SHOWN]:
            print(f"{name}: {fault['text']}")
            for line in fault.get("details", [])[:4]:
                print(f"    {line}")
        if len(faults) > SHOWN:
            print(f"{name}: ... {len(faults) - SHOWN} more in {args.out}/report.txt")
    print(f"runtime {elapsed:.0f} s, report {args.out}/report.txt")
    print(status)
    return 0 if status == "PASS" else (2 if "errors" in report.faults else 1)


if __name__ == "__main__":
    sys.exit(main())
