# Pin moved to the wrong edge
import argparse

import odb

parser = argparse.ArgumentParser(description="Copy a database with one port pin moved to the opposite edge")
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--port", default="m0_axis_tvalid")
args = parser.parse_args()

database = odb.dbDatabase.create()
odb.read_db(database, args.source)
block = database.getChip().getBlock()
die = block.getDieArea()
bterm = block.findBTerm(args.port)
if bterm is None:
    raise SystemExit(f"move_pin: no port {args.port}")

# Mirror each pin shape about the vertical centre line, so the pin keeps its height and layer
for pin in bterm.getBPins():
    status = pin.getPlacementStatus()
    pin.setPlacementStatus("PLACED")
    for box in list(pin.getBoxes()):
        layer = box.getTechLayer()
        x_low = die.xMin() + die.xMax() - box.xMax()
        x_high = die.xMin() + die.xMax() - box.xMin()
        odb.dbBox_create(pin, layer, x_low, box.yMin(), x_high, box.yMax())
        odb.dbBox_destroy(box)
    pin.setPlacementStatus(status)
    moved = pin.getBBox()
    print(f"move_pin: {args.port} now at x {moved.xMin() / block.getDbUnitsPerMicron():.2f} um")
odb.write_db(database, args.target)
