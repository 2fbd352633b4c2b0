#!/usr/bin/env python3
"""Picture of a metal-only revision: the nets whose wiring differs from the earlier DEF, over the macros."""
import argparse
import re
import struct
import sys
import zlib

NET = re.compile(r"^\s*- (\S+)(.*?);\s*$", re.M | re.S)
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", re.M)


def section(text, name):
    match = re.search(rf"^{name} \d+ ;$(.*?)^END {name}$", text, re.M | re.S)
    if not match:
        sys.exit(f"no {name} section")
    return match.group(1)


def wiring(text):
    """Net name: its routing statement, for the regular nets."""
    return {name.replace("\\", ""): body for name, body in NET.findall(section(text, "NETS"))}


def segments(body):
    """Straight wire pieces of one net as (x0, y0, x1, y1) in DEF units."""
    found = []
    for path in re.split(r"\+ ROUTED|\bNEW\b", body)[1:]:
        last = None
        for x, y in POINT.findall(path):
            if last is None:
                point = (int(x), int(y))
            else:
                point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
                found.append(last + point)
            last = point
    return found


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(v for pixel in pixels[y * width:(y + 1) * width] for v in pixel)
                    for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                     + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--macro-size", nargs=2, type=float, default=None, metavar=("WIDTH", "HEIGHT"),
                        help="size of the register file in um, drawn as a grey box")
    parser.add_argument("--pixels", type=int, default=640)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    before_text, after_text = open(args.before).read(), open(args.after).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", after_text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", after_text).groups()]
    scale = args.pixels / (die[2] - die[0])
    width, height = args.pixels, int(round((die[3] - die[1]) * scale))
    pixels = [(255, 255, 255)] * (width * height)

    def plot(x, y, colour, size=1):
        px, py = int((x - die[0]) * scale), int((die[3] - y) * scale)
        for dy in range(-size + 1, size):
            for dx in range(-size + 1, size):
                if 0 <= px + dx < width and 0 <= py + dy < height:
                    pixels[(py + dy) * width + px + dx] = colour

    def line(x0, y0, x1, y1, colour, size=1):
        steps = max(int(abs(x1 - x0) * scale), int(abs(y1 - y0) * scale), 1)
        for step in range(steps + 1):
            plot(x0 + (x1 - x0) * step / steps, y0 + (y1 - y0) * step / steps, colour, size)

    # Register files as grey boxes
    if args.macro_size:
        mw, mh = (round(v * units) for v in args.macro_size)
        for name, cell, x, y, _ in COMPONENT.findall(section(after_text, "COMPONENTS")):
            if "fakeregfile" in cell:
                x, y = int(x), int(y)
                for edge in ((x, y, x + mw, y), (x + mw, y, x + mw, y + mh), (x, y + mh, x + mw, y + mh),
                             (x, y, x, y + mh)):
                    line(*edge, (150, 150, 150))

    before, after = wiring(before_text), wiring(after_text)
    changed = sorted(name for name in after if after[name] != before.get(name))
    colours = {"eco1.": (210, 30, 30), "eco2.": (30, 60, 210), "eco3.": (230, 140, 0)}
    counts = {"eco1.": 0, "eco2.": 0, "eco3.": 0, "other": 0}
    for name in sorted(changed, key=lambda n: n.startswith("eco")):
        prefix = next((p for p in colours if name.startswith(p)), None)
        counts[prefix or "other"] += 1
        for x0, y0, x1, y1 in segments(after[name]):
            line(x0, y0, x1, y1, colours.get(prefix, (120, 190, 120)), 2 if prefix else 1)

    write_png(args.output, width, height, pixels)
    print(f"{args.output}: {len(changed)} nets with new wiring, {counts['eco1.']} of change 1, "
          f"{counts['eco2.']} of change 2, {counts['eco3.']} of change 3, {counts['other']} A0 nets routed again")
    return 0 if changed else 1


if __name__ == "__main__":
    sys.exit(main())
