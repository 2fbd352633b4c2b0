#!/usr/bin/env python3
"""Write faulty copies of a GDS for the mask comparison."""

import argparse
import os
import re
import sys

import klayout.db as db

# Kit values: the manufacturing grid of the technology LEF and the width of site asap7sc7p5t
GRID_UM = 0.001
SITE_UM = 0.054

STANDARD_CELL = re.compile(r".+_ASAP7_75t_(R|L|SL)$")
PHYSICAL_CELL = re.compile(r"^(DECAP|FILLER|TAPCELL)")


def first_shape(layout, top, layer, datatype):
    index = layout.find_layer(layer, datatype)
    shapes = list(top.shapes(index).each()) if index is not None else []
    if not shapes:
        sys.exit(f"make_cases: the top cell holds no shape on {layer}/{datatype}")
    return min(shapes, key=lambda shape: (shape.bbox().bottom, shape.bbox().left, shape.bbox().top, shape.bbox().right))


def move_shape(layout, top, layer, datatype, step):
    shape = first_shape(layout, top, layer, datatype)
    before = shape.bbox()
    shape.transform(db.Trans(0, step))
    return f"{layer}/{datatype} shape at {before} moved up by {step} dbu"


def shift_cell(layout, top, step):
    logic = [instance for instance in top.each_inst()
             if STANDARD_CELL.match(instance.cell.name) and not PHYSICAL_CELL.match(instance.cell.name)]
    if not logic:
        sys.exit("make_cases: the top cell places no logic cell of the kit")
    instance = min(logic, key=lambda inst: (inst.cell.name, inst.trans.disp.y, inst.trans.disp.x))
    before = str(instance.trans)
    instance.transform(db.Trans(step, 0))
    return f"{instance.cell.name} at {before} shifted right by {step} dbu"


def shift_black_box(layout, top, step):
    boxes = [instance for instance in top.each_inst() if instance.cell.bbox().empty()]
    if not boxes:
        sys.exit("make_cases: the top cell places no cell without layout")
    instance = min(boxes, key=lambda inst: (inst.cell.name, inst.trans.disp.y, inst.trans.disp.x))
    before = str(instance.trans)
    instance.transform(db.Trans(step, 0))
    return f"{instance.cell.name} at {before} shifted right by {step} dbu"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("out_dir")
    parser.add_argument("--top", default="crq")
    args = parser.parse_args()
    os.makedirs(args.out_dir, exist_ok=True)

    cases = {
        "m1_moved": lambda layout, top: move_shape(layout, top, 19, 0, round(GRID_UM / layout.dbu)),
        "cell_shifted": lambda layout, top: shift_cell(layout, top, round(SITE_UM / layout.dbu)),
        "black_box_shifted": lambda layout, top: shift_black_box(layout, top, round(SITE_UM / layout.dbu)),
        "m2_moved": lambda layout, top: move_shape(layout, top, 20, 0, round(GRID_UM / layout.dbu)),
    }
    for name, change in cases.items():
        layout = db.Layout()
        layout.read(args.gds)
        top = layout.cell(args.top)
        if top is None:
            sys.exit(f"make_cases: {args.gds} has no cell {args.top}")
        print(f"{name}: {change(layout, top)}")
        layout.write(os.path.join(args.out_dir, f"{name}.gds"))

    # Small files: an M1 box alone, with a copy on top of it, with a layer that A lacks, and an
    # M2 box alone
    small = {
        "small": [(19, 0)],
        "small_twice": [(19, 0), (19, 0)],
        "small_extra_layer": [(19, 0), (8, 0)],
        "m2_only": [(20, 0)],
    }
    for name, layers in small.items():
        layout = db.Layout()
        layout.dbu = 0.00025
        top = layout.create_cell(args.top)
        for layer in layers:
            top.shapes(layout.layer(*layer)).insert(db.Box(0, 0, 400, 72))
        layout.write(os.path.join(args.out_dir, f"{name}.gds"))
    print("small: one M1 box, small_twice: the box twice, small_extra_layer: and a Dummy box, m2_only: an M2 box")

    # A cut-off file
    with open(args.gds, "rb") as source, open(os.path.join(args.out_dir, "cut_off.gds"), "wb") as target:
        target.write(source.read(1 << 20))
    print("cut_off: the first MB of the file")


if __name__ == "__main__":
    main()
