#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream the routed top to GDS with its cells' and partitions' layouts.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the DEF layer map")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cells and partitions")
    parser.add_argument("--gds", action="append", default=[], help="layouts of the standard cells")
    parser.add_argument("--partition", action="append", default=[], help="NAME=GDS of a placed partition")
    parser.add_argument("--black-box", action="append", default=[], help="partition left empty, for a trial stream")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    library = db.Layout()
    for path in args.gds:
        library.read(path)

    # Cells that come from a layout lose their LEF shapes first: pins and
    # obstructions are no drawn metal.
    partitions = dict(item.split("=", 1) for item in args.partition)
    from_layout = []
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index():
            continue
        if cell.name in partitions or cell.name in args.black_box or library.has_cell(cell.name):
            cell.clear()
            from_layout.append(cell.name)

    # PARTITIONS
    # Each partition's GDS is read into the same layout, so its cell takes
    # the drawn content and its standard cells fill the cleared ones of the
    # same name. Vias of both levels share names only where they share a
    # definition.
    for name, path in partitions.items():
        if not layout.has_cell(name):
            sys.exit(f"no instance of partition {name} in the DEF")
        partition_layout = db.Layout()
        partition_layout.read(path)
        if partition_layout.dbu != layout.dbu:
            sys.exit(f"{path} has dbu {partition_layout.dbu}, the DEF {layout.dbu}")
        if not partition_layout.has_cell(name):
            sys.exit(f"{path} holds no cell {name}")
        # Via cells that both levels hold would get every shape twice: the
        # top's copy is emptied once it is seen to match the partition's.
        for shared in partition_layout.each_cell():
            name_shared = shared.name
            if name_shared == name or name_shared in from_layout or not layout.has_cell(name_shared):
                continue
            own = layout.cell(name_shared)
            for layer_index in layout.layer_indexes():
                info = layout.get_info(layer_index)
                other = partition_layout.find_layer(info)
                mine = db.Region(own.begin_shapes_rec(layer_index))
                theirs = db.Region() if other is None else db.Region(shared.begin_shapes_rec(other))
                if not (mine ^ theirs).is_empty():
                    sys.exit(f"cell {name_shared} differs between the top and {path} on layer {info}")
            own.clear()
        read_options = db.LoadLayoutOptions()
        read_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.AddToCell
        layout.read(path, read_options)
        if layout.cell(name).is_empty():
            sys.exit(f"partition {name} is empty after reading {path}")

    # The DEF reader places a mirrored macro by the outline of its LEF
    # cell, which is empty for a FOREIGN partition, so a mirrored copy
    # lands below its place. Each copy is moved to stand on the corner
    # that the DEF gives it.
    if partitions:
        places = []
        units = 1000.0
        pattern = re.compile(r"^\s*-\s+\S+\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
        with open(args.def_file) as def_text:
            for line in def_text:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                match = pattern.match(line)
                if match and match.group(1) in partitions:
                    places.append((int(match.group(2)) / units, int(match.group(3)) / units))
        moved = 0
        for inst in list(top.each_inst()):
            if inst.cell.name not in partitions:
                continue
            box = inst.dbbox()
            corner = (inst.dcplx_trans.disp.x, inst.dcplx_trans.disp.y)
            if not any(abs(corner[0] - x) < 1e-3 and abs(corner[1] - y) < 1e-3 for x, y in places):
                sys.exit(f"partition copy at {corner} has no place in the DEF")
            shift = db.DTrans(db.DVector(corner[0] - box.left, corner[1] - box.bottom))
            if abs(shift.disp.x) > 1e-6 or abs(shift.disp.y) > 1e-6:
                inst.transform(shift)
                moved += 1
        print(f"{moved} mirrored partition copies moved onto their DEF corners")

    # STANDARD CELLS
    missing = []
    filled = 0
    for name in from_layout:
        cell = layout.cell(name)
        if name in partitions or name in args.black_box or not cell.is_empty():
            continue
        if not library.has_cell(name):
            missing.append(name)
            continue
        cell.copy_tree(library.cell(name))
        filled += 1
    if missing:
        sys.exit("no layout for: " + " ".join(sorted(missing)[:20]))

    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top.name]:
        sys.exit("more than one top cell: " + " ".join(tops))
    # No write time in the file, so that a rebuild gives the same bytes.
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.out, options)
    print(f"{args.out}: {filled} cells from the kit, partitions {' '.join(partitions) or 'none'}, top {top.name}")


if __name__ == "__main__":
    main()
