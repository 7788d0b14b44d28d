#!/usr/bin/env python3
import argparse
import collections
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import spare_map  # noqa: E402
import spine_demand  # noqa: E402
import unit_area  # noqa: E402

WIRE_COLOURS = {"M1": 0x808080, "M2": 0x0060ff, "M3": 0x00a040, "M4": 0xff8000, "M5": 0xa0a000, "M6": 0xd00000,
                "M7": 0x008080, "M8": 0x6060ff, "M9": 0x604000}
USED_COLOUR = 0xff00ff


class ImageError(Exception):
    pass


def read_list(path):
    with open(path) as handle:
        names = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
    if not names:
        raise ImageError(f"{path}: no net listed")
    return names


def read_boxes(path):
    boxes = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 5:
                raise ImageError(f"{path}:{number}: expected a net and four coordinates")
            boxes[words[0]] = tuple(float(value) for value in words[1:])
    return boxes


# WIRING
# The regular wiring of the listed nets, as segments and patches in DEF
# units; vias are left out of the picture.

def net_wiring(path, names, layers):
    wanted = set(names)
    wiring = {}
    in_nets = False
    tokens = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if not in_nets:
                in_nets = words[0] == "NETS"
                continue
            if words[:2] == ["END", "NETS"]:
                break
            if tokens is None:
                if words[0] == "-" and len(words) > 1 and words[1] in wanted:
                    tokens = []
                else:
                    continue
            tokens.extend(words)
            if tokens[-1] == ";":
                wiring[tokens[1]] = route_shapes(tokens, layers)
                tokens = None
    return wiring


def route_shapes(tokens, layers):
    shapes = []
    layer = None
    previous = None
    index = 0
    while index < len(tokens):
        word = tokens[index]
        if word in ("ROUTED", "FIXED", "COVER", "NEW") and index + 1 < len(tokens) and tokens[index + 1] in layers:
            layer = tokens[index + 1]
            previous = None
            index += 2
            continue
        if word == "(" and layer is not None:
            x, y = tokens[index + 1], tokens[index + 2]
            point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
            if previous is not None and point != previous:
                shapes.append((layer, "segment", previous, point))
            previous = point
            index = tokens.index(")", index) + 1
            continue
        if word == "RECT" and previous is not None:
            x0, y0, x1, y1 = (int(value) for value in tokens[index + 2:index + 6])
            shapes.append((layer, "rect", (previous[0] + x0, previous[1] + y0), (previous[0] + x1, previous[1] + y1)))
            index += 7
            continue
        if word == "VIRTUAL":
            previous = None
        elif word == "+":
            layer = None
        index += 1
    return shapes


def shape_box(shape, width):
    _, kind, (x0, y0), (x1, y1) = shape
    if kind == "rect":
        return min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)
    half = width // 2
    return min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half


# PICTURES
# The whole die and a zoom on the touched nets' boxes. Thin wires get a
# frame of several pixels, so that they show at the die's scale too.

def draw(design, library, outlines, wiring, used_rows, area, title, labels, path):
    import klayout.db as db
    import klayout.lay as lay
    units = design["units"]
    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("change")
    wire_layers = sorted({shape[0] for shapes in wiring.values() for shape in shapes},
                         key=lambda name: list(WIRE_COLOURS).index(name) if name in WIRE_COLOURS else 99)
    colours = {"die": 0x000000, "outlines": 0xeeeeee, "cells": 0xcccccc}
    colours.update({layer: WIRE_COLOURS.get(layer, 0x000000) for layer in wire_layers})
    colours.update({"used spares": USED_COLOUR, "text": 0x000000})
    layers = {name: layout.layer(number + 1, 0, name) for number, name in enumerate(colours)}
    die = design["die"]
    top.shapes(layers["die"]).insert(db.Box(*die))
    for box in outlines:
        top.shapes(layers["outlines"]).insert(db.Box(*box))
    for name, (master, x, y, _) in design["components"].items():
        if spare_map.is_spare(name) or not spare_map.is_standard_cell(master):
            continue
        width, height = library["macros"][master]["size"]
        top.shapes(layers["cells"]).insert(db.Box(x, y, x + round(width * units), y + round(height * units)))
    for shapes in wiring.values():
        for shape in shapes:
            width = round((library["layers"][shape[0]].get("width") or 0.072) * units)
            top.shapes(layers[shape[0]]).insert(db.Box(*shape_box(shape, width)))
    area_width = area[2] - area[0]
    mark = max(round(area_width / 260), 1)
    for row in used_rows:
        master, x, y, _ = design["components"][row["name"]]
        width, height = library["macros"][master]["size"]
        cell = db.Box(x, y, x + round(width * units), y + round(height * units))
        top.shapes(layers["used spares"]).insert(cell.enlarged(max(mark - cell.width() // 2, 0),
                                                               max(mark - cell.height() // 2, 0)))

    # LEGEND AND LABELS
    size = max(round(area_width / 60), 1)
    glyphs = db.TextGenerator.default_generator()

    def label(text, x, y, height, west=None):
        shapes = glyphs.text(text, 1.0 / units, 0.8 * height / units)
        if west is not None and x + shapes.bbox().right > area[2]:
            x = west - shapes.bbox().right
        top.shapes(layers["text"]).insert(shapes.transformed(db.Trans(x, y)))

    legend = wire_layers + ["used spares"]
    legend_y = area[1] - 2 * size
    for index, name in enumerate(legend):
        left = area[0] + index * area_width // len(legend)
        top.shapes(layers[name]).insert(db.Box(left, legend_y - size, left + size, legend_y))
        label(name, left + round(1.5 * size), legend_y - size, size)
    label(title, area[0], area[3] + size // 2, size)
    for text, x, y in labels:
        label(text, x + 2 * mark, y + mark, size // 2, west=x - 2 * mark)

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
        properties.dither_pattern = 1 if name in ("die", "used spares") else 0
        properties.width = 3 if name in wire_layers or name == "used spares" else 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    box = db.DBox(area[0] / units, (legend_y - 2 * size) / units, area[2] / units, (area[3] + 2 * size) / units)
    view.zoom_box(box.enlarged(2, 2))
    width = 2400
    view.save_image(path, width, int(width * (box.height() + 4) / (box.width() + 4)))


def main():
    flow_home = os.environ.get("FLOW_HOME")
    platform_lef = os.path.join(flow_home, "platforms", "asap7", "lef") if flow_home else None
    parser = argparse.ArgumentParser(description="Pictures of a top change's wires and used spares")
    parser.add_argument("--def", dest="def_path", required=True, help="the change's routed DEF")
    parser.add_argument("--settings", required=True, help="the top's settings Tcl file")
    parser.add_argument("--partition-lef", required=True)
    parser.add_argument("--cells-lef", action="append")
    parser.add_argument("--tech-lef", default=os.path.join(platform_lef, "asap7_tech_1x_201209.lef")
                        if platform_lef else None)
    parser.add_argument("--touched", required=True, help="the change's touched nets")
    parser.add_argument("--boxes", required=True, help="each touched net's wiring box in um")
    parser.add_argument("--used", required=True, help="the change's applied edits")
    parser.add_argument("--name", required=True, help="the change's name, for the titles")
    parser.add_argument("--run", help="the sign-off run of the change, for the titles")
    parser.add_argument("--whole", required=True, help="PNG of the whole die")
    parser.add_argument("--zoom", required=True, help="PNG of the touched nets' region")
    parser.add_argument("--margin", type=float, default=10.0, help="um around the touched nets in the zoom")
    args = parser.parse_args()

    cells_lef = args.cells_lef or [os.path.join(platform_lef, name) for name in (
        "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x64.lef")]
    try:
        settings = spine_demand.read_settings(args.settings)
        library = spine_demand.read_library([args.tech_lef] + cells_lef + [args.partition_lef])
        design = spine_demand.read_top(args.def_path, library)
        touched = read_list(args.touched)
        boxes = read_boxes(args.boxes)
        copies, columns, spine, _ = unit_area.partition_layout(design, library, settings)
        outlines = [copy["box"] for copy in copies]
        rows = [{"name": name, "centre": None} for name in design["components"] if spare_map.is_spare(name)]
        used = spare_map.read_used(args.used, rows)
        wiring = net_wiring(args.def_path, touched, set(library["layers"]))
    except (spine_demand.InputError, spare_map.MapError, ImageError, OSError, ValueError, KeyError) as error:
        print(f"ECO IMAGE FAIL: {error}")
        return 1

    # Every touched net must have wiring in the layout and a box. The boxes
    # leave out wire ends given as "*" in the DEF, so the wiring's own
    # extent is reported beside them and sets the zoom.
    units = design["units"]
    problems = []
    extents = {}
    for name in touched:
        if not wiring.get(name):
            problems.append(f"touched net {name} has no wiring in {args.def_path}")
        elif name not in boxes:
            problems.append(f"touched net {name} has no box in {args.boxes}")
        else:
            points = [point for shape in wiring[name] for point in shape[2:]]
            extents[name] = (min(x for x, _ in points) / units, min(y for _, y in points) / units,
                             max(x for x, _ in points) / units, max(y for _, y in points) / units)
    if problems:
        for problem in problems:
            print(f"ECO IMAGE FAIL: {problem}")
        return 1
    outside = {}
    for name, extent in extents.items():
        box = boxes[name]
        reach = max(box[0] - extent[0], box[1] - extent[1], extent[2] - box[2], extent[3] - box[3])
        if reach > 0.001:
            outside[name] = reach

    margin = round(args.margin * units)
    zoom = [round(min(min(box[0], extents[name][0]) for name, box in boxes.items() if name in extents) * units) - margin,
            round(min(min(box[1], extents[name][1]) for name, box in boxes.items() if name in extents) * units) - margin,
            round(max(max(box[2], extents[name][2]) for name, box in boxes.items() if name in extents) * units) + margin,
            round(max(max(box[3], extents[name][3]) for name, box in boxes.items() if name in extents) * units) + margin]
    zoom = [max(zoom[0], design["die"][0]), max(zoom[1], design["die"][1]),
            min(zoom[2], design["die"][2]), min(zoom[3], design["die"][3])]
    used_rows = [{"name": name} for name in used]
    # One label a group, naming its used cells by role, east of the last.
    groups = collections.defaultdict(list)
    for name in used:
        groups[spare_map.group_of(name)].append(name)
    labels = []
    for group, names in groups.items():
        roles = " ".join(name.split("_", 2)[-1] if name.startswith(f"spare_g{group}_") else name for name in names)
        x = max(design["components"][name][1] for name in names)
        y = max(design["components"][name][2] for name in names)
        labels.append((f"g{group}: {roles}" if group.isdigit() else roles, x, y))
    regions = collections.Counter()
    length = collections.Counter()
    for name in touched:
        for shape in wiring[name]:
            if shape[1] == "segment":
                (x0, y0), (x1, y1) = shape[2:]
                length[shape[0]] += (abs(x1 - x0) + abs(y1 - y0)) / units
                regions[unit_area.region_of((x0 + x1) / 2, (y0 + y1) / 2, spine, columns)] += 1
    title = f"nias_prc change {args.name}" + (f", run {args.run}" if args.run else "")
    draw(design, library, outlines, wiring, used_rows, design["die"], title, [], args.whole)
    draw(design, library, outlines, wiring, used_rows, zoom, f"{title}, touched region", labels, args.zoom)
    print(f"eco image {args.name}: {len(touched)} touched nets, {len(used)} used spares")
    print("  wire length in um by layer: " + ", ".join(f"{layer} {value:.1f}" for layer, value in sorted(length.items())))
    print("  wire segments by region: " + ", ".join(f"{region} {count}" for region, count in regions.most_common()))
    print(f"  zoom: x {zoom[0] / units:.1f} to {zoom[2] / units:.1f} um, y {zoom[1] / units:.1f} to "
          f"{zoom[3] / units:.1f} um")
    for name, reach in sorted(outside.items()):
        print(f"  NOTE {name}: its wiring reaches {reach:.3f} um beyond its box")
    print(f"  pictures: {args.whole} {args.zoom}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
