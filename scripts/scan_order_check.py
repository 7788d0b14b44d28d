#!/usr/bin/env python3

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^)\s]+)\s*\)")
PASSING = ("BUF", "INV", "HB", "CKINV")


def plain(name):
    return name.replace("\\", "").strip()


def read_netlist(path):
    text = open(path).read()
    cells = {}
    drivers = {}
    for match in INSTANCE.finditer(text):
        master, name = match.group(1), plain(match.group(2))
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: plain(net) for pin, net in PIN.findall(match.group(3))}
        cells[name] = (master, pins)
        for pin in ("Y", "QN", "Q"):
            if pin in pins:
                drivers[pins[pin]] = name
    return cells, drivers


def read_chains(path):
    chains = []
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        if not line.startswith(" "):
            words = line.split()
            chains.append((words[2], []))
        else:
            chains[-1][1].append(plain(line))
    return chains


def scan_source(cells, drivers, flop):
    net = cells[flop][1].get("SI")
    for _ in range(50):
        source = drivers.get(net)
        if source is None:
            return net
        master, pins = cells[source]
        if not master.startswith(PASSING):
            return source
        net = pins.get("A")
    return None


def main():
    parser = argparse.ArgumentParser(description="Trace each listed flop's scan input back to the one listed before it.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    args = parser.parse_args()

    cells, drivers = read_netlist(args.netlist)
    wrong = 0
    checked = 0
    for scan_in, flops in read_chains(args.chains):
        expected = plain(scan_in)
        for flop in flops:
            if flop not in cells:
                print(f"FAIL {flop}: not in the netlist")
                wrong += 1
            else:
                source = scan_source(cells, drivers, flop)
                if source != expected:
                    print(f"FAIL {flop}: scan input from {source}, listed after {expected}")
                    wrong += 1
            checked += 1
            expected = flop
    if checked == 0:
        print("SCAN ORDER FAIL: no flop listed")
        return 1
    verdict = "PASS" if wrong == 0 else "FAIL"
    print(f"SCAN ORDER {verdict}: {checked} flops, {wrong} out of order")
    return 0 if wrong == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
