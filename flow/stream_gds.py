# Stream the final layout
import os
import re
import sys

import pya

env = os.environ
out = env["FLOW_DIR"]
top = env["DESIGN_TOP"]

# Read the DEF with the LEF views named absolutely
technology = pya.Technology()
technology.load(env["KLAYOUT_TECH"])
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in env["LEF_FILES"].split()]
options.lefdef_config.read_lef_with_def = False
# The technology names its layer map relative to itself, not to the DEF.
layer_map = options.lefdef_config.map_file
if layer_map and not os.path.isabs(layer_map):
    options.lefdef_config.map_file = os.path.join(os.path.dirname(env["KLAYOUT_TECH"]), layer_map)
layout = pya.Layout()
layout.read(f"{out}/6_final.def", options)
print(f"stream_gds: read {out}/6_final.def")

# Empty every cell but the top and the vias, so the kit's layouts take their place
top_index = layout.cell(top).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in env["GDS_FILES"].split():
    layout.read(path)
    print(f"stream_gds: merged {path}")

# Keep the top and what it instantiates
final = pya.Layout()
final.dbu = layout.dbu
final.create_cell(top).copy_tree(layout.cell(top))
# The SRAM layouts hold a few bit-cell kit cells that are empty by design.
allowed = re.compile(env["GDS_ALLOW_EMPTY"])
empty = [cell.name for cell in final.each_cell()
         if cell.is_empty() and cell.name != top and not allowed.fullmatch(cell.name)]
if empty:
    sys.exit(f"stream_gds: cells without layout: {' '.join(sorted(empty)[:20])}")
final.write(f"{out}/6_final.gds")
print(f"stream_gds: wrote {out}/6_final.gds with {final.cells()} cells")
