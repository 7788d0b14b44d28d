#!/usr/bin/env python3
import argparse
import bisect
import collections
import heapq
import subprocess
import sys

ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}
ROUTING_STARTS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
NET_ATTRIBUTES = ("USE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP", "PROPERTY", "NONDEFAULTRULE",
                  "SHIELDNET", "XTALK", "FIXEDBUMP", "FREQUENCY", "VOLTAGE", "WIDTH", "SPACING")
WORST_EXAMPLES = 3


class NotUnderstood(Exception):
    def __init__(self, message, index=None):
        super().__init__(message)
        self.index = index


def number(text, where=""):
    try:
        return float(text)
    except ValueError:
        raise NotUnderstood(f"{where}{': ' if where else ''}{text!r} is not a number") from None


def clean(name):
    return name.replace("\\", "")


# SETTINGS

def read_settings(path):
    script = f"source {{{path}}}\nputs $pin_strip_depth\nputs $band_layer\nputs $top_routing_layer\n"
    try:
        result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    except OSError as error:
        raise NotUnderstood(f"settings {path} not read: {error}") from None
    values = result.stdout.split()
    if result.returncode or len(values) != 3:
        raise NotUnderstood(f"settings {path} not read: {result.stderr.strip()}")
    return float(values[0]), values[1], values[2]


# LEF

def lef_lines(path):
    """Words of each line with comments and quoted strings removed."""
    quoted = False
    with open(path) as lef:
        for count, line in enumerate(lef, 1):
            if quoted or '"' in line:
                parts = line.split('"')
                kept = []
                for index, part in enumerate(parts):
                    if not quoted:
                        kept.append(part)
                    if index < len(parts) - 1:
                        quoted = not quoted
                line = " ".join(kept)
            yield count, line.split("#")[0].split()


def generated_via(values, where):
    """Metal and cut rectangles of a via given by a via rule's parameters."""
    try:
        cut_x, cut_y = values["CUTSIZE"]
        bottom, cut, top = values["LAYERS"]
        space_x, space_y = values["CUTSPACING"]
        bottom_x, bottom_y, top_x, top_y = values["ENCLOSURE"]
    except (KeyError, ValueError):
        raise NotUnderstood(f"{where}: via rule parameters incomplete") from None
    rows, columns = values.get("ROWCOL", (1, 1))
    origin_x, origin_y = values.get("ORIGIN", (0, 0))
    offset = values.get("OFFSET", (0, 0, 0, 0))
    half_x = (columns * cut_x + (columns - 1) * space_x) / 2
    half_y = (rows * cut_y + (rows - 1) * space_y) / 2
    shapes = []
    for layer, grow_x, grow_y, shift_x, shift_y in ((bottom, bottom_x, bottom_y, offset[0], offset[1]),
                                                    (top, top_x, top_y, offset[2], offset[3])):
        shapes.append((str(layer), origin_x + shift_x - half_x - grow_x, origin_y + shift_y - half_y - grow_y,
                       origin_x + shift_x + half_x + grow_x, origin_y + shift_y + half_y + grow_y))
    shapes.append((str(cut), origin_x - half_x, origin_y - half_y, origin_x + half_x, origin_y + half_y))
    return shapes


def read_tech(path, units):
    """Routing layers in order, their default widths and the fixed and
    generated vias, in the layout's units."""
    layers, routing, widths, vias = [], [], {}, {}
    block = via = via_layer = None
    parameters = {}
    for count, words in lef_lines(path):
        if not words:
            continue
        where = f"{path} line {count}"
        if block is None:
            if words[0] in ("LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE") and words[-1] != ";":
                block = (words[0], words[1])
                if words[0] == "LAYER":
                    layers.append(words[1])
                if words[0] == "VIA":
                    via, via_layer, parameters = words[1], None, {}
                    vias[via] = []
            elif words[0] in ("UNITS", "PROPERTYDEFINITIONS", "SPACING") and len(words) == 1:
                block = (words[0], words[0])
            continue
        kind, name = block
        if words[0] == "END" and words[1:2] == [name]:
            if kind == "VIA" and parameters:
                vias[via] = generated_via(parameters, where)
            block = None
        elif kind == "LAYER":
            if words[:2] == ["TYPE", "ROUTING"]:
                routing.append(name)
            elif words[0] == "WIDTH" and len(words) == 3 and words[2] == ";":
                widths[name] = round(number(words[1], where) * units, 3)
        elif kind == "VIA":
            if words[0] == "LAYER":
                via_layer = words[1]
            elif words[0] == "RECT":
                values = [word for word in words[1:] if word != ";"]
                if values[:1] == ["MASK"]:
                    values = values[2:]
                if len(values) != 4 or via_layer is None:
                    raise NotUnderstood(f"{where} not understood: {' '.join(words)}")
                x1, y1, x2, y2 = (round(number(value, where) * units, 3) for value in values)
                vias[via].append((via_layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            elif words[0] in ("CUTSIZE", "CUTSPACING", "ENCLOSURE", "ORIGIN", "OFFSET"):
                parameters[words[0]] = [round(number(value, where) * units, 3) for value in words[1:-1]]
            elif words[0] == "ROWCOL":
                parameters["ROWCOL"] = [int(number(value, where)) for value in words[1:-1]]
            elif words[0] == "LAYERS":
                parameters["LAYERS"] = words[1:-1]
            elif words[0] == "POLYGON":
                raise NotUnderstood(f"{where}: polygon in via {via} not handled")
    if not routing:
        raise NotUnderstood(f"{path} has no routing layer")
    return layers, routing, widths, vias


def read_abstract(path, master, units):
    """Size, signal pins and supply pins of the partition's abstract."""
    size = None
    pins, supplies = {}, {}
    in_macro = in_obstruction = False
    pin = layer = None
    use = "SIGNAL"
    shapes = []
    for count, words in lef_lines(path):
        if not words:
            continue
        where = f"{path} line {count}"
        if not in_macro:
            in_macro = words[:2] == ["MACRO", master]
            continue
        if in_obstruction:
            in_obstruction = words != ["END"]
        elif words[0] == "END" and words[1:2] == [master]:
            break
        elif words[0] == "OBS":
            in_obstruction = True
        elif words[0] == "SIZE":
            size = (round(number(words[1], where) * units, 3), round(number(words[3], where) * units, 3))
        elif words[0] == "ORIGIN" and any(number(value, where) for value in words[1:3]):
            raise NotUnderstood(f"{where}: an origin other than 0 0 is not handled")
        elif words[0] == "PIN":
            pin, use, layer, shapes = words[1], "SIGNAL", None, []
        elif pin and words[0] == "USE":
            use = words[1]
        elif pin and words[0] == "LAYER":
            layer = words[1]
        elif pin and words[0] == "RECT":
            values = [word for word in words[1:] if word != ";"]
            if values[:1] == ["MASK"]:
                values = values[2:]
            if len(values) != 4 or layer is None:
                raise NotUnderstood(f"{where} not understood: {' '.join(words)}")
            x1, y1, x2, y2 = (round(number(value, where) * units, 3) for value in values)
            shapes.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        elif pin and words[0] in ("POLYGON", "VIA"):
            raise NotUnderstood(f"{where}: {words[0].lower()} in pin {pin} not handled")
        elif pin and words[0] == "END" and words[1:2] == [pin]:
            (supplies if use in ("POWER", "GROUND") else pins)[pin] = shapes
            pin = None
    if size is None:
        raise NotUnderstood(f"{path} has no macro {master} with a size")
    if not pins:
        raise NotUnderstood(f"{path}: {master} has no signal pin")
    return size, pins, supplies


def pin_tracks(pins, size):
    """Each signal pin's layer, edge and extent along the edge."""
    width, height = size
    tracks = {}
    for name, shapes in pins.items():
        for layer, x1, y1, x2, y2 in shapes:
            edges = [edge for edge, touches in (("south", y1 <= 0), ("north", y2 >= height), ("west", x1 <= 0),
                                                ("east", x2 >= width)) if touches]
            if len(edges) != 1:
                continue
            low, high = (x1, x2) if edges[0] in ("south", "north") else (y1, y2)
            key = (layer, edges[0])
            if key in tracks.get(name, {}):
                low, high = min(low, tracks[name][key][0]), max(high, tracks[name][key][1])
            tracks.setdefault(name, {})[key] = (low, high)
        if name not in tracks:
            raise NotUnderstood(f"pin {name} touches no single edge of the partition")
    return {name: [(layer, edge, low, high) for (layer, edge), (low, high) in edges.items()]
            for name, edges in tracks.items()}


# PARTITION LAYOUT

def read_bands(path, band_layer, units):
    """Die size and the band layer's blockages of the partition's own layout."""
    scale = 1.0
    size = None
    bands = []
    statement = []
    section = False
    with open(path) as layout:
        for count, line in enumerate(layout, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and "MICRONS" in words:
                scale = units / float(words[words.index("MICRONS") + 1])
            elif words[0] == "DIEAREA":
                values = [number(word, f"{path} line {count}") * scale for word in words[1:]
                          if word not in ("(", ")", ";")]
                if len(values) != 4 or values[0] or values[1]:
                    raise NotUnderstood(f"{path} line {count}: die area not a rectangle at the origin")
                size = (values[2], values[3])
            elif words[0] == "BLOCKAGES":
                section = True
            elif words[:2] == ["END", "BLOCKAGES"]:
                break
            elif section:
                statement += words
                if words[-1] == ";":
                    if statement[1:3] == ["LAYER", band_layer]:
                        bands += blockage_rects(statement, scale, f"{path} line {count}")
                    statement = []
    if size is None or not bands:
        raise NotUnderstood(f"{path} has no die area or no {band_layer} blockage")
    return size, bands


def blockage_rects(words, scale, where):
    rects = []
    index = 3
    while index < len(words) - 1:
        if words[index] == "RECT":
            values = [number(word, where) * scale for word in words[index + 1:index + 9] if word not in ("(", ")")]
            if len(values) != 4:
                raise NotUnderstood(f"{where} not understood: {' '.join(words)}")
            rects.append((min(values[0], values[2]), min(values[1], values[3]), max(values[0], values[2]),
                          max(values[1], values[3])))
            index += 9
        elif words[index] == "POLYGON":
            raise NotUnderstood(f"{where}: polygon blockage not handled")
        elif words[index] == "+":
            index += 2 if words[index + 1] in ("PUSHDOWN", "EXCEPTPGNET", "FILLS", "SLOTS") else 3
        else:
            raise NotUnderstood(f"{where} not understood: {' '.join(words)}")
    return rects


# TOP LAYOUT

class Partition:
    def __init__(self, name, orientation, x, y, size):
        if orientation not in ("N", "S", "FN", "FS"):
            raise NotUnderstood(f"partition {name} in orientation {orientation} not handled")
        self.name = name
        self.width, self.height = size
        self.x, self.y = x, y
        self.box = (x, y, x + self.width, y + self.height)
        self.mirror_x = orientation in ("S", "FN")
        self.mirror_y = orientation in ("S", "FS")

    def local(self, x1, y1, x2, y2):
        """The part of a box inside the outline, in the partition's frame."""
        x1, x2 = x1 - self.x, x2 - self.x
        y1, y2 = y1 - self.y, y2 - self.y
        if self.mirror_x:
            x1, x2 = self.width - x2, self.width - x1
        if self.mirror_y:
            y1, y2 = self.height - y2, self.height - y1
        return max(x1, 0), max(y1, 0), min(x2, self.width), min(y2, self.height)

    def depth(self, box):
        """How far the box reaches in from the nearest edge of the outline."""
        x = min(max(self.width / 2, box[0]), box[2])
        y = min(max(self.height / 2, box[1]), box[3])
        return min(x, self.width - x, y, self.height - y)


class Plan:
    def __init__(self, judged, band_layer, bands, tracks, supplies, depth, units):
        self.judged = judged
        self.band_layer = band_layer
        self.bands = bands
        self.tracks = tracks
        self.supplies = supplies
        self.depth = depth
        self.units = units
        self.partitions = []
        self.pin_nets = collections.defaultdict(list)
        self.supply_nets = collections.defaultdict(list)
        self.counted = collections.defaultdict(collections.Counter)
        self.nets = collections.defaultdict(set)
        self.worst = collections.defaultdict(list)
        self.exempt = collections.defaultdict(collections.Counter)
        self.listing = []
        self.sequence = 0

    def in_strip(self, layer, box, net, partition):
        x1, y1, x2, y2 = box
        reach = {"south": y2, "north": partition.height - y1, "west": x2, "east": partition.width - x1}
        for pin in self.pin_nets.get((net, partition.name), ()):
            for pin_layer, edge, low, high in self.tracks[pin]:
                along = (x1, x2) if edge in ("south", "north") else (y1, y2)
                if pin_layer == layer and low <= along[0] and along[1] <= high and reach[edge] <= self.depth:
                    return True
        return False

    def on_supply_pin(self, layer, box, net, partition):
        x1, y1, x2, y2 = box
        for pin in self.supply_nets.get((net, partition.name), ()):
            for pin_layer, left, bottom, right, top in self.supplies[pin]:
                if pin_layer == layer and left <= x1 and x2 <= right and bottom <= y1 and y2 <= top:
                    return True
        return False

    def judge(self, supply, layer, x1, y1, x2, y2, kind, net):
        if layer not in self.judged:
            return
        exemption = None
        for partition in self.partitions:
            left, bottom, right, top = partition.box
            if x2 <= left or x1 >= right or y2 <= bottom or y1 >= top:
                continue
            box = partition.local(x1, y1, x2, y2)
            if supply:
                if layer == self.band_layer and self.on_supply_pin(layer, box, net, partition):
                    exemption = "supply straps' landings"
                    continue
            elif layer == self.band_layer and any(band[0] <= box[0] and box[2] <= band[2] and band[1] <= box[1]
                                                  and box[3] <= band[3] for band in self.bands):
                continue
            elif self.in_strip(layer, box, net, partition):
                exemption = "pins' own wires in the strip"
                continue
            self.count(supply, layer, kind, net, partition, box, (x1, y1, x2, y2))
            return
        if exemption:
            self.exempt[(exemption, layer)][kind] += 1

    def count(self, supply, layer, kind, net, partition, box, shape):
        label = ("supply " if supply else "signal ") + layer
        if layer == self.band_layer and not supply:
            label += " outside the bands"
        self.counted[label][kind] += 1
        self.nets[label].add(net)
        depth = partition.depth(box) / self.units
        corners = " ".join(f"{value / self.units:.3f}" for value in shape)
        example = f"{layer} {kind} of {net} in {clean(partition.name)} at {corners}, {depth:.3f} um inside"
        self.sequence += 1
        entry = (depth, -self.sequence, example)
        if len(self.worst[label]) < WORST_EXAMPLES:
            heapq.heappush(self.worst[label], entry)
        else:
            heapq.heappushpop(self.worst[label], entry)
        self.listing.append(f"{label.split()[0]} {layer} {kind} {net} {clean(partition.name)} {corners}")


class Layout:
    """Reads the top's layout statement by statement and hands every metal
    shape of its nets to the plan."""

    def __init__(self, path, settings, tech_path, master, abstract_path, partition_path):
        self.path = path
        self.settings = settings
        self.tech_path = tech_path
        self.master = master
        self.abstract_path = abstract_path
        self.partition_path = partition_path
        self.units = None
        self.vias = {}
        self.rules = {}
        self.names = None
        self.plan = None

    def fail(self, message):
        raise NotUnderstood(f"{self.path} {message}")

    def run(self):
        handlers = {"VIAS": self.via_statement, "NONDEFAULTRULES": self.rule_statement,
                    "COMPONENTS": self.component_statement, "SPECIALNETS": self.special_statement,
                    "NETS": self.net_statement, "FILLS": self.fill_statement}
        seen = set()
        section = None
        declared = statements = 0
        tokens, starts = [], []
        with open(self.path) as layout:
            for count, line in enumerate(layout, 1):
                words = line.split()
                if not words:
                    continue
                if section is None:
                    if words[0] == "UNITS" and "MICRONS" in words:
                        self.start(float(words[words.index("MICRONS") + 1]))
                    elif words == ["PROPERTYDEFINITIONS"]:
                        section = words[0]
                    elif len(words) == 3 and words[2] == ";" and words[1].isdigit():
                        section, declared, statements = words[0], int(words[1]), 0
                        if section in handlers and self.units is None:
                            self.fail(f"line {count}: {section} before UNITS")
                        if section in ("SPECIALNETS", "NETS") and "COMPONENTS" not in seen:
                            self.fail(f"line {count}: {section} before COMPONENTS")
                        seen.add(section)
                    continue
                if words[0] == "END" and words[1:2] == [section]:
                    if tokens:
                        self.fail(f"line {starts[0][1]}: statement without its closing ;")
                    if section in handlers and statements != declared:
                        self.fail(f"line {count}: {statements} statements in {section}, {declared} declared")
                    section = None
                    continue
                if section not in handlers:
                    continue
                starts.append((len(tokens), count))
                tokens += words
                if words[-1] != ";":
                    continue
                statements += 1
                try:
                    if tokens[0] != "-":
                        raise NotUnderstood("a statement must begin with -", 0)
                    handlers[section](tokens)
                except NotUnderstood as error:
                    self.fail(f"line {self.line_of(starts, error.index)} not understood in {section}: {error}")
                except (IndexError, ValueError):
                    self.fail(f"line {starts[0][1]} not understood in {section}: {' '.join(tokens[:12])}")
                tokens, starts = [], []
        if section is not None:
            self.fail(f"ends inside {section}")
        for needed in ("COMPONENTS", "SPECIALNETS", "NETS"):
            if needed not in seen:
                self.fail(f"has no {needed} section")
        if not self.plan.partitions:
            self.fail(f"places no {self.master}")
        return self.plan

    @staticmethod
    def line_of(starts, index):
        if index is None:
            return starts[0][1]
        return starts[bisect.bisect_right([start for start, _ in starts], index) - 1][1]

    def start(self, units):
        self.units = units
        depth, band_layer, top_layer = self.settings
        self.layers, routing, self.widths, tech_vias = read_tech(self.tech_path, units)
        if top_layer not in routing or band_layer not in routing:
            raise NotUnderstood(f"{self.tech_path} has no routing layer {top_layer} or {band_layer}")
        self.routing_layers = set(routing)
        self.vias.update(tech_vias)
        judged = routing[:routing.index(top_layer) + 1]
        size, pins, supplies = read_abstract(self.abstract_path, self.master, units)
        layout_size, bands = read_bands(self.partition_path, band_layer, units)
        if any(abs(a - b) > 0.5 for a, b in zip(size, layout_size)):
            raise NotUnderstood(f"the abstract's size {size} differs from the partition layout's {layout_size}")
        self.size = size
        landings = {name: [shape for shape in shapes if shape[0] == top_layer] for name, shapes in supplies.items()}
        self.plan = Plan(judged, band_layer, bands, pin_tracks(pins, size), landings, round(depth * units, 3), units)

    # STATEMENTS

    def via_statement(self, tokens):
        name = tokens[1]
        shapes, parameters = [], {}
        index = 2
        while tokens[index] == "+":
            keyword = tokens[index + 1]
            if keyword == "RECT":
                layer = tokens[index + 2]
                index += 3
                if tokens[index] == "+" and tokens[index + 1] == "MASK":
                    index += 3
                (x1, y1), index = self.point(tokens, index)
                (x2, y2), index = self.point(tokens, index)
                shapes.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
                continue
            values = []
            index += 2
            while tokens[index] not in ("+", ";"):
                values.append(tokens[index])
                index += 1
            if keyword in ("CUTSIZE", "CUTSPACING", "ENCLOSURE", "ORIGIN", "OFFSET"):
                parameters[keyword] = [number(value) for value in values]
            elif keyword == "ROWCOL":
                parameters[keyword] = [int(number(value)) for value in values]
            elif keyword == "LAYERS":
                parameters[keyword] = values
            elif keyword not in ("VIARULE", "PATTERN"):
                raise NotUnderstood(f"via {name} with {keyword}", index)
        if tokens[index] != ";":
            raise NotUnderstood(f"via {name} at {tokens[index]!r}", index)
        shapes += generated_via(parameters, f"via {name}") if parameters else []
        unknown = {shape[0] for shape in shapes} - set(self.layers)
        if unknown or not shapes:
            raise NotUnderstood(f"via {name} on layers {' '.join(sorted(unknown))} unknown to the technology")
        self.vias[name] = shapes

    def rule_statement(self, tokens):
        rule = {}
        index = 2
        while tokens[index] == "+":
            if tokens[index + 1] == "LAYER":
                layer = tokens[index + 2]
                index += 3
                entry = {}
                while tokens[index] not in ("+", ";"):
                    entry[tokens[index]] = number(tokens[index + 1])
                    index += 2
                rule[layer] = entry
            else:
                index += 2
                while tokens[index] not in ("+", ";"):
                    index += 1
        self.rules[tokens[1]] = rule

    def component_statement(self, tokens):
        if tokens[2] != self.master:
            return
        for index, token in enumerate(tokens):
            if token in ("FIXED", "PLACED", "COVER") and tokens[index - 1] == "+":
                (x, y), after = self.point(tokens, index + 1)
                if tokens[after] not in ORIENTATIONS:
                    raise NotUnderstood(f"partition {tokens[1]} without an orientation", after)
                self.plan.partitions.append(Partition(clean(tokens[1]), tokens[after], x, y, self.size))
                return
        raise NotUnderstood(f"partition {tokens[1]} is not placed")

    def connections(self, tokens, special):
        """Index after the connections, and the partition pins among them."""
        if self.names is None:
            self.names = [partition.name for partition in self.plan.partitions]
        master_pins = self.plan.supplies if special else self.plan.tracks
        pins = []
        index = 2
        while tokens[index] in ("(", "MUSTJOIN"):
            if tokens[index] == "MUSTJOIN":
                index += 1
            end = tokens.index(")", index)
            component, pin = clean(tokens[index + 1]), clean(tokens[index + 2])
            if pin in master_pins:
                if component == "*":
                    pins += [(name, pin) for name in self.names]
                elif component in self.names:
                    pins.append((component, pin))
            index = end + 1
        return index, pins

    def net_statement(self, tokens, special=False):
        net = tokens[1]
        index, pins = self.connections(tokens, special)
        for partition, pin in pins:
            (self.plan.supply_nets if special else self.plan.pin_nets)[(net, partition)].append(pin)
        rule = None
        if "NONDEFAULTRULE" in tokens:
            where = tokens.index("NONDEFAULTRULE")
            if tokens[where - 1] == "+":
                if tokens[where + 1] not in self.rules:
                    raise NotUnderstood(f"rule {tokens[where + 1]} not defined", where)
                rule = self.rules[tokens[where + 1]]
        while tokens[index] == "+":
            keyword = tokens[index + 1]
            if keyword in ROUTING_STARTS:
                if special:
                    index = self.special_routing(tokens, index + 2, net)
                else:
                    index = self.routing(tokens, index + 2, net, rule)
            elif special and keyword == "RECT":
                layer = tokens[index + 2]
                index += 3
                if tokens[index] == "+" and tokens[index + 1] == "MASK":
                    index += 3
                (x1, y1), index = self.point(tokens, index)
                (x2, y2), index = self.point(tokens, index)
                self.shape(True, layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2), "patch", net, index)
            elif keyword in NET_ATTRIBUTES:
                index += 2
                while tokens[index] not in ("+", ";"):
                    index += 1
            else:
                raise NotUnderstood(f"net {net} with {keyword}", index + 1)
        if index != len(tokens) - 1:
            raise NotUnderstood(f"net {net} at {tokens[index]!r}", index)

    def special_statement(self, tokens):
        self.net_statement(tokens, special=True)

    @staticmethod
    def fill_statement(tokens):
        raise NotUnderstood("metal fill is not judged")

    # ROUTING

    def shape(self, supply, layer, x1, y1, x2, y2, kind, net, index):
        if layer not in self.routing_layers:
            raise NotUnderstood(f"{layer!r} is not a routing layer", index)
        self.plan.judge(supply, layer, x1, y1, x2, y2, kind, net)

    @staticmethod
    def point(tokens, index, previous=None):
        """A point ( x y [extension] ); * repeats the previous coordinate."""
        end = index + 4 if tokens[index + 3] == ")" else index + 5
        if tokens[index] != "(" or tokens[end - 1] != ")":
            raise NotUnderstood(f"a point expected at {' '.join(tokens[index:index + 5])}", index)
        values = []
        for axis, text in enumerate(tokens[index + 1:end - 1]):
            if text == "*" and previous is not None and axis < 2:
                values.append(previous[axis])
            else:
                values.append(number(text))
        return values, end

    def width(self, layer, rule, index):
        if rule is not None and "WIDTH" in rule.get(layer, {}):
            return rule[layer]["WIDTH"], rule[layer].get("WIREEXT", rule[layer]["WIDTH"] / 2)
        if layer not in self.widths:
            raise NotUnderstood(f"no default width for {layer!r}", index)
        return self.widths[layer], self.widths[layer] / 2

    def other_layer(self, via, layer, index):
        metals = sorted({shape[0] for shape in self.vias[via] if shape[0] in self.routing_layers})
        if len(metals) != 2 or layer not in metals:
            raise NotUnderstood(f"via {via} does not join {layer} to another routing layer", index)
        return metals[1] if metals[0] == layer else metals[0]

    def place_via(self, via, orientation, x, y, net, supply):
        turn = ORIENTATIONS[orientation]
        for layer, x1, y1, x2, y2 in self.vias[via]:
            if layer not in self.routing_layers:
                continue
            (ax, ay), (bx, by) = turn(x1, y1), turn(x2, y2)
            self.plan.judge(supply, layer, x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by),
                            "via", net)

    def segment(self, layer, start, end, width, extension, net, supply, index):
        half = width / 2
        ends = [(start[0], start[1], start[2] if len(start) > 2 else extension),
                (end[0], end[1], end[2] if len(end) > 2 else extension)]
        if start[1] == end[1]:
            (low, _, low_extension), (high, _, high_extension) = sorted(ends)
            box = (low - low_extension, start[1] - half, high + high_extension, start[1] + half)
        elif start[0] == end[0]:
            (_, low, low_extension), (_, high, high_extension) = sorted(ends, key=lambda point: point[1])
            box = (start[0] - half, low - low_extension, start[0] + half, high + high_extension)
        else:
            raise NotUnderstood(f"diagonal wire of {net} on {layer}", index)
        if box[2] > box[0] and box[3] > box[1]:
            self.plan.judge(supply, layer, *box, "segment", net)

    def routing(self, tokens, index, net, rule):
        """A signal net's wiring from its first layer name; the index after it."""
        while True:
            layer = tokens[index]
            if layer not in self.routing_layers:
                raise NotUnderstood(f"{layer!r} is not a routing layer", index)
            index += 1
            wire_rule = rule
            if tokens[index] == "TAPER":
                wire_rule = None
                index += 1
            elif tokens[index] == "TAPERRULE":
                if tokens[index + 1] not in self.rules:
                    raise NotUnderstood(f"rule {tokens[index + 1]} not defined", index)
                wire_rule = self.rules[tokens[index + 1]]
                index += 2
            if tokens[index] == "STYLE":
                raise NotUnderstood("wire style not handled", index)
            width, extension = self.width(layer, wire_rule, index)
            previous, index = self.point(tokens, index)
            while True:
                token = tokens[index]
                if token == "(":
                    current, after = self.point(tokens, index, previous)
                    self.segment(layer, previous, current, width, extension, net, False, index)
                    previous, index = current, after
                elif token == "MASK":
                    index += 2
                elif token == "VIRTUAL":
                    previous, index = self.point(tokens, index + 1, previous)
                elif token == "RECT":
                    if tokens[index + 1] != "(" or tokens[index + 6] != ")":
                        raise NotUnderstood("patch not understood", index)
                    dx1, dy1, dx2, dy2 = (number(text) for text in tokens[index + 2:index + 6])
                    self.plan.judge(False, layer, previous[0] + min(dx1, dx2), previous[1] + min(dy1, dy2),
                                    previous[0] + max(dx1, dx2), previous[1] + max(dy1, dy2), "patch", net)
                    index += 7
                elif token in self.vias:
                    orientation = tokens[index + 1] if tokens[index + 1] in ORIENTATIONS else "N"
                    self.place_via(token, orientation, previous[0], previous[1], net, False)
                    layer = self.other_layer(token, layer, index)
                    width, extension = self.width(layer, wire_rule, index)
                    index += 2 if tokens[index + 1] in ORIENTATIONS else 1
                elif token == "NEW":
                    index += 1
                    break
                elif token in ("+", ";"):
                    return index
                else:
                    raise NotUnderstood(f"{token!r} in the wiring of {net}", index)

    def special_routing(self, tokens, index, net):
        """A supply net's wiring from its first layer name; the index after it.
        Its wires end at their points unless a point gives an extension."""
        while True:
            layer = tokens[index]
            if layer not in self.routing_layers:
                raise NotUnderstood(f"{layer!r} is not a routing layer", index)
            width = number(tokens[index + 1])
            index += 2
            while tokens[index] == "+" and tokens[index + 1] in ("SHAPE", "MASK", "STYLE"):
                if tokens[index + 1] == "STYLE":
                    raise NotUnderstood("wire style not handled", index)
                index += 3
            previous, index = self.point(tokens, index)
            after_via = False
            while True:
                token = tokens[index]
                if token == "(":
                    if after_via:
                        raise NotUnderstood(f"a supply wire continued after a via in {net}", index)
                    current, after = self.point(tokens, index, previous)
                    self.segment(layer, previous, current, width, 0, net, True, index)
                    previous, index = current, after
                elif token == "MASK":
                    index += 2
                elif token in self.vias:
                    via = token
                    orientation = tokens[index + 1] if tokens[index + 1] in ORIENTATIONS else "N"
                    index += 2 if tokens[index + 1] in ORIENTATIONS else 1
                    columns = rows = 1
                    step_x = step_y = 0
                    if tokens[index] == "DO":
                        if tokens[index + 2] != "BY" or tokens[index + 4] != "STEP":
                            raise NotUnderstood("via array not understood", index)
                        columns, rows = int(number(tokens[index + 1])), int(number(tokens[index + 3]))
                        step_x, step_y = number(tokens[index + 5]), number(tokens[index + 6])
                        index += 7
                    for column in range(columns):
                        for row in range(rows):
                            self.place_via(via, orientation, previous[0] + column * step_x,
                                           previous[1] + row * step_y, net, True)
                    after_via = True
                elif token == "NEW":
                    index += 1
                    break
                elif token in ("+", ";"):
                    return index
                else:
                    raise NotUnderstood(f"{token!r} in the wiring of {net}", index)


# REPORT

def report(plan, partitions_line, listing_path):
    total = 0
    labels = [f"signal {layer}" + (" outside the bands" if layer == plan.band_layer else "") for layer in plan.judged]
    labels += [f"supply {layer}" for layer in plan.judged]
    print(partitions_line)
    for label in labels:
        kinds = plan.counted.get(label, collections.Counter())
        shapes = sum(kinds.values())
        total += shapes
        if not shapes:
            print(f"{label}: 0 shapes")
            continue
        print(f"{label}: {shapes} shapes ({kinds['segment']} segments, {kinds['patch']} patches, "
              f"{kinds['via']} via shapes) of {len(plan.nets[label])} nets")
        for _, _, example in sorted(plan.worst[label], reverse=True):
            print(f"    {example}")
    for (exemption, layer), kinds in sorted(plan.exempt.items()):
        print(f"allowed, {exemption}: {sum(kinds.values())} {layer} shapes ({kinds['segment']} segments, "
              f"{kinds['patch']} patches, {kinds['via']} via shapes)")
    if listing_path:
        with open(listing_path, "w") as listing:
            listing.write("".join(line + "\n" for line in plan.listing))
    print(f"FIGURE layer_plan_shapes {total}")
    if total:
        print(f"FAIL layer plan: {total} top shapes inside the partitions off the layer plan")
    else:
        print("PASS layer plan")
    return total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-def", required=True, help="the top's routed layout")
    parser.add_argument("--partition-def", required=True, help="the partition's own final layout, for its bands")
    parser.add_argument("--partition-lef", required=True, help="the partition's abstract, for its pins")
    parser.add_argument("--tech-lef", required=True, help="technology LEF, for vias and default widths")
    parser.add_argument("--settings", required=True, help="the partition's flow settings")
    parser.add_argument("--master", default="nias_engine")
    parser.add_argument("--shapes", help="file to list every counted shape in")
    args = parser.parse_args()
    try:
        settings = read_settings(args.settings)
        layout = Layout(args.top_def, settings, args.tech_lef, args.master, args.partition_lef, args.partition_def)
        plan = layout.run()
    except (NotUnderstood, OSError) as error:
        print(f"FAIL layer plan: not judged, {error}")
        return 1
    width, height = layout.size
    line = (f"layer plan: {len(plan.partitions)} copies of {args.master} ({width / plan.units:.3f} x "
            f"{height / plan.units:.3f} um), {len(plan.bands)} {plan.band_layer} bands each, {len(plan.tracks)} "
            f"signal pins, pin strip {plan.depth / plan.units:.3f} um, layers {plan.judged[0]} to {plan.judged[-1]}")
    return 1 if report(plan, line, args.shapes) else 0


if __name__ == "__main__":
    sys.exit(main())
