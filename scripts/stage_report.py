#!/usr/bin/env python3
import argparse
import collections
import gzip
import re
import sys

SLVT_CAP_PCT = 32.0
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "logic", "supply0", "supply1"}
VERILOG_INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", re.M)
DEF_COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def masters_of(path):
    """Instance name to master, from a structural Verilog netlist or a DEF file."""
    found = {}
    with open_text(path) as reader:
        text = reader.read()
    if path.endswith((".def", ".def.gz")):
        section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
        if not section:
            raise ValueError(f"{path}: no COMPONENTS section")
        for line in section.group(1).splitlines():
            match = DEF_COMPONENT.match(line)
            if match:
                found[match.group(1)] = match.group(2)
        return found
    text = re.sub(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", "", text, flags=re.S)
    for master, instance in VERILOG_INSTANCE.findall(text):
        if master not in KEYWORDS:
            found[instance] = master
    return found


# SPARES
# Counted by kind and by the region that the map gives each one by name.

def spare_report(path, masters):
    import spare_map
    try:
        mapped = spare_map.read_map(path)
    except (OSError, spare_map.MapError) as error:
        print(f"  spares            not read: {error}")
        return [f"spare map not read ({error})"]
    present = {name: mapped[name] for name in mapped if name in masters}
    order = spare_map.REGIONS["engine"] + spare_map.REGIONS["top"]
    regions = sorted({row["region"] for row in mapped.values()},
                     key=lambda region: (order.index(region) if region in order else len(order), region))
    counts = collections.Counter((row["kind"], row["region"]) for row in present.values())
    print(f"  spares            {len(present):>7}  of {len(mapped)} in {path}")
    print(f"    {'kind':<14}" + "".join(f"{region:>11}" for region in regions))
    for kind in spare_map.KINDS:
        if any(row["kind"] == kind for row in mapped.values()):
            print(f"    {kind:<14}" + "".join(f"{counts[(kind, region)]:>11}" for region in regions))
    missing = sorted(set(mapped) - set(present))
    resized = sorted(name for name, row in present.items() if masters[name] != row["master"])
    unmapped = sorted(name for name in masters if spare_map.is_spare(name) and name not in mapped)
    failures = []
    for label, names in (("missing", missing), ("with another master", resized), ("not in the map", unmapped)):
        if not names:
            continue
        print(f"  spares {label}: {len(names)}")
        for name in names:
            if name not in masters:
                print(f"    {name} ({mapped[name]['master']})")
            elif name not in mapped:
                print(f"    {name} ({masters[name]})")
            else:
                print(f"    {name} ({mapped[name]['master']} in the map, {masters[name]} here)")
        failures.append(f"{len(names)} spares {label}")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--withdrawn", default="build/libs/withdrawn.txt")
    parser.add_argument("--stage", default="")
    parser.add_argument("--spare-map", help="the level's spare map: each spare must be in the layout with its master")
    parser.add_argument("layout", help="netlist (.v) or DEF (.def)")
    args = parser.parse_args()

    with open(args.withdrawn) as reader:
        withdrawn = {line.split("\t")[0].strip() for line in reader if line.strip()}
    if not withdrawn:
        print("STAGE FAIL: the withdrawn list is empty")
        return 1

    masters = masters_of(args.layout)
    flavours = collections.Counter()
    barred = collections.Counter()
    for instance, master in masters.items():
        match = FLAVOUR.search(master)
        if not match or PHYSICAL_ONLY.match(master):
            continue
        flavours[match.group(1)] += 1
        if master in withdrawn:
            barred[master] += 1

    cells = sum(flavours.values())
    if cells == 0:
        print(f"STAGE FAIL {args.stage}: no standard cell found in {args.layout}")
        return 1
    slvt_pct = 100.0 * flavours["SL"] / cells
    label = args.stage or args.layout
    print(f"stage {label}")
    print(f"  standard cells    {cells}")
    for flavour, name in (("L", "LVT"), ("R", "RVT"), ("SL", "SLVT")):
        print(f"  {name:<17} {flavours[flavour]:>7}  {100.0 * flavours[flavour] / cells:5.1f}%")
    print(f"  withdrawn         {sum(barred.values()):>7}")
    for master, count in barred.most_common():
        print(f"    {master} {count}")

    failures = []
    if args.spare_map:
        failures += spare_report(args.spare_map, masters)
    if barred:
        failures.append(f"{sum(barred.values())} withdrawn instances")
    if slvt_pct > SLVT_CAP_PCT:
        failures.append(f"SLVT {slvt_pct:.1f}% over {SLVT_CAP_PCT:g}%")
    if failures:
        print(f"STAGE FAIL {label}: " + ", ".join(failures))
        return 1
    print(f"STAGE PASS {label}: no withdrawn instance, SLVT {slvt_pct:.1f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
