# Frozen table of the ECO's sign-off configuration
# Rewrites the [frozen] table at the end of signoff/sldc_enc_eco.toml from the list of replaced
# instances that flow/eco_replace.py writes, so that the placement of every other cell is kept.
import sys
from pathlib import Path

config = Path(sys.argv[1] if len(sys.argv) > 1 else "signoff/sldc_enc_eco.toml")
replaced_list = Path(sys.argv[2] if len(sys.argv) > 2 else "build/eco/7_1_replaced.txt")
changed_list = Path(sys.argv[3] if len(sys.argv) > 3 else "build/eco/7_2_repair_changed.txt")
marker = "# Frozen layout, written by scripts/eco_except.py"
if not replaced_list.is_file():
    sys.exit(f"eco_except: FAIL no list of replaced instances {replaced_list}")
names = sorted(set(replaced_list.read_text().split()))
if not names:
    sys.exit(f"eco_except: FAIL {replaced_list} names no instance")
if not changed_list.is_file():
    sys.exit(f"eco_except: FAIL no list of cells that the repair changed {changed_list}")
# The routed repair's list also holds the replacement's cells, which were not in the frozen layout.
changed = sorted(set(changed_list.read_text().split()) - set(names))
changed = [name for name in changed if not name.startswith("eco_")]

# Quote each instance name as the check prints it
# TOML strings take a backslash only as an escape, and the check prints names without one.
quoted = ",\n".join(f'  "{name.replace(chr(92), "")}"' for name in names + changed)
table = f"""{marker}
# The fill comes out before the new cells are legalized and goes back after routing, every
# XOR2, XNOR2 and MUX4 instance of the frozen layout is removed and replaced by cells of the
# updated library, and the routed repair resizes a few cells for the raised capacitance (the
# list's tail); every other cell keeps its place.
[frozen]
start = "build/flow/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "fill cells are placed again after the ECO's routing; the listed instances are the banned cells that the kit update removes, replaced cone by cone by flow/eco_replace.py, then the cells that the routed repair resized for the raised capacitance"
except = [
  "FILLER*",
{quoted}
]
"""
text = config.read_text()
if marker in text:
    text = text[:text.index(marker)].rstrip("\n") + "\n"
config.write_text(text.rstrip("\n") + "\n\n" + table)
print(f"eco_except: {config} keeps the placement of every cell but the fill, {len(names)} replaced "
      f"instances and {len(changed)} cells that the repair changed")
