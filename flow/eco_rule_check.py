# Equivalence of the replacement rules and their use
import os
import re
import subprocess
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_rules import RULES  # noqa: E402

env = os.environ
out = env.get("ECO_DIR", "build/eco")
cell_lib = env["SLOW_LIB_FILES"].split()[0]
frozen_netlist = env.get("ECO_GOLD_NETLIST", f"{out}/7_1_frozen.v")
eco_netlist = env.get("ECO_GATE_NETLIST", f"{out}/7_1_replace.v")
failures = []


def fail(message):
    failures.append(message)
    print(f"eco_rule_check: FAIL {message}")


# Read the pin directions of the cells that the rules use
liberty = open(cell_lib).read()
outputs = {}
for cell in {master for rule in RULES.values() for cells in rule.values() for _, master, _ in cells} | set(RULES):
    start = liberty.find(f"cell ({cell})")
    if start < 0:
        sys.exit(f"eco_rule_check: {cell} is not in {cell_lib}")
    body = liberty[start:liberty.find("\n  cell (", start + 1)]
    outputs[cell] = set(re.findall(r'pin \((\w+)\) \{\s*direction : "?output', body))
    if len(outputs[cell]) != 1:
        sys.exit(f"eco_rule_check: {cell} has no single output pin")

# Prove each rule on one cell
os.makedirs(f"{out}/rules", exist_ok=True)
for banned, variants in RULES.items():
    for variant, cells in variants.items():
        roles = {role for role, _, _ in cells}
        signals = sorted({signal for _, _, pins in cells for signal in pins.values()} - roles)
        output = next(iter(outputs[banned]))
        inputs = [signal for signal in signals if signal != output]
        ports = ", ".join(signals)
        lines = [f"module gold ({ports});"]
        lines += [f"  input {signal};" for signal in inputs] + [f"  output {output};"]
        lines += [f"  {banned} banned_cell ({', '.join(f'.{s}({s})' for s in signals)});", "endmodule", ""]
        lines += [f"module gate ({ports});"]
        lines += [f"  input {signal};" for signal in inputs] + [f"  output {output};"]
        lines += [f"  wire {role}_net;" for role in sorted(roles - {'out'})]
        for role, master, pins in cells:
            wires = {pin: f"{signal}_net" if signal in roles else signal for pin, signal in pins.items()}
            lines.append(f"  {master} {role}_cell ({', '.join(f'.{p}({s})' for p, s in wires.items())});")
        lines += ["endmodule", ""]
        case = f"{out}/rules/{banned}_{variant}"
        with open(f"{case}.v", "w") as netlist:
            netlist.write("\n".join(lines))
        script = (f"read_liberty -lib {cell_lib}; read_liberty -ignore_miss_func {cell_lib}; read_verilog {case}.v; "
                  "hierarchy -check; flatten gold gate; equiv_make gold gate equiv; hierarchy -top equiv; "
                  "equiv_simple; equiv_status -assert")
        result = subprocess.run(["yosys", "-q", "-l", f"{case}.log", "-p", script], capture_output=True, text=True)
        if result.returncode == 0:
            print(f"eco_rule_check: rule {banned} {variant} proved")
        else:
            fail(f"rule {banned} {variant} not proved, see {case}.log")


# Read the instances of a netlist written by OpenROAD
def instances(path):
    text = open(path).read()
    body = text[text.index(");", text.index("module ")) + 2:text.rindex("endmodule")]
    cells = {}
    for statement in body.split(";"):
        match = re.match(r"\s*(\w+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if match is None or match.group(1) in ("input", "output", "wire", "inout", "assign"):
            continue
        pins = {pin: net.strip().lstrip("\\").strip() or None
                for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3))}
        cells[match.group(2).lstrip("\\")] = (match.group(1), pins)
    return cells


frozen = instances(frozen_netlist)
eco = instances(eco_netlist)
replaced = open(f"{out}/7_1_replaced.txt").read().split()
new_cells = set(open(f"{out}/7_1_new_cells.txt").read().split())
print(f"eco_rule_check: {len(frozen)} instances before, {len(eco)} after, "
      f"{len(replaced)} replaced, {len(new_cells)} new")

# Check that every other instance is unchanged
kept = set(frozen) - set(replaced)
changed = [name for name in kept if eco.get(name) != frozen[name]]
for name in changed[:5]:
    fail(f"{name} changed: {frozen[name]} became {eco.get(name)}")
if changed:
    fail(f"{len(changed)} instances outside the replaced cones changed")
extra = set(eco) - kept - new_cells
if extra:
    fail(f"{len(extra)} instances not in the new-cell list, first {sorted(extra)[0]}")
if any(name in eco for name in replaced):
    fail("a replaced instance is still in the netlist")

# Check that each cone is wired exactly as one form of its rule
net_uses = defaultdict(int)
for master, pins in eco.values():
    for net in pins.values():
        net_uses[net] += 1
forms = Counter()
for name in replaced:
    master, pins = frozen[name]
    matched = None
    for variant, cells in RULES.get(master, {}).items():
        nets = dict(pins)
        nets.update({role: f"eco_{name}_{role}_net" for role, _, _ in cells if role != "out"})
        wiring = [eco.get(f"eco_{name}_{role}") == (cell, {pin: nets[signal] for pin, signal in connections.items()})
                  for role, cell, connections in cells]
        private = all(net_uses[nets[role]] == sum(list(c.values()).count(role) for _, _, c in cells)
                      for role, _, _ in cells if role != "out")
        if all(wiring) and private:
            matched = variant
            break
    if matched is None:
        fail(f"{name} ({master}) is not wired as any form of its rule")
    else:
        forms[(master, matched)] += 1
for (master, variant), number in sorted(forms.items()):
    print(f"eco_rule_check: {number} {master} wired as {variant}")

if failures:
    sys.exit(f"eco_rule_check: FAIL {len(failures)} faults")
print(f"eco_rule_check: PASS every rule proved, {len(replaced)} cones wired by rule, {len(kept)} instances unchanged")
