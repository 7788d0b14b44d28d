#!/usr/bin/env python3
import argparse
import os
import re
import sys


def read_timing(path):
    design = {}
    nets = {}
    registers = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^corner (\S+) setup (\S+) hold (\S+)", line)
            if match:
                design[match.group(1)] = (match.group(2), match.group(3))
                continue
            match = re.match(r"^net (\S+) corner (\S+) (setup|hold) (\S+)", line)
            if match:
                nets[(match.group(1), match.group(2), match.group(3))] = match.group(4)
                continue
            match = re.match(r"^register (\S+) corner (\S+) (setup|hold) (to|from) (\S+)(.*)", line)
            if match:
                registers[match.groups()[:4]] = (match.group(5), match.group(6).strip())
    return design, nets, registers


def main():
    parser = argparse.ArgumentParser(description="Timing before and after a metal-only change, with its wiring figures.")
    parser.add_argument("--eco", required=True, help="the change's build folder")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    args = parser.parse_args()

    lines = []
    for name in ("wiring.txt", "checks.txt", "time.txt"):
        path = os.path.join(args.eco, name)
        if not os.path.exists(path):
            sys.exit(f"missing {path}")
        with open(path) as handle:
            lines.extend(line.rstrip() for line in handle)
    with open(os.path.join(args.eco, "hold_edits.txt")) as handle:
        repairs = [line.split()[1] for line in handle if line.startswith("use ")]
    lines.append(f"hold repairs with spares: {len(repairs)} {' '.join(repairs)}")

    lines.append("")
    lines.append("| Mode | Corner | Setup before (ps) | Setup after (ps) | Hold before (ps) | Hold after (ps) |")
    lines.append("|---|---|---|---|---|---|")
    touched = []
    used = []
    for mode in args.modes:
        start, start_nets, _ = read_timing(os.path.join(args.eco, "timing", f"start_{mode}.txt"))
        final, final_nets, final_registers = read_timing(os.path.join(args.eco, "timing", f"final_{mode}.txt"))
        for (register, corner, check, side), (slack, path) in final_registers.items():
            used.append((register, mode, corner, check, side, slack, path))
        if not start or not final:
            sys.exit(f"no timing for mode {mode}")
        for corner in final:
            before = start.get(corner, ("none", "none"))
            after = final[corner]
            lines.append(f"| {mode} | {corner} | {before[0]} | {after[0]} | {before[1]} | {after[1]} |")
        for key in final_nets:
            net, corner, check = key
            if (corner, check) in (("SS", "setup"), ("FF", "hold")):
                touched.append((net, mode, corner, check, start_nets.get(key, "new"), final_nets[key]))

    lines.append("")
    lines.append("| Touched net | Mode | Check | Before (ps) | After (ps) |")
    lines.append("|---|---|---|---|---|")
    for net, mode, corner, check, before, after in sorted(touched):
        lines.append(f"| {net} | {mode} | {check} at {corner} | {before} | {after} |")

    failing = [row for row in touched if row[5] not in ("none",) and float(row[5]) < 0]
    lines.append("")
    lines.append("| Used spare register | Mode | Check | Paths | Slack (ps) | Worst path |")
    lines.append("|---|---|---|---|---|---|")
    for register, mode, corner, check, side, slack, path in sorted(used):
        lines.append(f"| {register} | {mode} | {check} at {corner} | {side} | {slack} | {path} |")
    unclocked = [row for row in used if row[1] == "func" and row[5] == "none"]
    failing += [row for row in used if row[5] != "none" and float(row[5]) < 0]
    lines.append("")
    lines.append(f"used spare registers: {len(set(row[0] for row in used))}, untimed in func: {len(unclocked)}")
    lines.append(f"touched paths failing: {len(failing)}")
    with open(os.path.join(args.eco, "summary.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if failing:
        sys.exit("a touched path fails timing")
    if unclocked:
        sys.exit("a used spare register is untimed in func mode")


if __name__ == "__main__":
    main()
