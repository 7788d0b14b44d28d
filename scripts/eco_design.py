#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import sys

# Sign-off's bench takes twelve runs at most.
MOST_RUNS = 12


def first_test(plusargs):
    for word in shlex.split(plusargs):
        if word.startswith("+test="):
            return word[len("+test="):].split(",")
    return []


def describe(args):
    """The change's design description, pointing into the patched copy."""
    design = json.load(open(args.design))
    root = args.src.rstrip("/") + "/"

    def copied(path):
        return root + path if path.startswith(("rtl/", "tb/", "tests/")) else path

    design["files"] = [copied(path) for path in design["files"]]
    bench = design["bench"]
    bench["files"] = [copied(path) for path in bench["files"]]
    bench["data"] = [copied(path) for path in bench["data"]]

    # A line whose +test= list starts with the name of one released run takes that
    # run's place and runs the other cases after it; any other line is a run of its own.
    runs = list(bench["plusargs"])
    if args.tests:
        for line in open(args.tests):
            line = line.strip()
            if not line:
                continue
            names = first_test(line)
            places = [i for i, run in enumerate(runs) if first_test(run)[:1] == names[:1]]
            if len(names) > 1 and len(places) == 1:
                runs[places[0]] = line
            else:
                runs.append(line)
    if len(runs) > MOST_RUNS:
        print("%s: %d bench runs, sign-off takes %d at most" % (args.out, len(runs), MOST_RUNS))
        return 1
    bench["plusargs"] = ["%s +cases=%stests/cases" % (run, root) for run in runs]

    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    with open(args.files, "w") as handle:
        handle.write("\n".join(design["files"]) + "\n")
    return 0


def bench_lists(args):
    """The simulator's file list, with the RTL taken from another copy, and one line a run."""
    design = json.load(open(args.design))
    files = design["files"] + design["bench"]["files"]
    source_rtl = os.path.dirname(design["files"][0])
    with open(os.path.join(args.out, "files.f"), "w") as handle:
        for path in files:
            if args.rtl and os.path.dirname(path) == source_rtl:
                path = os.path.join(args.rtl, os.path.basename(path))
            handle.write(path + "\n")
    period = design["clocks"][0]["period_ns"]
    with open(os.path.join(args.out, "runs.txt"), "w") as handle:
        for run in design["bench"]["plusargs"]:
            name = re.sub(r"[^A-Za-z0-9]+", "_", run.split(" +cases=")[0]).strip("_")
            handle.write("%s %s +period_ns=%g\n" % (name, run, period))
    with open(os.path.join(args.out, "top.txt"), "w") as handle:
        handle.write(design["bench"]["top"] + "\n")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    describe_parser = commands.add_parser("describe")
    describe_parser.add_argument("--design", required=True, help="the released design description")
    describe_parser.add_argument("--src", required=True, help="the patched copy of rtl, tb and tests/cases")
    describe_parser.add_argument("--tests", help="the change's plusargs, one run a line")
    describe_parser.add_argument("--out", required=True)
    describe_parser.add_argument("--files", required=True, help="list of the design's files")
    bench_parser = commands.add_parser("bench")
    bench_parser.add_argument("--design", required=True, help="the change's design description")
    bench_parser.add_argument("--rtl", help="folder whose RTL replaces the description's")
    bench_parser.add_argument("--out", required=True)
    args = parser.parse_args()
    return describe(args) if args.command == "describe" else bench_lists(args)


if __name__ == "__main__":
    sys.exit(main())
