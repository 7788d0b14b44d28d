#!/usr/bin/env python3

import argparse
import re
import subprocess
import sys

import klayout.db as db

SCALE = 10000


def box(words):
    x1, y1, x2, y2 = (round(float(word) * SCALE) for word in words)
    return db.Box(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def read_abstract(lines):
    """(signal pins {name: [(layer, box, line)]}, obstructions [(layer, box, line)])"""
    pins = {}
    obstructions = []
    section = None
    name = layer = use = None
    for index, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if line.startswith("  PIN "):
            section, name, use = "pin", words[1], "SIGNAL"
            pins[name] = []
        elif line.startswith("  OBS"):
            section = "obstruction"
        elif line.startswith("  END"):
            section = None
        elif words[0] == "USE" and section == "pin":
            use = words[1]
            if use in ("POWER", "GROUND"):
                del pins[name]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and section is not None:
            if len(words) != 6 or words[5] != ";":
                sys.exit(f"abstract line {index + 1} not understood: {line.strip()}")
            shape = (layer, box(words[1:5]), index)
            if section == "obstruction":
                obstructions.append(shape)
            elif use not in ("POWER", "GROUND"):
                pins[name].append(shape)
    return pins, obstructions


def main():
    parser = argparse.ArgumentParser(description="Take each signal pin's own wire out of a block abstract's obstructions.")
    parser.add_argument("--merged", required=True, help="abstract as written, with merged obstructions")
    parser.add_argument("--exact", required=True, help="abstract of the same block without merging")
    parser.add_argument("--settings", required=True, help="the partition's flow settings (pin strip depth and layers)")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    script = f"source {{{arguments.settings}}}\nputs $pin_strip_depth\nputs $pin_access_layers\n"
    settings = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout.split("\n")
    strip_depth = float(settings[0])
    strip_layers = settings[1].split()

    with open(arguments.merged) as channel:
        lines = channel.read().split("\n")
    pins, obstructions = read_abstract(lines)
    with open(arguments.exact) as channel:
        _, exact_shapes = read_abstract(channel.read().split("\n"))
    pin_layers = {layer for shapes in pins.values() for layer, _, _ in shapes}
    exact = {layer: db.Region() for layer in pin_layers | set(strip_layers)}
    for layer, shape, _ in exact_shapes:
        if layer in exact:
            exact[layer].insert(shape)

    # PIN WIRES
    # The abstract writer merges every shape of a layer, the pins' own wires
    # too, into obstructions. Over a lone pin, or a stub of its wire past the
    # pin's end, that leaves the corners of a foreign shape at the end of each
    # wire that reaches the pin from the next level (end-of-line keep-out). An
    # obstruction goes, and joins the pin, only where it covers nothing but the
    # pin and the metal that touches it on the same layer in the unmerged
    # abstract; without shorts, that metal is the pin's own net.
    removed = set()
    added = {}
    owns = {}
    for name, shapes in pins.items():
        for layer, pin, pin_line in shapes:
            own = db.Region(pin)
            while True:
                grown = (own + exact[layer].interacting(own)).merged()
                if grown.area() == own.area():
                    break
                own = grown
            owns[pin_line] = own
            for obstruction_layer, obstruction, line in obstructions:
                if obstruction_layer != layer or line in removed:
                    continue
                piece = db.Region(obstruction)
                if not piece.interacting(db.Region(pin)).is_empty() and (piece - own).is_empty():
                    removed.add(line)
                    if not pin.contains(obstruction.p1) or not pin.contains(obstruction.p2):
                        added.setdefault(pin_line, []).append(obstruction)

    # PIN STRIP
    # The partition's M4 and M5 routing keeps out of a strip along the pin
    # edge, which only the pins' own wires cross, but the writer merges those
    # wires into obstructions over whole groups of pins. In the strip an
    # obstruction is cut back to the strip's edge where the unmerged abstract
    # shows nothing there but pins' own metal, and each pin takes its own
    # metal in the strip. What the writer merged over the gaps between those
    # wires holds no metal.
    strip = db.Region(db.Box(-10**9, 0, 10**9, round(strip_depth * SCALE)))
    strip_top = round(strip_depth * SCALE)
    pin_metal = {}
    for shapes in pins.values():
        for layer, _, pin_line in shapes:
            pin_metal.setdefault(layer, db.Region()).insert(owns[pin_line])
    cut = kept = 0
    clipped = {}
    for layer, obstruction, line in obstructions:
        if layer not in strip_layers or line in removed:
            continue
        if obstruction.bottom >= strip_top:
            continue
        inside = exact[layer] & db.Region(obstruction) & strip
        if not (inside - pin_metal.get(layer, db.Region())).is_empty():
            kept += 1
            continue
        cut += 1
        if obstruction.top <= strip_top:
            removed.add(line)
        else:
            clipped[line] = db.Box(obstruction.left, strip_top, obstruction.right, obstruction.top)
    for shapes in pins.values():
        for layer, pin, pin_line in shapes:
            if layer not in strip_layers:
                continue
            for piece in (owns[pin_line] & strip).decompose_trapezoids_to_region().each():
                extra = piece.bbox()
                if not pin.contains(extra.p1) or not pin.contains(extra.p2):
                    added.setdefault(pin_line, []).append(extra)

    for line, extra in clipped.items():
        indent = re.match(r"\s*", lines[line]).group(0)
        lines[line] = indent + "RECT  {:.4f} {:.4f} {:.4f} {:.4f} ;".format(
            extra.left / SCALE, extra.bottom / SCALE, extra.right / SCALE, extra.top / SCALE)
    for line in sorted(removed):
        lines[line] = None
    for pin_line, boxes in added.items():
        indent = re.match(r"\s*", lines[pin_line]).group(0)
        for extra in boxes:
            lines[pin_line] += "\n" + indent + "RECT  {:.4f} {:.4f} {:.4f} {:.4f} ;".format(
                extra.left / SCALE, extra.bottom / SCALE, extra.right / SCALE, extra.top / SCALE)
    with open(arguments.out, "w") as channel:
        channel.write("\n".join(line for line in lines if line is not None))
    print(f"abstract pins: {len(removed)} obstructions of pins' own wires removed, {len(clipped)} cut back, "
          f"{sum(len(boxes) for boxes in added.values())} shapes added to pins")
    print(f"pin strip: {cut} obstructions cut back to {strip_depth:g} um, "
          f"{kept} left that cover more than pins' own metal")


if __name__ == "__main__":
    main()
