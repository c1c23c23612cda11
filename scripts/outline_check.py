# Outline, utilization and pin sides
import argparse
import os
import re
import sys

import odb

parser = argparse.ArgumentParser(description="Hold a final database to the outline, utilization and pin targets")
parser.add_argument("database", nargs="?", default="build/flow/6_final.odb")
parser.add_argument("--floorplan", help="floorplan database for the start utilization (default: 2_1_floorplan.odb beside the database)")
parser.add_argument("--synth-stat", help="synthesis statistics, used when there is no floorplan database")
parser.add_argument("--die", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                    help="frozen die outline in um (default: FLOOR_DIE_WIDTH and FLOOR_DIE_HEIGHT when set)")
parser.add_argument("--utilization", type=float, default=float(os.environ.get("FLOOR_UTILIZATION", "0.52")))
parser.add_argument("--utilization-tolerance", type=float, default=float(os.environ.get("CHECK_UTILIZATION_TOLERANCE", "0.01")))
parser.add_argument("--aspect", type=float, default=float(os.environ.get("FLOOR_ASPECT", "1.5")))
parser.add_argument("--aspect-tolerance", type=float, default=0.005, help="relative, 0.005 is 0.5%%")
parser.add_argument("--pin-layer", default=os.environ.get("PIN_LAYER", "Metal3"))
parser.add_argument("--top-signal-layer", default=(os.environ.get("FLOOR_SIGNAL_LAYERS") or "Metal5").split()[-1])
parser.add_argument("--allow-unrouted", action="store_true",
                    help="accept a database without signal wires, with the routing layers left unchecked")
args = parser.parse_args()

failures = []
notes = []
passes = 0


def check(condition, message):
    global passes
    if condition:
        passes += 1
    else:
        failures.append(message)
        print(f"outline_check: FAIL {message}")
    return condition


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        sys.exit(f"outline_check: FAIL {path} holds no block")
    return chip.getBlock()


if not os.path.exists(args.database):
    print(f"outline_check: FAIL no database {args.database}")
    sys.exit(1)
print(f"outline_check: reading {args.database}")
block = load(args.database)
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
core_area = core.dx() * core.dy() / dbu**2
width, height = die.dx() / dbu, die.dy() / dbu

# Check the outline
corners = {(p.getX(), p.getY()) for p in block.getDieAreaPolygon().getPoints()}
check(len(corners) == 4, f"die outline has {len(corners)} corners, not a rectangle")
aspect = width / height
print(f"outline_check: die {width:.3f} x {height:.3f} um, aspect {aspect:.4f} against {args.aspect} within {100 * args.aspect_tolerance:.1f}%")
check(abs(aspect / args.aspect - 1) <= args.aspect_tolerance,
      f"die aspect {aspect:.4f} is {100 * (aspect / args.aspect - 1):+.2f}% from {args.aspect}")
frozen = args.die
if frozen is None and os.environ.get("FLOOR_DIE_WIDTH") and os.environ.get("FLOOR_DIE_HEIGHT"):
    frozen = (float(os.environ["FLOOR_DIE_WIDTH"]), float(os.environ["FLOOR_DIE_HEIGHT"]))
if frozen:
    print(f"outline_check: frozen outline {frozen[0]:.3f} x {frozen[1]:.3f} um")
    grid = 1.0 / dbu
    check(abs(width - frozen[0]) <= grid and abs(height - frozen[1]) <= grid,
          f"die {width:.3f} x {height:.3f} um is not the frozen outline {frozen[0]:.3f} x {frozen[1]:.3f} um")
    check(die.xMin() == 0 and die.yMin() == 0, f"die origin is ({die.xMin() / dbu}, {die.yMin() / dbu}), not (0, 0)")
else:
    notes.append("no frozen outline given")
    print("outline_check: no frozen outline given, the die size is reported only")

# Measure the start utilization from the floorplan, or from synthesis without its buffers
ties = ("sg13g2_tielo", "sg13g2_tiehi")
floorplan = args.floorplan or os.path.join(os.path.dirname(args.database), "2_1_floorplan.odb")
start = None
if os.path.exists(floorplan):
    start_block = load(floorplan)
    start_dbu = start_block.getDbUnitsPerMicron()
    start_core = start_block.getCoreArea()
    used = sum(i.getMaster().getWidth() * i.getMaster().getHeight() for i in start_block.getInsts()
               if i.getMaster().getName() not in ties)
    start = used / (start_core.dx() * start_core.dy())
    same_core = (start_core.dx(), start_core.dy()) == (core.dx(), core.dy()) and start_dbu == dbu
    check(same_core, "the floorplan database has another core than the given database")
    source = floorplan
else:
    stat = args.synth_stat or os.path.join(os.path.dirname(args.database), "1_synth_stat.txt")
    if not os.path.exists(stat):
        print(f"outline_check: FAIL neither {floorplan} nor {stat} exists for the start utilization")
        sys.exit(1)
    # Leave out the buffers that the floorplan removes before it sizes the core
    masters = {m.getName() for lib in block.getDb().getLibs() for m in lib.getMasters()}
    used = 0.0
    rows = 0
    for line in open(stat):
        match = re.fullmatch(r"\s*(\d+)\s+([0-9.]+(?:[Ee][+-]?\d+)?)\s+(\S+)\s*", line)
        if match and match.group(3) in masters and not match.group(3).startswith("sg13g2_buf_") and match.group(3) not in ties:
            used += float(match.group(2))
            rows += 1
    if not rows:
        print(f"outline_check: FAIL no cell rows read from {stat}")
        sys.exit(1)
    start = used / core_area
    source = f"{stat} (cells less buffers, areas to 3 digits)"
print(f"outline_check: start utilization {100 * start:.2f}% from {source}, target {100 * args.utilization:.0f}% +/- {100 * args.utilization_tolerance:.0f}")
check(abs(start - args.utilization) <= args.utilization_tolerance,
      f"start utilization {100 * start:.2f}% is not {100 * args.utilization:.0f}% +/- {100 * args.utilization_tolerance:.0f}")

# Measure the final utilization, fill and decap cells apart
placed = 0.0
spacer = 0.0
unplaced = 0
for inst in block.getInsts():
    master = inst.getMaster()
    area = master.getWidth() * master.getHeight() / dbu**2
    if not inst.isPlaced():
        unplaced += 1
    elif master.getType() == "CORE_SPACER":
        spacer += area
    else:
        placed += area
print(f"outline_check: final utilization {100 * placed / core_area:.2f}% of the {core_area:.0f} um2 core, "
      f"{100 * (placed + spacer) / core_area:.2f}% with fill and decap cells")
check(unplaced == 0, f"{unplaced} instances are not placed")

# Find the macro rows and the bands between them
rows = sorted({(i.getBBox().yMin(), i.getBBox().yMax()) for i in block.getInsts() if i.getMaster().isBlock()})
spans = {}
if check(len(rows) == 4, f"expected four macro rows, found {len(rows)}"):
    spans = {"band S": (rows[0][1], rows[1][0]), "spine": (rows[1][1], rows[2][0]), "band N": (rows[2][1], rows[3][0])}
middle = (die.yMin() + die.yMax()) / 2

# Check the pin sides, heights and layer
plan = [
    (r"s_axis_.*|clk_core|rst_core_n", ("west",), "spine", None),
    (r"m[01]_axis_.*", ("east",), "band N", "north"),
    (r"m[23]_axis_.*", ("east",), "band S", "south"),
    (r"clk_fmt|rst_fmt_n", ("east",), None, None),
    (r"scan_.*", ("west", "east"), None, None),
]
counted = {}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    pins = list(bterm.getBPins())
    if not check(len(pins) >= 1, f"{name} has no pin"):
        continue
    rule = next((r for r in plan if re.fullmatch(r[0], name)), None)
    if not check(rule is not None, f"{name} has no side in the plan"):
        continue
    pattern, edges, span, half = rule
    counted[pattern] = counted.get(pattern, 0) + 1
    for pin in pins:
        box = pin.getBBox()
        edge = ("west" if box.xMin() == die.xMin() else "east" if box.xMax() == die.xMax()
                else "south" if box.yMin() == die.yMin() else "north" if box.yMax() == die.yMax() else "inside")
        y = (box.yMin() + box.yMax()) / 2
        layers = sorted({b.getTechLayer().getName() for b in pin.getBoxes()})
        check(layers == [args.pin_layer], f"{name} is on {', '.join(layers)}, not {args.pin_layer}")
        check(edge in edges, f"{name} is on the {edge} edge, not {' or '.join(edges)}")
        if span in spans:
            low, high = spans[span]
            check(low <= y <= high, f"{name} at y {y / dbu:.2f} um is not beside {span.replace('spine', 'the spine')}")
        if half:
            check((y > middle) == (half == "north"), f"{name} is not in the {half} half")
        beside_strip = any(low <= y <= high for low, high in rows)
        check(not beside_strip, f"{name} at y {y / dbu:.2f} um lies beside a strip row")
for pattern, edges, span, half in plan:
    print(f"outline_check: {counted.get(pattern, 0):3d} pins {pattern} on the {' or '.join(edges)} edge"
          + (f" beside {span.replace('spine', 'the spine')}" if span else ""))
    check(counted.get(pattern, 0) > 0, f"no pin matches {pattern}")

# Check the signal wires against the routing layers
technology = block.getDb().getTech()
top_level = technology.findLayer(args.top_signal_layer).getRoutingLevel()
check(block.getMaxRoutingLayer() <= top_level, f"the database's top routing layer is above {args.top_signal_layer}")
used_layers = {}
wired = 0
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    wire = net.getWire()
    if wire is None:
        continue
    wired += 1
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            name = decoder.getLayer().getName()
            used_layers[name] = used_layers.get(name, 0) + 1
if wired:
    high = sorted(name for name in used_layers if technology.findLayer(name).getRoutingLevel() > top_level)
    print(f"outline_check: {wired} routed signal nets on {', '.join(sorted(used_layers, key=lambda n: technology.findLayer(n).getRoutingLevel()))}")
    check(not high, f"signal wires on {', '.join(high)}, above {args.top_signal_layer}")
elif args.allow_unrouted:
    notes.append("routing layers unchecked (no signal wires)")
    print("outline_check: the database has no signal wires, so the routing layers are not checked")
else:
    check(False, "the database has no signal wires (give --allow-unrouted for a placed database)")

summary = (f"die {width:.2f} x {height:.2f} um, aspect {aspect:.4f}, start {100 * start:.2f}%, "
           f"final {100 * placed / core_area:.2f}%, {passes} passed, {len(failures)} failed")
if notes:
    summary += "; " + "; ".join(notes)
print(f"outline_check: {'FAIL' if failures else 'PASS'} {summary}")
sys.exit(1 if failures else 0)
