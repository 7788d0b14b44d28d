#!/usr/bin/env python3

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

POINT = r"\(\s*(-?\d+)\s+(-?\d+)\s*\)"
UNITS = 1000


def read_top(path, master):
    die = None
    partitions = []
    units = 1000.0
    with open(path) as channel:
        for line in channel:
            words = line.split()
            if words[:1] == ["UNITS"] and "MICRONS" in words:
                units = float(words[words.index("MICRONS") + 1])
            elif words[:1] == ["DIEAREA"]:
                numbers = [float(value) / units for value in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            match = re.search(r"^\s*-\s+\S+\s+" + master + r"\s+\+\s+(?:FIXED|PLACED)\s+" + POINT, line)
            if match:
                partitions.append((int(match.group(1)) / units, int(match.group(2)) / units))
            if line.startswith("END COMPONENTS"):
                break
    if die is None or not partitions:
        sys.exit(f"congestion_image: {path} has no DIEAREA or no {master}")
    return die, partitions


def read_size(path, master):
    inside = False
    with open(path) as channel:
        for line in channel:
            words = line.split()
            if words[:2] == ["MACRO", master]:
                inside = True
            elif inside and words[:1] == ["SIZE"]:
                return float(words[1]), float(words[3])
    sys.exit(f"congestion_image: no SIZE of {master} in {path}")


def read_congestion(path):
    """[(direction, overflow, x1, y1, x2, y2)] from the router's congestion report."""
    spots = []
    direction = overflow = None
    with open(path) as channel:
        for line in channel:
            text = line.strip()
            match = re.match(r"violation type: (Horizontal|Vertical) congestion", text)
            if match:
                direction = match.group(1)
                continue
            match = re.match(r"comment: capacity:(\d+) usage:(\d+) congestion:(\d+)", text)
            if match:
                overflow = int(match.group(3))
                continue
            match = re.match(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", text)
            if match:
                if direction is None or overflow is None:
                    sys.exit(f"congestion_image: {path}: a box without its direction or usage: {text}")
                spots.append((direction, overflow) + tuple(float(value) for value in match.groups()))
                direction = overflow = None
            elif text.startswith(("srcs:", "violation type:")) or not text:
                continue
            else:
                sys.exit(f"congestion_image: {path}: line not understood: {text}")
    return spots


def main():
    parser = argparse.ArgumentParser(description="Draw the global router's overflowed gcells over the die and its partitions.")
    parser.add_argument("--def", dest="def_path", required=True, help="the top's DEF, for the die and the partitions")
    parser.add_argument("--partition-lef", required=True)
    parser.add_argument("--master", default="nias_engine")
    parser.add_argument("--congestion", required=True, help="the global router's congestion report")
    parser.add_argument("--title", default="")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=2400)
    arguments = parser.parse_args()

    die, partitions = read_top(arguments.def_path, arguments.master)
    width, height = read_size(arguments.partition_lef, arguments.master)
    spots = read_congestion(arguments.congestion)

    layout = db.Layout()
    layout.dbu = 1.0 / UNITS
    top = layout.create_cell("congestion")
    layers = {name: layout.layer(number, 0, name) for number, name in
              ((1, "die"), (2, "partitions"), (3, "horizontal"), (4, "vertical"))}

    def box(layer, x1, y1, x2, y2):
        top.shapes(layers[layer]).insert(db.DBox(x1, y1, x2, y2))

    box("die", *die)
    for x, y in partitions:
        box("partitions", x, y, x + width, y + height)
    # Each overflowed gcell grows with its overflow, so that single spots show.
    for direction, overflow, x1, y1, x2, y2 in spots:
        grow = 0.5 * min(overflow, 10)
        box(direction.lower(), x1 - grow, y1 - grow, x2 + grow, y2 + grow)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(layout, False)
    view.clear_layers()
    colours = {"die": (0x000000, False), "partitions": (0xb0b0b0, True), "horizontal": (0xd00000, True),
               "vertical": (0x0040ff, True)}
    for name, layer in layers.items():
        colour, filled = colours[name]
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer).layer}/0@{index + 1}"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0 if filled else 1
        properties.width = 2
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(db.DBox(*die).enlarged(5, 5))
    scale = arguments.width / (die[2] - die[0] + 10)
    view.save_image(arguments.out, arguments.width, int((die[3] - die[1] + 10) * scale))
    horizontal = sum(overflow for direction, overflow, *_ in spots if direction == "Horizontal")
    vertical = sum(overflow for direction, overflow, *_ in spots if direction == "Vertical")
    print(f"{arguments.title or arguments.out}: {len(spots)} overflowed gcells, "
          f"overflow {horizontal} horizontal (red) and {vertical} vertical (blue)")


if __name__ == "__main__":
    main()
