#!/usr/bin/env python3
"""Hold cells of a routed netlist by the class of path that they delay, with their power."""

import argparse
import collections
import csv
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
OUTPUTS = {"X", "Y", "GCLK", "Q", "Q_N"}
CLOCKS = ("clk", "s_axil_aclk")
BUFFER = re.compile(r"sg13g2_(buf|dlygate)")
FLOP = re.compile(r"sg13g2_s?df")
CLOCK_CELL = re.compile(r"sg13g2_(buf|inv|dlygate|s?lgcp)")
CLASSES = ["scan shift", "clk and s_axil_aclk pair", "SRAM pins", "other functional"]


def read_netlist(path):
    text = open(path).read()
    cells = {}
    driver = {}
    loads = collections.defaultdict(list)
    for cell, name, body in INSTANCE.findall(text):
        if cell in ("module", "input", "output", "wire"):
            continue
        name = name.strip()
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
        cells[name] = (cell, pins)
        for pin, net in pins.items():
            if pin in OUTPUTS or pin.startswith("A_DOUT"):
                driver[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    if not cells:
        raise SystemExit(f"no cells in {path}")
    return cells, driver, loads


def read_power(path):
    with open(path) as table:
        return {row["instance"]: float(row["total_w"]) for row in csv.DictReader(table, delimiter="\t")}


class Netlist:
    def __init__(self, cells, driver, loads):
        self.cells = cells
        self.driver = driver
        self.loads = loads
        self.domain_memo = {}
        self.source_memo = {}

    def input_net(self, name):
        cell, pins = self.cells[name]
        return pins.get("A", pins.get("CLK"))

    def clock_domain(self, flop):
        net = self.cells[flop][1]["CLK"]
        for _ in range(200):
            if net in CLOCKS:
                return net
            if net not in self.driver:
                break
            name, _ = self.driver[net]
            if not CLOCK_CELL.match(self.cells[name][0]):
                break
            net = self.input_net(name)
        raise SystemExit(f"clock of {flop} not traced to a clock port")

    def domains(self, net):
        """Clock domains of the registers in the fan-in cone of a net, 'port' for an input."""
        if net in self.source_memo:
            return self.source_memo[net]
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in self.source_memo:
                continue
            if current not in self.driver:
                self.source_memo[current] = frozenset() if current.startswith("1'b") else frozenset(["port"])
                continue
            name, _ = self.driver[current]
            cell, pins = self.cells[name]
            if FLOP.match(cell):
                self.source_memo[current] = frozenset([self.clock_domain(name)])
                continue
            if cell.startswith("RM_IHPSG13"):
                self.source_memo[current] = frozenset(["clk"])
                continue
            inputs = [n for pin, n in pins.items() if pin not in OUTPUTS]
            if expanded:
                result = set()
                for n in inputs:
                    result |= self.source_memo.get(n, frozenset())
                self.source_memo[current] = frozenset(result)
            else:
                stack.append((current, True))
                stack.extend((n, False) for n in inputs if n not in self.source_memo)
        return self.source_memo[net]

    def sinks(self, name):
        """Pins reached from a cell's output through buffers alone."""
        found = []
        stack = [name]
        while stack:
            current = stack.pop()
            pins = self.cells[current][1]
            net = pins.get("X", pins.get("Y"))
            if not self.loads.get(net):
                found.append((None, net))
            for load, pin in self.loads.get(net, []):
                if BUFFER.match(self.cells[load][0]):
                    stack.append(load)
                else:
                    found.append((load, pin))
        return found

    def source(self, name):
        """The net that feeds a buffer chain, above every buffer."""
        net = self.input_net(name)
        while net in self.driver and BUFFER.match(self.cells[self.driver[net][0]][0]):
            net = self.input_net(self.driver[net][0])
        return net


def classify(netlist, name):
    sinks = netlist.sinks(name)
    if all(load is None for load, _ in sinks):
        return "other functional", "output port"
    sinks = [(load, pin) for load, pin in sinks if load is not None]
    if any(netlist.cells[load][0].startswith("RM_IHPSG13") for load, _ in sinks):
        return "SRAM pins", ""
    flop_pins = [(load, pin) for load, pin in sinks if FLOP.match(netlist.cells[load][0])]
    if flop_pins and len(flop_pins) == len(sinks) and all(pin == "SCD" for _, pin in flop_pins):
        return "scan shift", ""
    sources = netlist.domains(netlist.source(name))
    sink_domains = {netlist.clock_domain(load) for load, pin in flop_pins}
    if sink_domains and any(domain in CLOCKS and domain not in sink_domains for domain in sources):
        return "clk and s_axil_aclk pair", ""
    if "port" in sources:
        return "other functional", "input port"
    if flop_pins and all(pin == "RESET_B" for _, pin in flop_pins):
        return "other functional", "reset"
    return "other functional", ""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("power", help="instances.tsv of the sign-off power check")
    parser.add_argument("--prefix", default="hold")
    args = parser.parse_args()

    cells, driver, loads = read_netlist(args.netlist)
    power = read_power(args.power)
    netlist = Netlist(cells, driver, loads)
    pattern = re.compile(re.escape(args.prefix) + r"\d+$")
    holds = sorted(name for name in cells if pattern.match(name))
    if not holds:
        raise SystemExit(f"no cells named {args.prefix}N in {args.netlist}")
    missing = [name for name in holds if name not in power]
    if missing:
        raise SystemExit(f"{len(missing)} hold cells without power, first {missing[0]}")

    count = collections.Counter()
    watts = collections.Counter()
    notes = collections.Counter()
    for name in holds:
        group, note = classify(netlist, name)
        count[group] += 1
        watts[group] += power[name]
        if note:
            notes[(group, note)] += 1

    print(f"{'class':28s} {'cells':>6s} {'mW':>7s}")
    for group in CLASSES:
        print(f"{group:28s} {count[group]:6d} {watts[group] * 1e3:7.3f}")
    print(f"{'all':28s} {len(holds):6d} {sum(watts.values()) * 1e3:7.3f}")
    for (group, note), number in sorted(notes.items()):
        print(f"  of {group}: {number} on {note} paths")
    return 0


if __name__ == "__main__":
    sys.exit(main())
