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
