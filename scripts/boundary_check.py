#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.dont_write_bytecode = True
import check_floorplan  # noqa: E402


def run_check(command):
    """Lines of a floorplan check; a check that cannot run gives none."""
    result = subprocess.run([sys.executable] + command, capture_output=True, text=True)
    return result.stdout.splitlines(), result.stderr.strip().splitlines()[-1:] if result.returncode else []


def pick(lines, items):
    return [line for line in lines if line.split()[:1] in (["PASS"], ["FAIL"])
            and any(line[5:].startswith(item) for item in items)]


def band_wires(def_path, settings_path):
    """Routed M6 wires and vias of the layout whose centre line lies in a
    reserved band; the floorplan check reads supply shapes and pins only."""
    settings = check_floorplan.tcl_settings(settings_path)
    period = int(settings["band_period_tracks"])
    reserved = int(settings["band_reserved_tracks"])
    pitch = check_floorplan.M6_PITCH
    with open(def_path) as layout:
        text = layout.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    height = float(re.search(r"DIEAREA \( [-\d]+ [-\d]+ \) \( [-\d]+ ([-\d]+) \)", text).group(1)) / units
    bands = []
    track = 0
    while check_floorplan.M6_FIRST_TRACK + track * pitch < height:
        low = check_floorplan.M6_FIRST_TRACK + track * pitch - pitch / 2
        bands.append((low, low + reserved * pitch))
        track += period
    start = text.find("\nNETS ")
    routing = text[start:text.find("END NETS", start)] if start >= 0 else ""
    statements = 0
    inside = []
    for match in re.finditer(r"(?:ROUTED|NEW) M6 (?:\d+ )?\( [-\d*]+ ([-\d*]+)[^)]*\)(?: \( [-\d*]+ ([-\d*]+)[^)]*\))?", routing):
        statements += 1
        ends = [float(value) / units for value in match.groups() if value and value != "*"]
        if any(min(ends) < high and max(ends) > low for low, high in bands):
            inside.append(match.group(0))
    return statements, len(bands), inside


def read_abstract(path):
    """Signal pin shapes and obstructions of a block abstract, as
    (layer, x1, y1, x2, y2) in um, and the block's size."""
    pins, obstructions = {}, []
    size = None
    section = name = layer = None
    with open(path) as abstract:
        for number, line in enumerate(abstract, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE" and len(words) >= 4:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                section, name = "pin", words[1]
                pins[name] = []
            elif words[0] == "OBS":
                section = "obstruction"
            elif words[0] == "END" and section == "obstruction":
                section = None
            elif words[0] == "USE" and section == "pin" and words[1] in ("POWER", "GROUND"):
                del pins[name]
                section = "supply"
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and section in ("pin", "obstruction"):
                if len(words) != 6 or words[5] != ";":
                    raise ValueError(f"{path} line {number} not understood: {line.strip()}")
                x1, y1, x2, y2 = (float(word) for word in words[1:5])
                shape = (layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
                if section == "pin":
                    pins[name].append(shape)
                else:
                    obstructions.append(shape)
    return size, pins, obstructions


def pin_strip(lef_path, settings_path):
    """Obstructions in the strip in front of each signal pin on the south
    edge, from the edge to the strip's depth, on the pin's layer and the
    access layers above it: none over the pin's own track, and none wider
    than the pin within the wide-shape spacing on either side, since a wide
    shape there would keep the top's wire off the track. The access layers
    below the pin's are closed by the abstract."""
    settings = check_floorplan.tcl_settings(settings_path)
    depth = float(settings["pin_strip_depth"])
    side = float(settings["wide_spacing"])
    layers = settings["pin_access_layers"].split()
    _, pins, obstructions = read_abstract(lef_path)
    edge_pins = 0
    blocked = []
    for name, shapes in sorted(pins.items()):
        edge = [shape for shape in shapes if shape[2] == 0.0 and shape[0] in layers]
        if not edge:
            continue
        edge_pins += 1
        pin_layer = edge[0][0]
        judged = layers[layers.index(pin_layer):]
        left_edge = min(shape[1] for shape in edge)
        right_edge = max(shape[3] for shape in edge)
        pin_width = right_edge - left_edge
        for layer, left, bottom, right, top in obstructions:
            if layer not in judged or bottom >= depth:
                continue
            over_track = left < right_edge and right > left_edge
            wide_beside = left < right_edge + side and right > left_edge - side and right - left > pin_width + 1e-6
            if over_track or wide_beside:
                blocked.append(f"{name} under {layer} {left:g} {bottom:g} {right:g} {top:g}")
                break
    return depth, edge_pins, blocked


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition-def", required=True, help="final layout of the partition")
    parser.add_argument("--partition-settings", required=True)
    parser.add_argument("--top-def", required=True, help="final layout of the top")
    parser.add_argument("--top-settings", required=True)
    parser.add_argument("--partition-lef", required=True, help="the partition's abstract")
    parser.add_argument("--lef", action="append", default=[], help="cell LEFs for the top's check")
    parser.add_argument("--clock-result", action="append", default=[], help="clock items of a flat session")
    args = parser.parse_args()

    items = []
    problems = []

    # PARTITION LAYOUT: utilization and the reserved M6 bands
    if os.path.exists(args.partition_def):
        lines, error = run_check([os.path.join(HERE, "check_floorplan.py"), "--settings", args.partition_settings,
                                  args.partition_def])
        found = pick(lines, ["utilization:", "M6 bands:"])
        items += found
        if len(found) != 2:
            problems.append(f"partition layout check gave {len(found)} of 2 items {' '.join(error)}")
        statements, bands, inside = band_wires(args.partition_def, args.partition_settings)
        items.append(f"{'FAIL' if inside else 'PASS'} M6 band wires: {len(inside)} of {statements} routed M6 wires "
                     f"and vias in {bands} bands" + (f", such as {inside[0]}" if inside else ""))
    else:
        problems.append(f"not run, no partition layout {args.partition_def}")

    # PARTITION ABSTRACT: the pin access strip
    if os.path.exists(args.partition_lef):
        try:
            depth, edge_pins, blocked = pin_strip(args.partition_lef, args.partition_settings)
        except (ValueError, KeyError) as error:
            problems.append(f"pin strip not judged: {error}")
        else:
            passed = edge_pins > 0 and not blocked
            items.append(f"{'PASS' if passed else 'FAIL'} pin strip: {len(blocked)} of {edge_pins} edge pins "
                         f"with an obstruction within {depth:g} um of the edge in front of them"
                         + (f", such as {blocked[0]}" if blocked else ""))
    else:
        problems.append(f"not run, no partition abstract {args.partition_lef}")

    # TOP LAYOUT: channel widths
    if os.path.exists(args.top_def):
        command = [os.path.join(HERE, "check_top_floorplan.py"), "--def", args.top_def, "--partition-lef",
                   args.partition_lef, "--settings", args.top_settings]
        for lef in args.lef:
            command += ["--lef", lef]
        lines, error = run_check(command)
        found = pick(lines, ["channel "])
        items += found
        if not found:
            problems.append(f"top layout check gave no channel item {' '.join(error)}")
    else:
        problems.append(f"not run, no top layout {args.top_def}")

    # CLOCKS AT THE BOUNDARY
    for path in args.clock_result:
        if not os.path.exists(path):
            problems.append(f"not run, no clock result {path}")
            continue
        with open(path) as result:
            found = [line.strip() for line in result if line.startswith(("PASS", "FAIL"))]
        items += found
        if not found:
            problems.append(f"clock result {path} is empty")
    if not args.clock_result:
        problems.append("no clock result given")

    for line in items:
        print(line)
    for problem in problems:
        print(f"FAIL boundary {problem}")
    failed = sum(line.startswith("FAIL") for line in items) + len(problems)
    print(f"FIGURE boundary_items {len(items)}")
    print("BOUNDARY PASS" if not failed else f"BOUNDARY FAIL: {failed} items")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
