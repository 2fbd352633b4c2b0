# Picture of the routed block, from its DEF
import os
import sys

import klayout.db as db
import klayout.lay as lay

from def_macros import macro_lefs

platform = os.environ["PLATFORM_DIR"]
routed_def, picture = sys.argv[1], sys.argv[2]

options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = (
    [f"{platform}/lef/asap7_tech_1x_201209.lef"]
    + [f"{platform}/lef/asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("R", "L", "SL")]
    + macro_lefs(routed_def, platform)
)
# Cells are drawn by their outline alone, not by the kit's FOREIGN layouts
lefdef.macro_resolution_mode = 1
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE"
lefdef.produce_placement_blockages = True
lefdef.placement_blockage_layer = "PLACEMENT_BLK"
lefdef.special_routing_suffix = ".SUPPLY"
lefdef.special_routing_datatype = 40

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("inst-color", "#ffffff")
view.set_config("min-inst-label-size", "100000")
view.set_config("ghost-cells-visible", "false")
view.set_config("grid-visible", "false")
view.load_layout(routed_def, options, True)
view.max_hier()

# Signal and clock metal by layer over faint cells, the macros' M4
# obstruction and the keep-out; vias and the supply grid hidden
styles = {
    "OUTLINE": 0xe4e8ee,
    "M4.OBS": 0xb8a88a,
    "PLACEMENT_BLK": 0xd04040,
    "M2": 0x9fc5e8,
    "M3": 0xb6d7a8,
    "M4": 0xf9cb9c,
    "M5": 0xb4a7d6,
    "M6": 0x76a5af,
    "M7": 0xe69138,
}
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current().dup()
    name = properties.source.split(" ")[0].strip("'").split(";")[0]
    properties.visible = name in styles
    if name in styles:
        properties.fill_color = styles[name]
        properties.frame_color = styles[name]
        properties.dither_pattern = 0
        properties.width = 0
    if name == "OUTLINE":
        properties.lower_hier_level = 1
        properties.transparent = True
    view.set_layer_properties(layers, properties)
    layers.next()

view.zoom_fit()
view.save_image(picture, 640, 500)
