#!/usr/bin/env python3
import argparse
import collections
import re
import sys

NAMED_PINS = ("clk", "pclk", "rst_n", "presetn", "scan_en")
PIN_LAYERS = {"M4": "y", "M5": "x", "M6": "y", "M7": "x"}
MESH_LAYERS = ("M8", "M9")
PARTITION_MASTER = "nias_engine"
PARTITION_MARGIN = 2.16
BAND_LAYER = "M6"
POINT = r"\(\s*(-?\d+)\s+(-?\d+)\s*\)"


# DEF

def read_def(path):
    units = 1000.0
    die = None
    tracks = {}
    pins = []
    straps = collections.defaultdict(list)
    section = None
    net = None
    pending = ""
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and "MICRONS" in words:
                units = float(words[words.index("MICRONS") + 1])
            elif words[0] == "DIEAREA":
                numbers = [float(value) / units for value in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif words[0] == "TRACKS":
                axis, start, _, count, _, step, _, layer = words[1:9]
                tracks[(layer, axis.lower())] = (float(start) / units, float(step) / units, int(count))
            elif words[0] in ("PINS", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "END" and words[1:2] == [section]:
                section = None
            elif section == "PINS":
                pending += " " + line.strip()
                if pending.rstrip().endswith(";"):
                    pins.append(parse_pin(pending, units))
                    pending = ""
            elif section == "SPECIALNETS":
                if words[0] == "-":
                    net = words[1]
                match = re.search(r"(?:ROUTED|NEW)\s+(M\d+)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+" + POINT + r"\s+" + POINT, line)
                if match and match.group(1) in MESH_LAYERS:
                    layer, width, x0, y0, x1, y1 = match.groups()
                    straps[(net, layer)].append((int(width) / units, int(x0) / units, int(y0) / units,
                                                 int(x1) / units, int(y1) / units))
    if die is None:
        sys.exit(f"integration_figures: {path} has no DIEAREA")
    return die, tracks, pins, straps


def parse_pin(statement, units):
    name = statement.split()[1]
    use = re.search(r"\+\s+USE\s+(\S+)", statement)
    layers = re.findall(r"\+\s+LAYER\s+(\S+)", statement)
    place = re.search(r"\+\s+(?:FIXED|PLACED)\s+" + POINT, statement)
    if not layers or not place:
        sys.exit(f"integration_figures: pin {name} has no layer or placement")
    return {"name": name, "use": use.group(1) if use else "SIGNAL", "layer": layers[0],
            "x": int(place.group(1)) / units, "y": int(place.group(2)) / units}


def edge_of(pin, die):
    gaps = {"west": pin["x"] - die[0], "east": die[2] - pin["x"], "south": pin["y"] - die[1], "north": die[3] - pin["y"]}
    return min(gaps, key=gaps.get)


# TOP WIRES OVER THE PARTITIONS
# The partition's abstract is the writer's merged one, and the top's router
# may use the gaps between its obstructions. A top wire counts when it
# reaches past the partition's core margin, and on the band layer when it
# also lies outside every reserved band.

def read_partition(path):
    units = 1000.0
    size = None
    bands = []
    section = None
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and "MICRONS" in words:
                units = float(words[words.index("MICRONS") + 1])
            elif words[0] == "DIEAREA":
                numbers = [float(value) / units for value in re.findall(r"-?\d+", line)]
                size = (numbers[2] - numbers[0], numbers[3] - numbers[1])
            elif words[0] in ("BLOCKAGES", "COMPONENTS"):
                section = words[0]
            elif words[0] == "END" and words[1:2] == [section]:
                if section == "BLOCKAGES":
                    break
                section = None
            elif section == "BLOCKAGES":
                match = re.search(r"LAYER\s+(\S+)\s+RECT\s+" + POINT + r"\s+" + POINT, line)
                if match and match.group(1) == BAND_LAYER:
                    bands.append((int(match.group(3)) / units, int(match.group(5)) / units))
    if size is None or not bands:
        sys.exit(f"integration_figures: {path} has no DIEAREA or no {BAND_LAYER} band")
    return size, bands


def placed_partitions(path, size, bands):
    # Each copy as its outline and its bands in the top's frame.
    width, height = size
    units = 1000.0
    copies = []
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if words and words[0] == "UNITS" and "MICRONS" in words:
                units = float(words[words.index("MICRONS") + 1])
            match = re.search(r"^\s*-\s+(\S+)\s+" + PARTITION_MASTER + r"\s+\+\s+(?:FIXED|PLACED)\s+" + POINT
                              + r"\s+(\S+)", line)
            if match:
                x, y = int(match.group(2)) / units, int(match.group(3)) / units
                flipped = match.group(4) in ("FS", "S")
                placed = [(y + height - high, y + height - low) if flipped else (y + low, y + high)
                          for low, high in bands]
                copies.append({"name": match.group(1), "box": (x, y, x + width, y + height), "bands": placed})
            elif line.startswith("END COMPONENTS"):
                break
    return copies, units


def wires_inside(path, copies, units):
    counts = collections.Counter()
    nets = collections.defaultdict(set)
    by_band = collections.Counter()
    band_nets = collections.defaultdict(set)
    inner = [(copy, (copy["box"][0] + PARTITION_MARGIN, copy["box"][1] + PARTITION_MARGIN,
                     copy["box"][2] - PARTITION_MARGIN, copy["box"][3] - PARTITION_MARGIN)) for copy in copies]
    section = False
    net = None
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("NETS"):
                section = True
                continue
            if line.startswith("END NETS"):
                break
            if not section:
                continue
            words = line.split()
            if words and words[0] == "-":
                net = words[1]
                continue
            match = re.search(r"(?:ROUTED|NEW)\s+(M\d+)\s+(.*)", line)
            if not match:
                continue
            layer = match.group(1)
            points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", match.group(2).split("RECT")[0])
            previous = None
            for x, y in points:
                current = (float(x) / units if x != "*" else previous[0], float(y) / units if y != "*" else previous[1])
                if previous is not None:
                    low_x, high_x = sorted((previous[0], current[0]))
                    low_y, high_y = sorted((previous[1], current[1]))
                    for copy, box in inner:
                        outline = copy["box"]
                        if layer == BAND_LAYER and high_x > outline[0] and low_x < outline[2] \
                                and high_y > outline[1] and low_y < outline[3]:
                            band = next((index for index, (low, high) in enumerate(copy["bands"])
                                         if low_y >= low and high_y <= high), None)
                            if band is not None:
                                by_band[band] += 1
                                band_nets[band].add(net)
                        if high_x > box[0] and low_x < box[2] and high_y > box[1] and low_y < box[3]:
                            band = next((index for index, (low, high) in enumerate(copy["bands"])
                                         if low_y >= low and high_y <= high), None)
                            kind = layer + (" in the bands" if band is not None else " outside the bands") \
                                if layer == BAND_LAYER else layer
                            counts[kind] += 1
                            nets[kind].add(net)
                            break
                previous = current
    return counts, nets, by_band, band_nets


# REPORTS

def report_outline(die):
    width, height = die[2] - die[0], die[3] - die[1]
    print(f"OUTLINE {width:.3f} x {height:.3f} um, {width * height / 1e6:.4f} mm2, centre ({width / 2:.3f}, {height / 2:.3f})")


def report_pins(pins, die):
    by_edge = collections.defaultdict(list)
    for pin in pins:
        if pin["use"] == "SIGNAL":
            by_edge[edge_of(pin, die)].append(pin)
    for edge in ("west", "east", "north", "south"):
        edge_pins = by_edge.get(edge, [])
        if not edge_pins:
            print(f"PINS {edge} 0")
            continue
        axis = "y" if edge in ("west", "east") else "x"
        layers = collections.Counter(pin["layer"] for pin in edge_pins)
        ports = collections.Counter(re.sub(r"\[.*", "", pin["name"]) for pin in edge_pins)
        centres = [pin[axis] for pin in edge_pins]
        print(f"PINS {edge} {len(edge_pins)}: " + ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items()))
              + f", centres {axis} {min(centres):.3f} to {max(centres):.3f}")
        print("    " + ", ".join(f"{port} {count}" for port, count in sorted(ports.items())))
    for pin in pins:
        if pin["name"] in NAMED_PINS:
            print(f"PIN {pin['name']} {pin['layer']} {edge_of(pin, die)} at ({pin['x']:.3f}, {pin['y']:.3f})")


def report_tracks(tracks, die):
    # A copy mirrored across an axis counts that axis's tracks from the far edge.
    width, height = die[2] - die[0], die[3] - die[1]
    for layer, axis in PIN_LAYERS.items():
        if (layer, axis) not in tracks:
            sys.exit(f"integration_figures: no {axis} tracks of {layer}")
        start, step, _ = tracks[(layer, axis)]
        size = width if axis == "x" else height
        mirrored = round((size - start) % step, 6) % step
        same, flipped = ("N, FS", "FN, S") if axis == "x" else ("N, FN", "FS, S")
        print(f"TRACKS {layer} {axis} pitch {step:.3f}: {same} offset {start:.3f}, {flipped} offset {mirrored:.3f}")


def report_straps(straps):
    for (net, layer), shapes in sorted(straps.items()):
        vertical = all(abs(x0 - x1) < 1e-6 for _, x0, _, x1, _ in shapes)
        centres = sorted({x0 if vertical else y0 for _, x0, y0, _, _ in shapes})
        widths = sorted({width for width, *_ in shapes})
        pitches = sorted({round(b - a, 3) for a, b in zip(centres, centres[1:])})
        span = (min(min(y0, y1) for _, _, y0, _, y1 in shapes), max(max(y0, y1) for _, _, y0, _, y1 in shapes)) if vertical \
            else (min(min(x0, x1) for _, x0, _, x1, _ in shapes), max(max(x0, x1) for _, x0, _, x1, _ in shapes))
        print(f"STRAPS {net} {layer} {'vertical' if vertical else 'horizontal'}: {len(centres)} of width "
              + "/".join(f"{width:.3f}" for width in widths)
              + f" at {'x' if vertical else 'y'} = {centres[0]:.3f} + k x " + "/".join(f"{pitch:.3f}" for pitch in pitches)
              + f", from {span[0]:.3f} to {span[1]:.3f}")


def report_bumps(path):
    points = collections.defaultdict(list)
    with open(path) as bump_file:
        for line in bump_file:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            points[words[0]].append((float(words[2]), float(words[3])))
    for net, net_points in sorted(points.items()):
        # The feed points under one 16 um pad lie within a 16 um square.
        pads = []
        for x, y in sorted(net_points):
            for pad in pads:
                if abs(pad[0] - x) <= 16 and abs(pad[1] - y) <= 16:
                    break
            else:
                pads.append((x, y))
        print(f"BUMPS {net}: {len(pads)} pads, {len(net_points)} feed points")


def report_wires_inside(def_path, partition_def):
    size, bands = read_partition(partition_def)
    copies, units = placed_partitions(def_path, size, bands)
    if not copies:
        sys.exit(f"integration_figures: no {PARTITION_MASTER} placed in {def_path}")
    counts, nets, by_band, band_nets = wires_inside(def_path, copies, units)
    print(f"INSIDE {len(copies)} partitions, {len(bands)} {BAND_LAYER} bands each, margin {PARTITION_MARGIN:.2f} um")
    for kind in sorted(counts):
        print(f"INSIDE {kind}: {counts[kind]} segments of {len(nets[kind])} nets")
    # Bands count over the whole outline, without the margin; band 0 lies at
    # the pin edge, next to the spine.
    used = [band for band in range(len(bands)) if by_band[band]]
    print(f"BANDS {len(used)} of {len(bands)} {BAND_LAYER} bands carry top wires (band 0 at the pin edge): "
          + ", ".join(f"{band}: {by_band[band]} segments of {len(band_nets[band])} nets" for band in used))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path", help="the top's final DEF")
    parser.add_argument("--bumps", help="the layout's file of feed points under each bump")
    parser.add_argument("--partition-def", help="the partition's final DEF, to count the top's wires over it")
    args = parser.parse_args()
    die, tracks, pins, straps = read_def(args.def_path)
    report_outline(die)
    report_pins(pins, die)
    report_tracks(tracks, die)
    report_straps(straps)
    if args.bumps:
        report_bumps(args.bumps)
    if args.partition_def:
        report_wires_inside(args.def_path, args.partition_def)
    return 0


if __name__ == "__main__":
    sys.exit(main())
