#!/usr/bin/env python3

import argparse
import re
import subprocess
import sys

SCALE = 10000


def um(value):
    return round(float(value) * SCALE)


def text(value):
    return f"{value / SCALE:.4f}"


def settings_values(path, names):
    script = f"source {{{path}}}\n" + "".join(f"puts ${name}\n" for name in names)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"abstract_cover: {path}: {result.stderr.strip()}")
    return dict(zip(names, result.stdout.split("\n")))


def layer_rule(tech_lef, layer, rule):
    current = None
    with open(tech_lef) as channel:
        for line in channel:
            words = line.split()
            if words[:1] == ["LAYER"] and len(words) in (2, 3):
                current = words[1]
            elif current == layer and words[:1] == [rule]:
                return um(words[1])
    sys.exit(f"abstract_cover: no {rule} of {layer} in {tech_lef}")


def routing_layers(tech_lef):
    layers = []
    current = None
    with open(tech_lef) as channel:
        for line in channel:
            words = line.split()
            if words[:1] == ["LAYER"] and len(words) in (2, 3):
                current = words[1]
            elif words[:2] == ["TYPE", "ROUTING"] and current is not None:
                layers.append(current)
    return layers


def read_bands(path):
    bands = []
    with open(path) as channel:
        for line in channel:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 2:
                sys.exit(f"abstract_cover: {path}: line not understood: {line.strip()}")
            bands.append((um(words[0]), um(words[1])))
    if not bands:
        sys.exit(f"abstract_cover: {path} holds no band")
    return sorted(bands)


def main():
    parser = argparse.ArgumentParser(description="Write a partition abstract whose obstructions cover the layers the partition owns.")
    parser.add_argument("--abstract", required=True, help="abstract with each pin's own wire through the strip")
    parser.add_argument("--bands", required=True, help="reserved band of the band layer, low and high in um, one a line")
    parser.add_argument("--settings", required=True, help="the partition's flow settings")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    settings = settings_values(arguments.settings, ["pin_strip_depth", "pin_layer_vertical", "band_layer"])
    strip_top = um(settings["pin_strip_depth"])
    pin_layer = settings["pin_layer_vertical"]
    band_layer = settings["band_layer"]

    # The partition owns every routing layer below its band layer.
    routing = routing_layers(arguments.tech_lef)
    if band_layer not in routing or pin_layer not in routing[:routing.index(band_layer)]:
        sys.exit(f"abstract_cover: {pin_layer} and {band_layer} must be routing layers, the first below the second")
    closed_layers = routing[:routing.index(band_layer)]
    pitch = layer_rule(arguments.tech_lef, pin_layer, "PITCH")
    bar_width = layer_rule(arguments.tech_lef, pin_layer, "WIDTH")
    bands = read_bands(arguments.bands)

    with open(arguments.abstract) as channel:
        lines = channel.read().split("\n")

    # ABSTRACT AS WRITTEN
    width = height = None
    pin_tracks = set()
    section = None
    name = use = layer = None
    keep = []
    for index, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["SIZE"]:
            width, height = um(words[1]), um(words[3])
        if line.startswith("  PIN "):
            section, name, use = "pin", words[1], "SIGNAL"
        elif line.startswith("  OBS"):
            section = "obstruction"
            keep.append(line)
            continue
        elif line.startswith("  END") and section == "obstruction":
            section = None
        elif line.startswith("  END"):
            section = None
        elif section == "pin" and words[:1] == ["USE"]:
            use = words[1]
        elif words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and section == "pin" and use == "SIGNAL" and layer == pin_layer:
            if len(words) != 6:
                sys.exit(f"abstract_cover: line {index + 1} not understood: {line.strip()}")
            x1, y1, x2, y2 = (um(word) for word in words[1:5])
            if min(y1, y2) != 0:
                sys.exit(f"abstract_cover: pin {name} does not lie on the pin edge: {line.strip()}")
            pin_tracks.add((x1 + x2) // 2)
        if section == "obstruction":
            if words[:1] == ["LAYER"]:
                keep.append(None if layer in closed_layers + [band_layer] else line)
            elif keep and keep[-1] is None:
                continue
            else:
                keep.append(line)
            continue
        keep.append(line)
    if width is None or not pin_tracks:
        sys.exit("abstract_cover: the abstract has no SIZE or no signal pin on the pin layer")
    offsets = {track % pitch for track in pin_tracks}
    if len(offsets) != 1:
        sys.exit(f"abstract_cover: the pins lie on {len(offsets)} different {pin_layer} track grids")
    offset = offsets.pop()

    # COVER
    # Every closed layer is one shape over the whole outline, apart from the
    # pin layer in the strip: there only each pin's own track stays open, and
    # every other track is a bar of minimum width, which asks the top's wire
    # on the pin's track for minimum spacing alone.
    half = bar_width // 2
    bars = 0
    cover = []
    for closed in closed_layers:
        cover.append(f"    LAYER {closed} ;")
        if closed == pin_layer:
            cover.append(f"      RECT  0 {text(strip_top)} {text(width)} {text(height)} ;")
            track = offset
            while track + half <= width:
                if track not in pin_tracks and track - half >= 0:
                    cover.append(f"      RECT  {text(track - half)} 0 {text(track + half)} {text(strip_top)} ;")
                    bars += 1
                track += pitch
        else:
            cover.append(f"      RECT  0 0 {text(width)} {text(height)} ;")

    # The band layer is closed between the reserved bands.
    cover.append(f"    LAYER {band_layer} ;")
    low = 0
    gaps = 0
    for band_low, band_high in bands + [(height, height)]:
        if band_low > low:
            cover.append(f"      RECT  0 {text(low)} {text(width)} {text(band_low)} ;")
            gaps += 1
        low = max(low, band_high)

    out = []
    for line in keep:
        if line is None:
            continue
        out.append(line)
        if line.startswith("  OBS"):
            out.extend(cover)
    if not any(line.startswith("  OBS") for line in out):
        sys.exit("abstract_cover: the abstract has no OBS section")
    with open(arguments.out, "w") as channel:
        channel.write("\n".join(out))
    print(f"abstract cover: {', '.join(closed_layers)} closed, {len(pin_tracks)} pin tracks open in the "
          f"{text(strip_top)} um strip beside {bars} bars, {band_layer} closed in {gaps} shapes around {len(bands)} bands")


if __name__ == "__main__":
    main()
