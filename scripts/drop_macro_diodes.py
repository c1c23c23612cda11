# Final layout without the diodes at the SRAM pins
import sys

import odb

source, target = sys.argv[-2], sys.argv[-1]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()

# Remove every diode that the flow placed for an SRAM pin, and keep its wires
diodes = [inst for inst in block.getInsts() if inst.getName().startswith("MACRO_ANTENNA_")]
if not diodes:
    sys.exit("drop_macro_diodes: no diode at an SRAM pin in the database")
for inst in diodes:
    odb.dbInst.destroy(inst)
print(f"drop_macro_diodes: removed {len(diodes)} diodes")
odb.write_def(block, target)
print(f"drop_macro_diodes: wrote {target}")
