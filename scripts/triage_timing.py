#!/usr/bin/env python3
"""Group the worst setup paths of a placed design by unit and by wire length."""

import argparse
import csv
import re
import sys
from collections import defaultdict

# Paths over 1.5 mm are to be broken by a register in the RTL; below 0.5 mm wire hardly counts.
LENGTH_CLASSES = ((500.0, "under 0.5 mm"), (1500.0, "0.5 to 1.5 mm"), (float("inf"), "over 1.5 mm"))


def unit(name):
    """The unit instance of a register pin, or 'port' for a block port."""
    instance = name.rsplit("/", 1)[0] if "/" in name else ""
    if not instance:
        return "port"
    match = re.match(r"\\?(u_\w+)[./]", instance)
    return match.group(1) if match else "top"


def length_class(wire):
    for limit, label in LENGTH_CLASSES:
        if wire < limit:
            return label
    return LENGTH_CLASSES[-1][1]


def read_paths(path):
    with open(path) as stream:
        rows = list(csv.DictReader(stream, delimiter="\t"))
    for row in rows:
        for key in ("slack_ns", "arrival_ns", "wire_ns", "wire_um", "span_um"):
            row[key] = float(row[key])
        row["cells"] = int(row["cells"])
        row["from"] = unit(row["start"])
        row["to"] = unit(row["end"])
    return rows


def table(title, groups):
    print(f"\n{title}")
    print(f"  {'group':<32} {'paths':>6} {'worst ns':>9} {'total ns':>9} {'wire um':>8} {'wire ns':>8} "
          f"{'cells':>6}")
    ordered = sorted(groups.items(), key=lambda item: min(row["slack_ns"] for row in item[1]))
    for name, rows in ordered:
        worst = min(rows, key=lambda row: row["slack_ns"])
        total = sum(min(row["slack_ns"], 0.0) for row in rows)
        print(f"  {name:<32} {len(rows):>6} {worst['slack_ns']:>9.3f} {total:>9.3f} "
              f"{worst['wire_um']:>8.0f} {worst['wire_ns']:>8.3f} {worst['cells']:>6}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("paths", help="paths.tsv of the flow's timing report")
    parser.add_argument("--slack", type=float, default=0.0,
                        help="take paths below this slack in ns (default: failing paths)")
    parser.add_argument("--worst", type=int, default=5, help="paths listed for each unit")
    args = parser.parse_args()

    rows = read_paths(args.paths)
    chosen = [row for row in rows if row["slack_ns"] < args.slack]
    wns = min((row["slack_ns"] for row in rows), default=0.0)
    tns = sum(min(row["slack_ns"], 0.0) for row in rows)
    print(f"endpoints read {len(rows)}, below {args.slack:.2f} ns {len(chosen)}, "
          f"WNS {min(wns, 0.0):.3f} ns, TNS {tns:.3f} ns")
    if not chosen:
        return 0

    by_unit = defaultdict(list)
    by_length = defaultdict(list)
    for row in chosen:
        route = row["to"] if row["from"] == row["to"] else f"{row['from']} -> {row['to']}"
        by_unit[route].append(row)
        by_length[length_class(row["wire_um"])].append(row)
    table("By unit (start -> end)", by_unit)
    table("By wire length along the path", by_length)

    print(f"\nWorst {args.worst} paths of each unit")
    for name, group in sorted(by_unit.items(), key=lambda item: min(r["slack_ns"] for r in item[1])):
        print(f"  {name}")
        for row in sorted(group, key=lambda row: row["slack_ns"])[:args.worst]:
            print(f"    {row['slack_ns']:7.3f} ns  {row['cells']:3d} cells  {row['wire_um']:6.0f} um "
                  f"{row['wire_ns']:6.3f} ns  {row['start']} -> {row['end']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
