#!/usr/bin/env python3
"""Size the psoct_engine outline and write its floorplan settings.

Release 2.2's outline (flow/floorplan.mk) comes from the synthesized netlist at the starting
utilization below. The compact and deep-range derivatives' (flow/floorplan_compact.mk and
flow/floorplan_deep.mk, --limits) are each the largest die on the row and site grid within the die
goals of their limits file, with the same margins.
"""

import argparse
import math
import os
import re
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
CELL_LIB = os.path.join(PLATFORM, "lib", "sg13g2_stdcell_slow_1p08V_125C.lib")
SRAM = "RM_IHPSG13_1P_512x64_c2_bm_bist"
SRAM_LEF = os.path.join(PLATFORM, "lef", SRAM + ".lef")
# the deep-range derivative's demux buffer and history SRAMs
DEEP_SRAM = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
SRAMS = (SRAM, DEEP_SRAM)
SRAM_COUNT = 7

# Every flip-flop becomes its scan twin after the floorplan, so the outline is sized with the twin's area.
SCAN_TWIN = {
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
}

UTILIZATION = 0.46
ASPECT = 4.0
SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
MARGIN_X = 8 * SITE_WIDTH
MARGIN_Y = ROW_HEIGHT
MACRO_SPACING = 10.0


def liberty_areas(path):
    areas = {}
    cell = None
    with open(path) as lib:
        for line in lib:
            match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r"\s*area\s*:\s*([\d.]+)", line)
            if match and cell and cell not in areas:
                areas[cell] = float(match.group(1))
    return areas


def macro_size(path, name):
    text = open(path).read()
    block = text[text.index("MACRO " + name):]
    match = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", block)
    return float(match.group(1)), float(match.group(2))


def sram_size(master):
    return macro_size(os.path.join(PLATFORM, "lef", master + ".lef"), master)


def netlist_cells(path):
    """Count instances by master in a flat structural netlist."""
    counts = {}
    pattern = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|[\w$\[\]]+)\s*\(")
    with open(path) as netlist:
        for line in netlist:
            match = pattern.match(line)
            if match:
                counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts


def scan_cell_area(counts, areas):
    """Standard-cell area with every flip-flop taken as its scan twin."""
    total = 0.0
    for master, count in counts.items():
        if master.startswith("RM_IHPSG13"):
            continue
        total += areas[SCAN_TWIN.get(master, master)] * count
    return total


def snap(value, grid):
    return round(value / grid) * grid


def outline(cell_area, macro_area):
    core_area = (cell_area + macro_area) / UTILIZATION
    height = snap(math.sqrt(core_area / ASPECT), ROW_HEIGHT)
    width = snap(height * ASPECT, SITE_WIDTH)
    return width, height


def die_goals(path):
    """Die area, width and height bounds of a limits file's goals."""
    import tomllib

    goals = {goal["figure"]: goal["max"] for goal in tomllib.load(open(path, "rb")).get("goal", [])
             if "max" in goal}
    missing = {"die_area_um2", "die_width_um", "die_height_um"} - set(goals)
    if missing:
        sys.exit(f"floorplan: {path} has no goal for {sorted(missing)}")
    return goals["die_area_um2"], goals["die_width_um"], goals["die_height_um"]


def largest_die(max_area, max_width, max_height):
    """The largest die on the grid within the bounds: whole rows and sites plus the margins."""
    rows = int((max_height - 2 * MARGIN_Y) / ROW_HEIGHT + 1e-9)
    while rows > 0:
        height = rows * ROW_HEIGHT
        sites = int((min(max_width, max_area / (height + 2 * MARGIN_Y)) - 2 * MARGIN_X) / SITE_WIDTH + 1e-9)
        if sites > 0:
            return sites * SITE_WIDTH, height
        rows -= 1
    sys.exit("floorplan: no die fits the bounds")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--output", default="flow/floorplan.mk")
    parser.add_argument("--limits", help="limits file whose die goals bound the outline (derivatives)")
    args = parser.parse_args()

    areas = liberty_areas(CELL_LIB)
    counts = netlist_cells(args.netlist)
    sizes = {master: sram_size(master) for master in SRAMS if counts.get(master)}
    macro_count = sum(counts.get(master, 0) for master in SRAMS)
    if macro_count != SRAM_COUNT:
        sys.exit(f"floorplan: expected {SRAM_COUNT} SRAMs of {', '.join(SRAMS)}, found {macro_count}")
    macro_area = sum(counts[master] * width * height for master, (width, height) in sizes.items())
    macro_width = max(width for width, _ in sizes.values())
    macro_height = max(height for _, height in sizes.values())
    cell_area = scan_cell_area(counts, areas)
    if args.limits:
        width, height = largest_die(*die_goals(args.limits))
        source = f"the die goals of {args.limits} and the synthesized netlist"
    else:
        width, height = outline(cell_area, macro_area)
        source = "the synthesized netlist"

    # four macros and three gaps in a row, two rows of the tallest SRAM with a band between them
    row_length = 4 * macro_width + 3 * MACRO_SPACING
    if width < row_length + 100.0 or height < 2 * macro_height + 200.0:
        sys.exit(f"floorplan: a {width:.2f} x {height:.2f} um core cannot hold the SRAM rows")

    die_width = width + 2 * MARGIN_X
    die_height = height + 2 * MARGIN_Y
    utilization = 100.0 * (cell_area + macro_area) / (width * height)
    cells = sum(count for master, count in counts.items() if master not in SRAMS)

    with open(args.output, "w") as out:
        out.write(f"# Generated by scripts/floorplan.py from {source}; do not edit.\n")
        out.write(f"# {cells} cells, {cell_area:.0f} um2 with scan flip-flops, "
                  f"{macro_count} SRAMs {macro_area:.0f} um2, {utilization:.1f}% of the core\n")
        out.write(f"export DIE_AREA = 0 0 {die_width:.2f} {die_height:.2f}\n")
        out.write(f"export CORE_AREA = {MARGIN_X:.2f} {MARGIN_Y:.2f} "
                  f"{MARGIN_X + width:.2f} {MARGIN_Y + height:.2f}\n")
    print(f"core {width:.2f} x {height:.2f} um, die {die_width:.2f} x {die_height:.2f} um, "
          f"utilization {utilization:.1f}%, written to {args.output}")


if __name__ == "__main__":
    main()
