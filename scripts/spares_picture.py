#!/usr/bin/env python3
"""Marks the spare clusters of a DEF on a picture of its whole die."""
import argparse
import re
import subprocess
import sys
from collections import defaultdict


def clusters(def_path):
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    boxes = defaultdict(lambda: [1e18, 1e18, -1e18, -1e18])
    pattern = r"^\s*-\s+spare_(\d+)_\S+\s+\S+\s+.*?\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)"
    for match in re.finditer(pattern, text, re.M):
        cluster, x, y = match.group(1), int(match.group(2)) / units, int(match.group(3)) / units
        box = boxes[cluster]
        boxes[cluster] = [min(box[0], x), min(box[1], y), max(box[2], x), max(box[3], y)]
    return die, boxes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--picture", required=True, help="PNG of the whole die")
    parser.add_argument("--resolution", type=float, required=True, help="um a pixel of the picture")
    parser.add_argument("--size", type=int, default=900, help="pixels of the output's longer side")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    die, boxes = clusters(arguments.def_path)
    if not boxes:
        sys.exit(f"no spare cluster in {arguments.def_path}")
    height = (die[3] - die[1]) / arguments.resolution
    draws = []
    for x0, y0, x1, y1 in boxes.values():
        left = (x0 - die[0] - 30) / arguments.resolution
        right = (x1 - die[0] + 60) / arguments.resolution
        top = height - (y1 - die[1] + 40) / arguments.resolution
        bottom = height - (y0 - die[1] - 30) / arguments.resolution
        draws += ["-draw", f"rectangle {left:.0f},{top:.0f} {right:.0f},{bottom:.0f}"]
    command = ["convert", arguments.picture, "-fill", "none", "-stroke", "yellow", "-strokewidth", "12", *draws,
               "-resize", f"{arguments.size}x{arguments.size}", "-colors", "64", arguments.out]
    subprocess.run(command, check=True)
    print(f"{len(boxes)} spare clusters marked on {arguments.out}")


if __name__ == "__main__":
    main()
