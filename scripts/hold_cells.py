#!/usr/bin/env python3
import argparse
import collections
import csv
import os
import re
import statistics
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import spine_demand  # noqa: E402
import unit_area  # noqa: E402

HOLD_CELL = re.compile(r"hold\d+$")
HOLD_NAME = re.compile(r"\bhold\d+\b")
PATH_COLUMNS = ("cell", "master", "x_um", "y_um", "slack_ps", "hold_cells", "hold_delay_ps", "slack_without_ps",
                "crpr_ps", "start", "start_kind", "start_clock", "launch_ps", "start_gate", "start_spare_gate",
                "end", "end_kind", "end_clock", "capture_ps", "end_gate", "end_spare_gate")
CLASSES = ("scan", "partition", "port", "crossing", "internal")
NEIGHBOUR_UM = 2.0
SPARE_GATE_LEVELS = 1


class HoldError(Exception):
    pass


# INPUTS

def read_paths(label, path):
    try:
        with open(path) as handle:
            reader = csv.DictReader(handle, delimiter="\t")
            missing = [column for column in PATH_COLUMNS if column not in (reader.fieldnames or [])]
            if missing:
                raise HoldError(f"{label} paths {path}: no column {', '.join(missing)}")
            rows = {}
            for number, row in enumerate(reader, 2):
                if row["cell"] in rows:
                    raise HoldError(f"{label} paths {path}:{number}: {row['cell']} twice")
                if row["slack_ps"] != "-":
                    for column in ("slack_ps", "hold_delay_ps", "slack_without_ps", "crpr_ps"):
                        try:
                            row[column] = float(row[column])
                        except ValueError:
                            raise HoldError(f"{label} paths {path}:{number}: {column} '{row[column]}' is no number")
                rows[row["cell"]] = row
    except OSError as error:
        raise HoldError(f"{label} paths: {error}")
    if not rows:
        raise HoldError(f"{label} paths {path}: no row")
    return rows


def read_layout(def_path, lefs, settings_path):
    design = {"units": None, "components": {}}
    for section, tokens, where in spine_demand.def_statements(def_path, ("COMPONENTS",), stop_after="COMPONENTS"):
        cursor = spine_demand.Cursor(tokens, where)
        if section is None:
            if tokens[0] == "UNITS":
                design["units"] = spine_demand.read_units(cursor)
            continue
        cursor.expect("-")
        name, master, place = spine_demand.read_component(cursor)
        if place is not None:
            design["components"][name] = (master,) + place
    if design["units"] is None:
        raise HoldError(f"{def_path}: no UNITS")
    library = spine_demand.read_library(lefs)
    settings = spine_demand.read_settings(settings_path)
    _, columns, spine, _ = unit_area.partition_layout(design, library, settings)
    units = design["units"]
    hold_cells = sorted(name for name in design["components"] if HOLD_CELL.match(name))
    if not hold_cells:
        raise HoldError(f"{def_path}: no hold cell")
    return hold_cells, lambda x, y: unit_area.region_of(x * units, y * units, spine, columns)


def read_spare_groups(path):
    groups = collections.defaultdict(list)
    try:
        with open(path) as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                if row["group"].isdigit():
                    groups[row["group"]].append((float(row["x_um"]), float(row["y_um"])))
    except (OSError, KeyError, ValueError) as error:
        raise HoldError(f"spare map {path}: {error}")
    if not groups:
        raise HoldError(f"spare map {path}: no spare group")
    return [(min(x for x, _ in cells) - 1.0, min(y for _, y in cells) - 1.0,
             max(x for x, _ in cells) + 1.0, max(y for _, y in cells) + 1.0) for cells in groups.values()]


def read_stages(stages, hold_cells):
    stage_of = {}
    for label, path in stages:
        try:
            with open(path) as handle:
                names = set(HOLD_NAME.findall(handle.read()))
        except OSError as error:
            raise HoldError(f"stage {label}: {error}")
        for name in names:
            stage_of.setdefault(name, label)
    unplaced = [name for name in hold_cells if name not in stage_of]
    if unplaced:
        raise HoldError(f"{len(unplaced)} hold cells in no stage's layout: {' '.join(unplaced[:5])}")
    return stage_of


# CLASSES
# A cell counts once, in the class of its worst path, in the order of the
# class script: scan shift links, partition interfaces, ports, clock domain
# crossings, then paths between the top's own registers.

def bus_of(name, kind):
    plain = name.replace("\\", "")
    if kind == "partition":
        return "partition/" + re.sub(r"\[\d+\]$", "", plain.split("/")[-1])
    if kind == "port":
        return "port/" + re.sub(r"\[\d+\]$", "", plain)
    plain = re.sub(r"/[A-Z]+N?$", "", plain)
    plain = re.sub(r"\$_[A-Z0-9_]+$", "", plain)
    return re.sub(r"\[\d+\]", "", plain)


def mode_of(row):
    if row["end"].endswith("/SI") or row["end"].startswith("scan_out") or row["start"].startswith(("scan_in", "scan_en")):
        return "shift"
    return "func"


def class_of(row, mode):
    kinds = {row["start_kind"], row["end_kind"]}
    if mode == "shift":
        return "scan"
    if "partition" in kinds:
        return "partition"
    if "port" in kinds:
        return "port"
    if row["start_clock"] != row["end_clock"]:
        return "crossing"
    return "internal"


def spare_involvement(row, groups):
    found = []
    if row["start"].startswith("spare_") or row["end"].startswith("spare_"):
        found.append("flop")
    levels = [row[column] for column in ("start_spare_gate", "end_spare_gate") if row[column].isdigit()]
    if any(int(level) <= SPARE_GATE_LEVELS for level in levels):
        found.append("gate")
    x, y = float(row["x_um"]), float(row["y_um"])
    if any(max(x0 - x, 0, x - x1) + max(y0 - y, 0, y - y1) <= NEIGHBOUR_UM for x0, y0, x1, y1 in groups):
        found.append("neighbour")
    return found


def classify(hold_cells, sessions, region, groups, stage_of):
    cells = []
    for name in hold_cells:
        timed = [(label, rows[name]) for label, rows in sessions if rows[name]["slack_ps"] != "-"]
        if not timed:
            raise HoldError(f"{name}: no timed path through it in any session")
        label, row = timed[0]
        mode = mode_of(row)
        cells.append({"cell": name, "row": row, "timed_by": label, "mode": mode, "class": class_of(row, mode),
                      "region": region(float(row["x_um"]), float(row["y_um"])), "stage": stage_of[name],
                      "pair": f"{bus_of(row['start'], row['start_kind'])} -> {bus_of(row['end'], row['end_kind'])}",
                      "spare": spare_involvement(row, groups),
                      "slacks": {label: rows[name] for label, rows in sessions}})
    return cells


# REPORT

def table(title, rows_by, columns, cells):
    counts = collections.Counter((rows_by(cell), columns(cell)) for cell in cells)
    row_names = sorted({key for key, _ in counts}, key=lambda key: -sum(n for (k, _), n in counts.items() if k == key))
    column_names = sorted({column for _, column in counts})
    widths = [max(10, len(name) + 2) for name in column_names]
    lines = [title, f"  {'':<12}" + "".join(f"{name:>{width}}" for name, width in zip(column_names, widths))
             + f"{'all':>8}"]
    for key in row_names:
        lines.append(f"  {key:<12}" + "".join(f"{counts[(key, column)]:>{width}}"
                                               for column, width in zip(column_names, widths))
                     + f"{sum(counts[(key, column)] for column in column_names):>8}")
    lines.append(f"  {'all':<12}" + "".join(f"{sum(counts[(key, column)] for key in row_names):>{width}}"
                                            for column, width in zip(column_names, widths)) + f"{len(cells):>8}")
    return lines


def figure(values, how):
    values = [value for value in values if value is not None]
    if not values:
        return "-"
    return f"{how(values):.1f}"


def path_lines(cells, labels, limit):
    groups = collections.defaultdict(list)
    for cell in cells:
        groups[(cell["class"], cell["pair"])].append(cell)
    ordered = sorted(groups.items(), key=lambda item: -len(item[1]))
    lines = ["hold cells by the path they repair (the worst path through each cell; ps; launch and capture are the "
             "clock arrivals at the start and end, crpr the common clock path's credit)"]
    for (kind, pair), members in ordered[:limit]:
        rows = [cell["row"] for cell in members if cell["row"]["slack_ps"] != "-"]
        launch = [float(row["launch_ps"]) for row in rows if row["launch_ps"] != "-"]
        capture = [float(row["capture_ps"]) for row in rows if row["capture_ps"] != "-"]
        lines.append(f"  {len(members):5d} {kind:<9} {pair}")
        lines.append(f"        launch {figure(launch, statistics.mean)}, capture {figure(capture, statistics.mean)}, "
                     f"crpr {figure([row['crpr_ps'] for row in rows], statistics.mean)}, "
                     f"hold cells' delay {figure([row['hold_delay_ps'] for row in rows], statistics.mean)} (means)")
        for label in labels:
            timed = [cell["slacks"][label] for cell in members if cell["slacks"][label]["slack_ps"] != "-"]
            with_cells = [row["slack_ps"] for row in timed]
            without = [row["slack_without_ps"] for row in timed]
            lines.append(f"        {label}: slack with the cells {figure(with_cells, min)} to "
                         f"{figure(with_cells, max)}, without {figure(without, min)} to {figure(without, max)}, "
                         f"{sum(1 for value in without if value < 0)} of {len(timed)} negative without")
    rest = sum(len(members) for _, members in ordered[limit:])
    if rest:
        lines.append(f"  {rest:5d} on {len(ordered) - limit} other paths")
    return lines


def main():
    flow_home = os.environ.get("FLOW_HOME")
    tech_lef = os.path.join(flow_home, "platforms", "asap7", "lef", "asap7_tech_1x_201209.lef") if flow_home else None
    parser = argparse.ArgumentParser(description="Every hold cell of the top by the step that placed it, its region, "
                                     "the path it repairs and that path's slack with and without the cells")
    parser.add_argument("--paths", action="append", required=True, metavar="LABEL=FILE",
                        help="a timing session's paths through each hold cell; the first classifies")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--partition-lef", required=True)
    parser.add_argument("--tech-lef", default=tech_lef)
    parser.add_argument("--settings", required=True, help="the top's settings Tcl file")
    parser.add_argument("--spare-map", required=True)
    parser.add_argument("--stage", action="append", required=True, metavar="LABEL=FILE",
                        help="a stage's layout or netlist, in flow order; a cell counts in the first that holds it")
    parser.add_argument("--limit", type=int, default=12)
    parser.add_argument("--out", help="one row a hold cell")
    args = parser.parse_args()

    try:
        pairs = []
        for option in ("paths", "stage"):
            for word in getattr(args, option):
                if "=" not in word:
                    raise HoldError(f"--{option} {word}: not LABEL=FILE")
                pairs.append((option, *word.split("=", 1)))
        hold_cells, region = read_layout(args.def_path, [args.tech_lef, args.partition_lef], args.settings)
        sessions = [(label, read_paths(label, path)) for option, label, path in pairs if option == "paths"]
        for label, rows in sessions:
            extra = sorted(set(rows) - set(hold_cells))
            missing = sorted(set(hold_cells) - set(rows))
            if extra or missing:
                raise HoldError(f"{label} paths do not match the layout's {len(hold_cells)} hold cells: "
                                f"{len(missing)} missing ({' '.join(missing[:3])}), "
                                f"{len(extra)} not in it ({' '.join(extra[:3])})")
        stage_of = read_stages([(label, path) for option, label, path in pairs if option == "stage"], hold_cells)
        cells = classify(hold_cells, sessions, region, read_spare_groups(args.spare_map), stage_of)
    except (HoldError, spine_demand.InputError, OSError, KeyError) as error:
        print(f"HOLD CELLS FAIL: {error}")
        return 1

    labels = [label for label, _ in sessions]
    print(f"hold cells {len(cells)} of {args.def_path}; classified by the {labels[0]} session "
          f"({sum(1 for cell in cells if cell['timed_by'] != labels[0])} untimed there, taken from the next)")
    class_order = {name: index for index, name in enumerate(CLASSES)}
    for line in table("hold cells by class and the step that placed them", lambda cell: cell["class"],
                      lambda cell: cell["stage"], sorted(cells, key=lambda cell: class_order[cell["class"]])):
        print(line)
    for line in table("hold cells by class and region", lambda cell: cell["class"], lambda cell: cell["region"], cells):
        print(line)
    for line in table("hold cells by class and mode", lambda cell: cell["class"], lambda cell: cell["mode"], cells):
        print(line)
    for line in table("hold cells by the clocks of the path's ends", lambda cell: cell["class"],
                      lambda cell: f"{cell['row']['start_clock']}>{cell['row']['end_clock']}", cells):
        print(line)
    for line in table(f"spares on the path: a spare flop at an end, a spare clock gate within {SPARE_GATE_LEVELS} "
                      f"repeater of an end's clock pin, the cell within {NEIGHBOUR_UM:.0f} um of a spare group",
                      lambda cell: cell["class"], lambda cell: "+".join(cell["spare"]) or "none", cells):
        print(line)
    for line in path_lines(cells, labels, args.limit):
        print(line)

    if args.out:
        with open(args.out, "w") as handle:
            columns = ["cell", "class", "mode", "stage", "region", "spare", "pair"] + \
                [f"{label} {name}" for label in labels for name in ("slack_ps", "slack_without_ps")]
            handle.write("\t".join(columns) + "\n")
            for cell in cells:
                values = [cell["cell"], cell["class"], cell["mode"], cell["stage"], cell["region"],
                          "+".join(cell["spare"]) or "-", cell["pair"]]
                for label in labels:
                    row = cell["slacks"][label]
                    values += [str(row["slack_ps"]), str(row["slack_without_ps"])]
                handle.write("\t".join(values) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
