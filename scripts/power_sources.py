#!/usr/bin/env python3
"""Print the [power] sources of a layout's power file (signoff/psoct_engine.power.toml,
signoff/psoct_engine_compact.power.toml or signoff/psoct_engine_deep.power.toml) from its DEF.

The top level feeds each TopMetal1 strap of VDD and VSS at its north and south
ends, 1 um inside the die, so each strap gives two sources.
"""

import re
import sys


def straps(path):
    text = open(path).read()
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    top = int(die.group(4)) / units
    found = {"VDD": set(), "VSS": set()}
    for net in found:
        block = re.search(r"^\s*-\s+%s\b(.*?);\s*$" % net, text.split("SPECIALNETS")[1], re.S | re.M)
        if block is None:
            raise SystemExit(f"no special net {net}")
        for match in re.finditer(r"TopMetal1\s+\d+\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)", block.group(1)):
            x = int(match.group(1))
            if match.group(3) in ("*", match.group(1)):
                found[net].add(x / units)
    if not found["VDD"] or not found["VSS"]:
        raise SystemExit("no TopMetal1 straps found")
    return found, top


def main():
    found, top = straps(sys.argv[1])
    for net in ("VDD", "VSS"):
        print(f"sources.{net} = [")
        for x in sorted(found[net]):
            print(f'  ["TopMetal1", {x:.2f}, 1.0], ["TopMetal1", {x:.2f}, {top - 1.0:.2f}],')
        print("]")


if __name__ == "__main__":
    main()
