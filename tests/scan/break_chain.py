#!/usr/bin/env python3
"""Copy of a stitched netlist with one scan chain cut in the middle, for the scan shift testbench."""

import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "scripts"))

import scan_chains  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, default=3)
    args = parser.parse_args()

    members = scan_chains.trace(args.netlist)[args.chain]
    victim = members[len(members) // 2]
    text = pathlib.Path(args.netlist).read_text()

    # The cut flip-flop shifts in a constant 0 in place of its predecessor's bit.
    match = re.search(r"\s" + re.escape(victim) + r"\s*\(", text)
    if not match:
        sys.exit(f"break chain: {victim} not found")
    start = match.start()
    end = text.index(");", start)
    instance, count = re.subn(r"\.SCD\(\s*(\\\S+|[^()\s]+)\s*\)", ".SCD(1'b0)", text[start:end])
    if count != 1:
        sys.exit(f"break chain: no scan input on {victim}")
    pathlib.Path(args.output).write_text(text[:start] + instance + text[end:])
    print(f"chain {args.chain} cut at flip-flop {len(members) // 2 + 1} of {len(members)} ({victim})")


if __name__ == "__main__":
    main()
