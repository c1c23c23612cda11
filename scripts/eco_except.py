# Frozen table of the ECO's sign-off configuration
# Rewrites the [frozen] table at the end of signoff/sldc_enc_eco.toml from the list of replaced
# instances that flow/eco_replace.py writes, so that the placement of every other cell is kept.
import sys
from pathlib import Path

config = Path(sys.argv[1] if len(sys.argv) > 1 else "signoff/sldc_enc_eco.toml")
replaced_list = Path(sys.argv[2] if len(sys.argv) > 2 else "build/eco/7_1_replaced.txt")
changed_list = Path(sys.argv[3] if len(sys.argv) > 3 else "build/eco/7_2_repair_changed.txt")
start_def = sys.argv[4] if len(sys.argv) > 4 else "build/flow/6_final.def"
final_def = sys.argv[5] if len(sys.argv) > 5 else "build/eco/6_final.def"
marker = "# Frozen layout, written by scripts/eco_except.py"
if not replaced_list.is_file():
    sys.exit(f"eco_except: FAIL no list of replaced instances {replaced_list}")
names = sorted(set(replaced_list.read_text().split()))
if not names:
    sys.exit(f"eco_except: FAIL {replaced_list} names no instance")
if not changed_list.is_file():
    sys.exit(f"eco_except: FAIL no list of cells that the repair changed {changed_list}")


# Read each component's place from a DEF
def places(path):
    found = {}
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside and line.lstrip().startswith("- "):
            words = line.split()
            name = words[1].replace("\\", "")
            if words[2].startswith("sg13g2_fill"):
                continue
            where = line[line.find("("):line.find(")") + 1] if "(" in line else ""
            found[name] = (words[2], where)
    if not found:
        sys.exit(f"eco_except: FAIL no component in {path}")
    return found


# Keep the repair's changes that moved or removed a cell of the frozen layout
# A cell resized in place keeps its place, and the check counts only moved and removed cells.
start = places(start_def)
final = places(final_def)
changed = []
for name in sorted(set(changed_list.read_text().split()) - set(names)):
    name = name.replace("\\", "")
    if name in start and (name not in final or final[name][1] != start[name][1]):
        changed.append(name)

# Quote each instance name as the check prints it
# TOML strings take a backslash only as an escape, and the check prints names without one.
quoted = ",\n".join(f'  "{name.replace(chr(92), "")}"' for name in names + changed)
table = f"""{marker}
# Every XOR2, XNOR2 and MUX4 instance of the frozen layout is removed and replaced by cells of
# the updated library, and the routed repair moves a few cells that it resized for the raised
# capacitance (the list's tail); every other cell keeps its place.
[frozen]
start = "build/flow/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "the listed instances are the banned cells that the kit update removes, replaced cone by cone by flow/eco_replace.py, then the cells that the routed repair resized and moved for the raised capacitance"
except = [
{quoted}
]
"""
text = config.read_text()
if marker in text:
    text = text[:text.index(marker)].rstrip("\n") + "\n"
config.write_text(text.rstrip("\n") + "\n\n" + table)
print(f"eco_except: {config} keeps the placement of every cell but {len(names)} replaced "
      f"instances and {len(changed)} cells that the repair moved")
