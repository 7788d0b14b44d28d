#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import spine_demand  # noqa: E402

REGIONS = ("spine", "channels", "margins")
FILL_PREFIXES = ("FILLER", "DECAP")
REPAIR_PREFIXES = ("rebuffer", "load_slew", "max_length", "split", "hold", "clkbuf", "clkload", "wire", "place",
                   "input", "output", "cts_", "delay", "gain")


# UNITS
# The wide-bus stages are told apart from the rest of their unit, each
# merge and bus stage by its own index.

def unit_of(name):
    plain = name.replace("\\", "")
    if plain.startswith("TAP_") or plain.startswith("PHY_"):
        return "taps"
    match = re.match(r"(g_bus|g_merge|g_return)\[(\d+)\]", plain)
    if match:
        return f"{match.group(1)}[{match.group(2)}]"
    if re.match(r"u_seg_core\.out_", plain):
        return "u_seg_core out register"
    match = re.match(r"[A-Za-z_]\w*", plain)
    if match is None:
        return "other"
    head = match.group()
    if head in spine_demand.UNIT_BUSES:
        return head
    if head.startswith(REPAIR_PREFIXES):
        return "repair"
    return "other"


def region_of(x, y, spine, columns):
    if spine[0] <= y < spine[1]:
        return "spine"
    if any(right <= x < left for (_, right), (left, _) in zip(columns, columns[1:])):
        return "channels"
    return "margins"


# SPINE
# The spine runs between the rows' halos; columns are the partitions' x spans.

def partition_layout(design, library, settings):
    units = design["units"]
    partition = library["macros"][spine_demand.PARTITION_MASTER]["size"]
    size = (round(partition[0] * units), round(partition[1] * units))
    copies, columns = spine_demand.partition_copies(design, size)
    halo_y = float(settings["partition_halo_y"]) * units
    south_top = max(copy["box"][3] for copy in copies if copy["row"] == "south")
    north_bottom = min(copy["box"][1] for copy in copies if copy["row"] == "north")
    spine = (south_top + halo_y, north_bottom - halo_y)
    return copies, columns, spine, size


def main():
    flow_home = os.environ.get("FLOW_HOME")
    platform_lef = os.path.join(flow_home, "platforms", "asap7", "lef") if flow_home else None
    parser = argparse.ArgumentParser(description="Cell area of each top unit by region of the placed top")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--partition-lef", default="build/engine/views/nias_engine.lef")
    parser.add_argument("--cells-lef", action="append")
    parser.add_argument("--tech-lef", default=os.path.join(platform_lef, "asap7_tech_1x_201209.lef")
                        if platform_lef else None)
    parser.add_argument("--image", help="a PNG of the cells coloured by unit")
    parser.add_argument("--settings", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir,
                                                           "flow", "top_settings.tcl"))
    args = parser.parse_args()

    cells_lef = args.cells_lef or [os.path.join(platform_lef, name) for name in (
        "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef")]
    try:
        settings = spine_demand.read_settings(args.settings)
        library = spine_demand.read_library([args.tech_lef] + cells_lef + [args.partition_lef])
        design = spine_demand.read_top(args.def_path, library)
    except (spine_demand.InputError, OSError) as error:
        sys.exit(f"unit_area: {error}")
    units = design["units"]
    copies, columns, spine, size = partition_layout(design, library, settings)
    die = design["die"]

    # UNNAMED LOGIC
    # Synthesis names its gates by number alone, so each takes the unit that
    # most of its nets lead to, by their names or by the named cells on them,
    # and a gate among unnamed gates alone takes its neighbours' unit.
    labels = {name: unit_of(name) for name in design["components"]}
    pins_of = collections.defaultdict(list)
    for net_name, connections, use in design["nets"]:
        if use in ("CLOCK", "POWER", "GROUND") or len(connections) > 40:
            continue
        named = unit_of(net_name)
        for instance, _ in connections:
            if instance != "PIN":
                pins_of[instance].append((named, [other for other, _ in connections if other not in (instance, "PIN")]))
    for _ in range(4):
        settled = {}
        for name, label in labels.items():
            if label != "other" or not re.match(r"_\d+_$", name):
                continue
            votes = collections.Counter()
            for named, others in pins_of[name]:
                if named not in ("other", "repair", "taps"):
                    votes[named] += 1
                for other in others:
                    if labels.get(other) not in (None, "other", "repair", "taps"):
                        votes[labels[other]] += 1
            if votes:
                settled[name] = votes.most_common(1)[0][0]
        if not settled:
            break
        labels.update(settled)

    # AREA BY UNIT AND REGION
    area = collections.defaultdict(lambda: collections.Counter())
    count = collections.Counter()
    moment = collections.defaultdict(lambda: [0.0, 0.0])
    for name, (master, x, y, _) in design["components"].items():
        if master == spine_demand.PARTITION_MASTER or master.startswith(FILL_PREFIXES):
            continue
        width, height = library["macros"][master]["size"]
        cell = width * height
        centre_x = x + width * units / 2
        centre_y = y + height * units / 2
        unit = labels[name]
        area[unit][region_of(centre_x, centre_y, spine, columns)] += cell
        count[unit] += 1
        moment[unit][0] += cell * centre_x / units
        moment[unit][1] += cell * centre_y / units

    print(f"{'unit':<26}{'cells':>7}{'area um2':>10}" + "".join(f"{region:>10}" for region in REGIONS)
          + f"{'x um':>8}{'y um':>8}")
    totals = collections.Counter()
    for unit in sorted(area, key=lambda key: -sum(area[key].values())):
        whole = sum(area[unit].values())
        totals.update(area[unit])
        print(f"{unit:<26}{count[unit]:>7}{whole:>10.1f}" + "".join(f"{area[unit][region]:>10.1f}" for region in REGIONS)
              + f"{moment[unit][0] / whole:>8.1f}{moment[unit][1] / whole:>8.1f}")
    print(f"{'all':<26}{sum(count.values()):>7}{sum(totals.values()):>10.1f}"
          + "".join(f"{totals[region]:>10.1f}" for region in REGIONS))

    # SPINE DENSITY
    # The spine between the halos, over the core's width, less the taps.
    core_width = (die[2] - die[0]) / units - 2 * float(settings["core_margin"])
    spine_area = core_width * (spine[1] - spine[0]) / units
    used = totals["spine"] - area["taps"]["spine"]
    print(f"spine y {spine[0] / units:.3f} to {spine[1] / units:.3f} um, {spine_area:.0f} um2, "
          f"cells without taps {used:.0f} um2, density {used / spine_area:.3f}")
    if args.image:
        draw(design, library, labels, copies, size, args.image)
    return 0


# PICTURE
# The wide-bus stages in colours of their own, the descriptor queues in
# grey and every other cell in a light grey.
STAGE_COLOURS = {"u_seg_core out register": 0xd00000, "g_bus[1]": 0x0040ff, "g_merge[0]": 0x00a000,
                 "g_merge[1]": 0x00a000, "g_merge[2]": 0x00a000, "u_desc_queue": 0x707070}


def draw(design, library, labels, copies, size, path):
    import klayout.db as db
    import klayout.lay as lay
    units = design["units"]
    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("units")
    colours = {"die": 0x000000, "partitions": 0xd8d8d8, "cells": 0xb8b8b8}
    colours.update({f"colour {value:06x}": value for value in STAGE_COLOURS.values()})
    layers = {name: layout.layer(number + 1, 0, name) for number, name in enumerate(colours)}
    top.shapes(layers["die"]).insert(db.Box(*design["die"]))
    for copy in copies:
        top.shapes(layers["partitions"]).insert(db.Box(*copy["box"]))
    for name, (master, x, y, _) in design["components"].items():
        if master == spine_demand.PARTITION_MASTER or master.startswith(FILL_PREFIXES):
            continue
        width, height = library["macros"][master]["size"]
        colour = STAGE_COLOURS.get(labels[name])
        layer = layers["cells" if colour is None else f"colour {colour:06x}"]
        top.shapes(layer).insert(db.Box(x, y, x + round(width * units), y + round(height * units)))
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    view.clear_layers()
    for name, layer in layers.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer).layer}/0@{index + 1}"
        properties.fill_color = colours[name]
        properties.frame_color = colours[name]
        properties.dither_pattern = 1 if name == "die" else 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    die = [value / units for value in design["die"]]
    view.zoom_box(db.DBox(*die).enlarged(2, 2))
    width = 2400
    view.save_image(path, width, int(width * (die[3] - die[1] + 4) / (die[2] - die[0] + 4)))


if __name__ == "__main__":
    sys.exit(main())
