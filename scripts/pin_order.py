#!/usr/bin/env python3
"""Write the block's pin order along each edge from its routed DEF, and hold each pin to its edge."""

import argparse
import re
import sys

# group, edge, end of the edge that the group keeps to, and the ports in it
GROUPS = [
    ("input_stream", "north", "west", re.compile(r"^s_axis_")),
    ("output_stream", "south", "east", re.compile(r"^m_axis_")),
    ("control", "west", None, re.compile(r"^(clk|rst_n|s_axil_\w+|scan_\w+|test_mode)\b")),
]
# edge, coordinate along it and the direction of the order
EDGES = {"north": (0, "west to east"), "south": (0, "west to east"), "west": (1, "south to north"),
         "east": (1, "south to north")}
# the neighbour that each file is written for
NEIGHBOURS = {"north": "the FFT block", "south": "the scan converter",
              "west": "the AXI4-Lite interconnect, clocking, resets and test"}
INTERFACES = [
    ("input_stream", re.compile(r"^s_axis_")),
    ("output_stream", re.compile(r"^m_axis_")),
    ("clock", re.compile(r"^(clk|s_axil_aclk)$")),
    ("reset", re.compile(r"^(rst_n|s_axil_aresetn)$")),
    ("axi4_lite", re.compile(r"^s_axil_")),
    ("test", re.compile(r"^(scan_\w+|test_mode)\b")),
]


def read_pins(path):
    """Pins of the DEF, each with its shapes in um; only the head of the file is read."""
    die = None
    scale = None
    pins = []
    entry = None
    in_pins = False
    with open(path) as lines:
        for line in lines:
            if scale is None and line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                die = [int(v) / scale for v in re.findall(r"-?\d+", line)]
            elif line.startswith("PINS"):
                in_pins = True
            elif line.startswith("END PINS"):
                break
            elif in_pins:
                start = re.match(r"\s*- (\S+) ", line)
                if start:
                    entry = {"name": start.group(1).replace("\\", ""), "shapes": [],
                             "supply": False, "direction": None}
                    pins.append(entry)
                direction = re.search(r"DIRECTION (\w+)", line)
                if direction:
                    entry["direction"] = direction.group(1).lower()
                if "USE POWER" in line or "USE GROUND" in line:
                    entry["supply"] = True
                shape = re.search(r"LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if shape:
                    entry["shapes"].append([shape.group(1)] + [int(v) for v in shape.groups()[1:]])
                place = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if place:
                    if place.group(3) != "N":
                        sys.exit("pin_order: %s is turned (%s)" % (entry["name"], place.group(3)))
                    x, y = int(place.group(1)), int(place.group(2))
                    entry["shapes"] = [[layer, (x + lx) / scale, (y + ly) / scale,
                                        (x + ux) / scale, (y + uy) / scale]
                                       for layer, lx, ly, ux, uy in entry["shapes"]]
    if die is None or not in_pins:
        sys.exit("pin_order: no die area or pins in %s" % path)
    return die, pins


def edges_of(shape, die):
    layer, lx, ly, ux, uy = shape
    found = []
    if abs(uy - die[3]) < 1e-6:
        found.append("north")
    if abs(ly - die[1]) < 1e-6:
        found.append("south")
    if abs(lx - die[0]) < 1e-6:
        found.append("west")
    if abs(ux - die[2]) < 1e-6:
        found.append("east")
    return found


def group_of(name):
    for group, edge, end, pattern in GROUPS:
        if pattern.match(name):
            return group, edge, end
    return None, None, None


def interface_of(name):
    for interface, pattern in INTERFACES:
        if pattern.match(name):
            return interface
    return None


def place_pins(die, pins):
    """Edge entries (name, group, layer, centre, width, direction) and a list of faults."""
    faults = []
    placed = {edge: [] for edge in EDGES}
    for pin in pins:
        if pin["supply"]:
            continue
        group, edge, _ = group_of(pin["name"])
        if group is None:
            faults.append("%s belongs to no group" % pin["name"])
            continue
        if len(pin["shapes"]) != 1:
            faults.append("%s has %d shapes" % (pin["name"], len(pin["shapes"])))
            continue
        shape = pin["shapes"][0]
        found = edges_of(shape, die)
        if len(found) != 1:
            faults.append("%s is on no single edge (%s)" % (pin["name"], ", ".join(found) or "inside"))
            continue
        if found[0] != edge:
            faults.append("%s (%s) is on the %s edge, not the %s edge"
                          % (pin["name"], group, found[0], edge))
        axis = EDGES[found[0]][0]
        low, high = shape[1 + axis], shape[3 + axis]
        placed[found[0]].append((pin["name"], group, shape[0], (low + high) / 2, high - low,
                                 pin["direction"]))
    for edge in placed:
        placed[edge].sort(key=lambda entry: entry[3])
    return placed, faults


def check_groups(die, placed):
    """Each group in one run along its edge, and a stream group at its own end of the edge."""
    faults = []
    for group, edge, end, _ in GROUPS:
        entries = placed[edge]
        members = [index for index, entry in enumerate(entries) if entry[1] == group]
        if not members:
            faults.append("no %s pins on the %s edge" % (group, edge))
            continue
        for entry in entries[members[0]:members[-1] + 1]:
            if entry[1] != group:
                faults.append("%s (%s) lies among the %s pins" % (entry[0], entry[1], group))
        middle = (die[0] + die[2]) / 2
        if end == "west" and entries[members[-1]][3] > middle:
            faults.append("the %s pins reach past the middle of the %s edge" % (group, edge))
        if end == "east" and entries[members[0]][3] < middle:
            faults.append("the %s pins start west of the middle of the %s edge" % (group, edge))
    return faults


def write_edge(output, source, cell, die, edge, entries):
    axis = EDGES[edge][0]
    position = {"north": ("y", die[3]), "south": ("y", die[1]), "west": ("x", die[0])}[edge]
    output.write("# %s pins on the %s edge, for %s\n" % (cell, edge, NEIGHBOURS[edge]))
    output.write("# Written by scripts/pin_order.py from %s. Coordinates in um from the block's "
                 "south-west corner.\n" % source)
    output.write("die %.3f %.3f\n" % (die[2] - die[0], die[3] - die[1]))
    output.write("edge %s %s %.3f %s\n" % (edge, position[0], position[1],
                                           EDGES[edge][1].replace(" ", "_")))
    output.write("# %-20s %-14s %-9s %-9s %9s %6s\n"
                 % ("pin", "interface", "direction", "layer", "xy"[axis], "width"))
    for name, _, layer, centre, width, direction in entries:
        output.write("%-22s %-14s %-9s %-9s %9.3f %6.3f\n"
                     % (name, interface_of(name), direction, layer, centre, width))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--prefix", help="write PREFIX_north.pins, _south.pins and _west.pins; "
                        "all edges to standard output if left out")
    parser.add_argument("--cell", default="psoct_engine", help="the block's cell name, for the headers")
    args = parser.parse_args()

    die, pins = read_pins(args.def_file)
    placed, faults = place_pins(die, pins)
    faults += check_groups(die, placed)
    for edge in ("north", "south", "west"):
        for entry in placed[edge]:
            if interface_of(entry[0]) is None or entry[5] not in ("input", "output"):
                faults.append("%s has no interface or direction" % entry[0])
    if faults:
        for fault in faults:
            print("FAIL: %s" % fault)
        sys.exit(1)

    for edge in ("north", "south", "west"):
        if args.prefix:
            with open("%s_%s.pins" % (args.prefix, edge), "w") as output:
                write_edge(output, args.def_file, args.cell, die, edge, placed[edge])
        else:
            write_edge(sys.stdout, args.def_file, args.cell, die, edge, placed[edge])
    counts = ", ".join("%d %s" % (len(placed[edge]), edge) for edge in ("north", "south", "west"))
    print("PASS: pin order (%s)" % counts, file=sys.stderr)


if __name__ == "__main__":
    main()
