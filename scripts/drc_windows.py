#!/usr/bin/env python3
import argparse
import fnmatch
import glob
import hashlib
import json
import math
import os
import re
import sys
from concurrent.futures import ProcessPoolExecutor

import klayout.db as kdb

WINDOW_UM = 10.0
VIA_LAYERS = [18, 21, 25, 35, 45, 55, 65, 75, 85]
BOUNDARY_LAYER = 235
HALO_UM = 1.0
BAND_LAYER = "M6"
MIN_VIA_SHARE = 0.9
EDGE_UM = 1e-6


class Unreadable(Exception):
    pass


# LAYOUT

def read_def(path):
    design = None
    die = None
    units = 1000.0
    pins = []
    components = []
    section = None
    pending = ""
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN" and len(words) > 1 and design is None:
                design = words[1]
            elif words[0] == "UNITS" and "MICRONS" in words:
                units = float(words[words.index("MICRONS") + 1])
            elif words[0] == "DIEAREA":
                numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", line)]
                die = (numbers[0] / units, numbers[1] / units, numbers[2] / units, numbers[3] / units)
            elif words[0] in ("PINS", "COMPONENTS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section:
                pending += " " + line.strip()
                if not pending.rstrip().endswith(";"):
                    continue
                statement = pending.strip()
                pending = ""
                if section == "PINS":
                    pin = parse_def_pin(statement, units)
                    if pin:
                        pins.append(pin)
                else:
                    match = re.match(r"-\s+(\S+)\s+(\S+).*\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
                    if match:
                        name, master, x, y, orient = match.groups()
                        components.append((name.replace("\\", ""), master, float(x) / units, float(y) / units, orient))
    if die is None:
        raise Unreadable(f"{path}: no DIEAREA")
    return design, die, pins, components


def parse_def_pin(statement, units):
    if re.search(r"\+\s+USE\s+(POWER|GROUND)", statement):
        return None
    name = statement.split()[1]
    layer = re.search(r"\+\s+LAYER\s+\S+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
    place = re.search(r"\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
    if not layer or not place:
        raise Unreadable(f"pin {name}: no layer box or placement")
    x0, y0, x1, y1 = (float(value) for value in layer.groups())
    px, py = float(place.group(1)), float(place.group(2))
    # A pin box is given about its placement point and turned by its own orientation.
    corners = [orient_point(x, y, 0.0, 0.0, place.group(3)) for x, y in ((x0, y0), (x1, y1))]
    xs = [px + x for x, _ in corners]
    ys = [py + y for _, y in corners]
    return name, (min(xs) / units, min(ys) / units, max(xs) / units, max(ys) / units)


def orient_point(x, y, width, height, orient):
    if orient == "N":
        return x, y
    if orient == "S":
        return width - x, height - y
    if orient == "FN":
        return width - x, y
    if orient == "FS":
        return x, height - y
    raise Unreadable(f"orientation {orient} is not handled")


def read_lef_blocks(path):
    blocks = {}
    with open(path) as lef_file:
        text = lef_file.read()
    for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
        name, body = match.groups()
        if not re.search(r"CLASS\s+BLOCK", body):
            continue
        size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", body)
        boxes = []
        for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
            if re.search(r"USE\s+(POWER|GROUND)", pin.group(2)):
                continue
            for rect in re.findall(r"RECT\s+([^;]+);", pin.group(2)):
                boxes.append(tuple(float(value) for value in rect.split()))
        if not size or not boxes:
            raise Unreadable(f"{path}: macro {name} has no size or no signal pins")
        blocks[name] = (float(size.group(1)), float(size.group(2)), boxes)
    return blocks


def read_partition_bands(path):
    design = None
    die = None
    units = 1000.0
    bands = []
    section = None
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN" and len(words) > 1 and design is None:
                design = words[1]
            elif words[0] == "UNITS" and "MICRONS" in words:
                units = float(words[words.index("MICRONS") + 1])
            elif words[0] == "DIEAREA":
                numbers = [float(value) / units for value in re.findall(r"-?\d+", line)]
                die = tuple(numbers[:4])
            elif words[0] == "BLOCKAGES":
                section = "BLOCKAGES"
            elif words[0] == "END" and words[1:2] == ["BLOCKAGES"]:
                break
            elif section:
                match = re.search(r"LAYER\s+(\S+)\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match and match.group(1) == BAND_LAYER:
                    bands.append(tuple(int(value) / units for value in match.groups()[1:]))
    if design is None or die is None or not bands:
        raise Unreadable(f"{path}: no DESIGN, no DIEAREA or no {BAND_LAYER} blockage")
    size = (die[2] - die[0], die[3] - die[1])
    bands = [(x0 - die[0], y0 - die[1], x1 - die[0], y1 - die[1]) for x0, y0, x1, y1 in bands]
    return design, size, bands


# REGIONS

def edge_of(box, die):
    gaps = {"west": box[0] - die[0], "east": die[2] - box[2], "south": box[1] - die[1], "north": die[3] - box[3]}
    return min(gaps, key=gaps.get)


def deepen(box, edge, depth, outline):
    x0, y0, x1, y1 = box
    if edge == "west":
        x1 = max(x1, outline[0] + depth)
    elif edge == "east":
        x0 = min(x0, outline[2] - depth)
    elif edge == "south":
        y1 = max(y1, outline[1] + depth)
    else:
        y0 = min(y0, outline[3] - depth)
    return (x0, y0, x1, y1)


def bounding(boxes):
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def regions_of(design, die, pins, components, blocks, partitions, depth):
    regions = {}

    # die pins, one region per edge
    by_edge = {}
    for _, box in pins:
        by_edge.setdefault(edge_of(box, die), []).append(box)
    for edge, boxes in sorted(by_edge.items()):
        regions[f"die-pins:{edge}"] = [deepen(bounding(boxes), edge, depth, die)]

    # outline and pin edge of each placed partition
    placed = []
    for name, master, x, y, orient in components:
        if master in partitions:
            width, height = partitions[master][0]
            if master in blocks and any(abs(a - b) > 1e-3 for a, b in zip(blocks[master][:2], (width, height))):
                raise Unreadable(f"{master}: the abstract's size {blocks[master][:2]} differs from the DEF's {(width, height)}")
        elif master in blocks:
            width, height = blocks[master][:2]
        else:
            continue
        outline = (x, y, x + width, y + height)
        placed.append(outline)
        if master not in blocks:
            continue
        corners = []
        for bx0, by0, bx1, by1 in blocks[master][2]:
            for px, py in ((bx0, by0), (bx1, by1)):
                ox, oy = orient_point(px, py, width, height, orient)
                corners.append((x + ox, y + oy))
        pin_box = (min(c[0] for c in corners), min(c[1] for c in corners), max(c[0] for c in corners), max(c[1] for c in corners))
        regions[f"pin-edge:{name}"] = [deepen(pin_box, edge_of(pin_box, outline), depth, outline)]

    # spine, the channel between the two rows of partitions, across the die
    rows = sorted({outline[1] for outline in placed})
    if len(rows) == 2:
        south_top = max(outline[3] for outline in placed if outline[1] == rows[0])
        north_bottom = min(outline[1] for outline in placed if outline[1] == rows[1])
        if north_bottom > south_top:
            regions["spine"] = [(die[0], south_top, die[2], north_bottom)]

    # channels between partition columns, from the south margin to the north one
    if placed:
        outer = bounding(placed)
        columns = []
        for x0, _, x1, _ in sorted(placed):
            if columns and x0 < columns[-1][1]:
                columns[-1][1] = max(columns[-1][1], x1)
            else:
                columns.append([x0, x1])
        channels = [(west[1], outer[1], east[0], outer[3]) for west, east in zip(columns, columns[1:])]
        if channels:
            regions["channels"] = channels
        margins = [(die[0], die[1], die[2], outer[1]), (die[0], outer[3], die[2], die[3]),
                   (die[0], outer[1], outer[0], outer[3]), (outer[2], outer[1], die[2], outer[3])]
        regions["margins"] = [box for box in margins if area(box) > 0]

    # reserved M6 bands of each placed partition, or of the level itself
    # A band region's windows are those that overlap a band, and its area is the bands' own.
    if design in partitions:
        _, bands = partitions[design]
        regions["bands"] = [(die[0] + x0, die[1] + y0, die[0] + x1, die[1] + y1) for x0, y0, x1, y1 in bands]
    for name, master, x, y, orient in components:
        if master not in partitions:
            continue
        (width, height), bands = partitions[master]
        placed_bands = []
        for x0, y0, x1, y1 in bands:
            corners = [orient_point(px, py, width, height, orient) for px, py in ((x0, y0), (x1, y1))]
            placed_bands.append((x + min(c[0] for c in corners), y + min(c[1] for c in corners),
                                 x + max(c[0] for c in corners), y + max(c[1] for c in corners)))
        regions[f"bands:{name}"] = placed_bands
    for master in partitions:
        if master != design and not any(component[1] == master for component in components):
            raise Unreadable(f"{master}: neither the level's design nor placed in it")
    return regions


# WINDOWS

def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def window_count(run, def_hash):
    with open(os.path.join(run, "report.json")) as report_file:
        report = json.load(report_file)

    # A union is only taken over draws of the layout whose regions are computed.
    def_hashes = [value for name, value in report.get("inputs", {}).items() if name.endswith(".def")]
    if def_hash not in def_hashes:
        raise Unreadable(f"{run}: the draw read another layout than the DEF given")

    drc = report.get("checks", {}).get("drc")
    if drc is None:
        raise Unreadable(f"{run}: report.json has no drc check")
    for note in drc.get("notes", []):
        match = re.search(r"ran on (\d+) of the die's (\d+) windows", note)
        if match:
            return int(match.group(1)), int(match.group(2)), drc.get("status")
    raise Unreadable(f"{run}: the drc check gives no window count")


def read_window(path):
    options = kdb.LoadLayoutOptions()
    layer_map = kdb.LayerMap()
    for index, layer in enumerate(VIA_LAYERS + [BOUNDARY_LAYER]):
        layer_map.map(kdb.LayerInfo(layer, 0), index)
    options.layer_map = layer_map
    options.create_other_layers = False
    layout = kdb.Layout()
    layout.read(path, options)
    top = layout.top_cell()
    boundary = kdb.Box()
    centres = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in top.shapes(index).each():
            box = shape.bbox()
            if info.layer == BOUNDARY_LAYER:
                boundary += box
            else:
                centres.append(((box.left + box.right) / 2 * layout.dbu, (box.bottom + box.top) / 2 * layout.dbu))
    die = boundary.to_dtype(layout.dbu)
    return path, (die.left, die.bottom, die.right, die.top), centres


class Grid:
    def __init__(self, die):
        self.die = die
        width, height = die[2] - die[0], die[3] - die[1]
        self.columns = math.ceil(width / WINDOW_UM - 1e-9)
        self.rows = math.ceil(height / WINDOW_UM - 1e-9)
        self.pitch_x = width / self.columns
        self.pitch_y = height / self.rows

    def box(self, cell):
        column, row = cell
        return (self.die[0] + column * self.pitch_x, self.die[1] + row * self.pitch_y,
                self.die[0] + (column + 1) * self.pitch_x, self.die[1] + (row + 1) * self.pitch_y)

    def cell_at(self, x, y):
        column = min(max(int((x - self.die[0]) // self.pitch_x), 0), self.columns - 1)
        row = min(max(int((y - self.die[1]) // self.pitch_y), 0), self.rows - 1)
        return column, row

    def cells_over(self, box, halo=0.0):
        first = self.cell_at(box[0] - halo, box[1] - halo)
        last = self.cell_at(box[2] + halo, box[3] + halo)
        return [(column, row) for column in range(first[0], last[0] + 1) for row in range(first[1], last[1] + 1)]


def place_window(grid, path, centres):
    if not centres:
        raise Unreadable(f"{path}: no via in the window, so its place is unknown")
    # A dense row of vias in the window's halo can outnumber those inside it,
    # so the window is the cell whose box with the halo holds the most vias.
    candidates = {grid.cell_at(x, y) for x, y in centres}

    def inside(cell):
        x0, y0, x1, y1 = grid.box(cell)
        return sum(1 for x, y in centres if x0 - HALO_UM <= x <= x1 + HALO_UM and y0 - HALO_UM <= y <= y1 + HALO_UM)

    held = {cell: inside(cell) for cell in candidates}
    best = max(held.values())
    winners = [cell for cell in held if held[cell] == best]
    if len(winners) > 1:
        raise Unreadable(f"{path}: windows {sorted(winners)} hold the same {best} vias, so its place is unknown")
    cell = winners[0]
    if held[cell] < MIN_VIA_SHARE * len(centres):
        raise Unreadable(f"{path}: only {held[cell]} of {len(centres)} vias lie in window {cell}")
    return cell


def read_draw(run, die, def_hash, jobs):
    drawn, total, status = window_count(run, def_hash)
    paths = glob.glob(os.path.join(run, "drc", "window*.gds"))
    if len(paths) != drawn:
        raise Unreadable(f"{run}: {len(paths)} window GDS files, the report says {drawn}")
    grid = Grid(die)
    if grid.columns * grid.rows != total:
        raise Unreadable(f"{run}: a {grid.columns} x {grid.rows} grid of {WINDOW_UM:g} um windows, the report says {total} windows")
    cells = {}
    with ProcessPoolExecutor(max_workers=jobs) as pool:
        for path, boundary, centres in pool.map(read_window, sorted(paths)):
            if any(abs(a - b) > 1e-3 for a, b in zip(boundary, die)):
                raise Unreadable(f"{path}: die {boundary} differs from the DEF's {die}")
            cell = place_window(grid, path, centres)
            if cell in cells:
                raise Unreadable(f"{path}: same window as {cells[cell]}")
            cells[cell] = path
    check_markers(run, grid, set(cells))
    return grid, set(cells), status


def check_markers(run, grid, cells):
    # Every marker of the draw must touch a window found here, else the windows were read wrong.
    outside = 0
    markers = 0
    with open(os.path.join(run, "drc", "violations.txt")) as violations:
        for line in violations:
            words = line.split()
            if not words:
                continue
            if len(words) != 5:
                raise Unreadable(f"{run}: unparsed marker line {line.strip()!r}")
            markers += 1
            box = tuple(float(value) for value in words[1:])
            if not any(cell in cells for cell in grid.cells_over(box, HALO_UM)):
                outside += 1
    if outside:
        raise Unreadable(f"{run}: {outside} of {markers} markers lie outside the windows found")


# COVERAGE

def overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


def touches(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > EDGE_UM and min(a[3], b[3]) - max(a[1], b[1]) > EDGE_UM


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def cells_of(grid, boxes):
    return {cell for box in boxes for cell in grid.cells_over(box) if touches(grid.box(cell), box)}


def add_rest(regions, grid):
    # windows in no region
    taken = set()
    for boxes in regions.values():
        taken |= cells_of(grid, boxes)
    every = [(column, row) for column in range(grid.columns) for row in range(grid.rows)]
    regions["rest"] = [grid.box(cell) for cell in every if cell not in taken]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="*", help="sign-off run folders with a drc check of one level")
    parser.add_argument("--def", dest="def_path", required=True, help="the level's final DEF")
    parser.add_argument("--lef", action="append", default=[], help="abstracts of the placed partitions")
    parser.add_argument("--partition-def", action="append", default=[], metavar="PATH",
                        help="a partition's final DEF, whose M6 blockages are its reserved bands")
    parser.add_argument("--depth", type=float, default=1.0, help="depth of a pin edge region into its block, um")
    parser.add_argument("--require", action="append", default=[], metavar="REGION",
                        help="region that the union must cover whole; * is allowed")
    parser.add_argument("--missing", action="store_true", help="list the windows of each required region not yet read")
    parser.add_argument("--list", metavar="PATH", help="write every draw's windows, one a line, to PATH")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--earlier", action="append", default=[], metavar="RUN",
                        help="a draw of the level's earlier layout, whose windows count where the GDS did not change")
    parser.add_argument("--earlier-def", metavar="PATH", help="the earlier layout's DEF, which those draws read")
    parser.add_argument("--changed", metavar="PATH",
                        help="windows where the two GDS differ (gds_xor_windows.py); each must be read by a draw "
                             "of the DEF given")
    parser.add_argument("--previous", nargs="+", action="append", default=[], metavar="ITEM",
                        help="DEF CHANGED RUN...: draws of a previous build of the same change, whose windows count "
                             "where CHANGED (its GDS XOR against this one) lists no difference")
    args = parser.parse_args()
    if bool(args.earlier) != bool(args.earlier_def) or (args.earlier and not args.changed):
        parser.error("--earlier needs --earlier-def and --changed")
    if any(len(items) < 3 for items in args.previous):
        parser.error("--previous takes a DEF, a window list and at least one run")

    try:
        design, die, pins, components = read_def(args.def_path)
        blocks = {}
        for lef in args.lef:
            blocks.update(read_lef_blocks(lef))
        partitions = {}
        for path in args.partition_def:
            master, size, bands = read_partition_bands(path)
            partitions[master] = (size, bands)
        regions = regions_of(design, die, pins, components, blocks, partitions, args.depth)
        grid = Grid(die)
        add_rest(regions, grid)
        die_area = area(die)
        def_hash = file_hash(args.def_path)

        def read_windows(path):
            windows = set()
            with open(path) as window_file:
                if next(window_file).split()[:2] != ["column", "row"]:
                    raise Unreadable(f"{path}: not a window list")
                for line in window_file:
                    words = line.split()
                    windows.add((int(words[0]), int(words[1])))
            return windows

        changed = read_windows(args.changed) if args.changed else set()

        union = set()
        listing = []
        print(f"{'draw':40s} {'status':>6s} {'windows':>8s} {'area um2':>10s} {'die %':>6s} {'new':>5s}")
        for run in args.runs:
            grid, cells, status = read_draw(run, die, def_hash, args.jobs)
            new = len(cells - union)
            union |= cells
            listing += [(run, cell, grid.box(cell)) for cell in sorted(cells)]
            cells_area = sum(area(grid.box(cell)) for cell in cells)
            print(f"{os.path.basename(os.path.normpath(run)):40s} {status:>6s} {len(cells):8d} {cells_area:10.0f} "
                  f"{100 * cells_area / die_area:6.2f} {new:5d}")
        # A previous build of the change is this layout wherever their XOR
        # finds no difference, so its draws read this layout there.
        for items in args.previous:
            previous_hash = file_hash(items[0])
            different = read_windows(items[1])
            for run in items[2:]:
                previous_grid, cells, status = read_draw(run, die, previous_hash, args.jobs)
                if (previous_grid.columns, previous_grid.rows) != (grid.columns, grid.rows):
                    raise Unreadable(f"{run}: another window grid than the layout's")
                cells -= different
                new = len(cells - union)
                union |= cells
                listing += [(run, cell, grid.box(cell)) for cell in sorted(cells)]
                cells_area = sum(area(grid.box(cell)) for cell in cells)
                print(f"{os.path.basename(os.path.normpath(run)) + ' (previous, same)':40s} {status:>6s} {len(cells):8d} "
                      f"{cells_area:10.0f} {100 * cells_area / die_area:6.2f} {new:5d}")
        changed_read = changed & union

        # An earlier draw reads the same layers only in windows that the change
        # left as they were.
        earlier_hash = file_hash(args.earlier_def) if args.earlier_def else None
        for run in args.earlier:
            earlier_grid, cells, status = read_draw(run, die, earlier_hash, args.jobs)
            if (earlier_grid.columns, earlier_grid.rows) != (grid.columns, grid.rows):
                raise Unreadable(f"{run}: another window grid than the layout's")
            cells -= changed
            new = len(cells - union)
            union |= cells
            listing += [(run, cell, grid.box(cell)) for cell in sorted(cells)]
            cells_area = sum(area(grid.box(cell)) for cell in cells)
            print(f"{os.path.basename(os.path.normpath(run)) + ' (earlier, unchanged)':40s} {status:>6s} {len(cells):8d} "
                  f"{cells_area:10.0f} {100 * cells_area / die_area:6.2f} {new:5d}")
    except (Unreadable, OSError, json.JSONDecodeError) as error:
        print(f"drc_windows: {error}", file=sys.stderr)
        return 2

    if args.list:
        with open(args.list, "w") as list_file:
            list_file.write("draw\tcolumn\trow\tx0\ty0\tx1\ty1\n")
            for run, (column, row), box in listing:
                list_file.write(f"{os.path.basename(os.path.normpath(run))}\t{column}\t{row}\t" + "\t".join(f"{value:.3f}" for value in box) + "\n")

    union_area = sum(area(grid.box(cell)) for cell in union)
    print(f"{'union':40s} {'':>6s} {len(union):8d} {union_area:10.0f} {100 * union_area / die_area:6.2f}"
          f"   of {grid.columns * grid.rows} windows, {grid.pitch_x:.3f} x {grid.pitch_y:.3f} um")
    print()

    failed = 0
    if args.changed:
        unread = sorted(changed - changed_read)
        print(f"changed windows read by draws of this layout: {len(changed_read)} of {len(changed)}"
              + ("" if not unread else "   NOT COVERED"))
        if unread:
            print("    not read: " + " ".join(f"{column},{row}" for column, row in unread))
            failed += 1
        print()
    for pattern in args.require:
        if not any(fnmatch.fnmatchcase(name, pattern) for name in regions):
            print(f"drc_windows: no region matches {pattern}", file=sys.stderr)
            failed += 1

    # Regions overlap, so their shares of the die do not add up.
    print(f"{'region':32s} {'bounding box um':38s} {'windows':>7s} {'read':>5s} {'covered':>8s} {'die %':>6s} {'unread die %':>12s}")
    for name, boxes in regions.items():
        cells = sorted(cells_of(grid, boxes))
        region_area = sum(area(box) for box in boxes)
        read_area = sum(overlap(grid.box(cell), box) for box in boxes for cell in grid.cells_over(box) if cell in union)
        covered = read_area / region_area if region_area > 0 else 1.0
        required = any(fnmatch.fnmatchcase(name, pattern) for pattern in args.require)
        verdict = ""
        if required:
            verdict = "ok" if covered >= 1 - 1e-9 else "NOT COVERED"
            failed += verdict != "ok"
        box_text = "(%.3f %.3f) (%.3f %.3f)" % bounding(boxes) if boxes else "none"
        read = sum(1 for cell in cells if cell in union)
        print(f"{name:32s} {box_text:38s} {len(cells):7d} {read:5d} {100 * covered:7.1f}% {100 * region_area / die_area:6.2f} "
              f"{100 * max(0.0, region_area - read_area) / die_area:12.2f} {verdict}")
        if required and args.missing and covered < 1 - 1e-9:
            unread = [cell for cell in cells if cell not in union]
            print("    not read: " + " ".join(f"{column},{row}" for column, row in unread))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
