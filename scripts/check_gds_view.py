"""Check that a block's GDS matches its abstract LEF in name, outline and pin labels."""
import argparse
import sys

import klayout.db as db


def read_lef(path, macro):
    """Origin, size and pin names of one macro of a LEF file, in microns."""
    origin, size, pins = (0.0, 0.0), None, set()
    inside = False
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[:2] == ["MACRO", macro]:
                inside = True
            elif not inside:
                continue
            elif words[:2] == ["END", macro]:
                break
            elif words[0] == "ORIGIN" and len(words) >= 3:
                origin = (float(words[1]), float(words[2]))
            elif words[0] == "SIZE" and len(words) >= 4 and words[2] == "BY":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and len(words) == 2:
                pins.add(words[1])
    if not inside:
        raise ValueError(f"no macro {macro} in {path}")
    if size is None:
        raise ValueError(f"macro {macro} in {path} has no SIZE")
    return origin, size, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds_file")
    parser.add_argument("lef_file")
    parser.add_argument("--top", default="crq")
    parser.add_argument("-o", "--output", required=True, help="summary, written only when the check passes")
    args = parser.parse_args()

    try:
        origin, size, lef_pins = read_lef(args.lef_file, args.top)
    except (OSError, ValueError) as error:
        sys.exit(f"check_gds_view: {error}")

    layout = db.Layout()
    layout.read(args.gds_file)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        sys.exit(f"check_gds_view: top cells {tops} in {args.gds_file}, not {args.top} alone")
    top = layout.top_cell()

    faults = []

    # The outline may differ by one database unit at most, from rounding
    box = top.dbbox()
    expected = db.DBox(-origin[0], -origin[1], size[0] - origin[0], size[1] - origin[1])
    tolerance = layout.dbu
    if any(abs(a - b) > tolerance for a, b in zip((box.left, box.bottom, box.right, box.top),
                                                  (expected.left, expected.bottom, expected.right, expected.top))):
        faults.append(f"outline {box} against {expected} in the LEF")

    labels = set()
    for layer in layout.layer_indexes():
        for shape in top.shapes(layer).each(db.Shapes.STexts):
            labels.add(shape.text.string)
    for name in sorted(lef_pins - labels):
        faults.append(f"LEF pin {name} has no label in the GDS")
    for name in sorted(labels - lef_pins):
        faults.append(f"GDS label {name} is no pin of the LEF")

    for fault in faults[:20]:
        print(f"FAIL {fault}")
    if faults:
        sys.exit(f"check_gds_view: {len(faults)} faults between {args.gds_file} and {args.lef_file}")

    summary = (f"GDS {args.top}: outline {box.width():.3f} x {box.height():.3f} um as in the LEF, "
               f"{len(labels)} pin labels as the LEF's pins")
    print(summary)
    with open(args.output, "w") as output:
        output.write(summary + "\n")


if __name__ == "__main__":
    main()
