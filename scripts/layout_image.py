# Layout picture
import os

import pya

definition = os.environ["LAYOUT_DEF"]
picture = os.environ["LAYOUT_PNG"]
lefs = os.environ["LEF_FILES"].split()

# Read the DEF with the kit's and the SRAM's LEF views
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lefs
lefdef.read_lef_with_def = False
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE"
lefdef.macro_resolution_mode = 1
view = pya.LayoutView()
view.load_layout(definition, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Colour the cells, blockages, straps and pins
layout = view.cellview(0).layout()
view.clear_layers()
colours = {"OUTLINE": 0x808080, "PLACEMENT_BLK": 0xe0c000, "Metal5": 0x3070ff, "TopMetal1": 0xff8000, "Metal3.PIN": 0xd02020}
# Add the signal layers for a routed layout
if os.environ.get("LAYOUT_ROUTED") == "1":
    colours.update({"Metal2": 0x40b040, "Metal3": 0xd06060, "Metal4": 0xa060d0})
for info in layout.layer_infos():
    node = pya.LayerPropertiesNode()
    node.source = f"{info.layer}/{info.datatype}@1"
    base = info.name or ""
    colour = colours.get(base)
    if colour is None:
        continue
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 1 if base == "OUTLINE" else 0
    view.insert_layer(view.end_layers(), node)
view.zoom_fit()
view.save_image(picture, 1600, 1080)
print(f"layout_image: wrote {picture}")
