# Local cell density in the spine and around the banned cells
# The kit update replaces every XOR2, XNOR2 and MUX4 cell by two or three cells, so the bins that
# hold them and the spine between the history rows must keep room for that growth.
import os
import sys

from openroad import Design, Tech

database = sys.argv[1] if len(sys.argv) > 1 else "build/flow/6_final.odb"
limit = float(os.environ.get("DENSITY_LIMIT", "0.70"))
bin_um = float(os.environ.get("DENSITY_BIN_UM", "50"))
banned = os.environ.get("DENSITY_BANNED_CELLS", "sg13g2_mux4_1 sg13g2_xor2_1 sg13g2_xnor2_1").split()
if not os.path.exists(database):
    sys.exit(f"density_report: FAIL no database {database}")
tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
size = int(bin_um * dbu)
columns = (core.xMax() - core.xMin() + size - 1) // size
rows = (core.yMax() - core.yMin() + size - 1) // size
print(f"density_report: {database}, bins of {bin_um:.0f} um, limit {100 * limit:.0f}%")


# Spread an area over the bins it overlaps
def spread(table, x0, y0, x1, y1):
    for column in range(max(0, (x0 - core.xMin()) // size), min(columns, (x1 - core.xMin()) // size + 1)):
        left = core.xMin() + column * size
        width = min(x1, left + size) - max(x0, left)
        if width <= 0:
            continue
        for row in range(max(0, (y0 - core.yMin()) // size), min(rows, (y1 - core.yMin()) // size + 1)):
            bottom = core.yMin() + row * size
            height = min(y1, bottom + size) - max(y0, bottom)
            if height > 0:
                table[row][column] += width * height


# Sum the row area, the cell area and the banned cells of each bin
free = [[0.0] * columns for _ in range(rows)]
used = [[0.0] * columns for _ in range(rows)]
marked = set()
for row in block.getRows():
    box = row.getBBox()
    spread(free, box.xMin(), box.yMin(), box.xMax(), box.yMax())
cells = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.getName().startswith("sg13g2_fill"):
        continue
    box = inst.getBBox()
    spread(used, box.xMin(), box.yMin(), box.xMax(), box.yMax())
    cells += 1
    if master.getName() in banned:
        marked.add(((box.yMin() - core.yMin()) // size, (box.xMin() - core.xMin()) // size))
if cells == 0:
    sys.exit("density_report: FAIL no standard cells")

# Find the spine between the two history rows
strips = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()
          and inst.getName().startswith("hist_bank")]
if len(strips) != 4:
    sys.exit(f"density_report: FAIL found {len(strips)} history strips, not 4")
spine_low = min(box.yMax() for box in strips if box.yMax() < (core.yMin() + core.yMax()) // 2)
spine_high = max(box.yMin() for box in strips if box.yMin() > (core.yMin() + core.yMax()) // 2)


# Report the worst bins of an area
def report(name, bins):
    figures = [(used[r][c] / free[r][c], r, c) for r, c in bins if free[r][c] > 0.25 * size * size]
    if not figures:
        sys.exit(f"density_report: FAIL no bin with rows in {name}")
    figures.sort(reverse=True)
    over = sum(1 for figure, _, _ in figures if figure > limit)
    worst, r, c = figures[0]
    x = (core.xMin() + c * size) / dbu
    y = (core.yMin() + r * size) / dbu
    mean = sum(f for f, _, _ in figures) / len(figures)
    print(f"density_report: {name}: {len(figures)} bins, mean {100 * mean:.1f}%, worst {100 * worst:.1f}% at ({x:.0f}, {y:.0f}) um, {over} over {100 * limit:.0f}%")
    return over


spine = {(r, c) for r in range(rows) for c in range(columns)
         if core.yMin() + r * size >= spine_low and core.yMin() + (r + 1) * size <= spine_high}
around = {(r + dr, c + dc) for r, c in marked for dr in (-1, 0, 1) for dc in (-1, 0, 1)
          if 0 <= r + dr < rows and 0 <= c + dc < columns}
everywhere = {(r, c) for r in range(rows) for c in range(columns)}
report("whole core", everywhere)
failures = report("spine", spine)
if marked:
    failures += report(f"bins around the {len(marked)} bins with banned cells", around)
else:
    print("density_report: no banned cell in the database")
if failures:
    print(f"density_report: FAIL {failures} bins over {100 * limit:.0f}%")
    sys.exit(1)
print(f"density_report: PASS every spine bin and every bin around a banned cell at {100 * limit:.0f}% or less")
