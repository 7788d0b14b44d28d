#!/usr/bin/env python3
import argparse
import math
import re
import sys

CHANNEL_LIMIT_UM = 12.0
TOP_SIGNAL_LAYER = 7
POWER_ONLY_LAYERS = ("M8", "M9")
POWER_NETS = ("VDD", "VSS")
WEST_PORTS = ("re_",)
EAST_PORTS = ("llr_",)
NORTH_PORTS = ("desc_", "p", "clk", "rst_n", "scan_")
TOLERANCE = 1e-6


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else None


# LEF

def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_partition(path):
    """Name, size and the edge that holds every signal pin."""
    name = None
    size = None
    pins = {}
    pin = None
    use = "SIGNAL"
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
            elif words[0] == "SIZE" and size is None:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                use = "SIGNAL"
                pins[pin] = {"use": use, "rects": []}
            elif pin and words[0] == "USE":
                pins[pin]["use"] = words[1]
            elif pin and words[0] == "LAYER":
                layer = words[1]
            elif pin and words[0] == "RECT":
                pins[pin]["rects"].append((layer, *map(float, words[1:5])))
            elif pin and words[:2] == ["END", pin]:
                pin = None
            elif words[0] == "OBS":
                pin = None
    edges = set()
    layers = set()
    width, height = size
    for pin, data in pins.items():
        if data["use"] in ("POWER", "GROUND"):
            continue
        for layer, x1, y1, x2, y2 in data["rects"]:
            layers.add(layer)
            if y1 <= TOLERANCE:
                edges.add("S")
            elif y2 >= height - TOLERANCE:
                edges.add("N")
            elif x1 <= TOLERANCE:
                edges.add("W")
            elif x2 >= width - TOLERANCE:
                edges.add("E")
            else:
                edges.add("inside")
    return name, size, edges, layers


# DEF

def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    tracks = {}
    for axis, start, step, layer in re.findall(
            r"TRACKS ([XY]) (-?\d+) DO \d+ STEP (\d+) LAYER (\w+)", text):
        tracks.setdefault((layer, axis), (float(start) / units, float(step) / units))

    components = []
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", rest)
        if placed:
            status, x, y, orient = placed.groups()
            components.append((name, master, status, float(x) / units, float(y) / units, orient))
        else:
            components.append((name, master, "UNPLACED", None, None, None))

    pins = []
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+\+ NET (\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, _, rest = match.groups()
        use = re.search(r"\+ USE (\w+)", rest)
        layers = re.findall(r"\+ LAYER (\w+)", rest)
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", rest)
        position = (float(placed.group(1)) / units, float(placed.group(2)) / units) if placed else None
        pins.append((name, use.group(1) if use else "SIGNAL", layers, position))

    def wiring_layers(section_name):
        layers = {}
        found = re.search(r"^%s \d+ ;(.*?)^END %s" % (section_name, section_name), text, re.S | re.M)
        if not found:
            return layers
        for entry in found.group(1).split(";"):
            match = re.search(r"-\s+(\S+)", entry)
            if not match:
                continue
            used = set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER) (M\d+)", entry))
            if used:
                layers.setdefault(match.group(1), set()).update(used)
        return layers

    return {
        "die": die,
        "tracks": tracks,
        "components": components,
        "pins": pins,
        "special": wiring_layers("SPECIALNETS"),
        "nets": wiring_layers("NETS"),
    }


# SETTINGS

def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set (\w+) (\S+)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, item, passed, detail):
        print("%s %-28s %s" % ("PASS" if passed else "FAIL", item, detail))
        if not passed:
            self.failures += 1


def on_grid(value, start, step):
    phase = (value - start) / step
    return abs(phase - round(phase)) < 1e-3


def main():
    parser = argparse.ArgumentParser(description="Floorplan targets of the placed top level")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--partition-lef", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", default=[])
    args = parser.parse_args()

    report = Report()
    design = read_def(args.def_path)
    master, (width, height), pin_edges, partition_pin_layers = read_partition(args.partition_lef)
    settings = read_settings(args.settings)
    sizes = read_lef_sizes(args.lef)
    die_x1, die_y1, die_x2, die_y2 = design["die"]

    # PARTITIONS AND ROWS
    partitions = [c for c in design["components"] if c[1] == master]
    count = len(partitions)
    report.check("partitions", count > 0 and all(c[2] == "FIXED" for c in partitions),
                 "%d of %s, all fixed" % (count, master) if count else "no %s placed" % master)
    if count == 0:
        return 1
    rows = sorted({c[4] for c in partitions})
    north = sorted((c for c in partitions if c[4] == rows[-1]), key=lambda c: c[3])
    south = sorted((c for c in partitions if c[4] == rows[0]), key=lambda c: c[3])
    report.check("rows", len(rows) == 2 and len(north) == (count + 1) // 2,
                 "%d rows; north %d, south %d" % (len(rows), len(north), len(south)))
    report.check("orientation", all(c[5] == "N" for c in north) and all(c[5] == "FS" for c in south),
                 "north %s, south %s" % (sorted({c[5] for c in north}), sorted({c[5] for c in south})))

    # Pin edge in the die's frame: FS turns the master's south edge north.
    report.check("partition pin edge", pin_edges == {"S"},
                 "master's signal pins on %s" % sorted(pin_edges))

    def facing(orient, edge):
        turns = {"N": {}, "FS": {"S": "N", "N": "S"}, "S": {"S": "N", "N": "S", "E": "W", "W": "E"},
                 "FN": {"E": "W", "W": "E"}}
        return turns[orient].get(edge, edge) if orient in turns else "?"

    def faces(row):
        return {facing(c[5], edge) for c in row for edge in pin_edges}

    north_faces = faces(north)
    south_faces = faces(south)
    report.check("pin edges face the spine", north_faces == {"S"} and south_faces <= {"N"},
                 "north row faces %s, south row faces %s" % (sorted(north_faces), sorted(south_faces)))
    report.check("partition layers", all(layer_number(l) and layer_number(l) <= 6 for l in partition_pin_layers),
                 "signal pins on %s" % sorted(partition_pin_layers))

    # CHANNELS
    channels = []
    for label, row in (("north", north), ("south", south)):
        if not row:
            continue
        channels.append(("%s row west margin" % label, row[0][3] - die_x1))
        for left, right in zip(row, row[1:]):
            channels.append(("%s gap %s-%s" % (label, left[0], right[0]), right[3] - left[3] - width))
        east_margin = die_x2 - row[-1][3] - width
        if label == "south" and len(south) < len(north):
            print("INFO open slot in the south row, %.3f um from its last partition to the die edge" % east_margin)
        else:
            channels.append(("%s row east margin" % label, east_margin))
    spine_low = rows[0] + height
    spine_high = rows[-1]
    channels.append(("spine", spine_high - spine_low))
    channels.append(("south margin", rows[0] - die_y1))
    channels.append(("north margin", die_y2 - rows[-1] - height))
    for label, value in channels:
        report.check("channel", 0 < value <= CHANNEL_LIMIT_UM + TOLERANCE, "%-52s %7.3f um" % (label, value))
    report.check("channel setting", float(settings.get("channel_width", "inf")) <= CHANNEL_LIMIT_UM,
                 "channel_width %s um" % settings.get("channel_width"))

    # TRACKS
    m5_start, m5_step = design["tracks"][("M5", "X")]
    m6_start, m6_step = design["tracks"][("M6", "Y")]
    misplaced = []
    for name, _, _, x, y, orient in partitions:
        first_track = y + m6_start if orient == "N" else y + height - m6_start
        if not on_grid(x + m5_start, m5_start, m5_step) or not on_grid(first_track, m6_start, m6_step):
            misplaced.append(name)
    report.check("partitions on tracks", not misplaced,
                 "M5 x and M6 y tracks of every copy on the top's" if not misplaced else "off track: %s" % misplaced)

    # TOP PINS
    wrong_side = []
    pin_layers = set()
    far = []
    # North pins stand over the channels between columns, since the
    # partitions' abstract leaves a top wire only M7 to cross them.
    gaps = [(west[3] + width, east[3]) for west, east in zip(north, north[1:])]
    for name, use, layers, position in design["pins"]:
        if use in ("POWER", "GROUND"):
            continue
        pin_layers.update(layers)
        if position is None:
            wrong_side.append(name + " unplaced")
            continue
        x, y = position
        if x <= die_x1 + 0.5:
            side = "W"
        elif x >= die_x2 - 0.5:
            side = "E"
        elif y >= die_y2 - 0.5:
            side = "N"
        else:
            side = "S"
        if name.startswith(WEST_PORTS):
            expected = "W"
        elif name.startswith(EAST_PORTS):
            expected = "E"
        elif name.startswith(NORTH_PORTS):
            expected = "N"
        else:
            expected = "?"
        if side != expected:
            wrong_side.append("%s on %s" % (name, side))
        elif side in "WE" and not spine_low - CHANNEL_LIMIT_UM <= y <= spine_high + CHANNEL_LIMIT_UM:
            far.append(name)
        elif side == "N" and not any(low <= x <= high for low, high in gaps):
            far.append(name)
    report.check("pin sides", not wrong_side,
                 "ingress west, LLR east, the rest north" if not wrong_side else ", ".join(wrong_side[:8]))
    report.check("pins near spine and over channels", not far,
                 "west and east within %g um of the spine, north over the channels %s"
                 % (CHANNEL_LIMIT_UM, ", ".join("%.3f-%.3f" % gap for gap in gaps)) if not far else ", ".join(far[:8]))
    report.check("pin layers", all(layer_number(l) and layer_number(l) <= TOP_SIGNAL_LAYER for l in pin_layers),
                 "signal pins on %s" % sorted(pin_layers))

    # ROUTING LAYERS
    for key in ("signal_layers", "clock_layers"):
        value = settings.get(key, "")
        top = layer_number(value.split("-")[-1]) if value else None
        report.check("setting " + key, top is not None and top <= TOP_SIGNAL_LAYER, "%s" % value)
    high_signal = sorted(n for n, layers in design["nets"].items()
                         if any(layer_number(l) > TOP_SIGNAL_LAYER for l in layers))
    report.check("signal wiring layers", not high_signal,
                 "no signal wire above M%d" % TOP_SIGNAL_LAYER if not high_signal else ", ".join(high_signal[:8]))
    misuse = sorted(n for n, layers in design["special"].items()
                    if n not in POWER_NETS and layers & set(POWER_ONLY_LAYERS))
    missing = [(n, l) for n in POWER_NETS for l in POWER_ONLY_LAYERS
               if l not in design["special"].get(n, set())]
    report.check("M8 and M9 power only", not misuse and not missing,
                 "straps of %s on %s only" % ("/".join(POWER_NETS), "/".join(POWER_ONLY_LAYERS))
                 if not misuse and not missing else "other nets %s, missing %s" % (misuse, missing))

    # PLACEMENT
    unplaced = [c[0] for c in design["components"] if c[2] == "UNPLACED"]
    report.check("every instance placed", not unplaced, "%d unplaced" % len(unplaced))
    boxes = [(c[3], c[4], c[3] + width, c[4] + height) for c in partitions]
    inside = []
    spine_area = (die_x2 - die_x1) * (spine_high - spine_low)
    spine_cells = 0.0
    channel_cells = 0.0
    unknown = set()
    for name, cell, status, x, y, _ in design["components"]:
        if cell == master or x is None:
            continue
        if cell not in sizes:
            unknown.add(cell)
            continue
        cell_width, cell_height = sizes[cell]
        centre_x, centre_y = x + cell_width / 2, y + cell_height / 2
        if any(b[0] < centre_x < b[2] and b[1] < centre_y < b[3] for b in boxes):
            inside.append(name)
        area = cell_width * cell_height
        channel_cells += area
        if spine_low <= centre_y <= spine_high:
            spine_cells += area
    report.check("no cell over a partition", not inside, "%d cells" % len(inside))
    if unknown:
        report.check("cell sizes", False, "no LEF size for %s" % sorted(unknown)[:5])
    channel_area = (die_x2 - die_x1) * (die_y2 - die_y1) - count * width * height
    print("FIGURE die_um %.3f x %.3f" % (die_x2 - die_x1, die_y2 - die_y1))
    print("FIGURE spine_utilization_pct %.1f" % (100 * spine_cells / spine_area))
    print("FIGURE channel_utilization_pct %.1f" % (100 * channel_cells / channel_area))

    print("%s: %d failed" % ("CHECK FAIL" if report.failures else "CHECK PASS", report.failures))
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
