#!/usr/bin/env python3
"""Copy of a stitched netlist with one scan chain broken, for the scan shift testbench.

cut: the middle flip-flop shifts in a constant 0. short: the middle flip-flop takes its
predecessor's scan input, so the chain loses one flip-flop. swap: the chain's scan output
changes places with that of another chain, of the same length where there is one.
"""

import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "scripts"))

import scan_chains  # noqa: E402

SCAN_INPUT = re.compile(r"\.SCD\(\s*(\\\S+|[^()\s]+)\s*\)")


def instance_span(text, name):
    match = re.search(r"\s" + re.escape(name) + r"\s*\(", text)
    if not match:
        sys.exit(f"break chain: {name} not found")
    return match.start(), text.index(");", match.start())


def rewire(text, name, scan_input):
    start, end = instance_span(text, name)
    # An escaped name ends at white space, so one is kept before the parenthesis.
    connection = f".SCD({scan_input} )" if scan_input.startswith("\\") else f".SCD({scan_input})"
    instance, count = SCAN_INPUT.subn(lambda match: connection, text[start:end])
    if count != 1:
        sys.exit(f"break chain: no scan input on {name}")
    return text[:start] + instance + text[end:]


def scan_input_of(text, name):
    start, end = instance_span(text, name)
    return SCAN_INPUT.search(text[start:end]).group(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--mode", choices=("cut", "short", "swap"), default="cut")
    args = parser.parse_args()

    chains, _ = scan_chains.trace(args.netlist)
    members = chains[args.chain]
    middle = len(members) // 2
    text = pathlib.Path(args.netlist).read_text()

    if args.mode == "cut":
        text = rewire(text, members[middle], "1'b0")
        print(f"chain {args.chain} cut at flip-flop {middle + 1} of {len(members)} ({members[middle]})")
    elif args.mode == "short":
        text = rewire(text, members[middle], scan_input_of(text, members[middle - 1]))
        print(f"chain {args.chain} skips flip-flop {middle} of {len(members)} ({members[middle - 1]})")
    else:
        # A partner of the same length is the harder case, as only the patterns tell them apart.
        others = [index for index in sorted(chains) if index != args.chain]
        same = [index for index in others if len(chains[index]) == len(members)]
        partner = (same or others)[0]
        # Every reference to the two ports changes places, whether an assignment or a driver pin.
        text = text.replace(f"scan_out[{args.chain}]", "scan_out[SWAPPED]")
        text = text.replace(f"scan_out[{partner}]", f"scan_out[{args.chain}]")
        text = text.replace("scan_out[SWAPPED]", f"scan_out[{partner}]")
        print(f"scan_out[{args.chain}] and scan_out[{partner}] swapped")

    pathlib.Path(args.output).write_text(text)


if __name__ == "__main__":
    main()
