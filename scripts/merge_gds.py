"""Streams the final DEF to GDS with the kit's cell layouts as instances."""
import argparse
import os
import re
import sys

import klayout.db as db

from def_macros import macro_lefs


def shape_count(layout, cell, name):
    """Shapes of a cell on the drawing layer of a metal, by its name in the layer map."""
    for info in layout.layer_infos():
        if info.name == name:
            return cell.shapes(layout.layer(info)).size()
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--top", default="crq")
    parser.add_argument("--allow-empty", default="fakeregfile_.*",
                        help="pattern of cells that have no layout and stay empty")
    args = parser.parse_args()
    platform = os.environ["PLATFORM_DIR"]

    # The technology file's LEF paths count from the DEF's folder, so we
    # give the reader absolute paths in place of them
    technology = db.Technology()
    technology.load(f"{platform}/KLayout/asap7.lyt")
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.read_lef_with_def = False
    lefdef.lef_files = (
        [f"{platform}/lef/asap7_tech_1x_201209.lef"]
        + [f"{platform}/lef/asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("R", "L", "SL")]
        + macro_lefs(args.def_file, platform)
    )
    lefdef.macro_layout_files = [
        f"{platform}/gds/asap7sc7p5t_28_{flavour}_220121a.gds" for flavour in ("R", "L", "SL")
    ]
    lefdef.macro_resolution_mode = 2
    lefdef.produce_placement_blockages = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge_gds: no cell {args.top} in {args.def_file}")

    # Every placed master must bring its layout, but for the black boxes.
    # Vias come as cells of their own.
    allowed = re.compile(args.allow_empty)
    empty = []
    masters = 0
    vias = 0
    for instance in top.each_inst():
        cell = instance.cell
        if cell.name.startswith("VIA"):
            vias += instance.size()
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.name.startswith("VIA"):
            continue
        masters += 1
        if cell.bbox().empty() and not allowed.fullmatch(cell.name):
            empty.append(cell.name)
    if empty:
        sys.exit(f"merge_gds: {len(empty)} cells without layout, such as {', '.join(sorted(empty)[:5])}")

    # The routing must have come through
    wires = sum(shape_count(layout, top, name) for name in ("M2", "M3", "M4", "M5", "M6", "M7"))
    if wires == 0 or vias == 0:
        sys.exit(f"merge_gds: the top cell holds {wires} wire shapes and {vias} vias")

    os.makedirs(os.path.dirname(os.path.abspath(args.gds_file)), exist_ok=True)
    top_only = db.SaveLayoutOptions()
    top_only.format = "GDS2"
    top_only.add_cell(top.cell_index())
    layout.write(args.gds_file, top_only)
    print(f"GDS: {args.gds_file}, {masters} cell masters, {wires} wire shapes and {vias} vias in {args.top}")


if __name__ == "__main__":
    main()
