#!/usr/bin/env python3
"""Write a flat netlist without its spare cells (instances named spare_*), for the equivalence job.

A net that a spare drove and another cell still reads (the next scan input of a chain) is tied
low, since the checker refuses an undriven net that it compares. With --keep, the spares that a
metal patch put to use stay, with any tie cell that one of them still reads.
"""
import argparse
import re
import sys

OUTPUTS = {"X", "Y", "Q", "Q_N", "L_LO", "L_HI"}
INSTANCE = re.compile(r"^\s*\w+\s+\\?(spare_\w*)\s*\((.*?)\);\n", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--keep", help="list of cells that stay, one a line; names of other cells are skipped")
    args = parser.parse_args()

    text = open(args.netlist).read()
    spares = {}
    for match in INSTANCE.finditer(text):
        pins = [(pin, net.strip()) for pin, net in PIN.findall(match[2])]
        spares[match[1]] = pins
    if not spares:
        sys.exit("remove_spares: no spare cell in " + args.netlist)

    kept = set()
    if args.keep:
        listed = {line.strip().lstrip("\\") for line in open(args.keep) if line.strip()}
        kept = {name for name in listed if name.startswith("spare_")}
        missing = sorted(kept - set(spares))
        if missing:
            sys.exit(f"remove_spares: {len(missing)} listed spares are not in {args.netlist}: {' '.join(missing[:4])}")
        read = {net for name in kept for pin, net in spares[name] if pin not in OUTPUTS}
        kept |= {name for name, pins in spares.items()
                 if all(pin in OUTPUTS for pin, net in pins) and any(net in read for pin, net in pins)}

    driven = {net for name, pins in spares.items() if name not in kept for pin, net in pins if pin in OUTPUTS}
    text, count = INSTANCE.subn(lambda match: match[0] if match[1] in kept else "", text)
    count -= len(kept)
    tied = 0
    for net in driven:
        text, found = re.subn(r"\(\s*" + re.escape(net) + r"\s*\)", "(1'b0)", text)
        tied += found
    sys.stderr.write(f"remove_spares: {count} spare cells removed, {len(kept)} kept, {tied} of their loads tied low\n")
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
