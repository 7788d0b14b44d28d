#!/usr/bin/env python3
import argparse
import collections
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_shift_check  # noqa: E402
import spine_demand  # noqa: E402
import stage_report  # noqa: E402
import unit_area  # noqa: E402

SPARE_PREFIX = "spare_"
COLUMNS = ("name", "master", "kind", "group", "x_um", "y_um", "region", "clock", "clock_gate", "chain")
USE_COLUMN = "use"
KINDS = ("flop", "clock_gate", "inverter", "buffer", "nand2", "nor2", "ao22", "oa22", "hold_delay", "tie_low",
         "tie_high", "port_buffer")
FUNCTION_KINDS = {"SDFH": "flop", "SDFL": "flop", "ICG": "clock_gate", "INV": "inverter", "BUF": "buffer",
                  "NAND2": "nand2", "NOR2": "nor2", "AO22": "ao22", "OA22": "oa22", "HB1": "hold_delay",
                  "HB2": "hold_delay", "HB3": "hold_delay", "HB4": "hold_delay", "TIELO": "tie_low",
                  "TIEHI": "tie_high"}
ROLE_KINDS = {"ff": "flop", "pff": "flop", "icg": "clock_gate", "picg": "clock_gate", "inv": "inverter",
              "buf": "buffer", "nand": "nand2", "nor": "nor2", "ao": "ao22", "oa": "oa22", "hb": "hold_delay",
              "tielo": "tie_low", "tiehi": "tie_high"}
GROUP_CELL = re.compile(r"spare_g(\d+)_([a-z]+?)\d*$")
PORT_CELL = re.compile(r"spare_(port|e\d+)_(in|out)\d+$")
PORT_OTHER = re.compile(r"spare_(port|e\d+)_")
CELL_FUNCTION = re.compile(r"^([A-Z]+\d*)x")
REGIONS = {"engine": ("core", "macro gap"), "top": unit_area.REGIONS}
DESIGNS = {"engine": "nias_engine", "top": "nias_prc"}
PERCENTILES = (("max", 1.0), ("p99", 0.99), ("median", 0.5))


class MapError(Exception):
    pass


def is_spare(name):
    return name.startswith(SPARE_PREFIX)


def is_standard_cell(master):
    return bool(stage_report.FLAVOUR.search(master)) and not stage_report.PHYSICAL_ONLY.match(master)


def is_register(master):
    return bool(scan_shift_check.FLOP_CELL.match(master))


# KIND AND GROUP
# The role in a group cell's name and its master must name the same kind;
# the buffers on the spare ports are told by their names.

def kind_of(name, master):
    match = CELL_FUNCTION.match(master)
    by_master = FUNCTION_KINDS.get(match.group(1)) if match else None
    if PORT_CELL.match(name):
        if by_master != "buffer":
            raise MapError(f"{name}: a port spare of master {master}, not a buffer")
        return "port_buffer", None
    if by_master is None:
        raise MapError(f"{name}: master {master} is no spare kind")
    group = GROUP_CELL.match(name)
    if group and group.group(2) in ROLE_KINDS and ROLE_KINDS[group.group(2)] != by_master:
        raise MapError(f"{name}: its name says {ROLE_KINDS[group.group(2)]}, its master {master} is a {by_master}")
    if group and group.group(2) not in ROLE_KINDS:
        return by_master, f"{name}: role '{group.group(2)}' is not a group role, kind {by_master} from its master"
    return by_master, None


def group_of(name):
    match = GROUP_CELL.match(name)
    if match:
        return match.group(1)
    match = PORT_OTHER.match(name)
    if match:
        return match.group(1)
    return "-"


# CLOCKS
# A clock net is followed up through repeaters and clock gates to the port
# that drives it; the first gate met is the sink's clock gate.

class ClockTracer:
    def __init__(self, design, library):
        self.design = design
        self.library = library
        self.net_of = {}
        self.driver = {}
        self.repeaters = spine_demand.repeater_masters(library)
        self.known = {}
        for net_name, connections, _ in design["nets"]:
            for instance, pin in connections:
                self.net_of[(instance, pin)] = net_name
                if self.drives(instance, pin):
                    self.driver[net_name] = (instance, pin)

    def drives(self, instance, pin):
        if instance == "PIN":
            port = self.design["pins"].get(pin)
            return port is not None and port["direction"] == "INPUT"
        component = self.design["components"].get(instance)
        if component is None:
            raise MapError(f"instance {instance} of a net is not in COMPONENTS")
        macro = self.library["macros"].get(component[0])
        if macro is None:
            raise MapError(f"master {component[0]} of {instance} is in no LEF")
        return pin in macro["pins"] and macro["pins"][pin]["direction"] == "OUTPUT"

    def input_pin(self, master):
        macro = self.library["macros"][master]
        if "GCLK" in macro["pins"] and "CLK" in macro["pins"]:
            return "CLK", True
        if master in self.repeaters:
            inputs = [name for name, pin in macro["pins"].items()
                      if pin["direction"] == "INPUT" and pin["use"] not in spine_demand.SUPPLY_USES]
            return inputs[0], False
        return None, False

    def source(self, net, depth=0):
        # Returns the clock port and the nearest clock gate above the net.
        if net is None:
            return "-", "-"
        if net in self.known:
            return self.known[net]
        result = ("-", "-")
        driver = self.driver.get(net)
        if driver is not None and depth < 200:
            instance, pin = driver
            if instance == "PIN":
                result = (pin, "-")
            else:
                pin_in, is_gate = self.input_pin(self.design["components"][instance][0])
                if pin_in is not None:
                    clock, gate = self.source(self.net_of.get((instance, pin_in)), depth + 1)
                    result = (clock, instance if is_gate else gate)
        self.known[net] = result
        return result

    def of_pin(self, instance, pin):
        return self.source(self.net_of.get((instance, pin)))


# REGIONS
# The top's regions are the spine, the channels and the margins. The
# partition's macro row stands along its north edge, and the rows in its
# band (from the halo below the macros up) hold cells only in the gap
# between the macro pairs.

def region_finder(level, design, library, settings):
    units = design["units"]
    if level == "top":
        copies, columns, spine, _ = unit_area.partition_layout(design, library, settings)
        boxes = [copy["box"] for copy in copies]
        return (lambda x, y: unit_area.region_of(x, y, spine, columns)), boxes
    macro_master = settings["macro_master"]
    macros = []
    for name, (master, x, y, _) in design["components"].items():
        if master == macro_master:
            width, height = library["macros"][master]["size"]
            macros.append((x, y, x + round(width * units), y + round(height * units)))
    if not macros:
        raise MapError(f"no {macro_master} in the partition's COMPONENTS")
    band = min(box[1] for box in macros) - float(settings["macro_halo_y"]) * units
    return (lambda x, y: "macro gap" if y >= band else "core"), macros


# NEAREST POINT
# Points sit in square buckets; rings of buckets are searched outward until
# no farther ring can hold a nearer point.

class Nearest:
    def __init__(self, points, bucket):
        self.bucket = bucket
        self.buckets = collections.defaultdict(list)
        for x, y in points:
            self.buckets[(int(x // bucket), int(y // bucket))].append((x, y))
        self.columns = (min(key[0] for key in self.buckets), max(key[0] for key in self.buckets))
        self.rows = (min(key[1] for key in self.buckets), max(key[1] for key in self.buckets))

    def distance(self, x, y):
        column, row = int(x // self.bucket), int(y // self.bucket)
        last = max(abs(column - self.columns[0]), abs(column - self.columns[1]),
                   abs(row - self.rows[0]), abs(row - self.rows[1]))
        best = math.inf
        for ring in range(last + 1):
            for i in range(-ring, ring + 1):
                for j in (range(-ring, ring + 1) if abs(i) == ring else (-ring, ring)):
                    for point_x, point_y in self.buckets.get((column + i, row + j), ()):
                        best = min(best, abs(point_x - x) + abs(point_y - y))
            if best <= ring * self.bucket:
                break
        return best


def percentiles(values):
    ordered = sorted(values)
    return [ordered[max(0, math.ceil(share * len(ordered)) - 1)] for _, share in PERCENTILES]


# MAP

def build_map(level, design, library, settings, chains_path):
    units = design["units"]
    region, outlines = region_finder(level, design, library, settings)
    tracer = ClockTracer(design, library)
    try:
        chains = scan_shift_check.read_chains(chains_path)
    except (OSError, ValueError, IndexError, KeyError) as error:
        raise MapError(f"chain list {chains_path}: {error}")
    chain_of = {flop: index for index, chain in chains.items() for flop in chain["flops"]}

    rows = []
    notes = []
    for name, (master, x, y, _) in sorted(design["components"].items()):
        if not is_spare(name):
            continue
        kind, note = kind_of(name, master)
        if note:
            notes.append(note)
        width, height = library["macros"][master]["size"]
        centre_x, centre_y = x + width * units / 2, y + height * units / 2
        clock = gate = chain = "-"
        if kind == "flop":
            clock, gate = tracer.of_pin(name, "CLK")
            if name not in chain_of:
                raise MapError(f"spare flop {name} is in no chain of {chains_path}")
            chain = str(chain_of[name])
            if not is_spare(gate):
                notes.append(f"spare flop {name} is clocked through {'no gate' if gate == '-' else gate}, "
                             f"not a spare clock gate")
        elif kind == "clock_gate":
            clock, _ = tracer.of_pin(name, "CLK")
        rows.append({"name": name, "master": master, "kind": kind, "group": group_of(name),
                     "x_um": f"{x / units:.3f}", "y_um": f"{y / units:.3f}", "region": region(centre_x, centre_y),
                     "clock": clock, "clock_gate": gate, "chain": chain,
                     "centre": (centre_x / units, centre_y / units)})
    if not rows:
        raise MapError(f"no instance named {SPARE_PREFIX}* in the layout")

    # CHAIN DOMAINS
    # A chain shifts in one clock domain, so a spare flop must share the
    # clock of its chain's design registers.
    for row in rows:
        if row["kind"] != "flop" or row["clock"] == "-":
            continue
        clocks = {tracer.of_pin(flop, "CLK")[0] for flop in chains[int(row["chain"])]["flops"]
                  if flop in design["components"] and not is_spare(flop)} - {"-"}
        if clocks and row["clock"] not in clocks:
            raise MapError(f"spare flop {row['name']} on {row['clock']} is stitched into chain {row['chain']} "
                           f"of {' and '.join(sorted(clocks))} registers")
    return rows, notes, tracer, outlines


def write_map(rows, path, used=None):
    columns = COLUMNS + ((USE_COLUMN,) if used is not None else ())
    with open(path, "w") as handle:
        handle.write("\t".join(columns) + "\n")
        for row in rows:
            values = [row[column] for column in COLUMNS]
            if used is not None:
                values.append(used.get(row["name"], "-"))
            handle.write("\t".join(values) + "\n")


def read_map(path):
    rows = {}
    with open(path) as handle:
        header = tuple(handle.readline().rstrip("\n").split("\t"))
        if header not in (COLUMNS, COLUMNS + (USE_COLUMN,)):
            raise MapError(f"{path}: header is not {' '.join(COLUMNS)}, with or without {USE_COLUMN}")
        for number, line in enumerate(handle, 2):
            words = line.rstrip("\n").split("\t")
            if len(words) != len(header):
                raise MapError(f"{path}:{number}: {len(words)} fields, not {len(header)}")
            row = dict(zip(header, words))
            if row["name"] in rows:
                raise MapError(f"{path}:{number}: {row['name']} listed twice")
            rows[row["name"]] = row
    if not rows:
        raise MapError(f"{path}: no spare listed")
    return rows


def compare(rows, other_path):
    other = read_map(other_path)
    these = {row["name"]: row for row in rows}
    lines = []
    for name in sorted(set(other) - set(these)):
        lines.append(f"  missing {name} ({other[name]['master']} at {other[name]['x_um']} {other[name]['y_um']})")
    for name in sorted(set(these) - set(other)):
        lines.append(f"  added {name} ({these[name]['master']} at {these[name]['x_um']} {these[name]['y_um']})")
    for name in sorted(set(these) & set(other)):
        changed = [f"{column} {other[name][column]} -> {these[name][column]}" for column in COLUMNS[1:]
                   if these[name][column] != other[name][column]]
        if changed:
            lines.append(f"  changed {name}: " + ", ".join(changed))
    return lines


# USED SPARES
# A change lists each spare it uses, with its function, in the first section
# of its applied edits; every one must be a spare of this layout.
USED_SECTION = "# spares and their functions"


def read_used(path, rows):
    used = {}
    names = {row["name"] for row in rows}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if USED_SECTION not in lines:
        raise MapError(f"{path}: no section '{USED_SECTION}'")
    for number, line in enumerate(lines[lines.index(USED_SECTION) + 1:], lines.index(USED_SECTION) + 2):
        if line.startswith("#"):
            break
        if not line.strip():
            continue
        name, _, use = line.partition(":")
        name, use = name.strip(), " ".join(use.split())
        if not use:
            raise MapError(f"{path}:{number}: no function given for {name}")
        if name in used:
            raise MapError(f"{path}:{number}: {name} used twice")
        if name not in names:
            raise MapError(f"{path}:{number}: {name} is no spare of the layout")
        used[name] = use
    if not used:
        raise MapError(f"{path}: the change uses no spare")
    return used


# Each used spare must be wired otherwise than in the released layout, and
# a spare rewired without being listed (a scan neighbour) is noted.
def spare_pins(design):
    pins = collections.defaultdict(dict)
    for net_name, connections, _ in design["nets"]:
        for instance, pin in connections:
            if is_spare(instance):
                pins[instance][pin] = net_name
    return pins


def rewired(design, base_path, library, used):
    base = spine_demand.read_top(base_path, library)
    now, before = spare_pins(design), spare_pins(base)
    changed = {name for name in set(now) | set(before) if now.get(name) != before.get(name)}
    unchanged = sorted(name for name in used if name not in changed)
    if unchanged:
        raise MapError(f"used spares wired as in {base_path}: {' '.join(unchanged)}")
    return sorted(changed - set(used))


# REACH
# Every design cell's centre to the nearest group's centre (the mean of its
# cells' centres) and to the nearest spare flop, of the register's own clock
# where it is known and spare flops of that clock exist.

def reach(rows, design, library, tracer):
    units = design["units"]
    members = collections.defaultdict(list)
    for row in rows:
        if row["group"].isdigit():
            members[row["group"]].append(row["centre"])
    centres = [(sum(x for x, _ in cells) / len(cells), sum(y for _, y in cells) / len(cells))
               for cells in members.values()]
    if not centres:
        raise MapError("no spare group, so no reach")
    flops = collections.defaultdict(list)
    for row in rows:
        if row["kind"] == "flop":
            flops[row["clock"]].append(row["centre"])
    if not flops:
        raise MapError("no spare flop, so no reach to one")
    to_group = Nearest(centres, 20.0)
    to_any_flop = Nearest([point for points in flops.values() for point in points], 20.0)
    to_clock_flop = {clock: Nearest(points, 20.0) for clock, points in flops.items() if clock != "-"}

    group_reach = []
    flop_reach = []
    by_clock = collections.defaultdict(list)
    registers = 0
    for name, (master, x, y, _) in design["components"].items():
        if is_spare(name) or not is_standard_cell(master):
            continue
        width, height = library["macros"][master]["size"]
        centre_x, centre_y = (x + width * units / 2) / units, (y + height * units / 2) / units
        group_reach.append(to_group.distance(centre_x, centre_y))
        nearest = to_any_flop
        if is_register(master):
            registers += 1
            clock, _ = tracer.of_pin(name, "CLK")
            if clock in to_clock_flop:
                nearest = to_clock_flop[clock]
                by_clock[clock].append(nearest.distance(centre_x, centre_y))
        flop_reach.append(nearest.distance(centre_x, centre_y))
    if not group_reach:
        raise MapError("no design cell, so no reach")
    return {"cells": len(group_reach), "registers": registers, "groups": len(centres),
            "group": percentiles(group_reach), "flop": percentiles(flop_reach),
            "by_clock": {clock: (len(values), percentiles(values)) for clock, values in by_clock.items()}}


# SUMMARY

def summary(level, stage, rows, regions, figures):
    lines = [f"spare map {level}{' ' + stage if stage else ''}: {len(rows)} spares, "
             f"{figures['groups']} groups, {sum(row['kind'] == 'port_buffer' for row in rows)} port buffers"]
    regions = list(regions) + sorted({row["region"] for row in rows} - set(regions))
    counts = collections.Counter((row["kind"], row["region"]) for row in rows)
    lines.append(f"{'kind':<14}" + "".join(f"{region:>11}" for region in regions) + f"{'all':>8}")
    for kind in KINDS:
        total = sum(counts[(kind, region)] for region in regions)
        lines.append(f"{kind:<14}" + "".join(f"{counts[(kind, region)]:>11}" for region in regions) + f"{total:>8}")
    lines.append(f"{'all':<14}" + "".join(f"{sum(counts[(kind, region)] for kind in KINDS):>11}"
                                          for region in regions) + f"{len(rows):>8}")
    group_regions = collections.Counter()
    members = collections.defaultdict(list)
    for row in rows:
        if row["group"].isdigit():
            members[row["group"]].append(row["region"])
    for cells in members.values():
        group_regions[collections.Counter(cells).most_common(1)[0][0]] += 1
    lines.append(f"{'groups':<14}" + "".join(f"{group_regions[region]:>11}" for region in regions)
                 + f"{len(members):>8}")
    clocks = collections.Counter((row["kind"], row["clock"]) for row in rows if row["kind"] in ("flop", "clock_gate"))
    lines.append("spare flops and gates by clock: " + ", ".join(f"{kind} {clock} {count}"
                                                                 for (kind, clock), count in sorted(clocks.items())))
    labels = "  ".join(f"{label:>7}" for label, _ in PERCENTILES)
    lines.append(f"reach in um (Manhattan, cell centres), from {figures['cells']} design cells, "
                 f"{figures['registers']} of them registers")
    lines.append(f"{'':<38}{labels}")
    lines.append(f"{'to the nearest group':<38}" + "  ".join(f"{value:>7.1f}" for value in figures["group"]))
    lines.append(f"{'to the nearest spare flop':<38}" + "  ".join(f"{value:>7.1f}" for value in figures["flop"]))
    for clock, (count, values) in sorted(figures["by_clock"].items()):
        label = f"{clock} registers ({count}) to a {clock} one"
        lines.append(f"  {label:<36}" + "  ".join(f"{value:>7.1f}" for value in values))
    return lines


# PICTURE
# Each spare is drawn as a square marker, a 260th of the die's width, over
# the design's cells in a light grey; the later layers cover the earlier,
# so the flops go last.
USED_MARK = ("used by the change", 0xff00ff)
MARKS = (("spare flops", ("flop",), 0xd00000), ("spare clock gates", ("clock_gate",), 0xff8c00),
         ("spare gates and ties", ("inverter", "buffer", "nand2", "nor2", "ao22", "oa22", "hold_delay", "tie_low",
                                   "tie_high"), 0x0040ff),
         ("port spares", ("port_buffer",), 0x00a000))


def draw(design, library, rows, outlines, title, path, used=None):
    import klayout.db as db
    import klayout.lay as lay
    units = design["units"]
    die = design["die"]
    die_width = die[2] - die[0]
    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("spares")
    colours = {"die": 0x000000, "outlines": 0xeeeeee, "cells": 0xcccccc, "text": 0x000000}
    colours.update({label: colour for label, _, colour in reversed(MARKS)})
    marks = [name for name, _, _ in MARKS]
    if used:
        colours[USED_MARK[0]] = USED_MARK[1]
        marks.append(USED_MARK[0])
    layers = {name: layout.layer(number + 1, 0, name) for number, name in enumerate(colours)}
    top.shapes(layers["die"]).insert(db.Box(*die))
    for box in outlines:
        top.shapes(layers["outlines"]).insert(db.Box(*box))
    for name, (master, x, y, _) in design["components"].items():
        if is_spare(name) or not is_standard_cell(master):
            continue
        width, height = library["macros"][master]["size"]
        top.shapes(layers["cells"]).insert(db.Box(x, y, x + round(width * units), y + round(height * units)))
    mark = max(round(die_width / 260), 1)
    kind_layer = {kind: label for label, kinds, _ in MARKS for kind in kinds}
    for row in rows:
        centre_x, centre_y = (round(value * units) for value in row["centre"])
        top.shapes(layers[kind_layer[row["kind"]]]).insert(
            db.Box(centre_x - mark // 2, centre_y - mark // 2, centre_x + mark // 2, centre_y + mark // 2))

    # Used spares are framed at three times the size, so that their kind
    # still shows.
    for row in rows:
        if used and row["name"] in used:
            centre_x, centre_y = (round(value * units) for value in row["centre"])
            top.shapes(layers[USED_MARK[0]]).insert(db.Box(centre_x - 3 * mark // 2, centre_y - 3 * mark // 2,
                                                          centre_x + 3 * mark // 2, centre_y + 3 * mark // 2))

    # LEGEND
    # Below the die, a swatch and a label for each kind of marker, the
    # labels drawn as shapes so that they scale with the picture.
    size = max(round(die_width / 60), 1)
    legend_y = die[1] - 2 * size
    glyphs = db.TextGenerator.default_generator()

    def label(text, x, y):
        shapes = glyphs.text(text, 1.0 / units, 0.8 * size / units).transformed(db.Trans(x, y))
        top.shapes(layers["text"]).insert(shapes)

    for index, name in enumerate(marks):
        left = die[0] + index * die_width // len(marks)
        top.shapes(layers[name]).insert(db.Box(left, legend_y - size, left + size, legend_y))
        label(name, left + round(1.5 * size), legend_y - size)
    label(title, die[0], die[3] + size // 2)
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    view.clear_layers()
    for name, layer in layers.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer).layer}/0@{index + 1}"
        properties.fill_color = colours[name]
        properties.frame_color = 0x909090 if name == "outlines" else colours[name]
        properties.dither_pattern = 1 if name in ("die", USED_MARK[0]) else 0
        properties.width = 3 if name == USED_MARK[0] else 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    box = db.DBox(die[0] / units, (legend_y - 2 * size) / units, die[2] / units, (die[3] + 2 * size) / units)
    view.zoom_box(box.enlarged(2, 2))
    width = 2400
    view.save_image(path, width, int(width * (box.height() + 4) / (box.width() + 4)))


def main():
    flow_home = os.environ.get("FLOW_HOME")
    platform_lef = os.path.join(flow_home, "platforms", "asap7", "lef") if flow_home else None
    parser = argparse.ArgumentParser(description="Spare cells of a placed or routed level: their map, count and reach")
    parser.add_argument("--level", choices=("engine", "top"), required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--chains", required=True, help="the level's scan chain list")
    parser.add_argument("--settings", required=True, help="the level's settings Tcl file")
    parser.add_argument("--partition-lef", help="the partition's abstract (top)")
    parser.add_argument("--cells-lef", action="append")
    parser.add_argument("--tech-lef", default=os.path.join(platform_lef, "asap7_tech_1x_201209.lef")
                        if platform_lef else None)
    parser.add_argument("--stage", default="", help="a label for the summary")
    parser.add_argument("--out", help="the map, one row a spare")
    parser.add_argument("--compare", help="a map that this one must equal")
    parser.add_argument("--image", help="a PNG of the spares over the layout")
    parser.add_argument("--used", help="a change's applied edits: its spares are marked in the map and the picture")
    parser.add_argument("--released", help="the released DEF, on which every used spare must have been wired otherwise")
    args = parser.parse_args()

    cells_lef = args.cells_lef or [os.path.join(platform_lef, name) for name in (
        "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x64.lef")]
    lefs = [args.tech_lef] + cells_lef
    if args.level == "top":
        if not args.partition_lef:
            parser.error("--level top needs --partition-lef")
        lefs.append(args.partition_lef)
    try:
        settings = spine_demand.read_settings(args.settings)
        library = spine_demand.read_library(lefs)
        design = spine_demand.read_top(args.def_path, library)
        missing = sorted({master for master, *_ in design["components"].values()} - set(library["macros"]))
        if missing:
            raise MapError(f"masters in no LEF: {' '.join(missing[:5])}")
        rows, notes, tracer, outlines = build_map(args.level, design, library, settings, args.chains)
        used = read_used(args.used, rows) if args.used else None
        if args.released and not used:
            raise MapError("--released needs --used")
        others = rewired(design, args.released, library, used) if args.released else []
        figures = reach(rows, design, library, tracer)
        differences = compare(rows, args.compare) if args.compare else []
    except (spine_demand.InputError, MapError, OSError, KeyError) as error:
        print(f"SPARE MAP FAIL: {error}")
        return 1

    if args.out:
        write_map(rows, args.out, used)
    for line in summary(args.level, args.stage, rows, REGIONS[args.level], figures):
        print(line)
    if used:
        print(f"spares used by the change: {len(used)}")
        by_name = {row["name"]: row for row in rows}
        for name, use in used.items():
            row = by_name[name]
            print(f"  {name:<18} {row['kind']:<11} {row['region']:<10} {row['x_um']:>9} {row['y_um']:>9}  {use}")
        if args.released:
            print(f"every used spare is wired otherwise than in {args.released}")
        for name in others:
            print(f"NOTE {name} is wired otherwise than in {args.released} and not used")
    for note in notes:
        print(f"NOTE {note}")
    if args.image:
        draw(design, library, rows, outlines, f"{DESIGNS[args.level]} spares {args.stage}".strip(), args.image, used)
    if args.compare:
        if differences:
            print(f"SPARE MAP DIFFERS from {args.compare}: {len(differences)} spares")
            for line in differences:
                print(line)
            return 1
        print(f"SPARE MAP SAME as {args.compare}: {len(rows)} spares")
    return 0


if __name__ == "__main__":
    sys.exit(main())
