#!/usr/bin/env python3
# Antenna ratios of the GDS, macros included
import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

# Edits that make the kit's antenna deck count a diode, or a driver, only from the metal that joins it:
# the kit's deck flags a net once for any diffusion on it, so a driver that only a higher metal joins
# protects the lower layers too, and most of the SRAM address nets then pass.
EDITS = [
    (r"area\(d\) > 0\.16 \? 1 : 0", "0"),
    (r"\{ var =>", '{ "d" => diode, var =>'),
    (r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : area(#{var})"),
]

# Ratio property of each cumulative check, by the layer in its name
LAYER_RATIO = {
    "Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
    "Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
    "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2",
}


def fail(message):
    print(f"gds_antennas: FAIL {message}")
    sys.exit(1)


def write_deck(kit_deck, deck):
    text = kit_deck.read_text()
    for pattern, replacement in EDITS:
        text, count = re.subn(pattern, replacement, text)
        if count != 1:
            fail(f"the kit's deck has {count} matches of '{pattern}', expected 1")
    text, count = re.subn(r"^ *script_dir = .*$", f"  script_dir = '{kit_deck.parent}'", text, flags=re.M)
    if count != 1:
        fail(f"the kit's deck has {count} script_dir lines, expected 1")
    deck.write_text(text)


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def def_components(path, sizes):
    text = Path(path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not units or not section:
        fail(f"no units or components in {path}")
    scale = float(units.group(1))
    components = []
    for record in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", record, re.S)
        if not match:
            continue
        name, master, x, y, orient = match.groups()
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0 = int(x) / scale
        y0 = int(y) / scale
        components.append((name.replace("\\", ""), master, x0, y0, x0 + width, y0 + height))
    return components


def owner(components, x, y):
    for name, master, x0, y0, x1, y1 in components:
        if x0 <= x <= x1 and y0 <= y <= y1:
            return f"{name} ({master})"
    return "no instance"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("def_file")
    parser.add_argument("out")
    parser.add_argument("--top", default=os.environ.get("DESIGN_TOP", "sldc_enc"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3 * 3600)
    parser.add_argument("--stand", type=float, default=220.0,
                        help="highest cumulative ratio that may stand on this stricter reading")
    args = parser.parse_args()

    gds = Path(args.gds).resolve()
    if not gds.is_file():
        fail(f"no GDS {gds}")
    if not Path(args.def_file).is_file():
        fail(f"no DEF {args.def_file}")
    kit_deck = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc"
    if not kit_deck.is_file():
        fail(f"no antenna deck {kit_deck}")
    # KLayout takes relative report paths from the layout's folder
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)

    # Write the stricter deck
    deck = out / "strict_antenna.drc"
    write_deck(kit_deck, deck)
    print(f"gds_antennas: wrote {deck} from {kit_deck}")

    # Run it on the GDS
    report = out / "antenna.lyrdb"
    report.unlink(missing_ok=True)
    command = ["klayout", "-b", "-r", str(deck), "-rd", f"input={gds}", "-rd", f"topcell={args.top}",
               "-rd", f"report={report}", "-rd", f"threads={args.threads}"]
    print(f"gds_antennas: running {' '.join(command)}", flush=True)
    with open(out / "antenna.log", "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            fail(f"the deck did not end within {args.timeout} s")
    if result.returncode != 0:
        fail(f"klayout ended with status {result.returncode}, see {out / 'antenna.log'}")
    if not report.is_file():
        fail(f"the deck wrote no report {report}")

    # Read every antenna item with its ratio
    root = ElementTree.parse(report).getroot()
    categories = [element.findtext("name") for element in root.iter("category")]
    if not any(name and name.strip("'").startswith("Ant.b_") for name in categories):
        fail(f"the report {report} has no Ant.b category")
    gates = {}
    others = []
    for item in root.iter("item"):
        category = item.findtext("category").strip("'")
        if not category.startswith("Ant."):
            continue
        values = [value.text or "" for value in item.iter("value")]
        polygon = next((value for value in values if value.startswith("polygon:")), None)
        if polygon is None:
            fail(f"an item of {category} has no polygon")
        layer = category.split("_", 1)[1] if "_" in category else None
        if layer not in LAYER_RATIO:
            others.append((category, polygon))
            continue
        key = f"[#{LAYER_RATIO[layer]}] float: "
        ratio = next((float(value[len(key):]) for value in values if value.startswith(key)), None)
        if ratio is None:
            fail(f"an item of {category} has no value {LAYER_RATIO[layer]}")
        worst = gates.get(polygon)
        if worst is None or ratio > worst[0]:
            gates[polygon] = (ratio, category)

    # Report each gate by the instance that holds it
    sizes = lef_sizes(os.environ["LEF_FILES"].split())
    components = def_components(args.def_file, sizes)
    over = 0
    for polygon, (ratio, category) in sorted(gates.items(), key=lambda entry: -entry[1][0]):
        points = [tuple(map(float, point.split(","))) for point in polygon[len("polygon: ("):-1].split(";")]
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        verdict = "over" if ratio > args.stand else "stands"
        over += ratio > args.stand
        print(f"gds_antennas: {verdict} {category} ratio {ratio:.1f}, gate at ({x:.2f}, {y:.2f}) in {owner(components, x, y)}")
    for category, polygon in others:
        print(f"gds_antennas: {category} at {polygon}")

    print(f"gds_antennas: {len(gates)} gates at or over the rule, {over} over {args.stand:g}; {len(others)} other antenna items")
    if over or others:
        fail(f"{over} gates over {args.stand:g} and {len(others)} other antenna items in {gds}")
    print(f"gds_antennas: PASS no gate over {args.stand:g} in {gds}")


if __name__ == "__main__":
    main()
