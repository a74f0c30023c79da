#!/usr/bin/env python3
"""Functional patch from one synthesized netlist to the next, as a Tcl file for the layout ECO."""

import argparse
import random
import re
import sys
from collections import defaultdict

sys.setrecursionlimit(200000)

CELL = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\(\s*(\{.*?\}|\\\S+\s|[^()\s]+)\s*\)", re.DOTALL)
NET = re.compile(r"\\\S+|[^\s,{}]+")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}

# Plain flip-flops and their scan twins, as the flow swaps them after the floorplan.
SCAN_TWIN = {
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
}
TREE_CELL = re.compile(r"^sg13g2_(buf|inv|clkbuf|clkinv|dlygate)")
GENERATED = re.compile(r"^_\d+_$")
WIDTH = 4096


class Library:
    """Pin directions and output functions of the Liberty cells; sequential cells and macros
    have no function and bound the cones."""

    def __init__(self, paths):
        self.direction = defaultdict(dict)
        self.function = defaultdict(dict)
        self.sequential = set()
        for path in paths:
            self._read(path)

    def _read(self, path):
        cell = pin = None
        with open(path) as stream:
            for line in stream:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*(pin|bus)\s*\(\s*\"?(\w+)", line)
                if match:
                    pin = match.group(2)
                    continue
                if re.match(r"\s*(ff|latch|statetable)\s*\(", line) or "clock_gating_integrated_cell" in line:
                    self.sequential.add(cell)
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
                if match and cell:
                    self.direction[cell][pin] = match.group(1)
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    self.function[cell][pin] = match.group(1)
        for cell in self.direction:
            if cell.startswith("RM_"):
                self.sequential.add(cell)

    def pin_direction(self, cell, pin):
        return self.direction[cell].get(re.sub(r"\[\d+\]$", "", pin))

    def is_boundary(self, cell):
        return cell in self.sequential


class Netlist:
    def __init__(self, path, library):
        self.library = library
        self.path = path
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        with open(path) as stream:
            text = stream.read()
        for match in CELL.finditer(text):
            master, name, body = match.groups()
            if master in KEYWORDS:
                continue
            pins = {}
            for pin, net in PIN.findall(body):
                net = net.strip()
                if net.startswith("{"):
                    for index, bit in enumerate(reversed(NET.findall(net[1:-1]))):
                        pins[f"{pin}[{index}]"] = bit
                else:
                    pins[pin] = net
            self.cells[name.strip()] = (master, pins)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if library.pin_direction(master, pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def master(self, name):
        return self.cells[name][0]

    def is_register(self, name):
        return self.master(name) in SCAN_TWIN

    def boundary_inputs(self, name):
        master, pins = self.cells[name]
        return {pin: net for pin, net in pins.items()
                if self.library.pin_direction(master, pin) == "input"}


class Simulator:
    """Bit-parallel random simulation of the combinational cones between boundaries. Boundary
    outputs and input ports draw the same random words in both netlists, by name. A change that
    the words miss leaves the patch short, which the equivalence check of the layout then finds."""

    def __init__(self, netlist, words):
        self.netlist = netlist
        self.words = words
        self.values = {}
        self.mask = (1 << WIDTH) - 1

    def value(self, net):
        if net in self.values:
            return self.values[net]
        source = self.netlist.driver.get(net)
        if source is None:
            key = ("port", net)
        else:
            name, pin = source
            master, pins = self.netlist.cells[name]
            if self.netlist.library.is_boundary(master):
                key = (name, pin)
            else:
                key = None
        if key is not None:
            result = self.words.setdefault(key, random.getrandbits(WIDTH))
        else:
            function = self.netlist.library.function[master][pin]
            expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
            scope = {}
            for input_pin in re.findall(r"[A-Za-z_]\w*", expression):
                scope[input_pin] = self.value(pins[input_pin])
            if expression.strip() in ("0", "1"):
                result = self.mask if expression.strip() == "1" else 0
            else:
                result = eval(expression, {"__builtins__": {}}, scope) & self.mask
        self.values[net] = result
        return result


def clock_source(netlist, net):
    """Port or clock gate output that a clock net comes from, through buffers and inverters."""
    while True:
        source = netlist.driver.get(net)
        if source is None:
            return ("port", net)
        name, pin = source
        master, pins = netlist.cells[name]
        if TREE_CELL.match(master):
            net = pins["A"]
        else:
            return (name, pin)


def changed_endpoints(old, new):
    """Register and macro input pins whose function differs, and registers that only the new
    netlist has."""
    words = {}
    old_sim = Simulator(old, words)
    new_sim = Simulator(new, words)
    added = []
    changed = []
    for name, (master, pins) in new.cells.items():
        if not new.library.is_boundary(master):
            continue
        if name not in old.cells:
            if not new.is_register(name):
                sys.exit(f"eco patch: {name} ({master}) is new and no flip-flop")
            added.append(name)
            continue
        old_pins = old.boundary_inputs(name)
        for pin, net in new.boundary_inputs(name).items():
            if pin == "CLK" or pin.endswith("_CLK"):
                new_clock = clock_source(new, net)
                old_clock = clock_source(old, old_pins.get(pin, ""))
                if new_clock[0] == "port" or new.library.is_boundary(new.master(new_clock[0])):
                    if new_clock != old_clock:
                        sys.exit(f"eco patch: the clock of {name} changed")
                    continue
            if pin not in old_pins or new_sim.value(net) != old_sim.value(old_pins[pin]):
                changed.append((name, pin))
    for name in old.cells:
        if old.library.is_boundary(old.master(name)) and name not in new.cells:
            sys.exit(f"eco patch: {name} is gone from the new netlist; the patch only adds and rewires")

    # Cells that the RTL instantiates keep their names in the database, so a cone stops at one
    # whose outputs are unchanged instead of copying it.
    kept = set()
    for name, (master, pins) in new.cells.items():
        if new.library.is_boundary(master) or GENERATED.match(name) or name not in old.cells:
            continue
        if old.master(name) != master:
            continue
        outputs = [pin for pin in pins if new.library.pin_direction(master, pin) == "output"]
        if all(new_sim.value(pins[pin]) == old_sim.value(old.cells[name][1][pin]) for pin in outputs):
            kept.add(name)
    return added, changed, kept


def cone(netlist, nets, kept):
    """Combinational cells behind the nets, up to boundaries and ports, in an order in which
    every cell comes after the cells that drive it."""
    order = []
    seen = set()

    def visit(net):
        source = netlist.driver.get(net)
        if source is None:
            return
        name, _ = source
        master, pins = netlist.cells[name]
        if name in seen or name in kept or netlist.library.is_boundary(master):
            return
        seen.add(name)
        for pin, input_net in pins.items():
            if netlist.library.pin_direction(master, pin) == "input":
                visit(input_net)
        order.append(name)

    for net in nets:
        visit(net)
    return order


def database_name(name):
    """Name as the database holds it: an escaped identifier keeps its brackets escaped, so that
    they do not read as a bus index."""
    if name.startswith("\\"):
        return re.sub(r"([\[\]])", r"\\\1", name[1:])
    return name


def tcl_word(name, prefix=""):
    text = prefix + database_name(name)
    return "{" + text + "}" if re.search(r"[\[\]$\\\s;{}\"]", text) else text


class Writer:
    def __init__(self, new, added, kept, prefix):
        self.new = new
        self.added = set(added)
        self.kept = kept
        self.prefix = prefix
        self.lines = []

    def reference(self, net):
        """How the ECO script finds a net of the new netlist in the database."""
        source = self.new.driver.get(net)
        if source is None:
            return f"port {tcl_word(net)}"
        name, pin = source
        master = self.new.master(name)
        if self.new.library.is_boundary(master) or name in self.kept:
            if name in self.added:
                return f"new {tcl_word(net)}"
            return f"pin {tcl_word(name)} {pin}"
        return f"new {tcl_word(net, self.prefix + 'net_')}"

    def emit(self, *words):
        self.lines.append(" ".join(words))


def verilog_name(name, prefix=""):
    if name.startswith("\\"):
        return "\\" + prefix + name[1:]
    return prefix + name


def verilog_net(name):
    return name + " " if name.startswith("\\") else name


def write_patched(path, old, new, added, changed, kept, cells, prefix, library):
    """The release's synthesized netlist with the same patch: the cones copied, the new flip-flops
    added, the changed endpoints rewired and the dead cells swept. Its gates outside the patch are
    those of the layout, so that the layout can be compared with it gate for gate."""
    def translate(net):
        source = new.driver.get(net)
        if source is None:
            return net
        name, pin = source
        if name in added:
            return net
        if library.is_boundary(new.master(name)) or name in kept:
            return old.cells[name][1][pin]
        return verilog_name(net, prefix + "net_")

    patched = {name: (master, dict(pins)) for name, (master, pins) in old.cells.items()}
    for name, pin in changed:
        patched[name][1][pin] = translate(new.cells[name][1][pin])
    for name in cells:
        master, pins = new.cells[name]
        patched[verilog_name(name, prefix)] = (master, {pin: translate(net) for pin, net in pins.items()})
    for name in added:
        master, pins = new.cells[name]
        patched[name] = (master, {pin: translate(net) for pin, net in pins.items()})

    with open(new.path) as stream:
        text = stream.read()
    header = text[:text.index("\n  wire ")]
    outputs = set()
    for width, names in re.findall(r"^\s*output\s+(\[\d+:0\]\s+)?([^;]+);", header, re.MULTILINE):
        for port in names.split(","):
            port = port.strip()
            size = int(re.search(r"\d+", width).group()) + 1 if width else 0
            outputs.update([f"{port}[{bit}]" for bit in range(size)] if size else [port])

    # sweep
    while True:
        used = set(outputs)
        for master, pins in patched.values():
            used.update(net for pin, net in pins.items() if library.pin_direction(master, pin) == "input")
        dead = [name for name, (master, pins) in patched.items()
                if not library.is_boundary(master) and master in library.function
                and all(net not in used for pin, net in pins.items() if library.pin_direction(master, pin) == "output")]
        if not dead:
            break
        for name in dead:
            del patched[name]

    ports = set(re.findall(r"[\w$]+", header))
    lines = [header]
    wires = sorted({net for master, pins in patched.values() for net in pins.values()
                    if re.sub(r"\[\d+\]$", "", net) not in ports})
    lines.extend(f"  wire {verilog_net(net)};" for net in wires)
    for name, (master, pins) in patched.items():
        buses = defaultdict(dict)
        plain = []
        for pin, net in pins.items():
            match = re.match(r"(\w+)\[(\d+)\]$", pin)
            if match:
                buses[match.group(1)][int(match.group(2))] = net
            else:
                plain.append(f"    .{pin}({verilog_net(net)})")
        for bus, bits in buses.items():
            nets = " , ".join(verilog_net(bits[bit]).strip() + (" " if bits[bit].startswith("\\") else "")
                              for bit in sorted(bits, reverse=True))
            plain.append(f"    .{bus}({{ {nets} }})")
        lines.append(f"  {master} {verilog_net(name)} (\n" + ",\n".join(plain) + "\n  );")
    lines.append("endmodule")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    return len(patched)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="synthesized netlist of the layout's release")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--liberty", required=True, nargs="+", help="Liberty files of the cells and macros")
    parser.add_argument("--prefix", default="eco1_", help="start of the names of new cells and nets")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--output", required=True, help="Tcl file of the patch")
    parser.add_argument("--netlist", help="the old netlist with the patch applied, written here")
    args = parser.parse_args()

    random.seed(args.seed)
    library = Library(args.liberty)
    old = Netlist(args.old, library)
    new = Netlist(args.new, library)
    added, changed, kept = changed_endpoints(old, new)

    # Endpoints by the net that drives them in the new netlist; a net with several changed
    # endpoints drives the root of their shared tree in the database.
    endpoints = defaultdict(list)
    for name, pin in changed:
        endpoints[new.cells[name][1][pin]].append((name, pin))
    for name in added:
        for pin, net in new.boundary_inputs(name).items():
            if pin not in ("CLK", "RESET_B"):
                endpoints[net].append((name, pin))
    cells = cone(new, endpoints, kept)

    writer = Writer(new, added, kept, args.prefix)
    writer.emit(f"# generated by scripts/eco_patch.py from {args.old} and {args.new}; do not edit")
    writer.emit(f"# {len(added)} flip-flops added, {len(changed)} endpoints changed, {len(cells)} cells copied")
    writer.lines.append("")

    # flip-flops, with the roots of the clock and reset trees that they join
    for name in sorted(added):
        master, pins = new.cells[name]
        writer.emit("eco_flop", tcl_word(name), SCAN_TWIN[master], tcl_word(pins["Q"]))
        for pin in ("CLK", "RESET_B"):
            root = clock_source(new, pins[pin])
            if root[0] != "port" and root[0] not in kept and not library.is_boundary(new.master(root[0])):
                sys.exit(f"eco patch: the {pin} tree of {name} starts at {root[0]}, which the database may not hold")
            reference = (f"port {tcl_word(root[1])}" if root[0] == "port"
                         else writer.reference(new.cells[root[0]][1][root[1]]))
            writer.emit("eco_tree_pin", tcl_word(name), pin, "{" + reference + "}")
    writer.lines.append("")

    # copied cells
    for name in cells:
        master, pins = new.cells[name]
        writer.emit("eco_cell", tcl_word(name, args.prefix), master)
        for pin, net in sorted(pins.items()):
            writer.emit("eco_connect", tcl_word(name, args.prefix), pin, "{" + writer.reference(net) + "}")
    writer.lines.append("")

    # endpoints
    for net, pins in sorted(endpoints.items()):
        reference = "{" + writer.reference(net) + "}"
        if len(pins) == 1:
            name, pin = pins[0]
            writer.emit("eco_connect", tcl_word(name), pin, reference)
        else:
            writer.emit("eco_drive_root", reference,
                        "{" + " ".join("{" + tcl_word(name) + " " + pin + "}" for name, pin in sorted(pins)) + "}")

    with open(args.output, "w") as stream:
        stream.write("\n".join(writer.lines) + "\n")

    if args.netlist:
        count = write_patched(args.netlist, old, new, added, changed, kept, cells, args.prefix, library)
        print(f"patched netlist: {count} cells in {args.netlist}")

    replaced = cone(old, {old.cells[name][1][pin] for name, pin in changed}, set())
    kinds = defaultdict(int)
    for name in cells:
        kinds[new.master(name)] += 1
    print(f"{len(added)} flip-flops added, {len(changed)} endpoints changed on {len(endpoints)} nets, "
          f"{len(cells)} cells copied, {len(replaced)} cells in the old cones of the changed endpoints")
    groups = defaultdict(int)
    for name, pin in changed:
        groups[re.sub(r"\[\d+\]", "[]", name.lstrip("\\").split("$")[0]) + "/" + pin] += 1
    print("  changed: " + ", ".join(f"{count} {group}" for group, count in sorted(groups.items())))
    print("  cells: " + ", ".join(f"{count} {master}" for master, count in sorted(kinds.items())))


if __name__ == "__main__":
    main()
