#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import subprocess
import sys

UTILIZATION_TOLERANCE = 0.03
SPARE_PREFIX = "spare_"
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
M6_FIRST_TRACK = 0.016
M6_PITCH = 0.064
CLOCK_BUFFERS = re.compile(r"^(BUF|HB|CKINV|INV|ICG)")


def tcl_settings(path):
    """The scalar variables that a settings file sets, as tclsh evaluates it."""
    script = (f"source {{{path}}}\n"
              "foreach name [lsort [info vars]] {\n"
              "  if {[array exists $name]} continue\n"
              "  puts \"$name\\t[set $name]\"\n"
              "}\n")
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    return dict(line.split("\t", 1) for line in result.stdout.splitlines() if "\t" in line)


def lef_sizes(paths):
    sizes, pins = {}, {}
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "RECT" and macro and pin and pin not in ("VDD", "VSS"):
                pins.setdefault(macro, []).append(float(words[1]))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return sizes, pins


def statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.M | re.S)
    if not match:
        return []
    return [" ".join(part.split()) for part in match.group(1).split(";") if part.strip()]


def parse_def(path):
    text = open(path).read()
    design = {"units": float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))}
    unit = design["units"]
    numbers = [float(n) / unit for n in re.search(r"DIEAREA(.*?);", text).group(1).replace("(", " ").replace(")", " ").split()]
    design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))

    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count = int(match.group(1)), int(match.group(2)), int(match.group(3))
        rows.append((x / unit, y / unit, (x + count * int(match.group(5))) / unit))
    design["rows"] = rows

    components = {}
    for item in statements(text, "COMPONENTS"):
        words = item.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", item)
        components[words[1]] = {
            "master": words[2],
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / unit if place else None,
            "y": int(place.group(3)) / unit if place else None,
            "orient": place.group(4) if place else None,
        }
    design["components"] = components

    pins = {}
    for item in statements(text, "PINS"):
        words = item.split()
        use = re.search(r"\+ USE (\S+)", item)
        shapes, origin = [], None
        for segment in re.split(r"\+ PORT", item)[1:] or [item]:
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", segment)
            if not place:
                continue
            x, y = int(place.group(2)) / unit, int(place.group(3)) / unit
            origin = origin or (x, y)
            for layer in re.finditer(r"\+ LAYER (\S+) (?:\+ \S+ \d+ )?\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", segment):
                x1, y1, x2, y2 = (int(value) / unit for value in layer.groups()[1:])
                shapes.append((layer.group(1), x + x1, y + y1, x + x2, y + y2))
        pins[words[1]] = {
            "layer": shapes[0][0] if shapes else None,
            "x": origin[0] if origin else None,
            "y": origin[1] if origin else None,
            "use": use.group(1) if use else "SIGNAL",
            "shapes": shapes,
        }
    design["pins"] = pins

    nets = {}
    for item in statements(text, "NETS"):
        name = item.split()[1]
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", item)
    design["nets"] = nets

    shapes = []
    for item in statements(text, "SPECIALNETS"):
        for match in re.finditer(r"(?:ROUTED|NEW) (\S+) (\d+) (?:\+ SHAPE \S+ )?\( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", item):
            layer, width = match.group(1), int(match.group(2)) / unit
            x1, y1 = int(match.group(3)) / unit, int(match.group(4)) / unit
            x2 = x1 if match.group(5) == "*" else int(match.group(5)) / unit
            y2 = y1 if match.group(6) == "*" else int(match.group(6)) / unit
            half = width / 2
            shapes.append((layer, min(x1, x2) - (half if y1 == y2 else 0), min(y1, y2) - (half if x1 == x2 else 0),
                           max(x1, x2) + (half if y1 == y2 else 0), max(y1, y2) + (half if x1 == x2 else 0)))
    design["special_shapes"] = shapes

    blockages = []
    for item in statements(text, "BLOCKAGES"):
        layer = re.search(r"LAYER (\S+)", item)
        for match in re.finditer(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item):
            box = tuple(int(value) / unit for value in match.groups())
            blockages.append((layer.group(1) if layer else "PLACEMENT", *box))
    design["blockages"] = blockages
    return design


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def layer_number(name):
    match = re.match(r"M(\d+)$", name or "")
    return int(match.group(1)) if match else 0


class Checker:
    def __init__(self):
        self.failures = []

    def check(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            self.failures.append(name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", default="flow/engine_settings.tcl")
    parser.add_argument("--chains", help="chain list written by the stitch step")
    parser.add_argument("layout", help="placed DEF")
    args = parser.parse_args()

    settings = tcl_settings(args.settings)
    lefs = [os.path.join(PLATFORM, "lef", name) for name in (
        "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x64.lef")]
    sizes, macro_pin_x = lef_sizes(lefs)
    design = parse_def(args.layout)
    checker = Checker()
    components = design["components"]
    macro_master = settings["macro_master"]

    # PLACEMENT
    unplaced = [name for name, item in components.items() if item["status"] == "UNPLACED"]
    checker.check("placed", not unplaced, f"{len(unplaced)} unplaced instances")

    # UTILIZATION
    core = (min(row[0] for row in design["rows"]), min(row[1] for row in design["rows"]),
            max(row[2] for row in design["rows"]), max(row[1] for row in design["rows"]) + float(settings["row_height"]))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    # Spare cells are reserve area, like fill, and count apart.
    used = 0.0
    spare = 0.0
    for name, item in components.items():
        if item["master"].startswith(("FILLER", "DECAP")):
            continue
        width, height = sizes[item["master"]]
        if name.startswith(SPARE_PREFIX):
            spare += width * height
        else:
            used += width * height
    target = float(settings["target_utilization"])
    utilization = used / core_area
    checker.check("utilization", abs(utilization - target) <= UTILIZATION_TOLERANCE,
                  f"{100 * utilization:.1f}% of a {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um core "
                  f"(target {100 * target:.0f}% +- {100 * UTILIZATION_TOLERANCE:.0f}); spare cells "
                  f"{spare:.1f} um2 more, {100 * (used + spare) / core_area:.1f}% with them")
    ratio = (core[2] - core[0]) / (core[3] - core[1])
    checker.check("aspect", abs(ratio - float(settings["aspect_ratio"])) <= 0.03,
                  f"core width over height {ratio:.3f} (target {settings['aspect_ratio']})")

    # MACROS
    macros = sorted(((item["x"], name, item) for name, item in components.items() if item["master"] == macro_master))
    checker.check("macro count", len(macros) == 6, f"{len(macros)} macros of {macro_master}")
    width, height = sizes[macro_master]
    pins_at_origin = max(macro_pin_x.get(macro_master, [0])) < width / 2
    faces = {}
    for x, name, item in macros:
        pins_west = pins_at_origin != (item["orient"] in ("FN", "S"))
        faces[name] = "west" if pins_west else "east"
        top = item["y"] + height
        checker.check(f"macro {name} north", abs(top - core[3]) < 0.05 and item["orient"] in ("N", "FN"),
                      f"top at {top:.3f} against core top {core[3]:.3f}, orientation {item['orient']}, pins face {faces[name]}")
    channel = float(settings["macro_channel"])
    for index in range(0, len(macros) - 1, 2):
        (west_x, west, _), (east_x, east, _) = macros[index], macros[index + 1]
        gap = east_x - (west_x + width)
        checker.check(f"macro pair {west} {east}",
                      faces[west] == "east" and faces[east] == "west" and abs(gap - channel) < 0.06,
                      f"pins face {faces[west]} and {faces[east]} across {gap:.2f} um (channel {channel:g})")
    estimate = [name for _, name, _ in macros if fnmatch.fnmatchcase(name, settings["estimate_bank_pattern"])]
    if estimate:
        checker.check("estimate banks west", set(estimate) == {name for _, name, _ in macros[:2]},
                      f"{' '.join(estimate)} at the west end")
    else:
        print(f"NOTE estimate banks: no macro matches {settings['estimate_bank_pattern']}; not judged")

    # KEEP-OUTS
    halo_x, halo_y = float(settings["macro_halo_x"]), float(settings["macro_halo_y"])
    zones = [(x - halo_x, item["y"] - halo_y, x + width + halo_x, item["y"] + height + halo_y) for x, _, item in macros]
    intruders = []
    for name, item in components.items():
        if item["master"] == macro_master or item["x"] is None:
            continue
        cell_width, cell_height = sizes[item["master"]]
        box = (item["x"], item["y"], item["x"] + cell_width, item["y"] + cell_height)
        if any(overlaps(box, zone) for zone in zones) or box[0] < core[0] - 1e-6 or box[2] > core[2] + 1e-6 \
                or box[1] < core[1] - 1e-6 or box[3] > core[3] + 1e-6:
            intruders.append(name)
    checker.check("keep-outs", not intruders,
                  f"{len(intruders)} cells in macro halos or outside the core" + (f", such as {intruders[0]}" if intruders else ""))

    # PINS
    die = design["die"]
    die_width = die[2] - die[0]
    share = float(settings["pin_group_share"])
    west = settings["west_pins"].split()
    east = settings["east_pins"].split()
    clocks = settings["clock_pins"].split()
    wrong = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["x"] is None or abs(pin["y"] - die[1]) > 0.5:
            wrong.append(f"{name} off the south edge")
        elif any(fnmatch.fnmatchcase(name, p) for p in west) and pin["x"] > die[0] + share * die_width:
            wrong.append(f"{name} east of the west group")
        elif any(fnmatch.fnmatchcase(name, p) for p in east) and pin["x"] < die[2] - share * die_width:
            wrong.append(f"{name} west of the east group")
        elif name in clocks and abs(pin["x"] - (die[0] + die_width / 2)) > 0.05 * die_width:
            wrong.append(f"{name} away from the middle")
    signal_pins = sum(1 for pin in design["pins"].values() if pin["use"] not in ("POWER", "GROUND"))
    checker.check("pin sides", not wrong, f"{signal_pins} signal pins, {len(wrong)} misplaced" + (f": {'; '.join(wrong[:3])}" if wrong else ""))

    # ROUTING LAYERS
    top = settings["top_routing_layer"]
    signal_top = settings["signal_layers"].split("-")[-1]
    high = [shape for shape in design["special_shapes"] if layer_number(shape[0]) > layer_number(top)]
    high += [shape for pin in design["pins"].values() for shape in pin["shapes"] if layer_number(shape[0]) > layer_number(top)]
    checker.check("routing layers", signal_top == top == "M6" and not high,
                  f"signal layers {settings['signal_layers']}, top {top}, {len(high)} shapes or pins above it")

    # M6 BANDS
    period = int(settings["band_period_tracks"])
    reserved = int(settings["band_reserved_tracks"])
    bands = []
    start = 0
    while M6_FIRST_TRACK + start * M6_PITCH < die[3]:
        bands.append((max(die[1], M6_FIRST_TRACK + start * M6_PITCH - M6_PITCH / 2),
                      min(die[3], M6_FIRST_TRACK + (start + reserved - 1) * M6_PITCH + M6_PITCH / 2)))
        start += period
    in_bands = [shape for shape in design["special_shapes"] if shape[0] == "M6"
                and any(shape[2] < high - 1e-6 and low < shape[4] - 1e-6 for low, high in bands)]
    m6_pins = [name for name, pin in design["pins"].items() for shape in pin["shapes"] if shape[0] == "M6"
               and any(shape[2] < high - 1e-6 and low < shape[4] - 1e-6 for low, high in bands)]
    blocked = [band for band in bands if any(b[0] == "M6" and b[2] <= band[0] + 1e-6 and b[4] >= band[1] - 1e-6
                                             and b[1] <= die[0] + 1e-6 and b[3] >= die[2] - 1e-6
                                             for b in design["blockages"])]
    m6_shapes = sum(1 for shape in design["special_shapes"] if shape[0] == "M6")
    m6_pin_shapes = sum(1 for pin in design["pins"].values() for shape in pin["shapes"] if shape[0] == "M6")
    checker.check("M6 bands", not in_bands and not m6_pins and len(blocked) == len(bands) and m6_shapes > 0 and m6_pin_shapes > 0,
                  f"{len(bands)} bands of {reserved} in {period} tracks, {len(blocked)} blocked, "
                  f"{len(in_bands)} of {m6_shapes} M6 supply shapes and {len(m6_pins)} of {m6_pin_shapes} M6 pin shapes inside them")

    # SCAN CHAINS
    nets = design["nets"]
    pin_net = {}
    for net, members in nets.items():
        for owner, pin in members:
            pin_net[(owner, pin)] = net
    scan_flops = [name for name, item in components.items() if item["master"].startswith("SDFH")]
    plain_flops = [name for name, item in components.items() if re.match(r"DFF[HL]Q", item["master"])]
    excluded = settings["scan_exclude_patterns"].split()
    unexpected = [name for name in plain_flops if not any(fnmatch.fnmatchcase(name, p) for p in excluded)]
    checker.check("scan flops", scan_flops and not unexpected,
                  f"{len(scan_flops)} scan flops, {len(unexpected)} plain flops outside the exclusions")
    readers = {}
    for (owner, pin), net in pin_net.items():
        if pin == "SI":
            readers.setdefault(net, []).append(owner)
    chains = int(settings["scan_chains"])
    lengths = []
    broken = []
    seen = set()
    for chain in range(chains):
        net = pin_net.get(("PIN", f"{settings['scan_in_port']}[{chain}]"))
        length = 0
        while net is not None:
            next_flops = readers.get(net, [])
            if not next_flops:
                # Repair may put buffers or an inverter pair between two flops,
                # and the inverter may also serve functional logic; follow every
                # such cell a few levels deep to the one net that feeds an SI.
                reached = set()
                frontier = [net]
                for _ in range(4):
                    following = []
                    for candidate in frontier:
                        for owner, pin in nets.get(candidate, []):
                            if pin == "A" and owner in components \
                                    and re.match(r"(BUF|HB|INV)", components[owner]["master"]):
                                output = pin_net.get((owner, "Y"))
                                if output is None:
                                    continue
                                if readers.get(output):
                                    reached.add(output)
                                else:
                                    following.append(output)
                    frontier = following
                if len(reached) == 1:
                    net = reached.pop()
                    continue
            if len(next_flops) != 1:
                out_pin = ("PIN", f"{settings['scan_out_port']}[{chain}]")
                ends = [net]
                for _ in range(4):
                    ends += [pin_net.get((owner, "Y")) for end in ends for owner, pin in nets.get(end, [])
                             if pin == "A" and owner in components
                             and re.match(r"(BUF|HB)", components[owner]["master"])]
                if not any(out_pin in [tuple(m) for m in nets.get(end, [])] for end in ends if end):
                    broken.append(f"chain {chain} ends after {length} flops on {net}")
                break
            flop = next_flops[0]
            if flop in seen:
                broken.append(f"chain {chain} loops at {flop}")
                break
            seen.add(flop)
            length += 1
            net = pin_net.get((flop, "QN"))
        lengths.append(length)
    missing = len(scan_flops) - len(seen)
    balanced = lengths and max(lengths) - min(lengths) <= 1
    checker.check("scan chains", not broken and missing == 0 and balanced,
                  f"{chains} chains of {lengths} flops, {missing} scan flops off the chains"
                  + (f"; {'; '.join(broken[:3])}" if broken else ""))

    driver_of = {}
    for (owner, pin), net in pin_net.items():
        if owner != "PIN" and pin in ("Y", "GCLK"):
            driver_of[net] = owner
    roots = set()
    for flop in scan_flops:
        net = pin_net.get((flop, "CLK"))
        for _ in range(64):
            owner = driver_of.get(net)
            if owner is None or not CLOCK_BUFFERS.match(components[owner]["master"]):
                break
            net = pin_net.get((owner, "CLK" if components[owner]["master"].startswith("ICG") else "A"))
        ports = [pin for owner, pin in nets.get(net, []) if owner == "PIN"]
        roots.add(ports[0] if ports else f"net {net}")
    checker.check("scan clock domain", len(roots) == 1, f"scan flops clocked from {sorted(roots)}")

    if checker.failures:
        print(f"FLOORPLAN FAIL: {', '.join(checker.failures)}")
        return 1
    print("FLOORPLAN PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
