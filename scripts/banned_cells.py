#!/usr/bin/env python3
# Banned cell instances in a netlist
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from kit_update import BANNED_CELLS

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<string>"(?:\\.|[^"\\])*")
  | (?P<name>\\\S+|[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<other>.)
""", re.S | re.X)

# Statement keywords that can stand where an instance's cell name would
KEYWORDS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "assign", "parameter",
            "localparam", "defparam", "integer", "genvar", "generate", "endgenerate", "specify", "endspecify",
            "initial", "always", "function", "endfunction", "task", "endtask", "wand", "wor", "logic"}


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind not in ("space", "comment", "attribute"):
            yield kind, match.group()


def instances(text):
    """Yield (module, cell, instance) for every cell instance of every module."""
    module = None
    statement = []
    for kind, word in tokens(text):
        if module is None:
            if word in ("module", "macromodule"):
                module = ""
                statement = ["module"]
            continue
        if module == "" and kind == "name":
            module = word
        if word == "endmodule":
            module = None
            continue
        if word == ";":
            if statement and statement[0] not in ("module", *KEYWORDS):
                found = instance_of(statement)
                if found:
                    yield (module, *found)
            statement = []
            continue
        statement.append(word)


def instance_of(statement):
    """Cell and instance name of a statement 'CELL [#(...)] NAME [range] (...)', or None."""
    cell = statement[0]
    if not re.match(r"\\|[A-Za-z_]", cell):
        return None
    index = 1
    if statement[index:index + 1] == ["#"]:
        depth = 0
        for index in range(index + 1, len(statement)):
            depth += {"(": 1, ")": -1}.get(statement[index], 0)
            if depth == 0:
                break
        index += 1
    if index + 1 < len(statement) and re.match(r"\\|[A-Za-z_]", statement[index]):
        following = statement[index + 1]
        if following in ("(", "["):
            return cell, statement[index].rstrip()
    return None


def main():
    parser = argparse.ArgumentParser(description="List the instances of cells that the kit update bans")
    parser.add_argument("netlist", help="Verilog netlist")
    parser.add_argument("--show", type=int, default=10, help="instance names to print per cell (default 10)")
    args = parser.parse_args()
    path = Path(args.netlist)
    if not path.is_file():
        print(f"banned_cells: FAIL no netlist {path}")
        sys.exit(1)
    print(f"banned_cells: reading {path} for {', '.join(BANNED_CELLS)}")

    # Collect every instance, banned or not
    found = defaultdict(list)
    modules = set()
    total = 0
    for module, cell, name in instances(path.read_text(errors="replace")):
        modules.add(module)
        total += 1
        if cell in BANNED_CELLS:
            found[cell].append((module, name))
    if not total:
        print(f"banned_cells: FAIL no cell instance found in {path}")
        sys.exit(1)
    print(f"banned_cells: {total} instances in {len(modules)} modules")

    # Report each banned cell
    for cell in BANNED_CELLS:
        names = found.get(cell, [])
        print(f"banned_cells: {cell:16} {len(names):6d} instance{'s' * (len(names) != 1)}")
        for module, name in names[:args.show]:
            print(f"banned_cells:   {name}" + (f" (module {module})" if len(modules) > 1 else ""))
        if len(names) > args.show:
            print(f"banned_cells:   ... and {len(names) - args.show} more")
    count = sum(len(names) for names in found.values())
    if count:
        print(f"banned_cells: FAIL {count} banned instances in {path}")
        sys.exit(1)
    print(f"banned_cells: PASS no banned instance in {path}")


if __name__ == "__main__":
    main()
