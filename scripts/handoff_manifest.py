#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import subprocess
import sys

CORNER = re.compile(r"_(SS|TT|FF)\.(lib|spef|sdc)$")
MODE = re.compile(r"_(func|shift)\.sdc$")
KINDS = {".gds": "GDS", ".lef": "abstract", ".lib": "timing model", ".spef": "parasitics", ".v": "netlist",
         ".sdc": "constraints", ".txt": "report"}


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as reader:
        for block in iter(lambda: reader.read(1 << 22), b""):
            hasher.update(block)
    return hasher.hexdigest()


def commit():
    head = subprocess.run(["git", "rev-parse", "--short=12", "HEAD"], capture_output=True, text=True, check=True)
    # make signoff rewrites runs/signoff.csv with the run's figures, which
    # changes no view.
    changes = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no", "--", ".",
                              ":(exclude)runs/signoff.csv"], capture_output=True, text=True, check=True)
    return head.stdout.strip() + ("+local-changes" if changes.stdout.strip() else "")


def pairs(values, separator="="):
    found = {}
    for value in values:
        key, _, rest = value.partition(separator)
        if not rest:
            raise SystemExit(f"expected KEY{separator}VALUE, got {value}")
        found[key] = rest
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--run", action="append", default=[], help="LEVEL=sign-off run folder")
    parser.add_argument("--judged", action="append", default=[], help="VIEW=LEVEL:layout file that the run judged")
    parser.add_argument("--layout", action="append", default=[], help="LEVEL=layout DEF that the views come from")
    parser.add_argument("--copied", action="append", default=[], help="VIEW copied from the build")
    parser.add_argument("--layout-commit", default="build/signoff/closing_commit.txt")
    parser.add_argument("--note", action="append", default=[], help="a line for the manifest's head")
    args = parser.parse_args()

    problems = []
    runs = {}
    for level, folder in pairs(args.run).items():
        try:
            with open(os.path.join(folder, "report.json")) as reader:
                report = json.load(reader)
        except (OSError, ValueError) as error:
            problems.append(f"{level}: no readable sign-off report in {folder} ({error})")
            continue
        runs[level] = {"folder": folder, "verdict": report.get("verdict"), "inputs": report.get("inputs", {})}
        if report.get("verdict") != "PASS" or report.get("not_run"):
            problems.append(f"{level}: run {folder} is {report.get('verdict')}, not a whole SIGNOFF PASS")

    def judged(level, path):
        run = runs.get(level)
        if run is None:
            return False
        recorded = run["inputs"].get(path)
        if recorded is None:
            problems.append(f"{path}: not among the inputs of run {run['folder']}")
            return False
        if recorded != digest(path):
            problems.append(f"{path}: differs from the file that run {run['folder']} judged")
            return False
        return True

    for level, path in pairs(args.layout).items():
        judged(level, path)
    sources = {}
    for view, source in pairs(args.judged).items():
        level, _, path = source.partition(":")
        sources[view] = (level, path, judged(level, path))

    layout_commit = "not recorded"
    if os.path.exists(args.layout_commit):
        with open(args.layout_commit) as reader:
            layout_commit = reader.read().strip()
    this_commit = commit()

    rows = []
    for folder, _, files in sorted(os.walk(args.root)):
        for name in sorted(files):
            path = os.path.join(folder, name)
            view = os.path.relpath(path, args.root)
            if view == os.path.relpath(args.out, args.root):
                continue
            level = view.split("/")[0] if "/" in view and not view.startswith("sdc/") else (
                "nias_engine" if "nias_engine" in name else "nias_prc" if "nias_prc" in name else "both")
            extension = os.path.splitext(name)[1]
            kind = KINDS.get(extension, "file")
            if "budgets" in name:
                kind = "model constraints"
            elif "spare_map" in name:
                kind = "spare map"
            elif "scan_chains" in name:
                kind = "scan chains"
            elif "feed_points" in name:
                kind = "supply feed points"
            elif name == "stage_report.txt":
                kind = "stage report"
            corner = CORNER.search(name)
            mode = MODE.search(name)
            condition = corner.group(1) if corner else mode.group(1) if mode else "-"
            run = runs.get(level, {}).get("folder", "both runs")
            if kind == "parasitics":
                made = f"extraction of run {run}"
            elif view in args.copied or view in sources:
                made = f"build of commit {layout_commit}"
            else:
                made = f"hand-off at commit {this_commit}"
            if view in sources:
                run_level, source, matches = sources[view]
                judged_run = runs.get(run_level, {}).get("folder", "none")
                judged_by = f"{judged_run} ({'judged this file' if matches else 'NOT the file it judged'}: {source})"
            else:
                judged_by = f"{run} (from the layout it judged)" if level in runs else "both runs"
            rows.append((view, level, kind, condition, digest(path), made, judged_by))

    with open(args.out, "w") as writer:
        for note in args.note:
            writer.write(f"# {note}\n")
        writer.write("# view | level | kind | corner or mode | sha256 | made by | sign-off run\n")
        for row in rows:
            writer.write(" | ".join(row) + "\n")
    print(f"{args.out}: {len(rows)} views")
    for problem in problems:
        print(f"FAIL manifest {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
