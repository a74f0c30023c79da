#!/usr/bin/env python3
"""Copy a netlist with one instance given another cell of the same pins, as a bad input for the equivalence check."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--cell", required=True, help="cell to change")
    parser.add_argument("--to", required=True, help="cell put in its place")
    parser.add_argument("--instance", help="instance to change; the first of --cell when not given")
    args = parser.parse_args()

    text = open(args.netlist).read()
    name = re.escape(args.instance) if args.instance else r"\S+"
    pattern = re.compile(rf"^(\s*){re.escape(args.cell)}(\s+{name}\s*\()", re.M)
    match = pattern.search(text)
    if not match:
        sys.exit(f"no instance of {args.cell} {args.instance or ''} in {args.netlist}")

    sys.stderr.write(f"changed {match.group(2).strip(' (')} from {args.cell} to {args.to}\n")
    sys.stdout.write(text[:match.start()] + match.group(1) + args.to + match.group(2) + text[match.end():])


if __name__ == "__main__":
    main()
