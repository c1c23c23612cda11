# Scan shift simulation
import argparse
import os
import re
import shutil
import signal
import subprocess
import sys
import time

parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of the netlist in a database")
parser.add_argument("database", nargs="?", default="build/flow/6_final.odb")
parser.add_argument("--out", default="build/scan_shift", help="work folder, never the flow folder")
parser.add_argument("--fault", action="store_true", help="swap the scan inputs of two flops of one chain in the netlist")
parser.add_argument("--four-state", action="store_true",
                    help="also shift in Icarus with the kit's cell models, which keep unknown values")
parser.add_argument("--jobs", type=int, default=3, help="C++ compile jobs")
parser.add_argument("--timeout", type=int, default=3600, help="seconds for each tool run")
args = parser.parse_args()

root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
started = time.time()


def fail(message):
    print(f"scan_shift_sim: {message}")
    print("scan_shift_sim: FAIL")
    sys.exit(1)


def run(name, command, log):
    """Run a tool in its own process group, so that a time-out ends it and every child."""
    print(f"scan_shift_sim: {name}")
    begin = time.time()
    with open(log, "w") as handle:
        process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            status = process.wait(timeout=args.timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            fail(f"{name} timed out after {args.timeout} s, see {log}")
    print(f"scan_shift_sim: {name} took {time.time() - begin:.0f} s")
    if status != 0:
        with open(log) as handle:
            for line in handle.readlines()[-15:]:
                print(f"scan_shift_sim:   {line.rstrip()}")
        fail(f"{name} exited with {status}, see {log}")


# Check the inputs and tools
try:
    from openroad import Design, Tech
except ImportError:
    fail("run this script with openroad -python")

for tool in ("verilator", "yosys") + (("iverilog", "vvp") if args.four_state else ()):
    if shutil.which(tool) is None:
        fail(f"{tool} not found")
for variable in ("FLOW_HOME", "PDK_ROOT"):
    if not os.environ.get(variable):
        fail(f"{variable} is not set")

database_path = os.path.abspath(args.database)
out = os.path.abspath(args.out)


def inside(path, folder):
    return os.path.commonpath([path, folder]) == folder


# Keep the work folder apart from the flow folder and the checkout, also through links
for work in (out, os.path.realpath(out)):
    for flow_folder in (os.path.join(root, "build/flow"), os.path.realpath(os.path.join(root, "build/flow"))):
        if inside(work, flow_folder) or inside(flow_folder, work):
            fail(f"the work folder {args.out} lies in or holds the flow folder")
    for checkout in (root, os.path.realpath(root)):
        if inside(checkout, work):
            fail(f"the work folder {args.out} holds the repository")
liberty = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib")
sram_folder = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
sram_models = [os.path.join(sram_folder, "RM_IHPSG13_2P_256x32_c2_bm_bist.v"),
               os.path.join(sram_folder, "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")]
gate_model = os.path.join(root, "tb/models/sg13g2_slgcp_1.v")
testbench = os.path.join(root, "tb/scan_shift_tb.sv")
for path in [database_path, liberty, gate_model, testbench] + sram_models:
    if not os.path.isfile(path):
        fail(f"missing {path}")

if os.path.isdir(out):
    shutil.rmtree(out)
os.makedirs(out)

# Read the database
print(f"scan_shift_sim: reading {database_path}")
tech = Tech()
design = Design(tech)
design.readDb(database_path)
block = design.getBlock()
if block is None:
    fail(f"no block in {database_path}")


def is_scan_flop(inst):
    return inst.findITerm("SCD") is not None and inst.findITerm("SCE") is not None


def signal_output(inst):
    outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
    return outputs[0] if len(outputs) == 1 else None


def repeater(inst):
    """Polarity of a buffer or inverter, or None for any other cell."""
    name = inst.getMaster().getName()
    if re.fullmatch(r"sg13g2_(buf|dlygate\w*)_\d+", name):
        return 0
    if re.fullmatch(r"sg13g2_inv_\d+", name):
        return 1
    return None


def following(net, polarity):
    """Scan inputs and output ports that a net reaches through buffers and inverters."""
    found, pending, seen = [], [(net, polarity)], set()
    while pending:
        net, polarity = pending.pop()
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out["):
                found.append(("port", bterm.getName(), polarity))
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "SCD" and is_scan_flop(inst):
                found.append(("flop", inst, polarity))
            elif repeater(inst) is not None:
                output = signal_output(inst)
                if output is not None and output.getNet() is not None:
                    pending.append((output.getNet(), polarity ^ repeater(inst)))
    unique = {(kind, item if kind == "port" else item.getId()): (kind, item, polarity) for kind, item, polarity in found}
    return list(unique.values())


def clock_root(net):
    for _ in range(128):
        if net is None:
            return None
        for bterm in net.getBTerms():
            return bterm.getName()
        source = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
        if source is None:
            return None
        clock_input = source.getInst().findITerm("CLK") or source.getInst().findITerm("A")
        net = clock_input.getNet() if clock_input else None
    return None


# Follow each chain from scan_in to scan_out
chains = []
for index in range(8):
    scan_in = block.findBTerm(f"scan_in[{index}]")
    scan_out = block.findBTerm(f"scan_out[{index}]")
    if scan_in is None or scan_out is None:
        fail(f"no port scan_in[{index}] or scan_out[{index}]")
    net = scan_in.getNet()
    if net is None:
        fail(f"scan_in[{index}] is not connected")
    flops, polarity, clocks = [], 0, set()
    members = set()
    while True:
        found = following(net, polarity)
        if len(found) != 1:
            where = flops[-1].getName() if flops else f"scan_in[{index}]"
            what = ", ".join(item[1] if item[0] == "port" else item[1].getName() for item in found[:3]) or "nothing"
            fail(f"chain {index} has {len(found)} successors after {where}: {what}")
        kind, item, polarity = found[0]
        if kind == "port":
            if item != f"scan_out[{index}]":
                fail(f"chain {index} ends on port {item}")
            break
        if item.getId() in members:
            fail(f"chain {index} loops at {item.getName()}")
        members.add(item.getId())
        flops.append(item)
        clocks.add(clock_root(item.findITerm("CLK").getNet()))
        output = item.findITerm("Q")
        if output is None or output.getNet() is None:
            fail(f"chain {index} stops at {item.getName()}, whose Q is not connected")
        net = output.getNet()
    clock = " ".join(sorted(str(name) for name in clocks))
    chains.append({"flops": flops, "invert": polarity, "clock": clock})
    print(f"scan_shift_sim: chain {index}: {len(flops)} flops on {clock}, {'inverting' if polarity else 'non-inverting'}, "
          f"{flops[0].getName()} to {flops[-1].getName()}")

# Break one chain in the netlist copy: swap the scan inputs of two flops a hundred places apart
if args.fault:
    chain = max(range(8), key=lambda k: len(chains[k]["flops"]))
    first, second = chains[chain]["flops"][100], chains[chain]["flops"][200]
    first_net = first.findITerm("SCD").getNet()
    second_net = second.findITerm("SCD").getNet()
    first.findITerm("SCD").disconnect()
    second.findITerm("SCD").disconnect()
    first.findITerm("SCD").connect(second_net)
    second.findITerm("SCD").connect(first_net)
    print(f"scan_shift_sim: fault: chain {chain}, scan inputs of flops 101 and 201 swapped in the netlist copy "
          f"({first.getName()}, {second.getName()}); the database file is not changed")

# Write the netlist without physical-only cells
physical = {"CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL"}
removed = {}
for inst in block.getInsts():
    master = inst.getMaster()
    no_output = not any(mterm.getIoType() == "OUTPUT" and mterm.getSigType() == "SIGNAL" for mterm in master.getMTerms())
    if master.getType() in physical or master.getType().startswith("ENDCAP") or no_output:
        removed[master.getName()] = removed.get(master.getName(), 0) + 1
for name, count in sorted(removed.items()):
    print(f"scan_shift_sim: leaving out {count} {name}")
netlist = os.path.join(out, "scan_shift_netlist.v")
design.evalTclString(f"write_verilog -remove_cells {{{' '.join(sorted(removed))}}} {netlist}")
if not os.path.isfile(netlist):
    fail("write_verilog wrote no netlist")
with open(netlist) as handle:
    text = handle.read()
used = set(re.findall(r"^\s*(\w+)\s+\\?\S+\s*\(", text, re.M)) - {"module", "input", "output", "wire", "inout", "assign"}
print(f"scan_shift_sim: wrote {netlist} with {len(used)} cell types")

# Write the cell models from the Liberty file
cells = os.path.join(out, "sg13g2_cells.v")
run("writing cell models from Liberty",
    ["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {cells}"],
    os.path.join(out, "yosys_cells.log"))
with open(cells) as handle:
    modelled = set(re.findall(r"^module (\w+)", handle.read(), re.M))
modelled |= {"sg13g2_slgcp_1", "RM_IHPSG13_2P_256x32_c2_bm_bist", "sldc_enc"}
missing = sorted(used - modelled)
if missing:
    fail(f"no model for {' '.join(missing)}")

# Build the simulation
binary_folder = os.path.join(out, "obj")
command = ["verilator", "--binary", "--timing", "--top-module", "scan_shift_tb", "-Mdir", binary_folder,
           "--x-initial", "unique", "--x-assign", "unique", "-DFUNCTIONAL", "-Wno-fatal", "-Wno-lint", "-Wno-style",
           "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "-Wno-LATCH", "-Wno-COMBDLY", "--timescale", "1ns/1ps",
           "--output-split", "20000", "--output-split-cfuncs", "2000", "-j", str(args.jobs),
           "-CFLAGS", "-O1", "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1",
           testbench, netlist, cells, gate_model] + sram_models
run("building the Verilator model", command, os.path.join(out, "verilator_build.log"))
binary = os.path.join(binary_folder, "Vscan_shift_tb")
if not os.path.isfile(binary):
    fail(f"Verilator built no {binary}")

# Shift twice, each time from another random start state
# Verilator has two states, so a flop that never receives the pattern shows as a mismatch
# in at least one of the two runs instead of as an unknown value.
plusargs = [f"+length{index}={len(chain['flops'])}" for index, chain in enumerate(chains)]
plusargs += [f"+invert{index}" for index, chain in enumerate(chains) if chain["invert"]]
results = {}


def shift(name, command, log):
    run(name, command, log)
    with open(log) as handle:
        lines = handle.read().splitlines()
    for line in lines:
        if line.startswith("scan_shift:") and "cycles shifted" not in line:
            print(f"scan_shift_sim:   {line}")
        match = re.match(r"scan_shift: chain (\d+): (\d+) flops: (pass|fail)", line)
        if match:
            index, count, outcome = int(match.group(1)), int(match.group(2)), match.group(3)
            if index >= len(chains) or count != len(chains[index]["flops"]):
                fail(f"the testbench reports chain {index} with {count} flops, see {log}")
            results.setdefault(index, []).append(outcome)
    if "scan_shift: PASS" not in lines and not any(line.startswith("scan_shift: FAIL") for line in lines):
        fail(f"the testbench gave no verdict, see {log}")


runs = 0
for seed in (1, 2):
    shift(f"shifting in Verilator from random state {seed}",
          [binary, "+verilator+rand+reset+2", f"+verilator+seed+{seed}"] + plusargs,
          os.path.join(out, f"shift_verilator_seed{seed}.log"))
    runs += 1

# Shift in four states
# Every flop output gets 100 ps in a run-time copy of the kit's models, because a flop behind
# more zero-delay clock buffers than its neighbour would otherwise take the new value.
if args.four_state:
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog")
    kit_cells = os.path.join(kit, "sg13g2_stdcell.v")
    kit_primitives = os.path.join(kit, "sg13g2_udp.v")
    for path in (kit_cells, kit_primitives):
        if not os.path.isfile(path):
            fail(f"missing {path}")
    with open(kit_cells) as handle:
        modules = re.split(r"(?=^module )", handle.read(), flags=re.M)
    delayed = 0
    for number, module in enumerate(modules):
        if re.match(r"module sg13g2_s?df", module):
            module, count = re.subn(r"^(\s*)buf \((Q|Q_N), ", r"\1buf #(0.1) (\2, ", module, flags=re.M)
            modules[number] = module
            delayed += count
    if delayed == 0:
        fail(f"no flop output found to delay in {kit_cells}")
    four_state_cells = os.path.join(out, "sg13g2_stdcell_q_delay.v")
    with open(four_state_cells, "w") as handle:
        handle.write("".join(modules))
    image = os.path.join(out, "scan_shift.vvp")
    run("building the Icarus model",
        ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "scan_shift_tb", "-o", image, testbench, netlist,
         four_state_cells, kit_primitives] + sram_models,
        os.path.join(out, "icarus_build.log"))
    shift("shifting in Icarus from the unknown state", ["vvp", "-n", image] + plusargs,
          os.path.join(out, "shift_icarus.log"))
    runs += 1

# Report each chain
print("scan_shift_sim: chain  flops  clock     result")
failures = 0
for index, chain in enumerate(chains):
    outcome = results.get(index, [])
    passed = outcome == ["pass"] * runs
    failures += not passed
    print(f"scan_shift_sim: {index:5d}  {len(chain['flops']):5d}  {chain['clock']:8s}  {'pass' if passed else 'FAIL'}")
total = sum(len(chain["flops"]) for chain in chains)
print(f"scan_shift_sim: {total} flops on 8 chains, {time.time() - started:.0f} s in all")
if failures:
    fail(f"{failures} of 8 chains failed the shift on {database_path}{' with the fault' if args.fault else ''}")
print(f"scan_shift_sim: PASS on {database_path}")
