# Picture of the placed block, from its DEF
import os
import sys

import klayout.db as db
import klayout.lay as lay

from def_macros import macro_lefs

platform = os.environ["PLATFORM_DIR"]
placed_def, picture = sys.argv[1], sys.argv[2]

options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = (
    [f"{platform}/lef/asap7_tech_1x_201209.lef"]
    + [f"{platform}/lef/asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("R", "L", "SL")]
    + macro_lefs(placed_def, platform)
)
# The kit's LEF names a FOREIGN cell for each macro; draw the LEF geometry instead
lefdef.macro_resolution_mode = 1
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE"
lefdef.produce_placement_blockages = True
lefdef.placement_blockage_layer = "PLACEMENT_BLK"

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("inst-color", "#ffffff")
view.set_config("min-inst-label-size", "100000")
view.set_config("ghost-cells-visible", "false")
view.set_config("grid-visible", "false")
view.load_layout(placed_def, options, True)
view.max_hier()

# Cells as flat colour, macros by their M4 obstruction, the keep-out, the M9
# straps and the pins; everything else hidden
styles = {
    "OUTLINE": 0x5b8cc0,
    "M4.BLK": 0x8a6d3b,
    "PLACEMENT_BLK": 0xd04040,
    "M9": 0x6aa84f,
    "M4.PIN": 0x202020,
    "M5.PIN": 0x202020,
}
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current().dup()
    name = properties.source.split(" ")[0]
    properties.visible = name in styles
    if name in styles:
        properties.fill_color = styles[name]
        properties.frame_color = styles[name]
        properties.dither_pattern = 0
        properties.width = 1
    if name == "OUTLINE":
        properties.lower_hier_level = 1
        properties.transparent = True
    if name == "M9":
        properties.dither_pattern = 1
        properties.transparent = True
    view.set_layer_properties(layers, properties)
    layers.next()

view.zoom_fit()
view.save_image(picture, 900, 700)
