#!/usr/bin/env python3
"""Scan chain lengths of a stitched netlist, from the flow's stitching log and from the netlist."""

import argparse
import re
import sys

CHAINS = 8

CELL = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]+)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+scan_out\[(\d+)\]\s*=\s*(\\\S+|[^;\s]+)\s*;", re.MULTILINE)
STITCH = re.compile(r"scan chain (\d+): (\d+) flip-flops on (\w+)")

# Buffers and delay cells that repair may put on a scan net pass the bit unchanged.
TRANSPARENT = re.compile(r"^sg13g2_(buf|dlygate)\w*$")


def read_netlist(path):
    """Scan flip-flops by the net on their SCD pin, buffers by input, and scan_out sources."""
    with open(path) as stream:
        text = stream.read()
    flops_by_scan_input = {}
    buffers_by_input = {}
    for match in CELL.finditer(text):
        master, name, body = match.groups()
        pins = dict(PIN.findall(body))
        if "SCD" in pins and "Q" in pins:
            flops_by_scan_input.setdefault(pins["SCD"], []).append((name, pins["Q"]))
        elif TRANSPARENT.match(master) and "A" in pins and "X" in pins:
            buffers_by_input.setdefault(pins["A"], []).append(pins["X"])
    outputs = {int(index): net for index, net in ASSIGN.findall(text)}
    return flops_by_scan_input, buffers_by_input, outputs


def trace(netlist):
    """Flip-flops of each chain in shift order; an error for a chain that does not reach its port."""
    flops_by_scan_input, buffers_by_input, outputs = read_netlist(netlist)
    chains = {}
    for index in range(CHAINS):
        net = f"scan_in[{index}]"
        end = outputs.get(index, f"scan_out[{index}]")
        members = []
        seen = set()
        while True:
            if net in seen:
                raise ValueError(f"chain {index} loops at {net}")
            seen.add(net)
            reached = [net]
            for reached_net in reached:
                reached.extend(buffers_by_input.get(reached_net, []))
            if end in reached:
                break
            flops = [flop for reached_net in reached for flop in flops_by_scan_input.get(reached_net, [])]
            if not flops:
                raise ValueError(f"chain {index} ends at {net} after {len(members)} flip-flops, "
                                 f"short of scan_out[{index}]")
            if len(flops) > 1:
                raise ValueError(f"chain {index} forks at {net}")
            members.append(flops[0][0])
            net = flops[0][1]
        chains[index] = members
    return chains


def read_log(path):
    """Chain lengths and clocks as the stitching step reported them."""
    chains = {}
    with open(path) as stream:
        for line in stream:
            match = STITCH.search(line)
            if match:
                chains[int(match.group(1))] = (int(match.group(2)), match.group(3))
    if sorted(chains) != list(range(CHAINS)):
        raise ValueError(f"{path}: stitching lines for chains {sorted(chains)}, expected 0 to {CHAINS - 1}")
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", help="flow log of the stitching step")
    parser.add_argument("--netlist", help="stitched netlist, traced from scan_in to scan_out")
    parser.add_argument("--output", required=True, help="lengths file for the testbench")
    args = parser.parse_args()
    if not args.log and not args.netlist:
        parser.error("give --log, --netlist or both")

    try:
        logged = read_log(args.log) if args.log else None
        traced = trace(args.netlist) if args.netlist else None
    except (OSError, ValueError) as error:
        sys.exit(f"scan chains: {error}")

    lengths = []
    mismatches = 0
    for index in range(CHAINS):
        if logged and traced is not None and logged[index][0] != len(traced[index]):
            print(f"chain {index}: {logged[index][0]} flip-flops stitched, {len(traced[index])} in the netlist")
            mismatches += 1
        length = logged[index][0] if logged else len(traced[index])
        clock = f" on {logged[index][1]}" if logged else ""
        print(f"chain {index}: {length} flip-flops{clock}")
        lengths.append(length)
    if mismatches:
        sys.exit(f"scan chains: {mismatches} chains differ between the log and the netlist")

    with open(args.output, "w") as stream:
        stream.write("".join(f"{length}\n" for length in lengths))


if __name__ == "__main__":
    main()
