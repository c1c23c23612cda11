#!/usr/bin/env python3
# Kit update views
import argparse
import hashlib
import os
import re
import sys
from decimal import Decimal
from pathlib import Path

# Foundry update from the qualification lot
BANNED_CELLS = ("sg13g2_mux4_1", "sg13g2_xnor2_1", "sg13g2_xor2_1")
RAISED_LAYERS = ("Metal2", "Metal3", "Metal4", "Metal5")
CAPACITANCE_FACTOR = Decimal("1.1")

LIBERTY_CORNERS = {
    "slow": "sg13g2_stdcell_slow_1p08V_125C.lib",
    "typical": "sg13g2_stdcell_typ_1p20V_25C.lib",
    "fast": "sg13g2_stdcell_fast_1p32V_m40C.lib",
}
DONT_USE_LISTS = ("SYNTH_DONT_USE", "PLACE_DONT_USE")
RC_FILE = "setRC.tcl"
DONT_USE_FILE = "dont_use.mk"
KIT_FILE = "kit.mk"
MANIFEST_FILE = "kit_update.txt"


class KitError(Exception):
    pass


def kit_sources():
    """Installed kit files that the update reads, by output name."""
    missing = [name for name in ("FLOW_HOME", "PDK_ROOT") if not os.environ.get(name)]
    if missing:
        raise KitError(f"{' and '.join(missing)} not set")
    platform = Path(os.environ["FLOW_HOME"]) / "platforms" / "ihp-sg13g2"
    pdk = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2"
    sources = {name: platform / "lib" / name for name in LIBERTY_CORNERS.values()}
    sources[RC_FILE] = platform / RC_FILE
    # Sign-off extracts with the LibreLane copy, and the flow's RCX_RULES names the platform's copy.
    sources["IHP_rcx_patterns.rules"] = pdk / "libs.tech" / "librelane" / "openrcx" / "IHP_rcx_patterns.rules"
    sources["rcx_patterns.rules"] = platform / "rcx_patterns.rules"
    sources["sg13g2_tech.lef"] = platform / "lef" / "sg13g2_tech.lef"
    for path in sources.values():
        if not path.is_file():
            raise KitError(f"kit file {path} not found")
    return sources


RULES_FILES = ("IHP_rcx_patterns.rules", "rcx_patterns.rules")


def read_text(path):
    # Latin-1 maps every byte to one character, so a file is written back byte for byte.
    with open(path, encoding="latin-1", newline="") as handle:
        return handle.read()


def write_text(path, text):
    with open(path, "w", encoding="latin-1", newline="") as handle:
        handle.write(text)


def routing_layers(tech_lef):
    """Routing layers of the technology LEF, bottom up."""
    layers = []
    name = None
    for line in read_text(tech_lef).splitlines():
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            name = words[1]
        elif words[:2] == ["TYPE", "ROUTING"] and name:
            layers.append(name)
        elif words[:1] == ["END"]:
            name = None
    if not layers:
        raise KitError(f"no routing layer in {tech_lef}")
    return layers


def scale_figure(token):
    """The figure times CAPACITANCE_FACTOR, exact in decimal, in the token's own notation."""
    value = Decimal(token)
    if value == 0:
        return token
    product = (value * CAPACITANCE_FACTOR).normalize()
    sign, digits, _ = product.as_tuple()
    text = "-" if sign else ""
    match = re.fullmatch(r"[-+]?[0-9.]+([eE])([-+]?)([0-9]+)", token)
    if not match:
        return text + format(abs(product), "f")
    letter, _, exponent_digits = match.groups()
    exponent = product.adjusted()
    mantissa = str(digits[0]) + ("." + "".join(map(str, digits[1:])) if len(digits) > 1 else "")
    exponent_sign = "-" if exponent < 0 else "+"
    return f"{text}{mantissa}{letter}{exponent_sign}{abs(exponent):0{len(exponent_digits)}d}"


# Liberty groups
def brace_steps(line, state):
    """Depth changes of one Liberty line, skipping strings and comments; state carries across lines."""
    depth = 0
    index = 0
    while index < len(line):
        pair = line[index:index + 2]
        if state["comment"]:
            if pair == "*/":
                state["comment"] = False
                index += 1
        elif state["string"]:
            if line[index] == "\\":
                index += 1
            elif line[index] == '"':
                state["string"] = False
        elif pair == "/*":
            state["comment"] = True
            index += 1
        elif line[index] == '"':
            state["string"] = True
        elif line[index] == "{":
            depth += 1
        elif line[index] == "}":
            depth -= 1
        index += 1
    return depth


CELL_HEADER = re.compile(r'\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{')


def remove_cells(text, cells):
    """Drop the cell groups named in cells, each from its header line to its closing line."""
    kept = []
    removed = []
    state = {"comment": False, "string": False}
    depth = 0
    dropping = None
    for line in text.splitlines(keepends=True):
        header = CELL_HEADER.match(line) if depth == 1 and not state["comment"] else None
        if header and header.group(1) in cells:
            dropping = header.group(1)
            start_depth = depth
        depth += brace_steps(line, state)
        if dropping:
            if depth == start_depth:
                if line.strip() != "}":
                    raise KitError(f"cell {dropping} does not end on a line of its own")
                removed.append(dropping)
                dropping = None
            continue
        kept.append(line)
    if dropping or depth != 0:
        raise KitError("unbalanced braces")
    return "".join(kept), removed


# Per-layer RC
RC_OPTION = re.compile(r"(-capacitance\s+)(\S+)")


def update_rc(text):
    """Raise the Metal2 to Metal5 layer capacitance and the wire capacitance of set_wire_rc."""
    lines = []
    raised = []
    for number, line in enumerate(text.splitlines(keepends=True), 1):
        words = line.split()
        command = words[0] if words else ""
        layer = words[words.index("-layer") + 1] if "-layer" in words else None
        if command == "set_wire_rc" or (command == "set_layer_rc" and layer in RAISED_LAYERS):
            match = RC_OPTION.search(line)
            if not match:
                raise KitError(f"{RC_FILE} line {number} has no -capacitance: {line.strip()}")
            line = line[:match.start(2)] + scale_figure(match.group(2)) + line[match.end(2):]
            raised.append(layer or " ".join(words[:2]))
        elif command not in ("", "set_layer_rc") and not command.startswith("#"):
            raise KitError(f"{RC_FILE} line {number} is not understood: {line.strip()}")
        lines.append(line)
    missing = [layer for layer in RAISED_LAYERS if layer not in raised]
    if missing or "set_wire_rc -signal" not in raised or "set_wire_rc -clock" not in raised:
        raise KitError(f"{RC_FILE} lacks some of {RAISED_LAYERS} and set_wire_rc -signal, -clock")
    return "".join(lines), raised


# OpenRCX rules
# Each table belongs to a wire on level m. OVER u, UNDER o and OVER u UNDER o rows read "spacing coupling fringe
# resistance", with coupling to same-level neighbours and fringe to the named planes (0 is the substrate), so a
# capacitance between two levels is the fringe figure of one wire's table. DIAGUNDER rows give coupling to an offset
# wire above, and are zero on Metal1 to Metal5 in this kit. Every coupling and fringe figure of a raised level is
# raised, its fringe to Metal1, the substrate or TopMetal1 included, because the update sets the capacitance per unit
# length of those wires. Tables of Metal1 and the TopMetals stay as they are, even their fringe to a raised plane,
# because those wires are not raised. RESOVER tables hold resistance against two spacings, and their third column is a
# spacing (1.68 in the last row), not a capacitance.
def rules_levels(text, name):
    """Yield (number, line, level, table kind, in rows) for every line of a rules file, refusing unknown lines."""
    level = None
    kind = None
    rows_left = None
    for number, line in enumerate(text.splitlines(keepends=True), 1):
        words = line.split()
        if rows_left is not None:
            if words == ["END", "DIST"]:
                if rows_left:
                    raise KitError(f"{name} line {number}: {rows_left} rows short of the DIST count")
                rows_left = None
                yield number, line, level, kind, False
                continue
            if len(words) != 4 or not all(re.fullmatch(r"[-+]?[0-9.]+([eE][-+]?[0-9]+)?", word) for word in words):
                raise KitError(f"{name} line {number} is not 'spacing coupling fringe resistance': {line.strip()}")
            rows_left -= 1
            if rows_left < 0:
                raise KitError(f"{name} line {number}: more rows than the DIST count")
            yield number, line, level, kind, True
            continue
        if not words or line.strip() == "Extraction Rules for OpenRCX" or words[0] in (
                "DIAGMODEL", "LayerCount", "DensityRate", "DensityModel") or words[:2] == ["END", "DensityModel"]:
            pass
        elif words[0] == "Metal" and len(words) >= 3 and words[1].isdigit():
            level = int(words[1])
            if words[2] == "RESOVER":
                kind = "resistance"
            elif words[2] in ("OVER", "UNDER", "DIAGUNDER", "OVERUNDER"):
                kind = "capacitance"
            else:
                raise KitError(f"{name} line {number}: unknown table {line.strip()}")
        elif words[:2] == ["WIDTH", "Table"]:
            pass
        elif words[:2] == ["DIST", "count"] and len(words) == 5 and words[2].isdigit() and level is not None:
            rows_left = int(words[2])
        else:
            raise KitError(f"{name} line {number} is not understood: {line.strip()}")
        yield number, line, level, kind, False
    if rows_left is not None:
        raise KitError(f"{name} ends inside a DIST table")


def update_rules(text, name, levels):
    """Raise coupling and fringe of every capacitance row of the given levels."""
    lines = []
    figures = {level: [0, 0] for level in levels}
    for _, line, level, kind, row in rules_levels(text, name):
        if row and kind == "capacitance" and level in levels:
            parts = re.split(r"(\s+)", line)
            words = [index for index, part in enumerate(parts) if part and not part.isspace()]
            for index in words[1:3]:
                figures[level][0] += 1
                figures[level][1] += Decimal(parts[index]) != 0
                parts[index] = scale_figure(parts[index])
            line = "".join(parts)
        lines.append(line)
    empty = [level for level, (_, nonzero) in figures.items() if not nonzero]
    if empty:
        raise KitError(f"{name}: no capacitance figure on levels {empty}")
    return "".join(lines), figures


def rule_levels(tech_lef, text, name):
    """Rules levels of the raised layers: level n is the n-th routing layer of the technology LEF."""
    layers = routing_layers(tech_lef)
    count = re.search(r"^LayerCount\s+(\d+)", text, re.M)
    if not count or int(count.group(1)) != len(layers):
        raise KitError(f"{name}: LayerCount does not match the {len(layers)} routing layers of {tech_lef}")
    return {layers.index(layer) + 1: layer for layer in RAISED_LAYERS}


# Don't-use lists
def flow_lists(config):
    lists = {}
    for line in read_text(config).splitlines():
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*)$", line)
        if match and match.group(1) in DONT_USE_LISTS:
            lists[match.group(1)] = match.group(2).split()
    missing = [name for name in DONT_USE_LISTS if name not in lists]
    if missing:
        raise KitError(f"{config} sets none of {missing}")
    return lists


def dont_use_text(lists):
    lines = ["# Don't-use lists with the cells that the kit update bans, written by scripts/kit_update.py\n",
             f"KIT_BANNED_CELLS := {' '.join(BANNED_CELLS)}\n"]
    for name, cells in lists.items():
        lines.append(f"export {name} := {' '.join(cells)} $(KIT_BANNED_CELLS)\n")
    return "".join(lines)


def kit_text(out):
    folder = Path(out)
    return "".join([
        "# Flow views of the updated kit, written by scripts/kit_update.py\n",
        f"export SLOW_LIB := {folder / LIBERTY_CORNERS['slow']}\n",
        "export SLOW_LIB_FILES := $(SLOW_LIB) $(SRAM_SLOW_LIB)\n",
        f"export FAST_LIB := {folder / LIBERTY_CORNERS['fast']}\n",
        "export FAST_LIB_FILES := $(FAST_LIB) $(SRAM_FAST_LIB)\n",
        f"export TYP_LIB := {folder / LIBERTY_CORNERS['typical']}\n",
        "export TYP_LIB_FILES := $(TYP_LIB) $(SRAM_TYP_LIB)\n",
        f"export RC_FILE := {folder / RC_FILE}\n",
        f"export RCX_RULES := {folder / 'IHP_rcx_patterns.rules'}\n",
        f"include {folder / DONT_USE_FILE}\n",
    ])


def digest(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Write the kit update's Liberty, RC, rules and don't-use views")
    parser.add_argument("out", nargs="?", default="build/kit_update", help="build folder (default build/kit_update)")
    parser.add_argument("--config", default="flow/config.mk", help="flow settings with the don't-use lists")
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    manifest = out / MANIFEST_FILE
    if manifest.exists():
        manifest.unlink()
    sources = kit_sources()
    record = []

    # Remove the banned cells from every corner
    for corner, name in LIBERTY_CORNERS.items():
        text, removed = remove_cells(read_text(sources[name]), BANNED_CELLS)
        if sorted(removed) != sorted(BANNED_CELLS):
            raise KitError(f"{sources[name]}: found {removed}, not each of {list(BANNED_CELLS)} once")
        write_text(out / name, text)
        cells = len(re.findall(r"^\s*cell\s*\(", text, re.M))
        print(f"kit_update: {corner} Liberty {name}: removed {len(removed)} cells ({', '.join(removed)}), {cells} left")
        record.append(f"{name}: {len(removed)} cells removed, {cells} left")

        # Keep the banned cells alone in a library of their own
        # The ECO's sign-off reads the frozen netlist, which holds them, as its equivalence reference.
        kit = read_text(sources[name])
        others = [cell for cell in re.findall(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)', kit, re.M) if cell not in BANNED_CELLS]
        banned_text, dropped = remove_cells(kit, others)
        banned_text = re.sub(r"^(\s*library\s*\(\s*)(\w+)", r"\1\2_banned", banned_text, count=1, flags=re.M)
        write_text(out / f"banned_{name}", banned_text)
        print(f"kit_update: {corner} Liberty banned_{name}: the {len(BANNED_CELLS)} banned cells alone, for reading the frozen netlist")

    # Add them to the flow's don't-use lists
    lists = flow_lists(args.config)
    write_text(out / DONT_USE_FILE, dont_use_text(lists))
    print(f"kit_update: {DONT_USE_FILE}: {len(BANNED_CELLS)} cells added to {', '.join(lists)}")
    record.append(f"{DONT_USE_FILE}: {' '.join(BANNED_CELLS)} added to {', '.join(lists)} of {args.config}")

    # Raise the per-layer RC of the flow's estimates
    # The set_wire_rc figures are the platform's fit of routed wire, which in this flow is Metal2 to Metal5 only
    # (Metal1 comes out of that fit near zero), so they are raised by the same factor. Resistance is unchanged.
    text, raised = update_rc(read_text(sources[RC_FILE]))
    write_text(out / RC_FILE, text)
    print(f"kit_update: {RC_FILE}: raised {len(raised)} capacitance figures ({', '.join(raised)}) by {CAPACITANCE_FACTOR}")
    record.append(f"{RC_FILE}: {len(raised)} capacitance figures times {CAPACITANCE_FACTOR}: {', '.join(raised)}")

    # Raise Metal2 to Metal5 in both extraction rules files
    for name in RULES_FILES:
        source = read_text(sources[name])
        levels = rule_levels(sources["sg13g2_tech.lef"], source, name)
        text, figures = update_rules(source, name, levels)
        write_text(out / name, text)
        total = sum(count for count, _ in figures.values())
        nonzero = sum(count for _, count in figures.values())
        detail = ", ".join(f"{levels[level]} {count} ({nonzero} non-zero)" for level, (count, nonzero) in figures.items())
        print(f"kit_update: {name}: raised {total} capacitance figures, {nonzero} of them non-zero: {detail}")
        record.append(f"{name}: {total} capacitance figures times {CAPACITANCE_FACTOR}, {nonzero} non-zero: {detail}")

    # Point the flow at the updated views
    write_text(out / KIT_FILE, kit_text(out))
    print(f"kit_update: {KIT_FILE}: flow variables for the updated views")

    # Record sources and outputs last, so that an interrupted run leaves no manifest
    lines = ["Kit update views written by scripts/kit_update.py from the installed kit\n", "\n"]
    lines += [line + "\n" for line in record]
    lines.append("\nsources (sha256):\n")
    lines += [f"{digest(path)}  {path}\n" for path in sources.values()]
    lines.append("\noutputs (sha256):\n")
    for name in [*LIBERTY_CORNERS.values(), DONT_USE_FILE, RC_FILE, *RULES_FILES, KIT_FILE]:
        lines.append(f"{digest(out / name)}  {name}\n")
    write_text(manifest, "".join(lines))
    print(f"kit_update: wrote {out}")


if __name__ == "__main__":
    try:
        main()
    except (KitError, OSError) as error:
        sys.exit(f"kit_update: FAIL {error}")
