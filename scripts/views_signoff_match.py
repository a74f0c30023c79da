#!/usr/bin/env python3
"""Compare the block's own timing through the views with the sign-off run's worst slacks."""

import argparse
import json
import re
import sys

CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
LINE = re.compile(r"^(\w+) block alone: setup slack (-?[0-9.]+) ns, hold slack (-?[0-9.]+) ns$")


def read_block(path, corner):
    found = None
    with open(path) as log:
        for line in log:
            match = LINE.match(line.strip())
            if match and match.group(1) == corner:
                found = float(match.group(2)), float(match.group(3))
    if found is None:
        raise ValueError(f"{path}: no line '{corner} block alone: ...'")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="the sign-off run's report.json")
    parser.add_argument("--slow", required=True, help="the views check's block log, slow corner")
    parser.add_argument("--fast", required=True, help="the views check's block log, fast corner")
    # the views check's log rounds to 1 ps
    parser.add_argument("--tolerance", type=float, default=0.002, help="ns")
    args = parser.parse_args()

    with open(args.report) as report:
        figures = json.load(report)["figures"]
    failed = 0
    for corner, path in (("slow", args.slow), ("fast", args.fast)):
        views = read_block(path, corner)
        for check, value in zip(("setup", "hold"), views):
            key = f"{check}_slack_func_{CORNERS[corner]}_ns"
            if key not in figures:
                raise ValueError(f"{args.report}: no figure {key}")
            difference = value - figures[key]
            verdict = "PASS" if abs(difference) <= args.tolerance else "FAIL"
            failed += verdict == "FAIL"
            print(f"{verdict} {corner} {check}: views {value:.3f} ns, sign-off {figures[key]:.3f} ns, "
                  f"difference {difference:+.3f} ns")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, json.JSONDecodeError) as error:
        print(f"ERROR {error}")
        sys.exit(2)
