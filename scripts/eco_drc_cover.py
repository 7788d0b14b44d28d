#!/usr/bin/env python3

import argparse
import sys


def read_windows(path):
    windows = []
    with open(path) as list_file:
        next(list_file)
        for line in list_file:
            words = line.split("\t")
            windows.append(tuple(float(value) for value in words[3:7]))
    return windows


def read_boxes(path):
    boxes = []
    with open(path) as box_file:
        for line in box_file:
            words = line.split()
            if len(words) == 5:
                boxes.append((words[0], tuple(float(value) for value in words[1:])))
    return boxes


def covered_share(box, windows):
    # Windows of one draw tile the die, so their overlaps with a box add up.
    x0, y0, x1, y1 = box
    width = max(x1 - x0, 0.001)
    height = max(y1 - y0, 0.001)
    x0, y0, x1, y1 = x0, y0, x0 + width, y0 + height
    covered = 0.0
    for wx0, wy0, wx1, wy1 in windows:
        overlap_x = min(x1, wx1) - max(x0, wx0)
        overlap_y = min(y1, wy1) - max(y0, wy0)
        if overlap_x > 0 and overlap_y > 0:
            covered += overlap_x * overlap_y
    return min(covered / (width * height), 1.0)


def main():
    parser = argparse.ArgumentParser(description="Share of each touched net's box that a DRC draw read.")
    parser.add_argument("--windows", required=True, help="window list of one draw (drc_windows.py --list)")
    parser.add_argument("--boxes", required=True, help="the ECO's wiring_boxes.txt")
    args = parser.parse_args()

    windows = read_windows(args.windows)
    boxes = read_boxes(args.boxes)
    if not boxes:
        print("ECO DRC COVER FAIL: no touched net's box")
        return 1
    full = 0
    for name, box in boxes:
        share = covered_share(box, windows)
        full += share >= 0.999
        print(f"{name:32s} {' '.join(f'{value:9.3f}' for value in box)}  read {100 * share:5.1f}%")
    print(f"touched boxes read whole: {full} of {len(boxes)}, by {len(windows)} windows")
    return 0


if __name__ == "__main__":
    sys.exit(main())
