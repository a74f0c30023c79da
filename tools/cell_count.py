#!/usr/bin/env python3
"""Sum a synthesis cell report into cells without buffers, flip-flops and area."""
import argparse
import re
import sys

ROW = re.compile(r"^\s*(\d+)\s+([\d.]+)\s+(\S+)\s*$")


def count(path):
    cells = flops = 0
    cell_area = macro_area = 0.0
    with open(path) as report:
        for line in report:
            match = ROW.match(line)
            if not match:
                continue
            number, area, name = int(match[1]), float(match[2]), match[3]
            if name == "cells":
                continue
            if not name.startswith("sg13g2_"):
                macro_area += area
                continue
            cell_area += area
            if re.match(r"sg13g2_(buf|tiehi|tielo)", name):
                continue
            cells += number
            if re.match(r"sg13g2_s?df", name):
                flops += number
    return cells, flops, cell_area, macro_area


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--csv-row", metavar="PIXEL_CYCLES",
                        help="print one CSV row for the trial table")
    args = parser.parse_args()
    cells, flops, cell_area, macro_area = count(args.report)
    if args.csv_row:
        print(f"{args.csv_row},{cells},{flops},{cell_area:.0f},{cell_area + macro_area:.0f}")
    else:
        print(f"cells without buffers and ties  {cells}")
        print(f"flip-flops                      {flops}")
        print(f"standard cell area (um2)        {cell_area:.0f}")
        print(f"area with macros (um2)          {cell_area + macro_area:.0f}")


if __name__ == "__main__":
    sys.exit(main())
