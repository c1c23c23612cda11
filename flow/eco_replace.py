# Banned cell replacement, legalization and routing of the changed nets
import os
import sys
from collections import Counter

import odb
from openroad import Design, Tech, Timing

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_rules import BANNED, RULES  # noqa: E402

env = os.environ
frozen = env.get("ECO_FROZEN_DB", f"{env['FLOW_DIR']}/6_final.odb")
out = env.get("ECO_DIR", "build/eco")
banned = env.get("ECO_BANNED_CELLS", BANNED).split()
strong_load = float(env.get("ECO_STRONG_LOAD_PF", "0.03"))
fill_cells = env["FINISH_FILL_CELLS"]

# Read the slow corner and the frozen database
tech = Tech()
for lib in env["SLOW_LIB_FILES"].split():
    tech.readLiberty(lib)
design = Design(tech)
design.readDb(frozen)
block = design.getBlock()
database = block.getDb()
dbu = block.getDbUnitsPerMicron()
print(f"eco_replace: read {frozen}")

# Check every rule against the library before any edit
masters = {}
for name in banned:
    if name not in RULES:
        sys.exit(f"eco_replace: no replacement rule for {name}")
    original = database.findMaster(name)
    for variant, cells in RULES[name].items():
        roles = {cell[0] for cell in cells}
        for role, master_name, connections in cells:
            if master_name in banned:
                sys.exit(f"eco_replace: rule {name} {variant} uses the banned {master_name}")
            master = database.findMaster(master_name)
            if master is None:
                sys.exit(f"eco_replace: {master_name} is not in the library")
            for pin, signal in connections.items():
                if master.findMTerm(pin) is None:
                    sys.exit(f"eco_replace: {master_name} has no pin {pin}")
                if signal not in roles and original is not None and original.findMTerm(signal) is None:
                    sys.exit(f"eco_replace: {name} has no pin {signal}")
            masters[master_name] = master

# Write the frozen netlist for the equivalence check
design.evalTclString(f"write_verilog -remove_cells {{{fill_cells}}} {out}/7_1_frozen.v")

# Route with the flow's thread count, which a Python session does not pass to the router itself
design.evalTclString(f"set_thread_count {env['THREADS']}")

# Take out the fill and let the global router track every change from here on
# The frozen rows are filled to the last site, so the new cells find room only once the fill is gone;
# the finish stage fills the rows again.
layers = env["FLOOR_SIGNAL_LAYERS"].split()
design.evalTclString(f"set_routing_layers -signal {env['FLOOR_MIN_ROUTING_LAYER']}-{layers[-1]} "
                     f"-clock {env['CLOCK_MIN_ROUTING_LAYER']}-{layers[-1]}")
adjustments = env["ROUTE_ADJUSTMENTS"].split()
for layer, adjustment in zip(adjustments[0::2], adjustments[1::2]):
    design.evalTclString(f"set_global_routing_layer_adjustment {layer} {adjustment}")
design.evalTclString("remove_fillers")
design.evalTclString("global_route -start_incremental")

# Estimate loads and arrivals on the placement
design.evalTclString(f"read_sdc {env['SDC_FILE']}")
design.evalTclString(f"source {env['RC_FILE']}")
design.evalTclString("estimate_parasitics -placement")
timing = Timing(design)
corner = timing.getCorners()[0]


def arrival(iterm):
    if iterm is None or iterm.getNet() is None:
        return 0.0
    times = [timing.getPinArrival(iterm, edge, Timing.Max) for edge in (Timing.Rise, Timing.Fall)]
    times = [t for t in times if not timing.isTimeInf(t)]
    return max(times, default=0.0)


def area(master):
    return master.getWidth() * master.getHeight() / dbu / dbu


def unique_name(kind, name):
    found = block.findInst(name) if kind == "instance" else block.findNet(name)
    if found is not None:
        sys.exit(f"eco_replace: {kind} {name} already exists")
    return name


# Find the banned instances
targets = [inst for inst in block.getInsts() if inst.getMaster().getName() in banned]
found = Counter(inst.getMaster().getName() for inst in targets)
for name in banned:
    print(f"eco_replace: {found[name]} instances of {name}")
print(f"eco_replace: {len(targets)} banned instances to replace")

# Choose each cone's form before any edit, so that no estimate sees a half-edited net
plans = []
for inst in targets:
    output = next((iterm for iterm in inst.getITerms() if iterm.isOutputSignal()), None)
    if output is None or output.getNet() is None:
        sys.exit(f"eco_replace: {inst.getName()} drives no net")
    load = timing.getNetCap(output.getNet(), corner, Timing.Max) * 1e12
    variant = "strong" if load > strong_load else "weak"
    if inst.getMaster().getName() == "sg13g2_mux4_1" and arrival(inst.findITerm("S0")) > arrival(inst.findITerm("S1")):
        variant += "_s0_last"
    plans.append((inst, variant))

# Replace each cone
replaced = []
new_cells = []
touched_nets = set()
variants = Counter()
area_removed = 0.0
area_added = 0.0
for count, (inst, variant) in enumerate(plans, 1):
    name = inst.getName()
    master_name = inst.getMaster().getName()
    pins = {}
    supplies = {}
    for iterm in inst.getITerms():
        mterm = iterm.getMTerm()
        if mterm.getSigType() in ("POWER", "GROUND"):
            supplies[mterm.getSigType()] = iterm.getNet()
        else:
            pins[mterm.getName()] = iterm.getNet()
    cells = RULES[master_name][variant]
    variants[(master_name, variant)] += 1

    x, y = inst.getLocation()
    orient = inst.getOrient()
    region = inst.getRegion()
    group = inst.getGroup()
    touched_nets.update(net.getName() for net in pins.values() if net is not None)
    area_removed += area(inst.getMaster())
    odb.dbInst_destroy(inst)

    # Create the internal nets, then the cells, output cell first at the original location
    nets = dict(pins)
    for role, _, _ in cells:
        if role != "out":
            nets[role] = odb.dbNet_create(block, unique_name("net", f"eco_{name}_{role}_net"))
            touched_nets.add(nets[role].getName())
    for role, cell_master, connections in cells:
        master = masters[cell_master]
        cell = odb.dbInst_create(block, master, unique_name("instance", f"eco_{name}_{role}"))
        for pin, signal in connections.items():
            if nets[signal] is not None:
                cell.findITerm(pin).connect(nets[signal])
        for mterm in master.getMTerms():
            net = supplies.get(mterm.getSigType())
            if net is not None:
                cell.findITerm(mterm.getName()).connect(net)
        cell.setOrient(orient)
        cell.setLocation(x, y)
        cell.setPlacementStatus("PLACED")
        if region is not None:
            region.addInst(cell)
        if group is not None:
            group.addInst(cell)
        x += master.getWidth()
        new_cells.append(cell.getName())
        area_added += area(master)
    replaced.append(name)
    if count % 200 == 0 or count == len(targets):
        print(f"eco_replace: {count} of {len(targets)} replaced")

# Check that no banned instance is left
left = [inst.getName() for inst in block.getInsts() if inst.getMaster().getName() in banned]
if left:
    sys.exit(f"eco_replace: {len(left)} banned instances left, first {left[0]}")

# Report counts and area
for (master_name, variant), number in sorted(variants.items()):
    cells = ", ".join(cell[1] for cell in RULES[master_name][variant])
    print(f"eco_replace: {number} {master_name} as {variant} ({cells})")
added = Counter(block.findInst(cell).getMaster().getName() for cell in new_cells)
for master_name, number in sorted(added.items()):
    print(f"eco_replace: added {number} {master_name}")
print(f"eco_replace: {len(replaced)} instances replaced by {len(new_cells)} cells, {len(touched_nets)} nets touched")
print(f"eco_replace: cell area {area_removed:.1f} um2 removed, {area_added:.1f} um2 added, "
      f"{area_added - area_removed:+.1f} um2 in all")

# Legalize the new cells with every other cell locked
new_set = set(new_cells)
locked = []
for inst in block.getInsts():
    if inst.getName() not in new_set and inst.getPlacementStatus() == "PLACED":
        inst.setPlacementStatus("LOCKED")
        locked.append(inst)
print(f"eco_replace: {len(locked)} cells locked, {len(new_cells)} new cells to legalize")
starts = {name: block.findInst(name).getLocation() for name in new_cells}
design.evalTclString("detailed_placement")
design.evalTclString("check_placement -verbose")
for inst in locked:
    inst.setPlacementStatus("PLACED")
moves = [abs(block.findInst(name).getLocation()[0] - x) + abs(block.findInst(name).getLocation()[1] - y)
         for name, (x, y) in starts.items()]
print(f"eco_replace: new cells moved {sum(moves) / len(moves) / dbu:.2f} um on average, at most {max(moves) / dbu:.2f} um")

# Write the netlist of the replacement alone, for the rule check
design.evalTclString(f"write_verilog -remove_cells {{{fill_cells}}} {out}/7_1_replace.v")

# Release the wires of the changed nets and route them
released = 0
for name in sorted(touched_nets):
    net = block.findNet(name)
    if net is not None and net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
        released += 1
print(f"eco_replace: wires released on {released} of {len(touched_nets)} changed nets")
design.evalTclString("global_route -end_incremental")
route = (f"detailed_route -droute_end_iter {env['ROUTE_END_ITERATION']} -or_seed {env['ROUTE_SEED']} "
         f"-output_drc {out}/7_1_route_drc.rpt -verbose 1")
design.evalTclString(route)

# Report the antennas that the new routes left
# repair_antennas stops with signal 11 in setDiodeLoc on these routes too (run 55), so the diodes
# are placed by flow/route_antennas.tcl in a session of its own.
design.evalTclString(f"check_antennas -report_file {out}/7_1_antennas.rpt")
design.evalTclString("global_connect")

# Write the lists and the database
with open(f"{out}/7_1_replaced.txt", "w") as listing:
    listing.writelines(f"{name}\n" for name in replaced)
with open(f"{out}/7_1_new_cells.txt", "w") as listing:
    listing.writelines(f"{name}\n" for name in new_cells)
with open(f"{out}/7_1_nets.txt", "w") as listing:
    listing.writelines(f"{name}\n" for name in sorted(touched_nets))
design.writeDb(f"{out}/7_1_eco.odb")
design.evalTclString(f"write_verilog -remove_cells {{{fill_cells}}} {out}/7_1_eco.v")
print(f"eco_replace: wrote {out}/7_1_eco.odb")
