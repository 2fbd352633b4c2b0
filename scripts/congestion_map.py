#!/usr/bin/env python3
"""Picture of the global route's congestion: usage over capacity of each gcell summed over its layers, with a table by layer.

The router counts blocked tracks as used, so a macro's lower layers read as full.
"""
import argparse
import csv
import os
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from drop_map import colour, write_png  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gcells", help="TSV from congestion_map.tcl")
    parser.add_argument("--pixels", type=int, default=640, help="width of the picture")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    used = defaultdict(float)
    total = defaultdict(float)
    layers = defaultdict(lambda: {"gcells": 0, "over_90": 0, "over_100": 0, "worst": 0.0})
    die_x = die_y = 0.0
    with open(args.gcells, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        sys.exit(f"{args.gcells}: no gcells")
    for number, row in enumerate(rows, start=2):
        try:
            box = tuple(float(row[key]) for key in ("x0_um", "y0_um", "x1_um", "y1_um"))
            capacity, usage = float(row["capacity"]), float(row["usage"])
            layer = row["layer"]
        except (KeyError, TypeError, ValueError):
            sys.exit(f"{args.gcells}:{number}: unreadable line {row}")
        die_x, die_y = max(die_x, box[2]), max(die_y, box[3])
        if capacity <= 0 and usage <= 0:
            continue
        ratio = usage / capacity if capacity > 0 else 2.0
        stats = layers[layer]
        stats["gcells"] += 1
        stats["over_90"] += ratio > 0.9
        stats["over_100"] += ratio > 1.0
        stats["worst"] = max(stats["worst"], ratio)
        used[box] += usage
        total[box] += capacity

    width = args.pixels
    height = int(round(width * die_y / die_x))
    pixels = [(255, 255, 255)] * (width * height)
    cells = {box: (used[box] / total[box] if total[box] > 0 else 2.0) for box in used}
    for (x0, y0, x1, y1), ratio in cells.items():
        for py in range(int(y0 / die_y * height), max(int(y0 / die_y * height) + 1, int(y1 / die_y * height))):
            for px in range(int(x0 / die_x * width), max(int(x0 / die_x * width) + 1, int(x1 / die_x * width))):
                if 0 <= px < width and 0 <= py < height:
                    pixels[(height - 1 - py) * width + px] = colour(ratio)
    write_png(args.output, width, height, pixels)

    print("layer  gcells  over 90%  over 100%  worst")
    for layer in sorted(layers):
        stats = layers[layer]
        print(f"{layer:5} {stats['gcells']:7d} {stats['over_90']:9d} {stats['over_100']:10d} {100 * stats['worst']:5.0f}%")
    print(f"{args.output}: {len(cells)} gcells, usage over capacity on all layers, blue empty to red full")


if __name__ == "__main__":
    main()
