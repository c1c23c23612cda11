# Capacitance-scaled OpenRCX rules
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Write a copy of OpenRCX rules with the capacitance of some metals scaled")
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--factor", type=float, default=1.1)
parser.add_argument("--metals", type=int, nargs="+", default=[2, 3, 4, 5], help="metal numbers as the rules count them")
args = parser.parse_args()

# Scale the coupling and fringe columns of every capacitance table of the chosen metals
# Rows read "spacing coupling fringe resistance". RESOVER tables hold resistance against width and spacing, so they stay.
heading = re.compile(r"Metal (\d+) (OVER|UNDER|DIAGUNDER)\b.*\d")
metal = None
table = None
in_rows = False
scaled = {}
rows = 0
lines = []
for number, line in enumerate(open(args.source), 1):
    words = line.split()
    match = heading.match(line)
    if match:
        metal = int(match.group(1))
        table = line.strip()
    elif line.startswith("Metal "):
        metal, table = None, None
    elif words[:1] == ["DIST"]:
        in_rows = True
    elif words[:1] == ["END"]:
        in_rows = False
    elif in_rows and words and metal in args.metals and table:
        if len(words) != 4:
            sys.exit(f"scale_rcx_rules: line {number} of {args.source} is not 'spacing coupling fringe resistance': {line.strip()}")
        spacing, coupling, fringe, resistance = words
        line = f"{spacing} {float(coupling) * args.factor:g} {float(fringe) * args.factor:g} {resistance}\n"
        scaled[table] = scaled.get(table, 0) + 1
        rows += 1
    lines.append(line)

# Refuse a rules file in which a chosen metal has no capacitance rows
found = {int(re.match(r"Metal (\d+)", t).group(1)) for t in scaled}
missing = sorted(set(args.metals) - found)
if missing:
    sys.exit(f"scale_rcx_rules: no capacitance rows for metals {missing} in {args.source}")
with open(args.target, "w") as handle:
    handle.writelines(lines)
for metal_number in sorted(found):
    tables = [t for t in scaled if t.startswith(f"Metal {metal_number} ")]
    print(f"scale_rcx_rules: metal {metal_number}: {len(tables)} tables, {sum(scaled[t] for t in tables)} rows times {args.factor}")
print(f"scale_rcx_rules: wrote {args.target} with {rows} scaled rows")
