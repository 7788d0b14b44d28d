#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the DEF layer map")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then the cells")
    parser.add_argument("--gds", action="append", default=[], help="layouts of the cells")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The technology's LEF paths count from the DEF's folder, so the LEF
    # files are always given here with their full paths.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # CELL LAYOUTS
    library = db.Layout()
    for path in args.gds:
        library.read(path)
    if library.dbu != layout.dbu:
        sys.exit(f"cell layouts have dbu {library.dbu}, the DEF {layout.dbu}")

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    missing = []
    replaced = 0
    for cell in list(layout.each_cell()):
        if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA"):
            continue
        if not library.has_cell(cell.name):
            if not (allowed and allowed.fullmatch(cell.name)):
                missing.append(cell.name)
            continue
        source = library.cell(cell.name)
        cell.clear()
        cell.copy_tree(source)
        replaced += 1

    # Cells of the via rules have no layout of their own; any other cell
    # without one is an error.
    missing = [name for name in missing if not re.match(r"^(via|VIA)|_VIA|Via", name)]
    if missing:
        sys.exit("no layout for: " + " ".join(sorted(missing)[:20]))

    # No write time in the file, so that a rebuild gives the same bytes.
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.out, options)
    print(f"{args.out}: {replaced} cells from their layouts, top {top.name}")


if __name__ == "__main__":
    main()
