#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import sys

CORNERS = ["SS", "TT", "FF"]
FLAVOURS = ["LVT", "RVT", "SLVT"]
FAMILIES = [
    "AO_{vt}_{c}_nldm_211120.lib.gz",
    "OA_{vt}_{c}_nldm_211120.lib.gz",
    "SIMPLE_{vt}_{c}_nldm_211120.lib.gz",
    "INVBUF_{vt}_{c}_nldm_220122.lib.gz",
    "SEQ_{vt}_{c}_nldm_220123.lib",
]

# Withdrawn: every xp33 drive, and every AOI or OAI cell with a group of three
# inputs (a digit 3 among the group digits, as in AOI31 or OAI332), at every Vt.
# Cell names are FUNCTION + 'x' + DRIVE + '_ASAP7_75t_' + VT, for example
# AOI332xp33_ASAP7_75t_L or CKINVDCx5p33_ASAP7_75t_SL. The drive field alone
# decides xp33, so x5p33 (a drive of 5.33) stays approved.
NAME = re.compile(r"^(?P<function>[A-Z0-9]+?)x(?P<drive>[0-9p]+[a-zA-Z]*)_ASAP7_75t_(?P<vt>[A-Z]+)$")
GROUPED = re.compile(r"^(AOI|OAI)(?P<groups>[0-9]+)$")


def withdrawn_reason(cell):
    match = NAME.match(cell)
    if not match:
        return None
    if match.group("drive") == "p33":
        return "xp33 drive"
    grouped = GROUPED.match(match.group("function"))
    if grouped and "3" in grouped.group("groups"):
        return "three-input group"
    return None


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


CELL_START = re.compile(r'^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{')


TOKENS = re.compile(r'/\*|\*/|"|\{|\}')


class BraceCounter:
    """Tracks brace depth across lines, past strings and comments."""

    def __init__(self):
        self.depth = 0
        self.quoted = False
        self.comment = False

    def feed(self, line):
        for token in TOKENS.findall(line):
            if self.comment:
                self.comment = token != "*/"
            elif self.quoted:
                self.quoted = token != '"'
            elif token == "/*":
                self.comment = True
            elif token == '"':
                self.quoted = True
            elif token == "{":
                self.depth += 1
            elif token == "}":
                self.depth -= 1


def restrict(source, target):
    """Copy a Liberty file without its withdrawn cells; return kept and dropped names."""
    kept, dropped = [], []
    counter = BraceCounter()
    skipping = False
    with open_text(source) as reader, open(target, "w") as writer:
        for line in reader:
            if not skipping and counter.depth == 1 and not counter.quoted and not counter.comment:
                match = CELL_START.match(line)
                if match:
                    name = match.group(1)
                    if withdrawn_reason(name):
                        dropped.append(name)
                        skipping = True
                    else:
                        kept.append(name)
            counter.feed(line)
            if skipping:
                if counter.depth == 1:
                    skipping = False
                continue
            writer.write(line)
    if counter.depth != 0 or counter.quoted or counter.comment:
        raise RuntimeError(f"{source}: unbalanced braces")
    return kept, dropped


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms/asap7/lib/NLDM"))
    parser.add_argument("--out", default="build/libs")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    withdrawn = {}
    approved = {}
    for corner in CORNERS:
        folder = os.path.join(args.out, corner)
        os.makedirs(folder, exist_ok=True)
        written = []
        for vt in FLAVOURS:
            for family in FAMILIES:
                name = "asap7sc7p5t_" + family.format(vt=vt, c=corner)
                source = os.path.join(args.kit, name)
                target = os.path.join(folder, name.removesuffix(".gz").replace(".lib", "_approved.lib"))
                kept, dropped = restrict(source, target)
                for cell in dropped:
                    withdrawn[cell] = withdrawn_reason(cell)
                for cell in kept:
                    approved[cell] = vt
                written.append(os.path.abspath(target))
        with open(os.path.join(args.out, f"{corner}.list"), "w") as listing:
            listing.write("\n".join(written) + "\n")

    # SAME CELLS AT EVERY CORNER
    with open(os.path.join(args.out, "withdrawn.txt"), "w") as listing:
        for cell in sorted(withdrawn):
            listing.write(f"{cell}\t{withdrawn[cell]}\n")
    with open(os.path.join(args.out, "approved.txt"), "w") as listing:
        for cell in sorted(approved):
            listing.write(f"{cell}\t{approved[cell]}\n")
    with open(os.path.join(args.out, "dont_use.tcl"), "w") as listing:
        listing.write("set withdrawn_cells {\n")
        for cell in sorted(withdrawn):
            listing.write(f"  {cell}\n")
        listing.write("}\n")

    print(f"withdrawn {len(withdrawn)} cells, approved {len(approved)} cells, "
          f"{len(CORNERS) * len(FLAVOURS) * len(FAMILIES)} files in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
