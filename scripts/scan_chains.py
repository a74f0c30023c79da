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

# Repair may put buffers, delay cells and inverter pairs on a scan net.
BUFFER = re.compile(r"^sg13g2_(buf|dlygate)\w*$")
INVERTER = re.compile(r"^sg13g2_inv_\w+$")


def read_netlist(path):
    """Scan flip-flops by the net on their SCD pin, buffers and inverters by input, and scan_out sources.

    Each buffer or inverter output comes with 0 or 1 for its inversion.
    """
    with open(path) as stream:
        text = stream.read()
    flops_by_scan_input = {}
    buffers_by_input = {}
    for match in CELL.finditer(text):
        master, name, body = match.groups()
        pins = dict(PIN.findall(body))
        if "SCD" in pins and "Q" in pins:
            flops_by_scan_input.setdefault(pins["SCD"], []).append((name, pins["Q"]))
        elif BUFFER.match(master) and "A" in pins and "X" in pins:
            buffers_by_input.setdefault(pins["A"], []).append((pins["X"], 0))
        elif INVERTER.match(master) and "A" in pins and "Y" in pins:
            buffers_by_input.setdefault(pins["A"], []).append((pins["Y"], 1))
    outputs = {int(index): net for index, net in ASSIGN.findall(text)}
    return flops_by_scan_input, buffers_by_input, outputs


def trace(netlist):
    """Flip-flops of each chain in shift order and whether the chain inverts; an error for a chain
    that does not reach its port."""
    flops_by_scan_input, buffers_by_input, outputs = read_netlist(netlist)
    chains = {}
    inversions = {}
    for index in range(CHAINS):
        net = f"scan_in[{index}]"
        end = outputs.get(index, f"scan_out[{index}]")
        members = []
        inverted = 0
        seen = set()
        while True:
            if net in seen:
                raise ValueError(f"chain {index} loops at {net}")
            seen.add(net)
            reached = [(net, 0)]
            for reached_net, parity in reached:
                reached.extend((output, parity ^ inversion)
                               for output, inversion in buffers_by_input.get(reached_net, []))
            ends = [parity for reached_net, parity in reached if reached_net == end]
            if ends:
                inverted ^= ends[0]
                break
            flops = [(flop, parity) for reached_net, parity in reached
                     for flop in flops_by_scan_input.get(reached_net, [])]
            if not flops:
                raise ValueError(f"chain {index} ends at {net} after {len(members)} flip-flops, "
                                 f"short of scan_out[{index}]")
            if len(flops) > 1:
                raise ValueError(f"chain {index} forks at {net}")
            (name, q_net), parity = flops[0]
            members.append(name)
            inverted ^= parity
            net = q_net
        chains[index] = members
        inversions[index] = inverted
    return chains, inversions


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
        traced, inversions = trace(args.netlist) if args.netlist else (None, None)
    except (OSError, ValueError) as error:
        sys.exit(f"scan chains: {error}")

    lines = []
    mismatches = 0
    for index in range(CHAINS):
        if logged and traced is not None and logged[index][0] != len(traced[index]):
            print(f"chain {index}: {logged[index][0]} flip-flops stitched, {len(traced[index])} in the netlist")
            mismatches += 1
        length = logged[index][0] if logged else len(traced[index])
        inverted = inversions[index] if inversions else 0
        clock = f" on {logged[index][1]}" if logged else ""
        print(f"chain {index}: {length} flip-flops{clock}{', inverting' if inverted else ''}")
        lines.append(f"{length} {inverted}\n")
    if mismatches:
        sys.exit(f"scan chains: {mismatches} chains differ between the log and the netlist")

    with open(args.output, "w") as stream:
        stream.write("".join(lines))


if __name__ == "__main__":
    main()
