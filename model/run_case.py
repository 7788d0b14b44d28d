#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from gen_cases import NUM_ENGINES
from nias_model import NiasModel

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def read_hex(path):
    with open(path) as handle:
        return [line.strip() for line in handle
                if line.strip() and not line.startswith("//")]


def replay(folder, num_engines=NUM_ENGINES):
    """Runs the model on a case's stimulus alone; returns a list of differences."""
    stim = read_hex(os.path.join(folder, "stim.hex"))
    expect = read_hex(os.path.join(folder, "expect.hex"))
    meta = read_hex(os.path.join(folder, "meta.hex"))
    problems = []
    if int(meta[0], 16) != len(stim) or int(meta[1], 16) != len(expect):
        problems.append("meta.hex counts do not match the files")
    model = NiasModel(num_engines, strict=False)
    for number, line in enumerate(stim):
        if len(line) != 82:
            problems.append("stim line %d has %d digits" % (number, len(line)))
            continue
        kind = int(line[0:2], 16)
        arg = int(line[2:10], 16)
        payload = int(line[10:], 16)
        if kind == 0x01:
            error = model.apb_write(arg & 0xFFF, payload & 0xFFFFFFFF)
            if error != (payload >> 32) & 1:
                problems.append("stim line %d: APB write error %d" % (number, error))
        elif kind == 0x02:
            mask = (payload >> 32) & 0xFFFFFFFF
            value, error = model.apb_read(arg & 0xFFF, mask)
            if (value & mask) != (payload & mask) or error != (payload >> 64) & 1:
                problems.append("stim line %d: APB read %03x gives %08x/%d" % (
                    number, arg, value, error))
        elif kind == 0x03:
            model.descriptor(payload & ((1 << 64) - 1))
        elif kind == 0x04:
            model.beat(payload >> 256, payload & ((1 << 256) - 1))
        elif kind == 0x05:
            model.sync()
        elif kind == 0x07:
            model.core_reset()
        elif kind == 0x08:
            model.apb_reset()
        elif kind == 0x0A:
            model.sync()
    lines = ["%02x%04x%032x" % line for line in model.expect]
    if lines != expect:
        problems.append("expect.hex differs from the replay (%d against %d lines)" % (
            len(expect), len(lines)))
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*")
    args = parser.parse_args()
    cases = os.path.join(REPO, "tests", "cases")
    names = args.names or sorted(os.listdir(cases))
    failed = 0
    for name in names:
        problems = replay(os.path.join(cases, name))
        print("%-16s %s" % (name, "ok" if not problems else problems[0]))
        failed += bool(problems)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
