#!/usr/bin/env python3
import argparse
import csv
import fnmatch
import sys

# Repair, the tree and the port buffers name their cells by a prefix of
# their own, as scripts/buffer_classes.tcl counts them.
ORIGINS = (
    ("hold*", "hold"), ("load_slew*", "slew"), ("rebuffer*", "setup"), ("split*", "setup"),
    ("clone*", "setup"), ("remap*", "setup"), ("clkbuf*", "clock"), ("input*", "port"),
    ("output*", "port"), ("wire*", "length"), ("max_length*", "length"),
)
CLASSES = ("synthesis", "setup", "hold", "slew", "length", "clock", "port")
OTHER_LEVELS = ("nias_engine", "fakeram_")
PHYSICAL = ("FILLER", "TAPCELL", "DECAP")


def origin(name):
    for pattern, kind in ORIGINS:
        if fnmatch.fnmatchcase(name, pattern):
            return kind
    return "synthesis"


def main():
    parser = argparse.ArgumentParser(description="the level's own cells and their power by the step that placed them")
    parser.add_argument("table", help="instances.tsv of a sign-off run's power check")
    args = parser.parse_args()

    count = dict.fromkeys(CLASSES, 0)
    power = dict.fromkeys(CLASSES, 0.0)
    try:
        with open(args.table) as handle:
            rows = csv.DictReader(handle, delimiter="\t")
            missing = {"instance", "cell", "total_w"} - set(rows.fieldnames or ())
            if missing:
                sys.exit(f"{args.table}: no column {', '.join(sorted(missing))}")
            for number, row in enumerate(rows, start=2):
                cell = row["cell"]
                if cell.startswith(OTHER_LEVELS) or cell.startswith(PHYSICAL):
                    continue
                try:
                    watts = float(row["total_w"])
                except (TypeError, ValueError):
                    sys.exit(f"{args.table}:{number}: unreadable power '{row['total_w']}'")
                kind = origin(row["instance"])
                count[kind] += 1
                power[kind] += watts
    except OSError as error:
        sys.exit(f"{args.table}: {error}")
    if sum(count.values()) == 0:
        sys.exit(f"{args.table}: no cell of the level's own")

    print("class          cells    power (mW)")
    for kind in CLASSES:
        print(f"{kind:12s} {count[kind]:7d} {power[kind] * 1e3:12.3f}")
    print(f"{'all':12s} {sum(count.values()):7d} {sum(power.values()) * 1e3:12.3f}")


if __name__ == "__main__":
    main()
