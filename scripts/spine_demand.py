#!/usr/bin/env python3
import argparse
import bisect
import collections
import os
import re
import sys

PARTITION_MASTER = "nias_engine"
SPINE_LAYERS = ("M2", "M4", "M6")
BAND_LAYER = "M6"
SCAN_CELL_PINS = ("SI", "SE")
SUPPLY_USES = ("POWER", "GROUND")
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")

# BUSES
BUSES = ("beat bus", "bus stage", "LLR chain", "ingress", "credit return", "descriptor queue heads",
         "mirror rows", "descriptor pins and intake", "APB", "resets", "scan", "other", "clock", "supply")
UNIT_BUSES = {
    "u_seg_core": "beat bus",
    "g_bus": "bus stage",
    "g_merge": "LLR chain",
    "u_llr_arbiter": "LLR chain",
    "u_ingress": "ingress",
    "g_return": "credit return",
    "u_desc_queue": "descriptor queue heads",
    "u_cfg_core": "mirror rows",
    "u_desc_intake": "descriptor pins and intake",
    "u_apb_regs": "APB",
    "u_core_reset": "resets",
    "u_apb_reset": "resets",
    "u_reset_spine": "resets",
}
PORT_BUSES = {
    "re_valid": "ingress", "re_ready": "ingress", "re_data": "ingress", "re_tag": "ingress",
    "re_stream_ready": "ingress",
    "desc_valid": "descriptor pins and intake", "desc_ready": "descriptor pins and intake",
    "desc_data": "descriptor pins and intake",
    "llr_valid": "LLR chain", "llr_ready": "LLR chain", "llr_data": "LLR chain", "llr_tag": "LLR chain",
    "paddr": "APB", "psel": "APB", "penable": "APB", "pwrite": "APB", "pwdata": "APB", "prdata": "APB",
    "pready": "APB", "pslverr": "APB",
    "clk": "clock", "pclk": "clock",
    "rst_n": "resets", "presetn": "resets",
    "scan_en": "scan", "scan_in": "scan", "scan_out": "scan",
}
PARTITION_PIN_BUSES = {
    "beat_valid": "beat bus", "beat_info": "beat bus", "beat_data": "beat bus", "job_valid": "beat bus",
    "job_info": "beat bus", "block_valid": "beat bus", "block_data": "beat bus",
    "beat_credit": "credit return", "job_credit": "credit return",
    "llr_valid": "LLR chain", "llr_ready": "LLR chain", "llr_data": "LLR chain", "llr_info": "LLR chain",
    "clk": "clock", "rst_n": "resets",
    "scan_en": "scan", "scan_in": "scan", "scan_out": "scan",
    "spare_in": "spare ports", "spare_out": "spare ports",
}


class InputError(Exception):
    pass


def base_name(name):
    return re.sub(r"\\?\[.*", "", name)


def number(word, where):
    try:
        return float(word)
    except ValueError:
        raise InputError(f"{where}: '{word}' is not a number")


# SETTINGS

def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set (\w+) (\S+)", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


# LEF
# Quoted property strings may span lines and comments may hold quotes, so
# both go before the statements are split. Block headers and ends carry no
# semicolon and stand on their own line.

LEF_HEADERS = ("MACRO", "PIN", "PORT", "OBS", "LAYER", "VIA", "VIARULE", "SITE", "UNITS", "PROPERTYDEFINITIONS",
               "NONDEFAULTRULE", "END")


def lef_statements(path):
    quoted = False
    pending = []
    with open(path) as handle:
        for line in handle:
            if quoted or '"' in line:
                kept = []
                for character in line:
                    if quoted:
                        quoted = character != '"'
                    elif character == '"':
                        quoted = True
                    elif character == "#":
                        break
                    else:
                        kept.append(character)
                line = "".join(kept)
            else:
                line = line.split("#", 1)[0]
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if not pending and ";" not in words and (words[0] in LEF_HEADERS or words == ["SPACING"]):
                yield words
                continue
            for word in words:
                if word == ";":
                    yield pending
                    pending = []
                else:
                    pending.append(word)


def read_lef(path, library):
    macro = pin = via = layer = None
    block = []
    for words in lef_statements(path):
        keyword = words[0]
        if keyword == "END":
            if len(words) > 1 and block and words[1] == block[-1][1]:
                kind = block.pop()[0]
                if kind == "MACRO":
                    macro = None
                elif kind == "PIN":
                    pin = None
                elif kind == "VIA":
                    via = None
                elif kind == "LAYER":
                    layer = None
            elif len(words) == 1 and block and block[-1][0] in ("PORT", "OBS"):
                block.pop()
            continue
        if macro is None and via is None and layer is None and not block:
            if keyword == "MACRO":
                macro = library["macros"].setdefault(words[1], {"size": None, "pins": {}})
                block.append(("MACRO", words[1]))
            elif keyword == "VIA":
                via = library["vias"].setdefault(words[1], collections.defaultdict(list))
                block.append(("VIA", words[1]))
            elif keyword == "LAYER":
                layer = library["layers"].setdefault(words[1], {"type": None, "width": None, "spacing": 0.0,
                                                                "table": None})
                block.append(("LAYER", words[1]))
            elif keyword in ("VIARULE", "SITE", "UNITS", "PROPERTYDEFINITIONS", "NONDEFAULTRULE", "SPACING"):
                block.append((keyword, words[1] if len(words) > 1 and keyword not in ("UNITS", "PROPERTYDEFINITIONS",
                                                                                      "SPACING") else keyword))
            continue
        if layer is not None:
            if keyword == "TYPE":
                layer["type"] = words[1]
            elif keyword == "WIDTH":
                layer["width"] = number(words[1], path)
            elif keyword == "SPACING" and len(words) == 2:
                layer["spacing"] = max(layer["spacing"], number(words[1], path))
            elif keyword == "SPACINGTABLE" and words[1:2] == ["PARALLELRUNLENGTH"]:
                layer["table"] = spacing_table(words[2:], path)
        elif via is not None:
            if keyword == "LAYER":
                via["layer"] = words[1]
            elif keyword == "RECT":
                values = [number(word, path) for word in words[-4:]]
                via[via["layer"]].append(values)
        elif macro is not None:
            if keyword == "SIZE":
                macro["size"] = (number(words[1], path), number(words[3], path))
            elif keyword == "PIN":
                pin = macro["pins"].setdefault(words[1], {"direction": None, "use": "SIGNAL", "rects": []})
                block.append(("PIN", words[1]))
            elif keyword == "OBS":
                block.append(("OBS", "OBS"))
            elif keyword == "PORT":
                block.append(("PORT", "PORT"))
            elif pin is not None and block[-1][0] in ("PIN", "PORT"):
                if keyword == "DIRECTION":
                    pin["direction"] = words[1]
                elif keyword == "USE":
                    pin["use"] = words[1]
                elif keyword == "RECT" and block[-1][0] == "PORT":
                    pin["rects"].append([number(word, path) for word in words[-4:]])
    if block:
        raise InputError(f"{path}: {block[-1][0]} {block[-1][1]} has no END")


def spacing_table(words, where):
    if "WIDTH" not in words:
        raise InputError(f"{where}: spacing table without WIDTH rows")
    split = words.index("WIDTH")
    lengths = [number(word, where) for word in words[:split]]
    rows = []
    rest = words[split:]
    while rest:
        if rest[0] != "WIDTH" or len(rest) < 2 + len(lengths):
            raise InputError(f"{where}: spacing table row {' '.join(rest[:4])} not understood")
        rows.append((number(rest[1], where), [number(word, where) for word in rest[2:2 + len(lengths)]]))
        rest = rest[2 + len(lengths):]
    return lengths, rows


def read_library(paths):
    library = {"macros": {}, "vias": {}, "layers": {}}
    for path in paths:
        read_lef(path, library)
    for via in library["vias"].values():
        via.pop("layer", None)
    return library


# DEF
# Statements are read whole, up to their semicolon, and every word of the
# sections used here is parsed; a word that is not understood stops the run.

READ_SECTIONS = ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS", "BLOCKAGES")
SKIPPED_SECTIONS = ("PROPERTYDEFINITIONS", "REGIONS", "GROUPS", "NONDEFAULTRULES", "FILLS", "SCANCHAINS",
                    "STYLES", "PINPROPERTIES", "SLOTS")
HEADER_STATEMENTS = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS",
                     "GCELLGRID", "TECHNOLOGY", "HISTORY")


def def_statements(path, wanted, stop_after=None):
    section = None
    tokens = []
    start = 0
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if section is not None and section not in wanted:
                if words[0] == "END" and words[1:2] == [section]:
                    if section == stop_after:
                        return
                    section = None
                continue
            if not tokens:
                start = line_number
                if section is None:
                    if words[0] in READ_SECTIONS or words[0] in SKIPPED_SECTIONS:
                        section = words[0]
                        continue
                    if words == ["END", "DESIGN"]:
                        return
                    if words[0] not in HEADER_STATEMENTS:
                        raise InputError(f"{path}:{line_number}: '{words[0]}' not understood")
                elif words[0] == "END" and words[1:2] == [section]:
                    if section == stop_after:
                        return
                    section = None
                    continue
                elif words[0] != "-":
                    raise InputError(f"{path}:{line_number}: '{line.strip()[:60]}' not understood in {section}")
            tokens.extend(words)
            if tokens[-1] == ";":
                yield section, tokens, f"{path}:{start}"
                tokens = []
    raise InputError(f"{path}: no END DESIGN")


def read_units(cursor):
    for word in ("UNITS", "DISTANCE", "MICRONS"):
        cursor.expect(word)
    return cursor.integer()


class Cursor:
    def __init__(self, tokens, where):
        self.tokens = tokens
        self.where = where
        self.index = 0

    def peek(self, offset=0):
        if self.index + offset >= len(self.tokens):
            self.fail("statement ends early")
        return self.tokens[self.index + offset]

    def take(self):
        word = self.peek()
        self.index += 1
        return word

    def expect(self, word):
        if self.take() != word:
            self.fail(f"'{word}' expected")

    def integer(self):
        word = self.take()
        try:
            return int(word)
        except ValueError:
            self.fail(f"'{word}' is not an integer")

    def point(self, previous=None):
        self.expect("(")
        x, y = self.take(), self.take()
        extension = None
        if self.peek() != ")":
            extension = self.integer()
        self.expect(")")
        try:
            x = previous[0] if x == "*" else int(x)
            y = previous[1] if y == "*" else int(y)
        except (TypeError, ValueError):
            self.fail(f"point ( {x} {y} ) not understood")
        return x, y, extension

    def fail(self, message):
        near = " ".join(self.tokens[max(0, self.index - 4):self.index + 4])
        raise InputError(f"{self.where}: {message} near '{near}'")


def orient_offset(x, y, orient):
    return {"N": (x, y), "S": (-x, -y), "E": (y, -x), "W": (-y, x),
            "FN": (-x, y), "FS": (x, -y), "FE": (y, x), "FW": (-y, -x)}[orient]


def read_via(cursor):
    name = cursor.take()
    rects = collections.defaultdict(list)
    rule = {}
    while cursor.peek() != ";":
        cursor.expect("+")
        keyword = cursor.take()
        if keyword == "VIARULE":
            cursor.take()
        elif keyword in ("CUTSIZE", "CUTSPACING", "ORIGIN", "ROWCOL"):
            rule[keyword] = (cursor.integer(), cursor.integer())
        elif keyword == "LAYERS":
            rule[keyword] = (cursor.take(), cursor.take(), cursor.take())
        elif keyword in ("ENCLOSURE", "OFFSET"):
            rule[keyword] = tuple(cursor.integer() for _ in range(4))
        elif keyword == "PATTERN":
            cursor.take()
        elif keyword in ("RECT", "POLYGON"):
            layer = cursor.take()
            if cursor.peek() == "+" and cursor.peek(1) == "MASK":
                cursor.take(), cursor.take(), cursor.take()
            points = []
            while cursor.peek() == "(":
                points.append(cursor.point()[:2])
            if len(points) < 2:
                cursor.fail("a via shape needs two points")
            xs, ys = [p[0] for p in points], [p[1] for p in points]
            rects[layer].append((min(xs), min(ys), max(xs), max(ys)))
        else:
            cursor.fail(f"via keyword '{keyword}' not understood")
    if "LAYERS" in rule:
        if "CUTSIZE" not in rule or "ENCLOSURE" not in rule:
            cursor.fail(f"via {name} lacks CUTSIZE or ENCLOSURE")
        rows, columns = rule.get("ROWCOL", (1, 1))
        cut_x, cut_y = rule["CUTSIZE"]
        space_x, space_y = rule.get("CUTSPACING", (0, 0))
        origin_x, origin_y = rule.get("ORIGIN", (0, 0))
        offsets = rule.get("OFFSET", (0, 0, 0, 0))
        half_x = (columns * cut_x + (columns - 1) * space_x) / 2
        half_y = (rows * cut_y + (rows - 1) * space_y) / 2
        bottom, _, top = rule["LAYERS"]
        enclosure = rule["ENCLOSURE"]
        for layer, (reach_x, reach_y), (shift_x, shift_y) in (
                (bottom, enclosure[0:2], offsets[0:2]), (top, enclosure[2:4], offsets[2:4])):
            centre_x, centre_y = origin_x + shift_x, origin_y + shift_y
            rects[layer].append((centre_x - half_x - reach_x, centre_y - half_y - reach_y,
                                 centre_x + half_x + reach_x, centre_y + half_y + reach_y))
    return name, dict(rects)


def read_component(cursor):
    name, master = cursor.take(), cursor.take()
    place = None
    while cursor.peek() != ";":
        cursor.expect("+")
        keyword = cursor.take()
        if keyword in ("PLACED", "FIXED", "COVER"):
            x, y, _ = cursor.point()
            orient = cursor.take()
            if orient not in ORIENTATIONS:
                cursor.fail(f"orientation '{orient}' not understood")
            place = (x, y, orient)
        elif keyword == "UNPLACED":
            pass
        elif keyword in ("SOURCE", "WEIGHT", "REGION", "EEQMASTER", "MASKSHIFT"):
            cursor.take()
        elif keyword == "HALO":
            if cursor.peek() == "SOFT":
                cursor.take()
            for _ in range(4):
                cursor.integer()
        elif keyword == "ROUTEHALO":
            cursor.integer(), cursor.take(), cursor.take()
        elif keyword == "PROPERTY":
            while cursor.peek() not in ("+", ";"):
                cursor.take()
        else:
            cursor.fail(f"component keyword '{keyword}' not understood")
    return name, master, place


def read_pin(cursor):
    name = cursor.take()
    pin = {"name": name, "net": name, "direction": "INOUT", "use": "SIGNAL", "rect": None, "place": None}
    while cursor.peek() != ";":
        cursor.expect("+")
        keyword = cursor.take()
        if keyword in ("NET", "DIRECTION", "USE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"):
            value = cursor.take()
            pin[keyword.lower()] = value
        elif keyword in ("SPECIAL", "PORT"):
            pass
        elif keyword in ("ANTENNAPINPARTIALMETALAREA", "ANTENNAPINPARTIALMETALSIDEAREA", "ANTENNAPINPARTIALCUTAREA",
                         "ANTENNAPINDIFFAREA", "ANTENNAPINGATEAREA", "ANTENNAPINMAXAREACAR",
                         "ANTENNAPINMAXSIDEAREACAR", "ANTENNAPINMAXCUTCAR"):
            cursor.take()
            if cursor.peek() == "LAYER":
                cursor.take(), cursor.take()
        elif keyword in ("ANTENNAMODEL",):
            cursor.take()
        elif keyword in ("LAYER", "POLYGON"):
            cursor.take()
            while cursor.peek() in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                cursor.take(), cursor.take()
            points = []
            while cursor.peek() == "(":
                points.append(cursor.point()[:2])
            if len(points) < 2:
                cursor.fail("a pin shape needs two points")
            if pin["rect"] is None:
                xs, ys = [p[0] for p in points], [p[1] for p in points]
                pin["rect"] = (min(xs), min(ys), max(xs), max(ys))
        elif keyword == "VIA":
            cursor.take()
            if cursor.peek() == "MASK":
                cursor.take(), cursor.take()
            x, y, _ = cursor.point()
            if pin["rect"] is None:
                pin["rect"] = (x, y, x, y)
        elif keyword in ("PLACED", "FIXED", "COVER"):
            x, y, _ = cursor.point()
            orient = cursor.take()
            if orient not in ORIENTATIONS:
                cursor.fail(f"orientation '{orient}' not understood")
            if pin["place"] is None:
                pin["place"] = (x, y, orient)
        else:
            cursor.fail(f"pin keyword '{keyword}' not understood")
    if pin["place"] is None or pin["rect"] is None:
        cursor.fail(f"pin {name} has no placed shape")
    x, y, orient = pin["place"]
    x0, y0, x1, y1 = pin["rect"]
    dx, dy = orient_offset((x0 + x1) / 2, (y0 + y1) / 2, orient)
    pin["x"], pin["y"] = x + dx, y + dy
    return pin


def read_route(cursor, special, layers, vias, shapes):
    # Special wires end flush at their points; an extension given in a
    # point lengthens them.
    while True:
        layer = cursor.take()
        if layer not in layers:
            cursor.fail(f"layer '{layer}' not understood")
        width = cursor.integer() if special else 0
        previous = None
        while True:
            word = cursor.peek()
            if word == "+" and cursor.peek(1) in ("SHAPE", "STYLE", "MASK"):
                cursor.take(), cursor.take(), cursor.take()
            elif word == "TAPER":
                cursor.take()
            elif word in ("TAPERRULE", "STYLE", "MASK"):
                cursor.take(), cursor.take()
            elif word == "(":
                point = cursor.point(previous)
                if previous is not None and shapes is not None and width:
                    wire_shape(cursor, layer, width, previous, point, shapes)
                previous = point
            elif word == "VIRTUAL":
                cursor.take()
                previous = cursor.point(previous)
            elif word == "RECT":
                cursor.take()
                cursor.expect("(")
                for _ in range(4):
                    cursor.integer()
                cursor.expect(")")
            elif word in vias:
                cursor.take()
                if previous is None:
                    cursor.fail(f"via {word} without a point")
                orient = cursor.take() if cursor.peek() in ORIENTATIONS else "N"
                columns = rows = 1
                step_x = step_y = 0
                if cursor.peek() == "DO":
                    cursor.take()
                    columns = cursor.integer()
                    cursor.expect("BY")
                    rows = cursor.integer()
                    cursor.expect("STEP")
                    step_x, step_y = cursor.integer(), cursor.integer()
                if shapes is not None:
                    for via_layer, rects in vias[word].items():
                        if via_layer not in shapes:
                            continue
                        for column in range(columns):
                            for row in range(rows):
                                x = previous[0] + column * step_x
                                y = previous[1] + row * step_y
                                for x0, y0, x1, y1 in rects:
                                    corners = (orient_offset(x0, y0, orient), orient_offset(x1, y1, orient))
                                    xs, ys = [c[0] for c in corners], [c[1] for c in corners]
                                    shapes[via_layer].append((x + min(xs), y + min(ys), x + max(xs), y + max(ys)))
            elif word == "NEW":
                cursor.take()
                break
            elif word in (";", "+"):
                return
            else:
                cursor.fail(f"routing word '{word}' not understood")


def wire_shape(cursor, layer, width, start, end, shapes):
    if layer not in shapes:
        return
    half = width / 2
    (x0, y0, start_extension), (x1, y1, end_extension) = start, end
    if (x0, y0) > (x1, y1):
        (x0, y0, start_extension), (x1, y1, end_extension) = end, start
    low, high = start_extension or 0, end_extension or 0
    if y0 == y1:
        shapes[layer].append((x0 - low, y0 - half, x1 + high, y0 + half))
    elif x0 == x1:
        shapes[layer].append((x0 - half, y0 - low, x0 + half, y1 + high))
    else:
        cursor.fail("a diagonal special wire is not understood")


def read_net(cursor, special, layers, vias, shapes):
    name = cursor.take()
    connections = []
    use = None
    while cursor.peek() in ("(", "MUSTJOIN"):
        if cursor.take() == "MUSTJOIN":
            cursor.expect("(")
        instance, pin = cursor.take(), cursor.take()
        if cursor.peek() == "+":
            cursor.take()
            if cursor.take() != "SYNTHESIZED":
                cursor.fail("connection option not understood")
        cursor.expect(")")
        connections.append((instance, pin))
    while cursor.peek() != ";":
        cursor.expect("+")
        keyword = cursor.take()
        if keyword == "USE":
            use = cursor.take()
        elif keyword in ("SOURCE", "PATTERN", "ORIGINAL", "NONDEFAULTRULE", "WEIGHT", "ESTCAP", "FREQUENCY",
                         "VOLTAGE", "XTALK"):
            cursor.take()
        elif keyword == "FIXEDBUMP":
            pass
        elif keyword == "PROPERTY":
            while cursor.peek() not in ("+", ";"):
                cursor.take()
        elif keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            read_route(cursor, special, layers, vias, shapes if special else None)
        elif keyword == "SHIELD":
            cursor.take()
            read_route(cursor, special, layers, vias, None)
        elif special and keyword in ("RECT", "POLYGON"):
            layer = cursor.take()
            if cursor.peek() == "+" and cursor.peek(1) == "MASK":
                cursor.take(), cursor.take(), cursor.take()
            points = []
            while cursor.peek() == "(":
                points.append(cursor.point()[:2])
            if shapes is not None and layer in shapes and len(points) >= 2:
                xs, ys = [p[0] for p in points], [p[1] for p in points]
                shapes[layer].append((min(xs), min(ys), max(xs), max(ys)))
        elif special and keyword == "SHIELDNET":
            cursor.take()
        else:
            cursor.fail(f"net keyword '{keyword}' not understood")
    return name, connections, use


def read_top(path, library):
    design = {"units": None, "die": None, "tracks": collections.defaultdict(set), "components": {},
              "pins": {}, "nets": [], "special": [], "shapes": {layer: [] for layer in SPINE_LAYERS}}
    vias = {}
    layers = set(library["layers"])
    for section, tokens, where in def_statements(path, ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS")):
        cursor = Cursor(tokens, where)
        if section is None:
            keyword = tokens[0]
            if keyword == "UNITS":
                scale = design["units"] = read_units(cursor)
                vias.update({name: {layer: [tuple(round(value * scale) for value in rect) for rect in rects]
                                    for layer, rects in via.items()} for name, via in library["vias"].items()})
            elif keyword == "DIEAREA":
                cursor.take()
                first, second = cursor.point(), cursor.point()
                design["die"] = (first[0], first[1], second[0], second[1])
            elif keyword == "TRACKS":
                cursor.take()
                axis, start = cursor.take(), cursor.integer()
                cursor.expect("DO")
                count = cursor.integer()
                cursor.expect("STEP")
                step = cursor.integer()
                cursor.expect("LAYER")
                layer = cursor.take()
                cursor.expect(";")
                for index in range(count):
                    design["tracks"][(layer, axis)].add(start + index * step)
            continue
        cursor.expect("-")
        if section == "VIAS":
            name, rects = read_via(cursor)
            vias[name] = rects
        elif section == "COMPONENTS":
            name, master, place = read_component(cursor)
            if place is None:
                cursor.fail(f"component {name} is not placed")
            design["components"][name] = (master,) + place
        elif section == "PINS":
            pin = read_pin(cursor)
            design["pins"][pin["name"]] = pin
        elif section in ("NETS", "SPECIALNETS"):
            special = section == "SPECIALNETS"
            net = read_net(cursor, special, layers, vias, design["shapes"] if special else None)
            design["special" if special else "nets"].append(net)
    if design["units"] is None or design["die"] is None:
        raise InputError(f"{path}: no UNITS or DIEAREA")
    return design


def read_partition_def(path, layer):
    units = None
    size = None
    bands = []
    for section, tokens, where in def_statements(path, ("BLOCKAGES",), stop_after="BLOCKAGES"):
        cursor = Cursor(tokens, where)
        if section is None:
            if tokens[0] == "UNITS":
                units = read_units(cursor)
            elif tokens[0] == "DIEAREA":
                cursor.take()
                first, second = cursor.point(), cursor.point()
                size = (second[0] - first[0], second[1] - first[1])
            continue
        cursor.expect("-")
        kind = cursor.take()
        blockage_layer = cursor.take() if kind == "LAYER" else None
        if kind not in ("LAYER", "PLACEMENT"):
            cursor.fail(f"blockage kind '{kind}' not understood")
        while cursor.peek() == "+":
            cursor.take()
            keyword = cursor.take()
            if keyword in ("COMPONENT", "SPACING", "DESIGNRULEWIDTH", "MASK", "PARTIAL"):
                cursor.take()
            elif keyword not in ("SLOTS", "FILLS", "PUSHDOWN", "EXCEPTPGNET", "SOFT"):
                cursor.fail(f"blockage keyword '{keyword}' not understood")
        while cursor.peek() != ";":
            shape = cursor.take()
            if shape not in ("RECT", "POLYGON"):
                cursor.fail(f"blockage shape '{shape}' not understood")
            points = []
            while cursor.peek() == "(":
                points.append(cursor.point()[:2])
            if blockage_layer == layer:
                bands.append(((min(p[0] for p in points), max(p[0] for p in points)),
                              (min(p[1] for p in points), max(p[1] for p in points))))
    if units is None or size is None:
        raise InputError(f"{path}: no UNITS or DIEAREA")
    if not bands:
        raise InputError(f"{path}: no {layer} blockage, so no band")
    for span_x, span_y in bands:
        if span_x != (0, size[0]):
            raise InputError(f"{path}: the {layer} blockage at y {span_y[0]} to {span_y[1]} is not a full-width band")
    return units, size, sorted(span_y for _, span_y in bands)


# PARTITIONS AND CUTS

def partition_copies(design, size):
    copies = []
    for name, (master, x, y, orient) in design["components"].items():
        if master != PARTITION_MASTER:
            continue
        if orient not in ("N", "FS", "S", "FN"):
            raise InputError(f"partition {name} in orientation {orient}, not understood")
        copies.append({"name": name, "x": x, "y": y, "orient": orient,
                       "box": (x, y, x + size[0], y + size[1])})
    if not copies:
        raise InputError(f"no {PARTITION_MASTER} in the top's COMPONENTS")
    rows = sorted({copy["y"] for copy in copies})
    if len(rows) != 2:
        raise InputError(f"partitions stand in {len(rows)} rows, not two")
    for copy in copies:
        copy["row"] = "north" if copy["y"] == rows[1] else "south"
    columns = sorted({(copy["box"][0], copy["box"][2]) for copy in copies})
    for copy in copies:
        copy["column"] = columns.index((copy["box"][0], copy["box"][2]))
    return copies, columns


def default_cuts(columns):
    cuts = []
    for index, (left, right) in enumerate(columns):
        for quarter in (1, 2, 3):
            cuts.append(left + (right - left) * quarter / 4)
        if index + 1 < len(columns):
            cuts.append((right + columns[index + 1][0]) / 2)
    return sorted(cuts)


def cut_place(x, columns):
    for index, (left, right) in enumerate(columns):
        if left <= x <= right:
            share = (x - left) / (right - left)
            for fraction, label in ((0.25, "1/4"), (0.5, "1/2"), (0.75, "3/4")):
                if abs(share - fraction) < 1e-4:
                    return f"col{index} {label}"
            return f"col{index} {share:.2f}"
        if index + 1 < len(columns) and right < x < columns[index + 1][0]:
            return f"ch {index}-{index + 1}"
    return "margin"


# LOGICAL NETS
# Repeaters are cells with one signal input and one output; the nets on
# both sides of one form a single logical net, whose ends are the pins of
# every other cell, partition and port on it.

def repeater_masters(library):
    repeaters = set()
    for name, macro in library["macros"].items():
        inputs = [pin for pin in macro["pins"].values()
                  if pin["direction"] == "INPUT" and pin["use"] not in SUPPLY_USES]
        outputs = [pin for pin in macro["pins"].values() if pin["direction"] == "OUTPUT"]
        if len(inputs) == 1 and len(outputs) == 1 and name != PARTITION_MASTER:
            repeaters.add(name)
    return repeaters


class Endpoints:
    def __init__(self, design, library, partition_size):
        self.design = design
        self.library = library
        self.width = partition_size[0]
        self.units = design["units"]
        self.centres = {}
        partition = library["macros"][PARTITION_MASTER]
        self.partition_pins = {}
        for pin_name, pin in partition["pins"].items():
            if not pin["rects"]:
                continue
            xs = [value for rect in pin["rects"] for value in (rect[0], rect[2])]
            ys = [value for rect in pin["rects"] for value in (rect[1], rect[3])]
            self.partition_pins[pin_name] = ((min(xs) + max(xs)) / 2 * self.units,
                                             (min(ys) + max(ys)) / 2 * self.units)

    def describe(self, instance, pin_name):
        # Returns x, role (driver or sink), pin use, bus of a named end,
        # whether it is a scan input, and the anonymous cell if any.
        if instance == "PIN":
            pin = self.design["pins"].get(pin_name)
            if pin is None:
                raise InputError(f"port {pin_name} is not in PINS")
            role = "driver" if pin["direction"] == "INPUT" else "sink"
            base = base_name(pin_name)
            if pin["use"] in SUPPLY_USES:
                return pin["x"], role, pin["use"], "supply", False, None
            if base not in PORT_BUSES:
                raise InputError(f"port {pin_name} has no bus in the table")
            return pin["x"], role, pin["use"], PORT_BUSES[base], base == "scan_out", None
        if instance == "*":
            return None, "sink", "POWER", "supply", False, None
        component = self.design["components"].get(instance)
        if component is None:
            raise InputError(f"instance {instance} of a net is not in COMPONENTS")
        master_name, x, _, orient = component
        master = self.library["macros"].get(master_name)
        if master is None:
            raise InputError(f"master {master_name} of {instance} is in no LEF")
        pin = master["pins"].get(pin_name)
        if pin is None:
            raise InputError(f"pin {pin_name} of {master_name} is not in its LEF")
        role = "driver" if pin["direction"] == "OUTPUT" else "sink"
        if master_name == PARTITION_MASTER:
            if pin["use"] in SUPPLY_USES:
                return x, role, pin["use"], "supply", False, None
            if pin_name not in self.partition_pins:
                raise InputError(f"partition pin {pin_name} has no shape in the LEF")
            offset = self.partition_pins[pin_name][0]
            if orient in ("FN", "S"):
                offset = self.width - offset
            base = base_name(pin_name)
            if base not in PARTITION_PIN_BUSES:
                raise InputError(f"partition pin {pin_name} has no bus in the table")
            return x + offset, role, pin["use"], PARTITION_PIN_BUSES[base], base in ("scan_in", "scan_en"), None
        centre = self.centres.get(instance)
        if centre is None:
            if master["size"] is None:
                raise InputError(f"master {master_name} has no SIZE")
            width = master["size"][0] if orient in ("N", "S", "FN", "FS") else master["size"][1]
            centre = x + width * self.units / 2
            self.centres[instance] = centre
        bus = None
        plain = instance.replace("\\", "")
        if "." in plain:
            unit = re.match(r"[A-Za-z_]\w*", plain)
            if unit is None or unit.group() not in UNIT_BUSES:
                raise InputError(f"instance {plain} belongs to no unit in the table")
            bus = UNIT_BUSES[unit.group()]
        if pin["use"] in SUPPLY_USES:
            bus = "supply"
        return centre, role, pin["use"], bus, pin_name in SCAN_CELL_PINS, None if bus else instance


def find(parent, item):
    while parent[item] != item:
        parent[item] = parent[parent[item]]
        item = parent[item]
    return item


def logical_nets(design, library, partition_size):
    repeaters = repeater_masters(library)
    components = design["components"]
    nets = design["nets"] + design["special"]
    special_from = len(design["nets"])
    parent = list(range(len(nets)))
    repeater_sides = collections.defaultdict(dict)
    ends = [[] for _ in nets]
    repeater_count = collections.Counter()
    for index, (_, connections, _) in enumerate(nets):
        for instance, pin in connections:
            component = components.get(instance)
            if component is not None and component[0] in repeaters:
                side = library["macros"][component[0]]["pins"].get(pin)
                if side is None:
                    raise InputError(f"pin {pin} of {component[0]} is not in its LEF")
                if side["use"] in SUPPLY_USES:
                    continue
                repeater_sides[instance][side["direction"]] = index
            else:
                ends[index].append((instance, pin))
    for instance, sides in repeater_sides.items():
        repeater_count[re.sub(r"x\w*", "", components[instance][0])] += 1
        if "INPUT" in sides and "OUTPUT" in sides:
            first, second = find(parent, sides["INPUT"]), find(parent, sides["OUTPUT"])
            parent[first] = second

    endpoints = Endpoints(design, library, partition_size)
    die_left, die_right = design["die"][0], design["die"][2]
    groups = collections.defaultdict(lambda: {"xs": [], "drivers": [], "sinks": [], "use": set(), "nets": 0})
    for index, (_, _, use) in enumerate(nets):
        group = groups[find(parent, index)]
        group["nets"] += 1
        if use:
            group["use"].add(use)
        if index >= special_from and use is None:
            group["use"].add("SPECIAL")
        for instance, pin in ends[index]:
            x, role, pin_use, bus, scan, cell = endpoints.describe(instance, pin)
            if x is None:
                group["xs"].extend((die_left, die_right))
            else:
                group["xs"].append(x)
            group["use"].add(pin_use)
            group["drivers" if role == "driver" else "sinks"].append((bus, scan, cell))
    return list(groups.values()), sum(repeater_count.values()), repeater_count


def label_nets(groups):
    cell_outputs = collections.defaultdict(list)
    cell_inputs = collections.defaultdict(list)
    for index, group in enumerate(groups):
        for _, _, cell in group["drivers"]:
            if cell:
                cell_outputs[cell].append(index)
        for _, _, cell in group["sinks"]:
            if cell:
                cell_inputs[cell].append(index)

    def majority(labels):
        counts = collections.Counter(label for label in labels if label not in (None, "clock", "supply"))
        if not counts:
            return None
        return min(counts, key=lambda label: (-counts[label], BUSES.index(label)))

    how = collections.Counter()
    for group in groups:
        uses = group["use"]
        driver = group["drivers"][0] if group["drivers"] else (None, False, None)
        sinks = group["sinks"]
        if uses & set(SUPPLY_USES) or "SPECIAL" in uses:
            group["bus"], group["how"] = "supply", "supply"
        elif "CLOCK" in uses or driver[0] == "clock":
            group["bus"], group["how"] = "clock", "clock"
        elif driver[0] == "scan" or (sinks and all(scan for _, scan, _ in sinks)):
            group["bus"], group["how"] = "scan", "scan"
        elif driver[0]:
            group["bus"], group["how"] = driver[0], "driver"
        else:
            group["bus"] = majority(bus for bus, scan, _ in sinks if not scan)
            group["how"] = "sinks" if group["bus"] else None

    for direction in ("forward", "backward"):
        changed = True
        while changed:
            changed = False
            for group in groups:
                if group["bus"]:
                    continue
                if direction == "forward":
                    cells = [cell for _, _, cell in group["sinks"] if cell]
                    neighbours = [groups[index]["bus"] for cell in cells for index in cell_outputs[cell]]
                else:
                    cells = [cell for _, _, cell in group["drivers"] if cell]
                    neighbours = [groups[index]["bus"] for cell in cells for index in cell_inputs[cell]]
                bus = majority(neighbours)
                if bus:
                    group["bus"], group["how"] = bus, direction
                    changed = True
    for group in groups:
        if not group["bus"]:
            group["bus"], group["how"] = "other", "other"
        how[group["how"]] += 1
    return how


def demand_table(groups, cuts):
    counts = {bus: [0] * len(cuts) for bus in BUSES}
    crossing = collections.Counter()
    for group in groups:
        if len(group["xs"]) < 2:
            continue
        low, high = min(group["xs"]), max(group["xs"])
        crosses = False
        for index, cut in enumerate(cuts):
            if low < cut < high:
                counts[group["bus"]][index] += 1
                crosses = True
        if crosses:
            crossing[group["how"]] += 1
    return counts, crossing


# SUPPLY
# A track is taken at a cut when a supply shape on its layer comes nearer to
# the track's wire than the layer's spacing for the wider of the two, and
# lies on the cut line ("line") or within half an M7 strap pitch of it
# ("near"), where a wire through the cut also passes it.

def spacing(rule, width, length):
    value = rule["spacing"]
    if rule["table"]:
        lengths, rows = rule["table"]
        column = max([index for index, prl in enumerate(lengths) if prl <= length] or [0])
        chosen = rows[0][1][column]
        for threshold, values in rows[1:]:
            if width > threshold:
                chosen = values[column]
        value = max(value, chosen)
    return value


class Supply:
    def __init__(self, design, library, window):
        self.units = design["units"]
        self.window = window
        self.rules = {}
        for layer in SPINE_LAYERS:
            rule = library["layers"].get(layer)
            if rule is None or rule["width"] is None:
                raise InputError(f"layer {layer} has no WIDTH in the technology LEF")
            self.rules[layer] = rule
        self.shapes = {layer: sorted(shapes) for layer, shapes in design["shapes"].items()}
        self.starts = {layer: [shape[0] for shape in shapes] for layer, shapes in self.shapes.items()}
        self.widest = {layer: max([shape[2] - shape[0] for shape in shapes] or [0])
                       for layer, shapes in self.shapes.items()}

    def wire(self, layer):
        return self.rules[layer]["width"] * self.units

    def taken(self, layer, tracks, cut, near):
        reach = self.window if near else 0
        shapes, starts = self.shapes[layer], self.starts[layer]
        first = bisect.bisect_left(starts, cut - reach - self.widest[layer])
        last = bisect.bisect_right(starts, cut + reach)
        return self.blocked(layer, tracks, [shape for shape in shapes[first:last]
                                            if shape[2] >= cut - reach and shape[0] <= cut + reach])

    def blocked(self, layer, tracks, shapes):
        half = self.wire(layer) / 2
        taken = set()
        for x0, y0, x1, y1 in shapes:
            width = min(x1 - x0, y1 - y0)
            gap = spacing(self.rules[layer], max(width, 2 * half) / self.units, (x1 - x0) / self.units) * self.units
            low = bisect.bisect_right(tracks, y0 - gap - half)
            high = bisect.bisect_left(tracks, y1 + gap + half)
            taken.update(tracks[low:high])
        return taken

    def clear(self, layer, tracks, low, high):
        shapes = [shape for shape in self.shapes[layer] if shape[2] >= low and shape[0] <= high]
        return len(tracks) - len(self.blocked(layer, tracks, shapes))


def spine_tracks(design, supply, layer, low, high):
    positions = sorted(design["tracks"].get((layer, "Y"), ()))
    if not positions:
        raise InputError(f"the top's DEF has no horizontal {layer} tracks")
    half = supply.wire(layer) / 2
    return [y for y in positions if y - half >= low and y + half <= high]


def band_tracks(design, supply, copies, bands, size, units_ratio):
    # The band's edges inside the outline face the partition's M6 cover, a
    # wide shape, so a track there keeps the wide spacing from it.
    positions = sorted(design["tracks"].get((BAND_LAYER, "Y"), ()))
    half = supply.wire(BAND_LAYER) / 2
    cover = spacing(supply.rules[BAND_LAYER], 1e3, 1e3) * supply.units
    per_band = collections.Counter()
    for copy in copies:
        _, y0, _, y1 = copy["box"]
        flipped = copy["orient"] in ("FS", "S")
        edge = y0 if copy["row"] == "north" else y1
        usable = {}
        for low, high in bands:
            low, high = low * units_ratio, high * units_ratio
            top_low, top_high = (y0 + size[1] - high, y0 + size[1] - low) if flipped else (y0 + low, y0 + high)
            margin_low = 0 if top_low <= y0 else cover
            margin_high = 0 if top_high >= y1 else cover
            count = 0
            for y in positions[bisect.bisect_left(positions, top_low):bisect.bisect_right(positions, top_high)]:
                if y - half >= top_low + margin_low and y + half <= top_high - margin_high:
                    usable[y] = abs(y - edge)
                    count += 1
            per_band[count] += 1
        copy["band_tracks"] = usable
    return per_band


def supply_table(supply, copies, cuts, spine, reaches):
    rows = []
    for cut in cuts:
        row = {"cut": cut}
        for layer in SPINE_LAYERS:
            tracks = spine[layer]
            row[layer] = (len(tracks), len(tracks) - len(supply.taken(layer, tracks, cut, False)),
                          len(tracks) - len(supply.taken(layer, tracks, cut, True)))
        for side in ("north", "south"):
            candidates = [copy for copy in copies if copy["row"] == side and copy["box"][0] <= cut <= copy["box"][2]]
            if not candidates:
                west = [copy for copy in copies if copy["row"] == side and copy["box"][2] < cut]
                east = [copy for copy in copies if copy["row"] == side and copy["box"][0] > cut]
                candidates = [max(west, key=lambda copy: copy["box"][2])] if west else []
                candidates += [min(east, key=lambda copy: copy["box"][0])] if east else []
            if not candidates:
                row[side] = {reach: (0, 0) for reach in reaches}
                continue
            common = set(candidates[0]["band_tracks"])
            for copy in candidates[1:]:
                common &= set(copy["band_tracks"])
            tracks = sorted(common)
            line = set(tracks) - supply.taken(BAND_LAYER, tracks, cut, False)
            near = set(tracks) - supply.taken(BAND_LAYER, tracks, cut, True)
            distance = candidates[0]["band_tracks"]
            row[side] = {reach: (sum(1 for y in line if distance[y] <= reach * supply.units),
                                 sum(1 for y in near if distance[y] <= reach * supply.units))
                         for reach in reaches}
        rows.append(row)
    return rows


def bus_runs(groups, cuts, supply, spine):
    # A bus's run reaches from the westmost to the eastmost end of its
    # logical nets that cross a cut.
    spans = collections.defaultdict(list)
    for group in groups:
        if len(group["xs"]) < 2:
            continue
        low, high = min(group["xs"]), max(group["xs"])
        if any(low < cut < high for cut in cuts):
            spans[group["bus"]].append((low, high))
    runs = {}
    for bus in BUSES:
        if bus in ("supply", "clock") or not spans[bus]:
            continue
        low = min(span[0] for span in spans[bus])
        high = max(span[1] for span in spans[bus])
        runs[bus] = {"span": (low, high),
                     "clear": {layer: supply.clear(layer, spine[layer], low, high) for layer in SPINE_LAYERS}}
    return runs


def stack_heights(supply, spine):
    # Heights of the spine where supply shapes take M6 tracks, merged when they touch.
    tracks = spine[BAND_LAYER]
    taken = sorted(supply.blocked(BAND_LAYER, tracks, [shape for shape in supply.shapes[BAND_LAYER]
                                                       if shape[3] >= tracks[0] and shape[1] <= tracks[-1]]))
    pitch = tracks[1] - tracks[0] if len(tracks) > 1 else 0
    heights = []
    for y in taken:
        if heights and y - heights[-1][1] <= pitch:
            heights[-1][1] = y
        else:
            heights.append([y, y])
    return heights


# REPORT

HOW = ("supply", "clock", "scan", "driver", "sinks", "forward", "backward", "other")


def row_text(cells, widths):
    return " ".join(f"{cell:>{width}}" for cell, width in zip(cells, widths)).rstrip()


def report(design, cuts, places, counts, groups, how, crossing, repeaters, repeater_kinds, supply_rows,
           spine_range, halo, window, per_band, copies, reaches, runs, heights, spine_tracks_m6, out):
    units = design["units"]
    lines = []
    tsv = []

    # Demand
    totals = [sum(counts[bus][index] for bus in BUSES) for index in range(len(cuts))]
    widths = [27] + [9] * len(cuts) + [2, 13]
    lines.append(f"DEMAND  logical nets whose ends span each cut; {sum(group['nets'] for group in groups)} nets "
                 f"form {len(groups)} logical nets through {repeaters} repeaters ("
                 + ", ".join(f"{kind} {count}" for kind, count in repeater_kinds.most_common()) + ")")
    lines.append(row_text([f"{'cut x (um)':<27}"] + [f"{cut / units:.1f}" for cut in cuts] + ["", "widest cut"],
                          widths))
    lines.append(row_text([f"{'bus':<27}"] + places, widths))
    tsv.append("\t".join(["demand", "bus"] + [f"{cut / units:.3f}" for cut in cuts]))
    for bus in BUSES + ("total",):
        values = totals if bus == "total" else counts[bus]
        widest = max(range(len(cuts)), key=lambda index: (values[index], -index))
        lines.append(row_text([f"{bus:<27}"] + [str(value) for value in values]
                              + ["", f"{values[widest]} at {cuts[widest] / units:.1f}"], widths))
        tsv.append("\t".join(["demand", bus] + [str(value) for value in values]))
    crossing_total = sum(crossing.values())
    lines.append("Ends are cell centres, partition pin centres and ports; a net crosses a cut when their x span "
                 "holds it.")
    lines.append("Bus by: " + ", ".join(f"{kind} {how[kind]}" for kind in HOW) + " of all logical nets; "
                 + ", ".join(f"{kind} {crossing[kind]}" for kind in HOW) + f" of the {crossing_total} that cross "
                 f"a cut ({100.0 * crossing['other'] / max(crossing_total, 1):.1f}% other).")
    lines.append("")

    # Supply
    low, high = spine_range
    widths = [8, 9, 6] + [5, 5, 5] * len(SPINE_LAYERS) + [5, 5] + [9, 9] * len(reaches)
    group_widths = [8, 9, 6] + [17] * len(SPINE_LAYERS) + [11] + [19] * len(reaches)
    lines.append(f"SUPPLY  horizontal tracks at each cut: spine tracks from y {low / units:.3f} to "
                 f"{high / units:.3f} um (inside the {halo / units:.2f} um halo), usable M6 band tracks of each "
                 "row (north/south) within a reach of the spine")
    lines.append(row_text(["", "", "signal"] + list(SPINE_LAYERS) + ["spine"]
                          + [f"bands <= {reach:g} um" for reach in reaches], group_widths))
    lines.append(row_text(["cut x", "where", "nets"] + ["all", "line", "near"] * len(SPINE_LAYERS)
                          + ["line", "near"] + ["line", "near"] * len(reaches), widths))
    tsv.append("\t".join(["supply", "cut", "where", "signal nets"]
                         + [f"{layer} {kind}" for layer in SPINE_LAYERS for kind in ("all", "line", "near")]
                         + [f"bands {reach:g} {side} {kind}" for reach in reaches
                            for side in ("north", "south") for kind in ("line", "near")]))
    for index, (row, place) in enumerate(zip(supply_rows, places)):
        signal = totals[index] - counts["supply"][index]
        cells = [f"{row['cut'] / units:.1f}", place, str(signal)]
        tsv_cells = [f"{row['cut'] / units:.3f}", place, str(signal)]
        for layer in SPINE_LAYERS:
            cells += [str(value) for value in row[layer]]
            tsv_cells += [str(value) for value in row[layer]]
        cells += [str(sum(row[layer][1] for layer in SPINE_LAYERS)), str(sum(row[layer][2] for layer in SPINE_LAYERS))]
        for reach in reaches:
            north, south = row["north"][reach], row["south"][reach]
            cells += [f"{north[0]}/{south[0]}", f"{north[1]}/{south[1]}"]
            tsv_cells += [str(north[0]), str(north[1]), str(south[0]), str(south[1])]
        lines.append(row_text(cells, widths))
        tsv.append("\t".join(["supply"] + tsv_cells))
    lines.append("A track is taken by a supply shape on its layer (rail, via stack, stack fill, strap landing) that "
                 "comes nearer to the track's wire than the layer's spacing for the wider of the two,")
    lines.append(f"and that lies on the cut line (line) or within {window / units:.1f} um of it, half the M7 strap "
                 "pitch (near), which a wire through the cut passes as well.")
    band_counts = ", ".join(f"{count // len(copies)} of {tracks}" for tracks, count in sorted(per_band.items(),
                                                                                          reverse=True))
    lines.append(f"Usable tracks per band: {band_counts}; a band edge inside the outline keeps the wide spacing from "
                 "the partition's M6 cover. Over a channel the bands are those of the partitions either side.")
    taken = sum(1 for track in spine_tracks_m6 if any(low <= track <= high for low, high in heights))
    where = ": y " + ", ".join(f"{low / units:.3f}-{high / units:.3f}" for low, high in heights) + " um" \
        if len(heights) <= 6 else ""
    lines.append(f"Supply takes {taken} of the spine's {len(spine_tracks_m6)} M6 tracks somewhere along it, "
                 f"in {len(heights)} groups{where}.")
    lines.append("")

    # Runs
    widths = [27, 15, 8] + [9] * (len(SPINE_LAYERS) + 1)
    lines.append("RUNS  spine tracks that no supply shape takes anywhere along each bus's run, from the westmost to the "
                 "eastmost end of its nets that cross a cut, beside its widest demand")
    lines.append(row_text([f"{'bus':<27}", "run x (um)", "widest"] + list(SPINE_LAYERS) + ["spine"], widths))
    tsv.append("\t".join(["run", "bus", "from", "to", "widest"] + [f"{layer} clear" for layer in SPINE_LAYERS]))
    for bus, run in runs.items():
        low, high = run["span"]
        clear = [run["clear"][layer] for layer in SPINE_LAYERS]
        lines.append(row_text([f"{bus:<27}", f"{low / units:.0f}-{high / units:.0f}", str(max(counts[bus]))]
                              + [str(value) for value in clear] + [str(sum(clear))], widths))
        tsv.append("\t".join(["run", bus, f"{low / units:.3f}", f"{high / units:.3f}", str(max(counts[bus]))]
                             + [str(value) for value in clear]))
    lines.append("These are the fewest tracks free along the run, since a wire that stays on one track passes every "
                 "strap pair of the run.")
    print("\n".join(lines))
    if out:
        with open(out, "w") as handle:
            handle.write("\n".join(tsv) + "\n")


def main():
    flow_home = os.environ.get("FLOW_HOME")
    platform_lef = os.path.join(flow_home, "platforms", "asap7", "lef") if flow_home else None
    parser = argparse.ArgumentParser(description="Horizontal wire demand and track supply at cuts of the spine")
    parser.add_argument("--def", dest="def_path", required=True, help="the top's placed or routed DEF")
    parser.add_argument("--partition-def", default="build/engine/6_final.def")
    parser.add_argument("--partition-lef", default="build/engine/views/nias_engine.lef")
    parser.add_argument("--cells-lef", action="append")
    parser.add_argument("--tech-lef", default=os.path.join(platform_lef, "asap7_tech_1x_201209.lef")
                        if platform_lef else None)
    parser.add_argument("--settings", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir,
                                                           "flow", "top_settings.tcl"))
    parser.add_argument("--cuts", help="x of each cut in um, comma separated")
    parser.add_argument("--band-reach", default="30,60", help="reach from the spine in um, comma separated")
    parser.add_argument("--out", help="both tables as TSV")
    args = parser.parse_args()

    cells_lef = args.cells_lef
    if not cells_lef:
        if not platform_lef:
            sys.exit("spine_demand: no --cells-lef and no FLOW_HOME")
        cells_lef = [os.path.join(platform_lef, name) for name in (
            "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
            "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x64.lef")]
    if not args.tech_lef:
        sys.exit("spine_demand: no --tech-lef and no FLOW_HOME")
    try:
        reaches = [float(value) for value in args.band_reach.split(",")]
        given_cuts = [float(value) for value in args.cuts.split(",")] if args.cuts else None
    except ValueError as error:
        sys.exit(f"spine_demand: {error}")

    try:
        settings = read_settings(args.settings)
        for key in ("partition_halo_y", "m7_strap_pitch"):
            if key not in settings:
                raise InputError(f"{args.settings} sets no {key}")
        library = read_library([args.tech_lef] + cells_lef + [args.partition_lef])
        partition = library["macros"].get(PARTITION_MASTER)
        if partition is None or partition["size"] is None:
            raise InputError(f"{args.partition_lef} has no macro {PARTITION_MASTER} with a SIZE")
        design = read_top(args.def_path, library)
        units = design["units"]
        halo = float(settings["partition_halo_y"]) * units
        window = float(settings["m7_strap_pitch"]) / 2 * units
        size = (round(partition["size"][0] * units), round(partition["size"][1] * units))
        partition_units, partition_size, bands = read_partition_def(args.partition_def, BAND_LAYER)
        ratio = units / partition_units
        if (round(partition_size[0] * ratio), round(partition_size[1] * ratio)) != size:
            raise InputError(f"{args.partition_def} outline differs from the LEF's SIZE")

        copies, columns = partition_copies(design, size)
        cuts = [value * units for value in given_cuts] if given_cuts else default_cuts(columns)
        places = [cut_place(cut, columns) for cut in cuts]

        groups, repeaters, repeater_kinds = logical_nets(design, library, size)
        how = label_nets(groups)
        counts, crossing = demand_table(groups, cuts)

        supply = Supply(design, library, window)
        south_top = max(copy["box"][3] for copy in copies if copy["row"] == "south")
        north_bottom = min(copy["box"][1] for copy in copies if copy["row"] == "north")
        if south_top >= north_bottom:
            raise InputError("the partition rows leave no spine between them")
        spine_range = (south_top + halo, north_bottom - halo)
        spine = {layer: spine_tracks(design, supply, layer, *spine_range) for layer in SPINE_LAYERS}
        per_band = band_tracks(design, supply, copies, bands, size, ratio)
        supply_rows = supply_table(supply, copies, cuts, spine, reaches)
        runs = bus_runs(groups, cuts, supply, spine)
        heights = stack_heights(supply, spine)
    except (InputError, OSError) as error:
        sys.exit(f"spine_demand: {error}")

    report(design, cuts, places, counts, groups, how, crossing, repeaters, repeater_kinds, supply_rows,
           spine_range, halo, window, per_band, copies, reaches, runs, heights, spine[BAND_LAYER], args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
