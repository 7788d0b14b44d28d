#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys


def read_list(path):
    with open(path) as reader:
        return [line.strip() for line in reader if line.strip()]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--files", required=True, help="RTL file list")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--libs", default="build/libs/SS.list")
    parser.add_argument("--macro-lib", action="append", default=[])
    parser.add_argument("--stages", help="stages folder of the synthesis run")
    parser.add_argument("--clock", action="append", default=["clk"])
    parser.add_argument("--scan", action="store_true", help="netlist has stitched scan chains")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", default="8")
    args = parser.parse_args()

    # The checker refuses paths through links and inputs in its own folder,
    # so it runs in the real work folder with its inputs one level below.
    work = os.path.realpath(args.work)
    shutil.rmtree(work, ignore_errors=True)
    inputs = os.path.join(work, "in")
    os.makedirs(inputs)
    libs = [os.path.realpath(path) for path in read_list(args.libs) + args.macro_lib]

    reference = ["--remove-port", "scan_out"] if args.scan else []
    command = ["gatesyn", "ref", "--top", args.top, "--ignore-assertions",
               "--findings", os.path.join(inputs, "findings.txt"), "-o", os.path.join(inputs, "ref.v")]
    for lib in libs:
        command += ["--lib", lib]
    command += reference + read_list(args.files)
    with open(os.path.join(work, "ref.log"), "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode:
            print(f"reference failed: see {work}/ref.log")
            return 5

    netlist = open(args.netlist).read()
    if args.scan:
        # Scan outputs are compared nowhere: the port becomes an inner wire.
        netlist = re.sub(r"^(\s*)output(\s+(?:\[\d+:\d+\]\s*)?)scan_out\s*;", r"\1wire\2scan_out;", netlist, count=1, flags=re.M)
        netlist = re.sub(r"(module\s+\w+\s*\([^;]*?),?\s*\bscan_out\b\s*,?", lambda m: m.group(1) + ("," if m.group(0).rstrip().endswith(",") else ""), netlist, count=1, flags=re.S)
    with open(os.path.join(inputs, "net.v"), "w") as writer:
        writer.write(netlist)

    hints = []
    if args.stages:
        shutil.copytree(args.stages, os.path.join(inputs, "stages"))
        hints = ["in/stages"]

    findings = open(os.path.join(inputs, "findings.txt")).read()
    golden_x = "dont_care" if re.search(r"^(x|undriven|full_case|parallel_case)\b", findings, re.M) else "free"
    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: {args.top}",
        f"verilog_design2_top: {args.top}",
        "liberty_files: [" + ", ".join(f"'{lib}'" for lib in libs) + "]",
        "mode: replace",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        "clock: [" + ", ".join(f"'{clock}'" for clock in dict.fromkeys(args.clock)) + "]",
        f"threads: {args.threads}",
        "budget_wall_s: 1800",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    if len(set(args.clock)) > 1:
        job.append("control_rule: off")
    if args.scan:
        job.append("constants: {scan_en: 0}")
    if hints:
        job.append("hints: [" + ", ".join(f"'{hint}'" for hint in hints) + "]")
    with open(os.path.join(work, "job.yaml"), "w") as writer:
        writer.write("\n".join(job) + "\n")

    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work, capture_output=True, text=True)
    verdict = [line for line in result.stdout.splitlines() + result.stderr.splitlines() if "Verdict" in line]
    print(verdict[-1] if verdict else f"no verdict; see {work}/eqcheck.log")
    return result.returncode


if __name__ == "__main__":
    sys.exit(main())
