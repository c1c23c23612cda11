# Floorplan and macro rows
import math
import os
import re
import sys

import odb
from openroad import Design, Tech

env = os.environ
out = env["FLOW_DIR"]
tech = Tech()
for lef in env["LEF_FILES"].split():
    tech.readLef(lef)
for lib in env["SLOW_LIB_FILES"].split():
    tech.readLiberty(lib)
design = Design(tech)
design.readVerilog(f"{out}/1_synth.v")
design.link(env["DESIGN_TOP"])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def um(value):
    return value / dbu


def to_dbu(value):
    return int(round(value * dbu))


# Drop the buffers that ABC inserted, so the floorplan is sized on logic alone
design.evalTclString("remove_buffers")

# Sum cell and macro areas
macro_master = re.compile(env["FLOOR_MACRO_MASTER"])
macros = []
cell_area = 0.0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        if not macro_master.fullmatch(master.getName()):
            sys.exit(f"floorplan: macro {inst.getName()} of {master.getName()} is not in the plan")
        macros.append(inst)
    else:
        cell_area += um(master.getWidth()) * um(master.getHeight())
macro_area = sum(um(m.getMaster().getWidth()) * um(m.getMaster().getHeight()) for m in macros)
print(f"floorplan: {len(macros)} macros of {macro_area:.0f} um2, standard cells {cell_area:.0f} um2")

# Size the core from the utilization and aspect ratio
utilization = float(env["FLOOR_UTILIZATION"])
aspect = float(env["FLOOR_ASPECT"])
site = block.getDb().getLibs()[0].findSite(env["FLOOR_SITE"])
site_width = um(site.getWidth())
row_height = um(site.getHeight())
core_area = (cell_area + macro_area) / utilization
core_width = math.sqrt(core_area * aspect)
core_height = core_width / aspect
core_width = round(core_width / site_width) * site_width
core_height = round(core_height / row_height) * row_height
margin_x = float(env["FLOOR_MARGIN_SITES"]) * site_width
margin_y = float(env["FLOOR_MARGIN_ROWS"]) * row_height
print(f"floorplan: the netlist gives a core of {core_width:.2f} x {core_height:.2f} um")

# Hold the outline fixed at RTL freeze, so that later netlists keep the die
frozen = env.get("FLOOR_DIE_WIDTH", "") and env.get("FLOOR_DIE_HEIGHT", "")
if frozen:
    core_width = float(env["FLOOR_DIE_WIDTH"]) - 2 * margin_x
    core_height = float(env["FLOOR_DIE_HEIGHT"]) - 2 * margin_y
    start = (cell_area + macro_area) / (core_width * core_height)
    print(f"floorplan: frozen outline, start utilization {100 * start:.2f}%")
die_width = core_width + 2 * margin_x
die_height = core_height + 2 * margin_y
print(f"floorplan: core {core_width:.2f} x {core_height:.2f} um, die {die_width:.2f} x {die_height:.2f} um")
design.evalTclString(
    f"initialize_floorplan -die_area {{0 0 {die_width:.3f} {die_height:.3f}}} "
    f"-core_area {{{margin_x:.3f} {margin_y:.3f} {margin_x + core_width:.3f} {margin_y + core_height:.3f}}} "
    f"-site {env['FLOOR_SITE']}"
)

# Lay tracks on the cell grid
for layer in env["FLOOR_SIGNAL_LAYERS"].split():
    design.evalTclString(f"make_tracks {layer} -x_offset 0 -x_pitch {site_width} -y_offset 0 -y_pitch {row_height / 9:.2f}")
design.evalTclString("make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28")
design.evalTclString("make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0")
layers = env["FLOOR_SIGNAL_LAYERS"].split()
technology = block.getDb().getTech()
block.setMinRoutingLayer(technology.findLayer(env["FLOOR_MIN_ROUTING_LAYER"]).getRoutingLevel())
block.setMaxRoutingLayer(technology.findLayer(layers[-1]).getRoutingLevel())

# Find the strips by name, row 1 on the north edge and row 4 on the south edge
rows = {
    "bucket_ram0": (1, "west"), "bucket_ram1": (1, "east"),
    "hist_bank0": (2, "west"), "hist_bank1": (2, "east"),
    "hist_bank2": (3, "west"), "hist_bank3": (3, "east"),
    "bucket_ram2": (4, "west"), "bucket_ram3": (4, "east"),
}
instance_name = re.compile(r"(hist_bank|bucket_ram)\D*(\d)")
placement = {}
for inst in macros:
    match = instance_name.search(inst.getName())
    key = match and f"{match.group(1)}{match.group(2)}"
    if key not in rows or key in placement:
        sys.exit(f"floorplan: no single row for macro {inst.getName()}")
    placement[key] = inst
missing = sorted(set(rows) - set(placement))
if missing:
    sys.exit(f"floorplan: macros not found: {', '.join(missing)}")

# Stack the rows, band N and band S sharing what the spine leaves
core = block.getCoreArea()
x0, y0, x1, y1 = um(core.xMin()), um(core.yMin()), um(core.xMax()), um(core.yMax())
macro_width = um(macros[0].getMaster().getWidth())
macro_height = um(macros[0].getMaster().getHeight())
free_height = (y1 - y0) - 4 * macro_height
spine = float(env["FLOOR_SPINE_SHARE"]) * free_height
band = (free_height - spine) / 2
row_y = {
    4: y0,
    3: y0 + macro_height + band,
    2: y0 + 2 * macro_height + band + spine,
    1: y1 - macro_height,
}
gap = float(env["FLOOR_MIDDLE_GAP"])
side_margin = ((x1 - x0) - 2 * macro_width - gap) / 2
if side_margin < float(env["FLOOR_MIN_SIDE_MARGIN"]):
    sys.exit(f"floorplan: side crossings of {side_margin:.1f} um are too narrow for the strips")
strip_x = {"west": x0 + side_margin, "east": x1 - side_margin - macro_width}
print(f"floorplan: bands {band:.1f} um, spine {spine:.1f} um, side crossings {side_margin:.1f} um, middle gap {gap:.1f} um")

# Place each strip with its pins toward the logic it serves
grid = 0.005
for key, inst in sorted(placement.items()):
    row, side = rows[key]
    x = round(round(strip_x[side] / site_width) * site_width / grid) * grid
    y = round(row_y[row] / grid) * grid
    inst.setOrient("R0" if row <= 2 else "MX")
    inst.setLocation(to_dbu(x), to_dbu(y))
    inst.setPlacementStatus("FIRM")
    print(f"floorplan: {key} {inst.getName()} row {row} {side} at ({x:.3f}, {y:.3f}) {inst.getOrient()}")

# Keep cells off the strip edges
halo_x = float(env["FLOOR_HALO_X"])
halo_y = float(env["FLOOR_HALO_Y"])
for inst in macros:
    inst.setHalo(to_dbu(halo_x), to_dbu(halo_y), to_dbu(halo_x), to_dbu(halo_y), False)
design.evalTclString(f"cut_rows -halo_width_x {halo_x} -halo_width_y {halo_y}")

# Keep the mouths of the six inner crossings clear for the wires between bands and spine
mouth = float(env["FLOOR_MOUTH_DEPTH"])
side_width = float(env["FLOOR_SIDE_CROSSING"])
for row in (2, 3):
    bottom = row_y[row] - halo_y - mouth
    top = row_y[row] + macro_height + halo_y + mouth
    west_edge = strip_x["west"]
    east_edge = strip_x["east"] + macro_width
    crossings = {
        "west": (max(x0, west_edge - halo_x - side_width), west_edge - halo_x),
        "middle": (west_edge + macro_width + halo_x, strip_x["east"] - halo_x),
        "east": (east_edge + halo_x, min(x1, east_edge + halo_x + side_width)),
    }
    for name, (left, right) in crossings.items():
        blockage = odb.dbBlockage_create(block, to_dbu(left), to_dbu(bottom), to_dbu(right), to_dbu(top))
        blockage.setSoft()
        print(f"floorplan: soft blockage row {row} {name} ({left:.1f}, {bottom:.1f}) to ({right:.1f}, {top:.1f})")

# Split the constant drivers, one tie cell a load
for cell, pin in (("sg13g2_tielo", "L_LO"), ("sg13g2_tiehi", "L_HI")):
    library = design.evalTclString(f"get_name [get_property [lindex [get_lib_cell {cell}] 0] library]")
    design.evalTclString(f"repair_tie_fanout -separation 0 {library}/{cell}/{pin}")

design.writeDb(f"{out}/2_1_floorplan.odb")
