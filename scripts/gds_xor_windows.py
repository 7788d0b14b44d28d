#!/usr/bin/env python3
import argparse
import os
import sys

import klayout.db as kdb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import drc_windows  # noqa: E402


class Different(Exception):
    pass


def load(path):
    layout = kdb.Layout()
    layout.read(path)
    return layout


def layer_indexes(layout):
    return {(info.layer, info.datatype): index
            for index, info in ((index, layout.get_info(index)) for index in layout.layer_indexes())}


def texts(cell, index):
    return sorted((shape.text_string, shape.text.trans.disp.x, shape.text.trans.disp.y)
                  for shape in cell.shapes(index).each() if shape.is_text())


# Routing vias are instances of via cells, so they count as the top cell's
# own wiring and not as placed cells.
def is_via(name):
    return name.startswith("VIA_")


def instances(cell, layout):
    return sorted((layout.cell(inst.cell_index).name, str(inst.cplx_trans), inst.size())
                  for inst in cell.each_inst() if not is_via(layout.cell(inst.cell_index).name))


def wiring(cell, layout, index, top):
    if not top:
        return kdb.Region(cell.shapes(index))
    shapes = cell.begin_shapes_rec(index)
    shapes.unselect_all_cells()
    shapes.select_cells([other.cell_index() for other in layout.each_cell() if is_via(other.name)])
    shapes.select_cells([cell.cell_index()])
    return kdb.Region(shapes)


# XOR
# Cells below the top are compared shape for shape, so a changed cell shows
# up by name; only the top cell's own shapes may differ, and each differing
# shape is kept with its layer.
def compare(before, after, top_name):
    cells_before = {cell.name: cell for cell in before.each_cell()}
    cells_after = {cell.name: cell for cell in after.each_cell()}
    if set(cells_before) != set(cells_after):
        raise Different(f"cells only before: {sorted(set(cells_before) - set(cells_after))[:5]}, "
                        f"only after: {sorted(set(cells_after) - set(cells_before))[:5]}")
    if top_name not in cells_after:
        raise Different(f"no top cell {top_name}")
    layers_before = layer_indexes(before)
    layers_after = layer_indexes(after)
    differences = []
    for name, cell_after in cells_after.items():
        cell_before = cells_before[name]
        if instances(cell_before, before) != instances(cell_after, after):
            raise Different(f"cell {name}: its instances differ")
        for layer in sorted(set(layers_before) | set(layers_after)):
            region_before = kdb.Region()
            region_after = kdb.Region()
            if layer in layers_before:
                region_before = wiring(cell_before, before, layers_before[layer], name == top_name)
            if layer in layers_after:
                region_after = wiring(cell_after, after, layers_after[layer], name == top_name)
            xor = region_before ^ region_after
            text_before = texts(cell_before, layers_before[layer]) if layer in layers_before else []
            text_after = texts(cell_after, layers_after[layer]) if layer in layers_after else []
            if xor.is_empty() and text_before == text_after:
                continue
            if name != top_name:
                raise Different(f"cell {name} differs on layer {layer[0]}/{layer[1]}")
            for polygon in xor.each():
                box = polygon.bbox()
                differences.append((layer, box.left * after.dbu, box.bottom * after.dbu,
                                    box.right * after.dbu, box.top * after.dbu))
            for text in set(text_before) ^ set(text_after):
                differences.append((layer, text[1] * after.dbu, text[2] * after.dbu,
                                    text[1] * after.dbu, text[2] * after.dbu))
    return differences


def main():
    parser = argparse.ArgumentParser(description="Windows of a level's DRC grid where two GDS of it differ.")
    parser.add_argument("--before", required=True, help="the released GDS")
    parser.add_argument("--after", required=True, help="the changed GDS")
    parser.add_argument("--def", dest="def_path", required=True, help="the changed layout's DEF, for the die")
    parser.add_argument("--top", required=True, help="the top cell")
    parser.add_argument("--out", required=True, help="the changed windows, one a line")
    args = parser.parse_args()

    try:
        _, die, _, _ = drc_windows.read_def(args.def_path)
        differences = compare(load(args.before), load(args.after), args.top)
    except (Different, OSError, RuntimeError) as error:
        print(f"GDS XOR FAIL: {error}")
        return 1

    # A window's deck also reads its halo, so a change that far outside it
    # counts as a change of the window.
    grid = drc_windows.Grid(die)
    changed = set()
    for _, x0, y0, x1, y1 in differences:
        changed.update(grid.cells_over((x0, y0, x1, y1), drc_windows.HALO_UM))
    layers = sorted({layer for layer, *_ in differences})
    with open(args.out, "w") as out:
        out.write("column\trow\tx0\ty0\tx1\ty1\n")
        for cell in sorted(changed):
            out.write(f"{cell[0]}\t{cell[1]}\t" + "\t".join(f"{value:.3f}" for value in grid.box(cell)) + "\n")
    print(f"shapes that differ: {len(differences)} on layers {' '.join(f'{number}/{datatype}' for number, datatype in layers)}")
    print(f"GDS XOR: {len(changed)} of {grid.columns * grid.rows} windows changed, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
