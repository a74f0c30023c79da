#!/usr/bin/env python3
"""Write a flat netlist without its spare cells (instances named spare_*), for the equivalence job.

A net that a spare drove and another cell still reads (the next scan input of a chain) is tied
low, since the checker refuses an undriven net that it compares.
"""
import re
import sys

OUTPUTS = {"X", "Y", "Q", "Q_N", "L_LO", "L_HI"}


def main():
    text = open(sys.argv[1]).read()
    instance = re.compile(r"^\s*\w+\s+\\?spare_\w*\s*\((.*?)\);\n", re.S | re.M)
    driven = set()
    for match in instance.finditer(text):
        for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)", match[1]):
            if pin in OUTPUTS:
                driven.add(net.strip())
    text, count = instance.subn("", text)
    if count == 0:
        sys.exit("remove_spares: no spare cell in " + sys.argv[1])
    tied = 0
    for net in driven:
        text, found = re.subn(r"\(\s*" + re.escape(net) + r"\s*\)", "(1'b0)", text)
        tied += found
    sys.stderr.write(f"remove_spares: {count} spare cells removed, {tied} of their loads tied low\n")
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
