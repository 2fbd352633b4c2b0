#!/usr/bin/env python3
"""Write the supply pins of a routed DEF as feed points, in the layout of the floorplan's feed_points.tsv."""
import argparse
import sys

from compare_pins import PinError, read_def_pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    try:
        units, _, rows = read_def_pins(args.def_file)
    except (OSError, PinError) as error:
        sys.exit(f"def_feed_points: {error}")

    lines = ["net\tlayer\tx_um\ty_um\tedge"]
    for row in rows:
        name, _, use, layer, _, x, y, _, edge = row.split()
        if use in ("POWER", "GROUND"):
            lines.append(f"{name}\t{layer}\t{int(x) / int(units):.3f}\t{int(y) / int(units):.3f}\t{edge}")
    if len(lines) == 1:
        sys.exit(f"def_feed_points: {args.def_file} has no supply pins")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{args.output}: {len(lines) - 1} supply pin ports of {args.def_file}")


if __name__ == "__main__":
    main()
