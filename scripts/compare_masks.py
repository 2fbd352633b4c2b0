#!/usr/bin/env python3
"""Compare two GDS files on M1 and every layer beneath it, flattened from the top cell, or on every layer."""

import argparse
import collections
import math
import sys
import time

import klayout.db as db

# M1 and beneath: well 1, fin 2, P_SUB 3, Gate 7, Dummy 8, GCut 10, Active 11, selects 12-13, LIG 16, LISD 17, V0 18,
# M1 19, and the cell markers SDT 88, SLVT 97, LVT 98, SRAMDRC 99, BOUNDARY 100, SRAMVT 110 (M2 is 20 but V1 is 21).
BENEATH_M1 = {
    1: "well", 2: "fin", 3: "P_SUB", 7: "Gate", 8: "Dummy", 10: "GCut", 11: "Active", 12: "Nselect", 13: "Pselect",
    16: "LIG", 17: "LISD", 18: "V0", 19: "M1",
    88: "SDT", 97: "SLVT", 98: "LVT", 99: "SRAMDRC", 100: "BOUNDARY", 110: "SRAMVT",
}
ABOVE_M1 = {
    21: "V1", 20: "M2", 25: "V2", 30: "M3", 35: "V3", 40: "M4", 45: "V4", 50: "M5", 55: "V5", 60: "M6", 65: "V6",
    70: "M7", 75: "V7", 80: "M8", 85: "V8", 90: "M9", 95: "V9", 101: "TEXT", 235: "die area",
}
PURPOSES = {0: "", 2: "label", 3: "net", 4: "blockage", 251: "pin"}

TILE_UM = 20.0
CHANGE_TILE_UM = 10.0

# A V1 via carries its own M1 pad, which changes with V1. Such pads count in the mask (the XOR of the merged
# layers) but not shape for shape, so a metal-only change may move vias whose pads lie inside the unchanged M1.
VIA_CELLS = "VIA_*"


class CompareError(Exception):
    pass


def layer_name(layer, datatype):
    base = BENEATH_M1.get(layer) or ABOVE_M1.get(layer, f"unmapped {layer}")
    purpose = PURPOSES.get(datatype, f"dt {datatype}")
    return f"{base} {purpose}".strip()


def read(path, top_name):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CompareError(f"cannot read {path}: {error}") from None
    if top_name is None:
        tops = layout.top_cells()
        if len(tops) != 1:
            names = ", ".join(cell.name for cell in tops) or "none"
            raise CompareError(f"{path} has {len(tops)} top cells ({names}), give --top")
        top = tops[0]
    else:
        top = layout.cell(top_name)
        if top is None:
            raise CompareError(f"{path} has no cell {top_name}")
    return layout, top


def grid_scale(layout, common_dbu):
    ratio = layout.dbu / common_dbu
    if abs(ratio - round(ratio)) > 1e-9:
        raise CompareError(f"database units {layout.dbu} and {common_dbu} do not share a grid")
    return db.ICplxTrans(round(ratio))


def flat_texts(layout, top, index, scale):
    """Labels as a multiset of (string, x, y), since a region drops them."""
    texts = db.Texts(top.begin_shapes_rec(index))
    return collections.Counter(
        (text.string, text.x, text.y) for text in (t.transformed(scale) for t in texts.each()))


def xor_region(inputs, common_dbu, threads):
    # Tiles run on their own threads, which halved the time of a flat XOR of the block
    processor = db.TilingProcessor()
    processor.dbu = common_dbu
    for name, (iterator, scale) in zip("ab", inputs):
        processor.input(name, iterator, scale)
    processor.tile_size(TILE_UM, TILE_UM)
    processor.threads = threads
    difference = db.Region()
    processor.output("x", difference)
    processor.queue("_output(x, a ^ b)")
    processor.execute("mask XOR")
    return difference


def own_shapes(top, index):
    """Shapes of the layer outside the V1 via cells."""
    iterator = top.begin_shapes_rec(index)
    iterator.unselect_cells(VIA_CELLS)
    return iterator


def compare_layer(sides, key, common_dbu, threads):
    counts, labels, present, pads = [], [], [], []
    for layout, top, scale in sides:
        index = layout.find_layer(*key)
        if index is None:
            counts.append(0)
            labels.append(collections.Counter())
            present.append(False)
            pads.append(0)
            continue
        region = db.Region(own_shapes(top, index))
        texts = flat_texts(layout, top, index, scale)
        counts.append(region.count() + sum(texts.values()))
        labels.append(texts)
        pads.append(db.Region(top.begin_shapes_rec(index)).count() - region.count())
        present.append(counts[-1] + pads[-1] > 0)

    if not any(present):
        return None
    if not present[1]:
        return counts, "DIFFER: only in A", False, only_side(sides[0], key)
    if not present[0]:
        return counts, "DIFFER: only in B", False, only_side(sides[1], key)

    notes = []
    inputs = [(top.begin_shapes_rec(layout.find_layer(*key)), scale) for layout, top, scale in sides]
    difference = xor_region(inputs, common_dbu, threads)
    if not difference.is_empty():
        difference.merge()
        box = difference.bbox().to_dtype(common_dbu)
        polygons = difference.count()
        notes.append(f"XOR {polygons} polygon{'s' if polygons != 1 else ''}, "
                     f"{difference.area() * common_dbu ** 2:.6f} um2 in ({box.left:.3f}, {box.bottom:.3f}; "
                     f"{box.right:.3f}, {box.top:.3f})")
    own = [(own_shapes(top, layout.find_layer(*key)), scale) for layout, top, scale in sides]
    if counts[0] != counts[1] or not xor_region(own, common_dbu, threads).is_empty():
        notes.append("shapes outside the via pads")
    if labels[0] != labels[1]:
        notes.append(f"{sum(((labels[0] - labels[1]) + (labels[1] - labels[0])).values())} labels")
    if notes:
        return counts, "DIFFER: " + ", ".join(notes), False, difference
    if pads[0] != pads[1]:
        return counts, f"equal, V1 via pads {pads[0]} and {pads[1]} inside it", True, difference
    return counts, "equal", True, difference


def only_side(side, key):
    """The shapes of a layer that only one file has, which are all of its change."""
    layout, top, scale = side
    region = db.Region(top.begin_shapes_rec(layout.find_layer(*key))).transformed(scale)
    region.merge()
    return region


def stack_order(key):
    stack = list(BENEATH_M1) + list(ABOVE_M1)
    return (stack.index(key[0]) if key[0] in stack else len(stack),) + key


def change_report(rows, changes, die, common_dbu):
    """Each layer's XOR and the area that the changes of all layers cover together."""
    lines = ["", "changed area by layer (XOR of the masks)"]
    width = max(len(row[0]) for row in rows + [("layer",)])
    lines.append(f"{'layer':<{width}}  {'gds':>7}  {'polygons':>9}  {'area um2':>11}  extent um")
    touched = db.Region()
    changed = []
    for name, gds, *_ in rows:
        difference = changes.get(gds)
        if difference is None or difference.is_empty():
            continue
        box = difference.bbox().to_dtype(common_dbu)
        lines.append(f"{name:<{width}}  {gds:>7}  {difference.count():>9}  "
                     f"{difference.area() * common_dbu ** 2:>11.3f}  "
                     f"({box.left:.3f}, {box.bottom:.3f}; {box.right:.3f}, {box.top:.3f})")
        touched += difference
        changed.append(name)
    if not changed:
        lines.append("no layer changed")
        return lines
    touched.merge()
    box = touched.bbox().to_dtype(common_dbu)
    die_area = die.width() * die.height()

    # Tiles of the die that hold a change, for how far the change spreads
    tiles = db.Region()
    tiles.merged_semantics = False
    step = round(CHANGE_TILE_UM / common_dbu)
    for column in range(math.ceil(die.width() / CHANGE_TILE_UM)):
        for row in range(math.ceil(die.height() / CHANGE_TILE_UM)):
            left = round(die.left / common_dbu) + column * step
            bottom = round(die.bottom / common_dbu) + row * step
            tiles.insert(db.Box(left, bottom, left + step, bottom + step))
    hit = tiles.interacting(touched).count()

    lines.append("")
    lines.append(f"{len(changed)} layer{'s' if len(changed) != 1 else ''} changed: {', '.join(changed)}")
    lines.append(f"area touched: {touched.area() * common_dbu ** 2:.3f} um2 of changed shapes on all layers together, "
                 f"within ({box.left:.3f}, {box.bottom:.3f}; {box.right:.3f}, {box.top:.3f}), "
                 f"{box.width():.3f} x {box.height():.3f} um, {box.width() * box.height():.1f} um2 "
                 f"({100 * box.width() * box.height() / die_area:.1f}% of the die)")
    lines.append(f"tiles of {CHANGE_TILE_UM:g} x {CHANGE_TILE_UM:g} um with a change: {hit} of {tiles.count()} "
                 f"({100 * hit / tiles.count():.1f}%)")
    return lines


def black_box_placements(layout, top, name):
    found = collections.Counter()
    if layout.cell(name) is None:
        return found
    iterator = top.begin_instances_rec()
    iterator.targets = [layout.cell(name).cell_index()]
    while not iterator.at_end():
        placement = iterator.dtrans() * iterator.inst_dtrans()
        found[(iterator.inst_cell().name, str(placement))] += 1
        iterator.next()
    return found


def empty_leaf_cells(layout, top):
    names = set()
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.child_cells() == 0 and cell.bbox().empty():
            names.add(cell.name)
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds_a")
    parser.add_argument("gds_b")
    parser.add_argument("--top", help="top cell of both files; by default the only top cell of A")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--every-layer", action="store_true",
                        help="compare M2 and above too, and report each changed layer with its area")
    args = parser.parse_args()
    start = time.time()

    try:
        layout_a, top_a = read(args.gds_a, args.top)
        layout_b, top_b = read(args.gds_b, args.top or top_a.name)
        common_dbu = min(layout_a.dbu, layout_b.dbu)
        sides = [(layout_a, top_a, grid_scale(layout_a, common_dbu)),
                 (layout_b, top_b, grid_scale(layout_b, common_dbu))]

        # A layer of neither map is compared, since it may be a mask
        keys = {(info.layer, info.datatype) for layout, _, _ in sides for info in layout.layer_infos()}
        compared = sorted((key for key in keys if key[0] not in ABOVE_M1),
                          key=lambda key: (list(BENEATH_M1).index(key[0]) if key[0] in BENEATH_M1 else 999,) + key)
        skipped = sorted(key for key in keys if key[0] in ABOVE_M1)
        if args.every_layer:
            compared, skipped = sorted(keys, key=stack_order), []

        rows = []
        changes = {}
        for key in compared:
            result = compare_layer(sides, key, common_dbu, args.threads)
            if result is not None:
                counts, verdict, same, difference = result
                rows.append((layer_name(*key), f"{key[0]}/{key[1]}", counts[0], counts[1], verdict, same))
                changes[f"{key[0]}/{key[1]}"] = difference

        # Cells without layout (the register files) stand for masks that are merged
        # later, so their placements must match too
        boxes = empty_leaf_cells(layout_a, top_a) | empty_leaf_cells(layout_b, top_b)
        for name in sorted(boxes):
            placed_a = black_box_placements(layout_a, top_a, name)
            placed_b = black_box_placements(layout_b, top_b, name)
            count_a, count_b = sum(placed_a.values()), sum(placed_b.values())
            if placed_a == placed_b:
                verdict, same = "equal", True
            else:
                moved = sum(((placed_a - placed_b) + (placed_b - placed_a)).values())
                verdict, same = f"DIFFER: {moved} placements", False
            rows.append((f"black box {name}", "-", count_a, count_b, verdict, same))
    except CompareError as error:
        print(f"compare_masks: {error}")
        return 2
    except Exception as error:  # a crash must not read as a difference found
        print(f"compare_masks: {type(error).__name__}: {error}")
        return 2

    if not any(gds != "-" for _, gds, *_ in rows):
        print(f"compare_masks: no layer at or beneath M1 holds shapes under {top_a.name}, nothing was compared")
        return 2

    print(f"A: {args.gds_a}\nB: {args.gds_b}\ntop cell {top_a.name}, grid {common_dbu * 1000:g} nm\n")
    width = max(len(row[0]) for row in rows + [("layer",)])
    print(f"{'layer':<{width}}  {'gds':>7}  {'shapes A':>9}  {'shapes B':>9}  result")
    for name, gds, count_a, count_b, verdict, _ in rows:
        print(f"{name:<{width}}  {gds:>7}  {count_a:>9}  {count_b:>9}  {verdict}")
    if args.every_layer:
        print("\n".join(change_report(rows, changes, top_a.dbbox(), common_dbu)))
        print(f"\nevery layer compared in {time.time() - start:.0f} s with {args.threads} threads\n")
    else:
        print("\nnot compared (V1, M2 and above, text, die area): "
              + (" ".join(f"{key[0]}/{key[1]}" for key in skipped) or "none"))
        print(f"compared in {time.time() - start:.0f} s with {args.threads} threads\n")

    failed = sum(1 for row in rows if not row[5])
    if failed:
        print(f"MASKS DIFFER: {failed} layers")
        return 1
    print("MASKS EQUAL")
    return 0


if __name__ == "__main__":
    sys.exit(main())
