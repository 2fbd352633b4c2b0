#!/usr/bin/env python3
"""Picture of a base-layer ECO: the cells that the later DEF adds, and the nets routed again, over the macros."""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_picture import COMPONENT, section, segments, wiring, write_png  # noqa: E402

# Kinds of added cells by name, first match wins
KINDS = [
    ("tap", re.compile(r"\.tap_|eco4_"), (30, 60, 210)),
    ("scan cut", re.compile(r"^scan_cut_"), (150, 0, 180)),
    ("counter", re.compile(r"^u_regs\.u_level_counters\."), (210, 30, 30)),
    ("repair buffer", re.compile(r"."), (230, 140, 0)),
]
FILL = re.compile(r"^(DECAP|FILLER)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--pixels", type=int, default=800)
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

    macro_w, macro_h = round(8.36 * units), round(33.6 * units)
    before_cells = {name for name, *_ in COMPONENT.findall(section(before_text, "COMPONENTS"))}
    added = []
    for name, cell, x, y, _ in COMPONENT.findall(section(after_text, "COMPONENTS")):
        x, y = int(x), int(y)
        if "fakeregfile" in cell:
            for edge in ((x, y, x + macro_w, y), (x + macro_w, y, x + macro_w, y + macro_h),
                         (x, y + macro_h, x + macro_w, y + macro_h), (x, y, x, y + macro_h)):
                line(*edge, (150, 150, 150))
        elif name not in before_cells and not FILL.match(cell):
            added.append((name.replace("\\", ""), x, y))
    after_cells = {name for name, *_ in COMPONENT.findall(section(after_text, "COMPONENTS"))}
    missing = [name for name in before_cells - after_cells if not name.startswith("FILLER")]

    before, after = wiring(before_text), wiring(after_text)
    rerouted = [name for name in after if after[name] != before.get(name)]
    for name in rerouted:
        for x0, y0, x1, y1 in segments(after[name]):
            line(x0, y0, x1, y1, (170, 215, 170))

    counts = {kind: 0 for kind, _, _ in KINDS}
    for name, x, y in added:
        kind, _, colour = next(entry for entry in KINDS if entry[1].search(name))
        counts[kind] += 1
        plot(x, y, colour, 3)

    write_png(args.output, width, height, pixels)
    print(f"{args.output}: {len(added)} cells added ("
          + ", ".join(f"{counts[kind]} {kind}" for kind, _, _ in KINDS)
          + f"), {len(rerouted)} nets with new wiring, {len(missing)} cells of the earlier DEF missing")
    return 0 if added and not missing else 1


if __name__ == "__main__":
    sys.exit(main())
