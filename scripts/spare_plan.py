#!/usr/bin/env python3
import argparse
import collections
import csv
import math
import os
import re
import sys

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
KIT_LEF = os.path.join(FLOW_HOME, "platforms", "asap7", "lef")
CELL_LEFS = ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef")
SET_RC = os.path.join(FLOW_HOME, "platforms", "asap7", "setRC.tcl")

# SPARE GROUP
GROUP = [
    ("ff0", "SDFHx1_ASAP7_75t_R"), ("ff1", "SDFHx1_ASAP7_75t_R"), ("icg", "ICGx1_ASAP7_75t_L"),
    ("inv0", "INVxp67_ASAP7_75t_R"), ("inv1", "INVxp67_ASAP7_75t_R"), ("buf0", "BUFx2_ASAP7_75t_R"),
    ("nand0", "NAND2xp5_ASAP7_75t_R"), ("nand1", "NAND2xp5_ASAP7_75t_R"),
    ("nor0", "NOR2xp67_ASAP7_75t_R"), ("nor1", "NOR2xp67_ASAP7_75t_R"),
    ("ao0", "AO22x1_ASAP7_75t_R"), ("oa0", "OA22x2_ASAP7_75t_R"), ("hb0", "HB1xp67_ASAP7_75t_R"),
    ("tielo", "TIELOx1_ASAP7_75t_L"), ("tiehi", "TIEHIx1_ASAP7_75t_L"),
]
PCLK_ADDITION = [("pff0", "SDFHx1_ASAP7_75t_R"), ("pff1", "SDFHx1_ASAP7_75t_R"), ("picg", "ICGx1_ASAP7_75t_L")]
PORT_BUFFER = "BUFx2_ASAP7_75t_R"
PORT_TIE = "TIELOx1_ASAP7_75t_L"
SPARE_PORTS = 4
FLOP = "SDFHx1_ASAP7_75t_R"
CLOCK_GATE = "ICGx1_ASAP7_75t_L"
ROLE_MASTER = dict(GROUP + PCLK_ADDITION)

# A register with a synchronous reset and an enable, built on a spare flop
# whose only output is QN: a 2:1 mux (AO22 or OA22) that holds QN when the
# enable is low and so gives the complement, the enable's inverter, and a NOR2
# that clears D while the reset is high.
REGISTER_SHELL = [("2:1 mux, AO22 or OA22", 1), ("inverter of the enable", 1), ("NOR2 for the reset", 1)]
MUX_MASTERS = ("AO22x1_ASAP7_75t_R", "OA22x2_ASAP7_75t_R")

LEVELS = {
    "engine": {"design": "nias_engine", "die": 21685.7, "partitions": 0},
    "top": {"design": "nias_prc", "die": 152614.0, "partitions": 6},
}
PARTITION_MASTER = "nias_engine"
SETTINGS = {"engine": ("flow/engine_settings.tcl", "macro_halo_x", "macro_halo_y"),
            "top": ("flow/top_settings.tcl", "partition_halo_x", "partition_halo_y")}
PCLK_PREFIX = "u_apb_regs."
FILL_PREFIXES = ("FILLER", "DECAP")
TAP_PREFIX = "TAPCELL"
SPARE_PREFIX = "spare_"

WIRE_LENGTHS = (10, 20, 30, 40, 60)
WIRE_LAYERS = ("M2", "M3")
WIRE_VIAS = ("V1", "V2", "V2", "V1")
WIRE_DRIVERS = ("BUFx2_ASAP7_75t_R", "INVxp67_ASAP7_75t_R")
WIRE_LOAD = ("NAND2xp5_ASAP7_75t_R", "A")
REACH_DRIVER = "BUFx2_ASAP7_75t_R"
DATA_SLEW = 40.0
CLOCK_SLEW = 20.0
CLOCK_GHZ = 1.0
PCLK_GHZ = 0.1
SLEW_LIMIT = 320.0
WIRE_BUDGET = 20.0
# Elmore delay overstates the 50% point of a distributed wire (0.5 RC against
# about 0.38 RC); the far end's transition adds ln 9 times it to the driver's.
SLEW_FACTOR = math.log(9.0)


# Release 1.2's figures at TT (integration notes, Static IR drop and Power),
# to which the spares' current is added.
IR_REFERENCE = {"runs": "b9 AND t19", "partition_mw": 54.64, "block_mw": 343.7,
                "partition_ir": (0.560, 0.587), "top_ir": (1.474, 1.559)}


class InputError(Exception):
    pass


# LIBERTY
# Only the cells that the plan uses are parsed, each as a tree of groups and
# attributes. A table whose values do not fill its indices stops the run.

TOKEN = re.compile(r'"(?:[^"\\]|\\[\s\S])*"|[^\s(){}:;,"\\]+|[(){}:;,]')
COMMENT = re.compile(r"/\*.*?\*/", re.S)
CELL_HEAD = re.compile(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", re.M)
TEMPLATE = re.compile(r"(?:lu_table_template|power_lut_template)\s*\(\s*(\w+)\s*\)\s*\{([^}]*)\}")
VARIABLE = re.compile(r"variable_(\d)\s*:\s*(\w+)")


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = collections.defaultdict(list)
        self.groups = []

    def children(self, kind, name=None):
        return [group for group in self.groups if group.kind == kind and (name is None or group.args[:1] == [name])]


def unquote(word):
    return word[1:-1] if word.startswith('"') else word


def parse_body(tokens, position, group, where):
    while position < len(tokens):
        word = tokens[position]
        if word == "}":
            return position + 1
        if word == ";":
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else None
        if following == ":":
            group.attributes[word] = unquote(tokens[position + 2])
            position += 3
        elif following == "(":
            end = tokens.index(")", position)
            args = [unquote(item) for item in tokens[position + 2:end] if item != ","]
            position = end + 1
            if position < len(tokens) and tokens[position] == "{":
                child = Group(word, args)
                position = parse_body(tokens, position + 1, child, where)
                group.groups.append(child)
            else:
                group.complex[word].append(args)
        else:
            raise InputError(f"{where}: '{word}' not understood")
    raise InputError(f"{where}: group {group.kind} has no closing brace")


def parse_cell(text, where):
    tokens = [token for token in TOKEN.findall(COMMENT.sub(" ", text)) if token != "\\"]
    if tokens[:1] != ["cell"] or "{" not in tokens[:6]:
        raise InputError(f"{where}: not a cell group")
    opening = tokens.index("{")
    cell = Group("cell", [unquote(tokens[2])])
    parse_body(tokens, opening + 1, cell, where)
    return cell


def cell_text(text, start):
    depth = 0
    for match in re.finditer(r'[{}]|"(?:[^"\\]|\\[\s\S])*"', text[start:]):
        if match.group() == "{":
            depth += 1
        elif match.group() == "}":
            depth -= 1
            if depth == 0:
                return text[start:start + match.end()]
    return None


def read_corner(list_path, wanted):
    try:
        with open(list_path) as listing:
            paths = [line.strip() for line in listing if line.strip()]
    except OSError as error:
        raise InputError(f"{list_path}: {error.strerror}; run make libs first")
    corner = {"cells": {}, "templates": {}, "voltage": None, "files": paths}
    for path in paths:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise InputError(f"{path}: {error.strerror}")
        header = text[:CELL_HEAD.search(text).start()] if CELL_HEAD.search(text) else text
        check_units(header, path)
        for name, body in TEMPLATE.findall(header):
            corner["templates"][name] = dict(VARIABLE.findall(body))
        voltage = re.search(r"voltage_map\s*\(\s*VDD\s*,\s*([0-9.]+)\s*\)", header)
        if voltage:
            corner["voltage"] = float(voltage.group(1))
        for match in CELL_HEAD.finditer(text):
            if match.group(1) in wanted:
                body = cell_text(text, match.start())
                if body is None:
                    raise InputError(f"{path}: cell {match.group(1)} has no closing brace")
                corner["cells"][match.group(1)] = parse_cell(body.strip(), f"{path}: {match.group(1)}")
    missing = sorted(set(wanted) - set(corner["cells"]))
    if missing:
        raise InputError(f"{list_path}: no cell {', '.join(missing)} in the approved Liberty")
    if corner["voltage"] is None:
        raise InputError(f"{list_path}: no voltage_map for VDD")
    return corner


UNITS = {"time_unit": '"1ps"', "leakage_power_unit": '"1pW"', "capacitive_load_unit": "(1,ff)"}


def check_units(header, path):
    for name, expected in UNITS.items():
        match = re.search(rf"{name}\s*:?\s*([^;\n]+)", header)
        if match is None or match.group(1).replace(" ", "").strip() != expected:
            raise InputError(f"{path}: {name} is not {expected}")


class Table:
    def __init__(self, group, templates, where):
        self.where = f"{where} {group.kind}"
        template = group.args[0] if group.args else "scalar"
        self.variables = templates.get(template, {})
        if template != "scalar" and not self.variables:
            raise InputError(f"{self.where}: template {template} not found")
        try:
            self.index = [[float(word) for word in group.complex[f"index_{axis}"][0][0].split(",")]
                          for axis in (1, 2) if group.complex.get(f"index_{axis}")]
            rows = [[float(word) for word in row.split(",")] for row in group.complex["values"][0]]
        except (IndexError, ValueError):
            raise InputError(f"{self.where}: unreadable table")
        shape = [len(axis) for axis in self.index]
        if template == "scalar":
            ok = len(rows) == 1 and len(rows[0]) == 1
        elif len(shape) == 1:
            ok = len(rows) == 1 and len(rows[0]) == shape[0]
        else:
            ok = len(rows) == shape[0] and all(len(row) == shape[1] for row in rows)
        if not ok:
            raise InputError(f"{self.where}: {sum(len(row) for row in rows)} values do not fill indices {shape}")
        self.rows = rows

    def value(self, slew, load=0.0):
        if not self.index:
            return self.rows[0][0]
        points = {"input_net_transition": slew, "input_transition_time": slew,
                  "total_output_net_capacitance": load}
        try:
            first = points[self.variables["1"]]
            if len(self.index) == 1:
                return interpolate(self.index[0], self.rows[0], first)
            second = points[self.variables["2"]]
        except KeyError as error:
            raise InputError(f"{self.where}: variable {error} not used here")
        column = [interpolate(self.index[1], row, second) for row in self.rows]
        return interpolate(self.index[0], column, first)


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    upper = 1
    while upper < len(axis) - 1 and point > axis[upper]:
        upper += 1
    low, high = axis[upper - 1], axis[upper]
    share = (point - low) / (high - low)
    return values[upper - 1] + share * (values[upper] - values[upper - 1])


# CELL FIGURES

def leakage_nw(cell, where):
    plain = [group for group in cell.children("leakage_power") if "when" not in group.attributes]
    if not plain:
        raise InputError(f"{where}: {cell.args[0]} has no leakage without a condition")
    return sum(float(group.attributes["value"]) for group in plain) / 1000.0


def pin(cell, name, where):
    found = cell.children("pin", name)
    if not found:
        raise InputError(f"{where}: {cell.args[0]} has no pin {name}")
    return found[0]


def capacitance(cell, name, where):
    return float(pin(cell, name, where).attributes["capacitance"])


def condition_holds(expression, state):
    python = expression.replace("!", " not ").replace("*", " and ").replace("&", " and ") \
                       .replace("+", " or ").replace("|", " or ")
    try:
        return bool(eval(python, {"__builtins__": {}}, state))
    except Exception:
        raise InputError(f"condition '{expression}' not evaluated with {sorted(state)}")


def pin_energy_fj(cell, name, states, slew, corner, where):
    """Internal energy of one rise and one fall at an input pin, over both
    supply pins, averaged over the states given; the pin's own charge apart."""
    total = 0.0
    for state in states:
        matched = False
        for group in pin(cell, name, where).children("internal_power"):
            if "related_pin" in group.attributes:
                continue
            if "when" in group.attributes and not condition_holds(group.attributes["when"], state):
                continue
            matched = True
            for kind in ("rise_power", "fall_power"):
                for table in group.children(kind):
                    total += Table(table, corner["templates"], f"{where}: {cell.args[0]}/{name}").value(slew)
        if not matched:
            raise InputError(f"{where}: {cell.args[0]}/{name} has no internal power for {state}")
    return total / len(states)


def arc_tables(cell, output, related, where):
    arcs = [group for group in pin(cell, output, where).children("timing")
            if group.attributes.get("related_pin") == related and "when" not in group.attributes]
    if not arcs:
        raise InputError(f"{where}: {cell.args[0]} has no arc {related} to {output}")
    return arcs[0]


def stage(cell, load, slew, corner, where):
    """Worst of rise and fall: delay and output transition at a load."""
    output = [group for group in cell.children("pin") if "function" in group.attributes][0]
    inputs = sorted(group.args[0] for group in cell.children("pin")
                    if group.attributes.get("direction") == "input")
    arc = arc_tables(cell, output.args[0], inputs[0], where)
    figures = []
    for delay, transition in (("cell_rise", "rise_transition"), ("cell_fall", "fall_transition")):
        delay_table = Table(arc.children(delay)[0], corner["templates"], f"{where}: {cell.args[0]}")
        transition_table = Table(arc.children(transition)[0], corner["templates"], f"{where}: {cell.args[0]}")
        figures.append((delay_table.value(slew, load), transition_table.value(slew, load)))
    return max(figure[0] for figure in figures), max(figure[1] for figure in figures)


# LEF AND RC

def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        try:
            with open(path) as handle:
                for line in handle:
                    words = line.split()
                    if words[:1] in (["MACRO"], ["SITE"]) and len(words) == 2:
                        macro = words[1]
                        sizes[macro] = {"size": None, "class": None}
                    elif macro and words[:1] == ["SIZE"]:
                        sizes[macro]["size"] = (float(words[1]), float(words[3]))
                    elif macro and words[:1] == ["CLASS"]:
                        sizes[macro]["class"] = words[1]
                    elif macro and words == ["END", macro]:
                        macro = None
        except (OSError, ValueError, IndexError) as error:
            raise InputError(f"{path}: {error}")
    return sizes


def read_rc(path):
    layers = {}
    try:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] != ["set_layer_rc"]:
                    continue
                options = dict(zip(words[1::2], words[2::2]))
                name = options.get("-layer") or options.get("-via")
                layers[name] = (float(options["-resistance"]), float(options.get("-capacitance", 0.0)))
    except (OSError, ValueError, KeyError) as error:
        raise InputError(f"{path}: {error}")
    for name in WIRE_LAYERS + WIRE_VIAS:
        if name not in layers:
            raise InputError(f"{path}: no RC for {name}")
    return layers


def wire(length, rc, load):
    """Elmore delay and capacitance of a route split evenly over the ECO layers."""
    resistance = sum(rc[layer][0] for layer in WIRE_LAYERS) / len(WIRE_LAYERS) * length
    wire_capacitance = sum(rc[layer][1] for layer in WIRE_LAYERS) / len(WIRE_LAYERS) * length
    vias = [rc[via][0] for via in WIRE_VIAS]
    half = len(vias) // 2
    delay = (sum(vias[:half]) * (wire_capacitance + load) + resistance * (wire_capacitance / 2 + load)
             + sum(vias[half:]) * load)
    return delay, wire_capacitance


def spare_wire(driver, length, corner, rc, where):
    load_cell, load_pin = WIRE_LOAD
    load = capacitance(corner["cells"][load_cell], load_pin, where)
    wire_delay, wire_capacitance = wire(length, rc, load)
    delay, transition = stage(corner["cells"][driver], wire_capacitance + load, DATA_SLEW, corner, where)
    far_transition = math.hypot(transition, SLEW_FACTOR * wire_delay)
    return delay + wire_delay, far_transition


# LEVEL AREA
# The level's own standard cells from its routed DEF, without fill, decap,
# taps or spares. Utilization counts cells, taps and macros over the core,
# as the floorplan does; at the top it is the density of the rows between
# the partitions.

def read_settings(path):
    values = {}
    try:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*set\s+(\w+)\s+(\S.*?)\s*$", line)
                if not match:
                    continue
                text = re.sub(r"^\[expr\s*\{(.*)\}\]$", r"\1", match.group(2))
                text = re.sub(r"\$(\w+)", lambda name: str(values.get(name.group(1), "nan")), text)
                if re.fullmatch(r"[0-9.+\-*/() ]+", text):
                    values[match.group(1)] = float(eval(text, {"__builtins__": {}}))
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    return values


def read_level_def(path, sizes):
    figures = {"die": None, "cells": 0.0, "count": 0, "taps": 0.0, "macros": 0.0, "rows": 0.0,
               "row_boxes": [], "blocks": [], "pclk": [], "placed": True}
    units = 1000.0
    section = False
    try:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "UNITS":
                    units = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(word) for word in words if re.fullmatch(r"-?[0-9.]+", word)]
                    figures["die"] = (numbers[2] - numbers[0]) * (numbers[3] - numbers[1]) / units ** 2
                elif words[0] == "ROW":
                    site = sizes.get(words[2], {}).get("size")
                    if site is None:
                        raise InputError(f"{path}: site {words[2]} not in the LEFs")
                    x, y = float(words[3]) / units, float(words[4]) / units
                    width = int(words[7]) * float(words[11]) / units
                    figures["rows"] += width * site[1]
                    figures["row_boxes"].append((x, y, x + width, y + site[1]))
                elif words[0] == "COMPONENTS":
                    section = True
                elif words[:2] == ["END", "COMPONENTS"]:
                    break
                elif section and words[0] == "-":
                    name, master = words[1], words[2]
                    if master not in sizes or sizes[master]["size"] is None:
                        raise InputError(f"{path}: master {master} not in the LEFs")
                    width, height = sizes[master]["size"]
                    if sizes[master]["class"] == "BLOCK":
                        at = words.index("(")
                        x, y = float(words[at + 1]) / units, float(words[at + 2]) / units
                        if words[at + 4] in ("E", "W", "FE", "FW"):
                            width, height = height, width
                        figures["blocks"].append((x, y, x + width, y + height))
                        if master != PARTITION_MASTER:
                            figures["macros"] += width * height
                    elif master.startswith(FILL_PREFIXES) or name.startswith(SPARE_PREFIX):
                        continue
                    elif master.startswith(TAP_PREFIX):
                        figures["taps"] += width * height
                    else:
                        figures["cells"] += width * height
                        figures["count"] += 1
                        figures["placed"] = figures["placed"] and "(" in words
                        if name.startswith(PCLK_PREFIX) and master.startswith("SDFH") and "(" in words:
                            at = words.index("(")
                            figures["pclk"].append((float(words[at + 1]) / units, float(words[at + 2]) / units))
    except (OSError, ValueError, IndexError) as error:
        raise InputError(f"{path}: {error}")
    if figures["die"] is None or not figures["rows"]:
        raise InputError(f"{path}: no DIEAREA or no ROW")
    return figures


# GRID ESTIMATE
# The rows' bounding box less every block and its halo, cut into vertical
# slabs at the blocks' edges; neighbouring slabs with the same free spans
# join. Each free rectangle holds a grid of its own at the pitch, one group
# in each cell of at most a pitch square, so no point lies farther than the
# pitch (Manhattan) from its group. Groups added for cells beyond the reach
# are not estimated.

def free_rectangles(layout, halo):
    rows = layout["row_boxes"]
    core = (min(box[0] for box in rows), min(box[1] for box in rows),
            max(box[2] for box in rows), max(box[3] for box in rows))
    keepouts = [(box[0] - halo[0], box[1] - halo[1], box[2] + halo[0], box[3] + halo[1])
                for box in layout["blocks"]]
    edges = sorted({core[0], core[2]} | {min(max(edge, core[0]), core[2])
                                         for box in keepouts for edge in (box[0], box[2])})
    slabs = []
    for left, right in zip(edges, edges[1:]):
        if right - left < 1e-6:
            continue
        middle = (left + right) / 2
        spans = [(core[1], core[3])]
        for box in keepouts:
            if box[0] < middle < box[2]:
                spans = [piece for low, high in spans for piece in
                         ((low, min(high, box[1])), (max(low, box[3]), high)) if piece[1] - piece[0] > 1e-6]
        if slabs and slabs[-1][2] == spans and abs(slabs[-1][1] - left) < 1e-6:
            slabs[-1][1] = right
        else:
            slabs.append([left, right, spans])
    return [(left, low, right, high) for left, right, spans in slabs for low, high in spans]


def grid_groups(rectangles, pitch):
    points = []
    for left, low, right, high in rectangles:
        columns = math.ceil((right - left) / pitch - 1e-9)
        lines = math.ceil((high - low) / pitch - 1e-9)
        for column in range(columns):
            for line in range(lines):
                points.append((left + (column + 0.5) * (right - left) / columns,
                               low + (line + 0.5) * (high - low) / lines))
    return points


# COUNTS

def counts_from_options(level, groups, pclk_groups):
    counts = collections.Counter()
    for _, master in GROUP:
        counts[master] += groups
    for _, master in PCLK_ADDITION:
        counts[master] += pclk_groups
    copies = max(LEVELS[level]["partitions"], 1)
    counts[PORT_BUFFER] += 2 * SPARE_PORTS * copies
    counts[PORT_TIE] += copies
    return counts


def counts_from_map(path):
    counts = collections.Counter()
    groups = set()
    pclk = set()
    ports = 0
    try:
        with open(path, newline="") as handle:
            reader = csv.DictReader(handle, delimiter="\t")
            fields = reader.fieldnames or []
            if "name" not in fields:
                raise InputError(f"{path}: no 'name' column")
            for row in reader:
                name = row["name"]
                master = row.get("master") or row.get("cell")
                match = re.fullmatch(r"spare_g(\d+)_(\w+)", name)
                if master is None and match:
                    master = ROLE_MASTER.get(match.group(2))
                if re.fullmatch(r"spare_(port|e\d+)_(in|out)\d+", name):
                    ports += 1
                    master = master or PORT_BUFFER
                if master is None:
                    raise InputError(f"{path}: no master for {name}")
                counts[master] += 1
                if match:
                    groups.add(int(match.group(1)))
                    if match.group(2) == "picg":
                        pclk.add(int(match.group(1)))
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    return counts, len(groups), len(pclk), ports


# REPORT

def main():
    parser = argparse.ArgumentParser(description="Spare cell plan: group, reach, power and totals per level")
    parser.add_argument("--libs", default="build/libs")
    parser.add_argument("--lef", action="append", help="cell LEF (default: the kit's L, R and SL)")
    parser.add_argument("--rc", default=SET_RC)
    parser.add_argument("--budget", type=float, default=WIRE_BUDGET, help="ps at SS for a spare's wire")
    for level in LEVELS:
        parser.add_argument(f"--{level}-groups", type=int, help="spare groups at this level")
        parser.add_argument(f"--{level}-pclk-groups", type=int, default=0, help="of them, groups with pclk flops")
        parser.add_argument(f"--{level}-map", help="the level's spare map, which gives the counts")
        parser.add_argument(f"--{level}-def", help="the level's routed DEF, for its cell area and utilization")
    args = parser.parse_args()

    try:
        report(args)
    except InputError as error:
        print(f"SPARE PLAN FAIL: {error}")
        return 1
    return 0


def report(args):
    masters = sorted(set(ROLE_MASTER.values()) | {PORT_BUFFER, PORT_TIE, WIRE_LOAD[0]})
    corners = {name: read_corner(os.path.join(args.libs, f"{name}.list"), masters) for name in ("TT", "SS")}
    lefs = args.lef or [os.path.join(KIT_LEF, name) for name in CELL_LEFS]
    sizes = read_lef_sizes(lefs)
    rc = read_rc(args.rc)
    for master in masters:
        if master not in sizes or sizes[master]["size"] is None:
            raise InputError(f"no LEF size for {master}")
        liberty_area = float(corners["SS"]["cells"][master].attributes["area"])
        width, height = sizes[master]["size"]
        if abs(liberty_area - width * height) > 1e-4:
            raise InputError(f"{master}: Liberty area {liberty_area} against LEF {width} x {height}")
    area = {master: sizes[master]["size"][0] * sizes[master]["size"][1] for master in masters}

    print("Liberty: the yield-approved files in", args.libs, "(TT and SS)")
    print("LEF:", ", ".join(os.path.basename(path) for path in lefs))
    print("RC:", args.rc)
    print()

    # GROUP
    print("SPARE GROUP")
    print(f"  {'role':6} {'master':24} {'area um2':>9}")
    for role, master in GROUP:
        print(f"  {role:6} {master:24} {area[master]:9.4f}")
    group_area = sum(area[master] for _, master in GROUP)
    pclk_area = sum(area[master] for _, master in PCLK_ADDITION)
    print(f"  group: {len(GROUP)} cells, {group_area:.4f} um2")
    print(f"  pclk addition (pff0, pff1, picg): {len(PCLK_ADDITION)} cells, {pclk_area:.4f} um2")
    print()

    # GATE-TO-FLOP RATIO
    flops = sum(1 for _, master in GROUP if master == FLOP)
    gates = [master for _, master in GROUP if master not in (FLOP, CLOCK_GATE) and not master.startswith(("TIE", "HB"))]
    shell = sum(number for _, number in REGISTER_SHELL)
    muxes = sum(1 for master in gates if master in MUX_MASTERS)
    print("GATE-TO-FLOP RATIO")
    print("  A spare flop has no reset pin and only QN, so a reset register with an enable needs:")
    for item, number in REGISTER_SHELL:
        print(f"    {number} x {item}")
    print(f"  {shell} gates a flop; the group's {flops} flops take {shell * flops} of its {len(gates)} gates "
          f"({muxes} muxes), and {len(gates) - shell * flops} are left for the new logic")
    print(f"  gate-to-flop ratio {len(gates) / flops:.1f} (hold delay cell, ties and clock gate apart)")
    if muxes < flops or len(gates) < shell * flops:
        raise InputError("the group cannot build a reset register with an enable on each spare flop")
    print()

    # REACH
    ss = corners["SS"]
    print("SPARE WIRE AT SS")
    load_cell, load_pin = WIRE_LOAD
    print(f"  assumed: input transition {DATA_SLEW:.0f} ps; load {load_cell}/{load_pin} "
          f"({capacitance(ss['cells'][load_cell], load_pin, 'SS'):.3f} fF); route half on "
          f"{' and half on '.join(WIRE_LAYERS)} with vias {' '.join(WIRE_VIAS)}; Elmore wire delay; "
          f"worst of rise and fall")
    header = "  {:>6}".format("L um") + "".join(f" {driver.split('_')[0] + ' ps':>12} {'added':>7} {'slew':>6}"
                                              for driver in WIRE_DRIVERS)
    print(header)
    bare = {driver: spare_wire(driver, 0.0, ss, rc, "SS")[0] for driver in WIRE_DRIVERS}
    for length in (0,) + WIRE_LENGTHS:
        line = f"  {length:6d}"
        for driver in WIRE_DRIVERS:
            delay, transition = spare_wire(driver, float(length), ss, rc, "SS")
            line += f" {delay:12.1f} {delay - bare[driver]:7.1f} {transition:6.1f}"
        print(line)
    reach = {}
    for driver in WIRE_DRIVERS:
        length = 0
        while spare_wire(driver, length + 1.0, ss, rc, "SS")[0] - bare[driver] <= args.budget \
                and spare_wire(driver, length + 1.0, ss, rc, "SS")[1] <= SLEW_LIMIT:
            length += 1
            if length > 1000:
                raise InputError("the budget is never reached")
        reach[driver] = length
    pitch = 5 * (reach[REACH_DRIVER] // 5)
    print(f"  budget: a spare's wire may add {args.budget:.0f} ps at SS to the spare's own delay, "
          f"and its far end stays within the {SLEW_LIMIT:.0f} ps transition limit")
    print("  reach within the budget: " + ", ".join(f"{driver.split('_')[0]} {length} um"
                                                   for driver, length in reach.items()))
    print(f"  pitch: {pitch} um from the {REACH_DRIVER.split('_')[0]} reach, rounded down to 5 um; on a checkerboard "
          f"of that pitch no point lies farther than {pitch} um from a group in Manhattan distance")
    print()

    # POWER
    print("SPARE POWER PER GROUP")
    print(f"  assumed: leakage without a state condition; clock transition {CLOCK_SLEW:.0f} ps at "
          f"{CLOCK_GHZ:g} GHz (pclk {PCLK_GHZ:g} GHz); internal energy of both supply pins' tables; "
          f"a clock pin's own charge C V^2 f is drawn through the tree's driver and counted beside it")
    power = {}
    print(f"  {'master':24} {'TT nW':>8} {'SS nW':>8}")
    leakage = {name: {master: leakage_nw(corner["cells"][master], name) for master in masters}
               for name, corner in corners.items()}
    for master in sorted({master for _, master in GROUP + PCLK_ADDITION}):
        print(f"  {master:24} {leakage['TT'][master]:8.3f} {leakage['SS'][master]:8.3f}")
    for name, corner in corners.items():
        voltage = corner["voltage"]
        gate = corner["cells"][CLOCK_GATE]
        flop = corner["cells"][FLOP]
        gated_states = [{"ENA": 0, "SE": 0, "GCLK": 0, "CLK": 0}]
        flop_states = [{"D": 0, "SE": 0, "SI": si, "QN": 1, "CLK": 0} for si in (0, 1)]
        gate_internal = pin_energy_fj(gate, "CLK", gated_states, CLOCK_SLEW, corner, name) * CLOCK_GHZ
        gate_charge = capacitance(gate, "CLK", name) * voltage ** 2 * CLOCK_GHZ
        flop_internal = pin_energy_fj(flop, "CLK", flop_states, CLOCK_SLEW, corner, name) * CLOCK_GHZ
        flop_charge = capacitance(flop, "CLK", name) * voltage ** 2 * CLOCK_GHZ
        group_leakage = sum(leakage[name][master] for _, master in GROUP) / 1000.0
        pclk_leakage = sum(leakage[name][master] for _, master in PCLK_ADDITION) / 1000.0
        gated = gate_internal + gate_charge
        running = flops * (flop_internal + flop_charge)
        pclk_gated = (gate_internal + gate_charge) * PCLK_GHZ / CLOCK_GHZ
        power[name] = {"leakage": group_leakage, "gated": gated, "running": running,
                       "pclk_leakage": pclk_leakage, "pclk_gated": pclk_gated,
                       "port": leakage[name][PORT_BUFFER] / 1000.0, "tie": leakage[name][PORT_TIE] / 1000.0}
        print(f"  {name} ({voltage:g} V): group leakage {group_leakage:.4f} uW; clock gate, enable low: "
              f"CLK internal {gate_internal:.3f} uW + pin charge {gate_charge:.3f} uW = {gated:.3f} uW; "
              f"the {flops} flops on a running clock instead: {flops} x ({flop_internal:.3f} + "
              f"{flop_charge:.3f}) = {running:.3f} uW; group {group_leakage + gated:.3f} uW gated, "
              f"{group_leakage + running:.3f} uW on a running clock; pclk addition {pclk_leakage:.4f} uW "
              f"leakage + {pclk_gated:.3f} uW gate")
    print()

    # TOTALS
    print("TOTALS PER LEVEL")
    added_mw = {}
    for level, figures in LEVELS.items():
        def_path = getattr(args, f"{level}_def")
        layout = None
        if def_path:
            layout = read_level_def(def_path, read_lef_sizes(lefs + level_lefs(level, def_path)))
            if abs(layout["die"] - figures["die"]) > 0.5:
                raise InputError(f"{def_path}: die {layout['die']:.1f} um2, not the locked {figures['die']:.1f}")
        source_map = getattr(args, f"{level}_map")
        groups = getattr(args, f"{level}_groups")
        pclk_groups = getattr(args, f"{level}_pclk_groups")
        if source_map:
            counts, groups, pclk_groups, port_number = counts_from_map(source_map)
            source = f"spare map {source_map}"
        elif groups is not None:
            counts = counts_from_options(level, groups, pclk_groups)
            port_number = sum(counts_from_options(level, 0, 0).values())
            source = "counts given on the command line"
        elif layout is not None:
            settings_path, halo_x, halo_y = SETTINGS[level]
            settings = read_settings(os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir,
                                                  settings_path))
            if halo_x not in settings or halo_y not in settings:
                raise InputError(f"{settings_path}: no {halo_x} or {halo_y}")
            rectangles = free_rectangles(layout, (settings[halo_x], settings[halo_y]))
            points = grid_groups(rectangles, pitch)
            pclk_groups = sum(1 for x, y in points
                              if any(abs(x - px) + abs(y - py) <= pitch for px, py in layout["pclk"]))
            groups = len(points)
            counts = counts_from_options(level, groups, pclk_groups)
            port_number = sum(counts_from_options(level, 0, 0).values())
            free = sum((box[2] - box[0]) * (box[3] - box[1]) for box in rectangles)
            source = (f"grid estimate at {pitch} um over {len(rectangles)} free rectangles of {free:,.0f} um2 "
                      f"(halo {settings[halo_x]:g} x {settings[halo_y]:g} um), pclk groups within {pitch} um of "
                      f"{len(layout['pclk'])} {PCLK_PREFIX}* flops")
        else:
            raise InputError(f"{figures['design']}: no count given (--{level}-groups, --{level}-map or "
                             f"--{level}-def)")
        for master in counts:
            if master not in area:
                raise InputError(f"{level}: master {master} is not a spare master")
        cells = sum(counts.values())
        spare_area = sum(area[master] * number for master, number in counts.items())
        print(f"  {figures['design']}: {source}")
        print(f"    {groups} groups, {pclk_groups} of them with pclk flops, {port_number} port cells; "
              f"{cells} cells, {spare_area:.1f} um2, {100 * spare_area / figures['die']:.2f}% of the die "
              f"({figures['die']:,.1f} um2)")
        if layout is not None:
            used = layout["cells"] + layout["taps"] + layout["macros"]
            boxes = layout["row_boxes"]
            if figures["partitions"]:
                base, base_name = layout["rows"], "rows between the partitions"
            else:
                base = (max(box[2] for box in boxes) - min(box[0] for box in boxes)) * \
                       (max(box[3] for box in boxes) - min(box[1] for box in boxes))
                base_name = "core"
            print(f"    {base_name} {base:,.1f} um2, of which the spares take {100 * spare_area / base:.2f}%")
            if layout["placed"]:
                print(f"    layout {def_path}: {layout['count']} cells of {layout['cells']:,.1f} um2 without taps, "
                      f"fill and spares, to which the spares add {100 * spare_area / layout['cells']:.2f}%; cells, "
                      f"taps and macros over the {base_name} {100 * used / base:.2f}% -> "
                      f"{100 * (used + spare_area) / base:.2f}%")
        added_mw[level] = {}
        for name in ("TT", "SS"):
            spare_leakage = sum(leakage[name][master] * number for master, number in counts.items()) / 1000.0
            clock = groups * power[name]["gated"] + pclk_groups * power[name]["pclk_gated"]
            running = groups * power[name]["running"] + pclk_groups * power[name]["running"] * PCLK_GHZ / CLOCK_GHZ
            added_mw[level][name] = (spare_leakage + clock) / 1000.0
            print(f"    {name}: leakage {spare_leakage:.3f} uW + clock gates {clock:.3f} uW = "
                  f"{spare_leakage + clock:.3f} uW; with the flops on a running clock and no gate it would "
                  f"be {spare_leakage - groups * leakage[name][CLOCK_GATE] / 1000 + running:.3f} uW")
    print()

    # IR SCALED BY CURRENT
    if set(added_mw) == set(LEVELS):
        reference = IR_REFERENCE
        partition_mw = reference["partition_mw"] + added_mw["engine"]["TT"]
        block_mw = reference["block_mw"] + LEVELS["top"]["partitions"] * added_mw["engine"]["TT"] + \
            added_mw["top"]["TT"]
        print(f"IR AT TT, SCALED BY CURRENT FROM {reference['runs']} (est.)")
        print(f"  partition {reference['partition_mw']} -> {partition_mw:.3f} mW, block {reference['block_mw']} -> "
              f"{block_mw:.3f} mW")
        for rail, partition_drop, top_drop in zip(("VDD", "VSS"), reference["partition_ir"], reference["top_ir"]):
            new_partition = partition_drop * partition_mw / reference["partition_mw"]
            new_top = top_drop * block_mw / reference["block_mw"]
            print(f"  {rail}: partition {partition_drop:.3f}% -> {new_partition:.4f}%, top {top_drop:.3f}% -> "
                  f"{new_top:.4f}%, left to the chip {3.0 - partition_drop - top_drop:.3f}% -> "
                  f"{3.0 - new_partition - new_top:.4f}%")
        print()
    print("SPARE PLAN PASS")


def level_lefs(level, def_path):
    extra = [os.path.join(KIT_LEF, "asap7_tech_1x_201209.lef"), os.path.join(KIT_LEF, "fakeram_256x64.lef")]
    if level == "top":
        # the build folder that holds both levels: the top's DEF sits in top/ or top/eco/
        folder = os.path.dirname(os.path.abspath(def_path))
        for _ in range(3):
            folder = os.path.dirname(folder)
            candidate = os.path.join(folder, "engine", "views", "nias_engine.lef")
            if os.path.exists(candidate):
                break
        extra.append(candidate)
    return extra


if __name__ == "__main__":
    sys.exit(main())
