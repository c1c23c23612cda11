#!/usr/bin/env python3
# Kit update views against the installed kit
import argparse
import re
import shutil
import sys
from decimal import Decimal, InvalidOperation
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import kit_update as kit

failures = []


def fail(message):
    failures.append(message)
    print(f"kit_update_check: FAIL {message}")


def summary(start, name, text):
    """Print a file's result: its figures if it passed, its count of problems if not."""
    problems = len(failures) - start
    print(f"kit_update_check: {name}: " + (text if not problems else f"{problems} problem{'s' * (problems > 1)}"))


def read_lines(path):
    with open(path, "rb") as handle:
        return handle.read().splitlines(keepends=True)


def words_and_gaps(line):
    """A line split into alternating gaps and words, so that the gaps can be compared too."""
    return re.split(rb"(\S+)", line)


def number(word):
    try:
        return Decimal(word.decode("ascii"))
    except (InvalidOperation, UnicodeDecodeError):
        return None


# Liberty: the kit's lines in order, less whole banned cell groups
def group_end(lines, start):
    """Index of the line that closes the group opened on lines[start]; strings and comments skipped."""
    depth = 0
    state = {"comment": False, "string": False}
    for index in range(start, len(lines)):
        depth += kit.brace_steps(lines[index].decode("latin-1"), state)
        if depth == 0:
            return index
    return None


def check_liberty(kit_path, out_path):
    start = len(failures)
    kit_lines = read_lines(kit_path)
    out_lines = read_lines(out_path)
    header = re.compile(rb'\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)')
    removed = []
    line = 0
    for out_line in out_lines:
        while line < len(kit_lines) and kit_lines[line] != out_line:
            match = header.match(kit_lines[line])
            if not match:
                fail(f"{out_path.name}: line {line + 1} of the kit differs and starts no cell group")
                return
            end = group_end(kit_lines, line)
            if end is None:
                fail(f"{out_path.name}: cell group at kit line {line + 1} never closes")
                return
            removed.append(match.group(1).decode())
            line = end + 1
        if line == len(kit_lines):
            fail(f"{out_path.name}: lines after the kit's end")
            return
        line += 1
    if line != len(kit_lines):
        fail(f"{out_path.name}: ends at kit line {line} of {len(kit_lines)}")
        return
    cells = sum(1 for text in out_lines if header.match(text))
    left = [name for name in kit.BANNED_CELLS if any(re.search(rb"\b" + name.encode() + rb"\b", text) for text in out_lines)]
    extra = sorted(set(removed) - set(kit.BANNED_CELLS))
    missing = sorted(set(kit.BANNED_CELLS) - set(removed))
    if extra:
        fail(f"{out_path.name}: removed cells that are not banned: {', '.join(extra)}")
    if missing or left:
        fail(f"{out_path.name}: banned cells still present: {', '.join(sorted(set(missing) | set(left)))}")
    summary(start, out_path.name, f"{len(removed)} cells removed ({', '.join(removed)}), {cells} cells left, "
            "every other line as the kit's")


# Numbers line by line: the chosen words times the factor, every other word and gap as the kit's
def compare_line(name, number_index, kit_line, out_line, scaled_words):
    kit_parts = words_and_gaps(kit_line)
    out_parts = words_and_gaps(out_line)
    if len(kit_parts) != len(out_parts):
        fail(f"{name} line {number_index}: {len(out_parts) // 2} words, the kit has {len(kit_parts) // 2}")
        return 0
    raised = 0
    for index, (kit_part, out_part) in enumerate(zip(kit_parts, out_parts)):
        word = (index - 1) // 2
        if index % 2 and word in scaled_words:
            kit_value, out_value = number(kit_part), number(out_part)
            if kit_value is None or out_value is None:
                fail(f"{name} line {number_index}: '{out_part.decode(errors='replace')}' is not a number")
            elif out_value != kit_value * kit.CAPACITANCE_FACTOR:
                fail(f"{name} line {number_index}: {out_part.decode()} is not {kit.CAPACITANCE_FACTOR} times the kit's "
                     f"{kit_part.decode()}")
            else:
                raised += kit_value != 0
        elif kit_part != out_part:
            fail(f"{name} line {number_index}: '{out_part.decode(errors='replace')}' differs from the kit's "
                 f"'{kit_part.decode(errors='replace')}'")
    return raised


def paired_lines(kit_path, out_path):
    kit_lines = read_lines(kit_path)
    out_lines = read_lines(out_path)
    if len(kit_lines) != len(out_lines):
        fail(f"{out_path.name}: {len(out_lines)} lines, the kit has {len(kit_lines)}")
        return []
    return list(enumerate(zip(kit_lines, out_lines), 1))


def check_rc(kit_path, out_path):
    start = len(failures)
    figures = []
    for index, (kit_line, out_line) in paired_lines(kit_path, out_path):
        words = kit_line.decode("latin-1").split()
        scaled = set()
        if words[:1] == ["set_wire_rc"] or (words[:2] == ["set_layer_rc", "-layer"] and words[2] in kit.RAISED_LAYERS):
            if "-capacitance" not in words:
                fail(f"{out_path.name} line {index}: no -capacitance in {kit_line.decode().strip()}")
                continue
            scaled = {words.index("-capacitance") + 1}
            figures.append(" ".join(words[:3] if words[0] == "set_layer_rc" else words[:2]))
        elif words and words[0] not in ("set_layer_rc",) and not words[0].startswith("#"):
            fail(f"{out_path.name} line {index} is not understood: {kit_line.decode().strip()}")
            continue
        compare_line(out_path.name, index, kit_line, out_line, scaled)
    layers = [layer for layer in kit.RAISED_LAYERS if f"set_layer_rc -layer {layer}" not in figures]
    wires = [use for use in ("-signal", "-clock") if f"set_wire_rc {use}" not in figures]
    if layers or wires:
        fail(f"{out_path.name}: no capacitance figure for {' '.join(layers + wires)}")
    summary(start, out_path.name, f"{len(figures)} capacitance figures at {kit.CAPACITANCE_FACTOR} times the kit's "
            f"({', '.join(figures)}), every other word as the kit's")


# OpenRCX rules, read independently of the writer's parser
def check_rules(kit_path, out_path, levels):
    start = len(failures)
    table_level = None
    capacitance = False
    rows_left = None
    checked = {level: 0 for level in levels}
    raised = {level: 0 for level in levels}
    for index, (kit_line, out_line) in paired_lines(kit_path, out_path):
        words = kit_line.decode("latin-1").split()
        scaled = set()
        if rows_left is not None and words != ["END", "DIST"]:
            if len(words) != 4 or any(number(word.encode()) is None for word in words):
                fail(f"{out_path.name} line {index}: kit row is not four numbers: {kit_line.decode().strip()}")
                continue
            rows_left -= 1
            if capacitance and table_level in levels:
                scaled = {1, 2}
                checked[table_level] += 2
        elif words == ["END", "DIST"]:
            if rows_left != 0:
                fail(f"{out_path.name} line {index}: table ends with {rows_left} rows not seen")
            rows_left = None
        elif words[:1] == ["Metal"] and len(words) >= 3:
            table_level = int(words[1])
            capacitance = words[2] != "RESOVER"
            if words[2] not in ("RESOVER", "OVER", "UNDER", "DIAGUNDER", "OVERUNDER"):
                fail(f"{out_path.name} line {index}: unknown table kind {words[2]}")
        elif words[:2] == ["DIST", "count"]:
            rows_left = int(words[2])
        elif not (not words or words[0] in ("Extraction", "DIAGMODEL", "LayerCount", "DensityRate", "DensityModel")
                  or words[:2] in (["END", "DensityModel"], ["WIDTH", "Table"])):
            fail(f"{out_path.name} line {index} is not understood: {kit_line.decode().strip()}")
            continue
        nonzero = compare_line(out_path.name, index, kit_line, out_line, scaled)
        if scaled:
            raised[table_level] += nonzero
    for level in levels:
        if not raised[level]:
            fail(f"{out_path.name}: no non-zero capacitance of {levels[level]} was found raised")
    summary(start, out_path.name, f"{sum(checked.values())} capacitance figures at {kit.CAPACITANCE_FACTOR} times the "
            f"kit's, {sum(raised.values())} non-zero ("
            + ", ".join(f"{levels[level]} {checked[level]}" for level in levels) + "), every other number as the kit's")


def check_dont_use(config, out_path):
    expected = kit.flow_lists(config)
    text = out_path.read_text()
    banned = re.search(r"^KIT_BANNED_CELLS\s*:=\s*(.*)$", text, re.M)
    if not banned or sorted(banned.group(1).split()) != sorted(kit.BANNED_CELLS):
        fail(f"{out_path.name}: KIT_BANNED_CELLS is not {' '.join(kit.BANNED_CELLS)}")
        return
    for name, cells in expected.items():
        found = re.search(rf"^export {name}\s*:=\s*(.*)$", text, re.M)
        if not found or found.group(1).split() != cells + ["$(KIT_BANNED_CELLS)"]:
            fail(f"{out_path.name}: {name} is not the flow's list plus the banned cells")
            return
    print(f"kit_update_check: {out_path.name}: {', '.join(expected)} are the flow's lists plus {' '.join(kit.BANNED_CELLS)}")


def check(folder, config):
    print(f"kit_update_check: checking {folder} against the installed kit")
    sources = kit.kit_sources()
    names = [*kit.LIBERTY_CORNERS.values(), kit.DONT_USE_FILE, kit.RC_FILE, *kit.RULES_FILES, kit.KIT_FILE,
             kit.MANIFEST_FILE]
    missing = [name for name in names if not (folder / name).is_file()]
    if missing:
        fail(f"missing {', '.join(missing)} in {folder}")
        return
    for name in kit.LIBERTY_CORNERS.values():
        check_liberty(sources[name], folder / name)
    check_dont_use(config, folder / kit.DONT_USE_FILE)
    check_rc(sources[kit.RC_FILE], folder / kit.RC_FILE)
    for name in kit.RULES_FILES:
        levels = kit.rule_levels(sources["sg13g2_tech.lef"], sources[name].read_text(), name)
        check_rules(sources[name], folder / name, levels)


# Faults for the demonstration, each on a copy of the views
def fault_metal1(folder):
    path = folder / "IHP_rcx_patterns.rules"
    lines = path.read_text().splitlines(keepends=True)
    table = None
    for index, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["Metal"]:
            table = words
        elif table and table[:3] == ["Metal", "1", "OVER"] and len(words) == 4 and number(words[2].encode()):
            lines[index] = " ".join([words[0], words[1], kit.scale_figure(words[2]), words[3]]) + "\n"
            print(f"kit_update_check: fault: Metal1 fringe {words[2]} raised on line {index + 1} of {path.name}")
            break
    path.write_text("".join(lines))


def fault_cell(folder):
    name = kit.LIBERTY_CORNERS["slow"]
    kept = [cell for cell in kit.BANNED_CELLS if cell != "sg13g2_xor2_1"]
    text, _ = kit.remove_cells(kit.read_text(kit.kit_sources()[name]), kept)
    kit.write_text(folder / name, text)
    print(f"kit_update_check: fault: sg13g2_xor2_1 left in {name}")


def fault_metal4(folder):
    path = folder / kit.RC_FILE
    source = kit.read_text(kit.kit_sources()[kit.RC_FILE])
    kit_line = next(line for line in source.splitlines(keepends=True) if "-layer Metal4 " in line)
    lines = [kit_line if "-layer Metal4 " in line else line for line in path.read_text().splitlines(keepends=True)]
    path.write_text("".join(lines))
    print(f"kit_update_check: fault: Metal4 capacitance left at the kit's figure in {path.name}")


FAULTS = {"metal1": fault_metal1, "cell": fault_cell, "metal4": fault_metal4}


def main():
    parser = argparse.ArgumentParser(description="Check the kit update's views against the installed kit")
    parser.add_argument("folder", nargs="?", default="build/kit_update")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--fault", choices=sorted(FAULTS), help="check a copy of the views, in FOLDER/fault_KIND, with this fault put in")
    args = parser.parse_args()
    folder = Path(args.folder)
    if args.fault:
        copy = folder / f"fault_{args.fault}"
        shutil.rmtree(copy, ignore_errors=True)
        shutil.copytree(folder, copy, ignore=shutil.ignore_patterns("fault_*", "logs"))
        FAULTS[args.fault](copy)
        folder = copy
    try:
        check(folder, args.config)
    except (kit.KitError, OSError, ValueError, IndexError) as error:
        fail(f"{type(error).__name__}: {error}")
    if failures:
        print(f"kit_update_check: FAIL {len(failures)} problem{'s' * (len(failures) > 1)} in {folder}")
        sys.exit(1)
    print(f"kit_update_check: PASS {folder}")


if __name__ == "__main__":
    main()
