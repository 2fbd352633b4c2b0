#!/usr/bin/env python3
"""Picture of the static drop of one supply: the worst drop in each bin of the die, with the feed points."""
import argparse
import csv
import struct
import sys
import zlib


def colour(fraction):
    """Blue at no drop, through green and yellow, to red at the scale's top."""
    stops = [(0.0, (40, 60, 200)), (0.33, (40, 190, 90)), (0.66, (240, 210, 40)), (1.0, (220, 40, 30))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (f0, c0), (f1, c1) in zip(stops, stops[1:]):
        if fraction <= f1:
            t = (fraction - f0) / (f1 - f0)
            return tuple(int(a + (b - a) * t) for a, b in zip(c0, c1))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(v for pixel in pixels[y * width:(y + 1) * width] for v in pixel)
                    for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("voltages", help="NET.voltage.csv of the sign-off drop check")
    parser.add_argument("--feed", help="feed_points.tsv of the floorplan")
    parser.add_argument("--net", default="VDD")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--scale-mv", type=float, default=14.0, help="drop shown in red")
    parser.add_argument("--pixels", type=int, default=640, help="width of the picture")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    width = args.pixels
    height = int(round(width * args.die[1] / args.die[0]))
    per_um = width / args.die[0]
    worst = {}
    count = 0
    with open(args.voltages, newline="") as handle:
        for row in csv.DictReader(handle):
            try:
                x, y, volts = float(row["X location"]), float(row["Y location"]), float(row["Voltage"])
            except (KeyError, TypeError, ValueError):
                sys.exit(f"{args.voltages}: unreadable row {row}")
            drop = (args.supply - volts) if args.net != "VSS" else volts
            column, line = int(x * per_um / 4), int((args.die[1] - y) * per_um / 4)
            worst[(column, line)] = max(worst.get((column, line), 0.0), drop)
            count += 1
    if count == 0:
        sys.exit(f"{args.voltages}: no voltages")

    pixels = [(255, 255, 255)] * (width * height)
    for (column, line), drop in worst.items():
        shade = colour(drop * 1000.0 / args.scale_mv)
        for dy in range(4):
            for dx in range(4):
                px, py = column * 4 + dx, line * 4 + dy
                if 0 <= px < width and 0 <= py < height:
                    pixels[py * width + px] = shade

    if args.feed:
        with open(args.feed, newline="") as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                if row["net"] != args.net:
                    continue
                cx, cy = float(row["x_um"]) * per_um, (args.die[1] - float(row["y_um"])) * per_um
                for dy in range(-3, 4):
                    for dx in range(-3, 4):
                        px, py = int(cx) + dx, int(cy) + dy
                        if 0 <= px < width and 0 <= py < height:
                            pixels[py * width + px] = (0, 0, 0)

    write_png(args.output, width, height, pixels)
    peak = max(worst.values())
    print(f"{args.output}: {args.net}, {count} pins, worst drop {peak * 1000:.1f} mV, red at {args.scale_mv} mV")


if __name__ == "__main__":
    main()
