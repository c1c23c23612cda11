# Bank read flops at their pins
import os
import re
import sys

import odb
from openroad import Design, Tech

env = os.environ
out = env["FLOW_DIR"]
tech = Tech()
design = Design(tech)
design.readDb(f"{out}/2_4_pdn.odb")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def um(value):
    return value / dbu


def to_dbu(value):
    return int(round(value * dbu))


# Find the strips by master and name
macro_master = re.compile(env["FLOOR_MACRO_MASTER"])
strips = {}
for inst in block.getInsts():
    if inst.getMaster().isBlock() and macro_master.fullmatch(inst.getMaster().getName()):
        strips[inst.getName().split(".")[0]] = inst
if len(strips) != 8:
    sys.exit(f"anchor_flops: found {len(strips)} strips, not 8")


core = block.getCoreArea()
halo_y = to_dbu(float(env["FLOOR_HALO_Y"]))
row_height = block.getRows()[0].getSite().getHeight()


def row_below(y):
    return core.yMin() + (y - core.yMin()) // row_height * row_height


# Fix the bank read registers under their DOUT pins
# The macro's clock to output leaves about 1.2 ns for wire and setup, so each capture flop
# sits right at its pin and the crossbar selects from the flops.
pinned = 0
for name in sorted(n for n in strips if n.startswith("hist_bank")):
    strip = strips[name]
    orient = strip.getOrient()
    bbox = strip.getBBox()
    for iterm in strip.getITerms():
        pin = iterm.getMTerm().getName()
        if "DOUT" not in pin or iterm.getNet() is None:
            continue
        loads = [t for t in iterm.getNet().getITerms() if t.isInputSignal() and t.getInst() != strip]
        if len(loads) != 1 or not loads[0].getInst().getMaster().isSequential():
            sys.exit(f"anchor_flops: {name}/{pin} does not drive one flop")
        flop = loads[0].getInst()
        found, x, y = iterm.getAvgXY()
        if not found:
            sys.exit(f"anchor_flops: no shape for {name}/{pin}")
        step = 1 if pin.startswith("A_") else 2
        if orient == "R0":
            row_y = row_below(bbox.yMin() - halo_y) - step * row_height
        else:
            row_y = row_below(bbox.yMax() + halo_y + row_height - 1) + (step - 1) * row_height
        flop.setLocation(x - flop.getMaster().getWidth() // 2, row_y)
        flop.setPlacementStatus("FIRM")
        pinned += 1
print(f"anchor_flops: {pinned} bank read flops fixed under their pins")

design.writeDb(f"{out}/2_5_anchor.odb")
