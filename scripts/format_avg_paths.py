#!/usr/bin/env python3
"""Table of the averaging network's worst setup paths, with wire and cell delay apart."""

import argparse
import csv
import re
import sys

UNIT = "u_avg."


def short(name):
    """A pin name without the synthesis suffix of its register."""
    return re.sub(r"\$_\w+?_(?=/)", "", name)


def kind(start, end):
    inside_start = start.startswith(UNIT)
    inside_end = end.startswith(UNIT)
    if inside_start and inside_end:
        return "within"
    if inside_end:
        return "into"
    if inside_start:
        return "out of"
    return "through"


def read_paths(path):
    with open(path) as stream:
        lines = stream.read().splitlines()
    if not lines or not lines[0].startswith("# parasitics:"):
        raise ValueError(f"{path}: no parasitics line")
    parasitics = lines[0].split(":", 1)[1].strip()
    rows = list(csv.DictReader(lines[1:], delimiter="\t"))
    if not rows:
        raise ValueError(f"{path}: no paths")
    for row in rows:
        for key in ("slack_ns", "arrival_ns", "launch_ns", "cell_ns", "wire_ns", "length_um"):
            row[key] = float(row[key])
        row["cells"] = int(row["cells"])
    return parasitics, rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("paths", help="table written by the path report script")
    args = parser.parse_args()

    try:
        parasitics, rows = read_paths(args.paths)
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"averaging network paths: {error}")

    print(f"Worst setup paths through u_avg, slow corner, parasitics {parasitics}")
    if parasitics.startswith("estimated"):
        print("Note: wire delays are estimates from placement; rerun on the routed database.")
    print("The clock column is the launch clock's arrival at the startpoint, counted as neither cell nor wire.")
    print()
    print(f"{'':>3} {'slack':>7} {'clock':>7} {'cell':>7} {'wire':>7} {'wire':>5} {'cells':>5} {'length':>7}  "
          f"{'kind':<8} start -> end")
    print(f"{'':>3} {'ns':>7} {'ns':>7} {'ns':>7} {'ns':>7} {'%':>5} {'':>5} {'um':>7}")
    for rank, row in enumerate(rows, start=1):
        data = row["cell_ns"] + row["wire_ns"]
        share = 100.0 * row["wire_ns"] / data if data > 0 else 0.0
        print(f"{rank:>3} {row['slack_ns']:>7.3f} {row['launch_ns']:>7.3f} {row['cell_ns']:>7.3f} {row['wire_ns']:>7.3f} "
              f"{share:>5.1f} {row['cells']:>5} {row['length_um']:>7.0f}  {kind(row['start'], row['end']):<8} "
              f"{short(row['start'])} -> {short(row['end'])}")

    wire = sum(row["wire_ns"] for row in rows)
    cell = sum(row["cell_ns"] for row in rows)
    print()
    print(f"{len(rows)} paths: worst slack {min(row['slack_ns'] for row in rows):.3f} ns, "
          f"wire {100.0 * wire / (wire + cell):.2f}% of their delay, "
          f"longest {max(row['length_um'] for row in rows):.0f} um")


if __name__ == "__main__":
    main()
