#!/usr/bin/env python3
"""Congestion by region"""

import argparse
import re
import sys


# Take the corridor's span from the pass-through stage regions, which the floorplan makes as wide as it
def corridor(def_path):
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    spans = re.findall(r"- tex_stage_\w+ \( (\d+) \d+ \) \( (\d+) \d+ \)", text)
    if len(spans) != 2:
        sys.exit(f"congestion: expected the two pass-through stage regions in {def_path}, found {len(spans)}")
    west = min(int(low) for low, _ in spans) / units
    east = max(int(high) for _, high in spans) / units
    return west, east


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    west, east = corridor(args.def_path)
    text = open(args.report).read()
    entries = text.count("violation type:")
    boxes = re.findall(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text)
    if len(boxes) != entries:
        sys.exit(f"congestion: {entries} entries but {len(boxes)} boxes read from {args.report}")

    inside = [box for box in boxes if float(box[2]) > west and float(box[0]) < east]
    print(f"corridor x {west:.3f} to {east:.3f} um")
    print(f"overflowing cells: {len(boxes)} in the block, {len(inside)} in the corridor")
    for box in inside:
        print(f"  ({box[0]}, {box[1]}) - ({box[2]}, {box[3]})")


if __name__ == "__main__":
    main()
