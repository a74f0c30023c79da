#!/usr/bin/env python3
"""Finish the block's abstract: the supply layer is obstructed only between its straps."""

import argparse
import re
import sys


def layer_spacing(tech_lef, layer):
    text = open(tech_lef).read()
    block = re.search(r"^LAYER %s\b(.*?)^END %s\b" % (layer, layer), text, re.S | re.M)
    return float(re.search(r"^\s*SPACING\s+([\d.]+)\s*;", block.group(1), re.M).group(1))


def supply_straps(lef, layer):
    """x ranges of the supply pins' shapes on the layer, merged where they touch."""
    ranges = []
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", lef, re.S | re.M):
        if not re.search(r"USE (POWER|GROUND)", pin.group(2)):
            continue
        for port_layer, rects in re.findall(r"LAYER (\S+) ;\n((?:\s+RECT [^;]+;\n)+)", pin.group(2)):
            if port_layer != layer:
                continue
            for rect in re.findall(r"RECT\s+([-\d.]+) [-\d.]+ ([-\d.]+) [-\d.]+", rects):
                ranges.append((float(rect[0]), float(rect[1])))
    merged = []
    for low, high in sorted(ranges):
        if merged and low <= merged[-1][1]:
            merged[-1] = (merged[-1][0], max(merged[-1][1], high))
        else:
            merged.append((low, high))
    return merged


def gaps(straps, width, spacing):
    edges = [(None, 0.0)] + straps + [(width, None)]
    found = []
    for left, right in zip(edges, edges[1:]):
        low = left[1] + spacing if left[0] is not None else 0.0
        high = right[0] - spacing if right[1] is not None else width
        if high > low:
            found.append((low, high))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="abstract written by the router")
    parser.add_argument("--tech", required=True, help="technology LEF, for the layer's spacing")
    parser.add_argument("--layer", default="TopMetal1")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    lef = open(args.lef).read()
    width, height = (float(v) for v in re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", lef).groups())
    straps = supply_straps(lef, args.layer)
    if not straps:
        sys.exit("abstract_lef: no supply pins on %s in %s" % (args.layer, args.lef))
    spacing = layer_spacing(args.tech, args.layer)

    # The router closes the layer over the whole block, pins included, which would keep the top's
    # vias off the straps. Only the straps use the layer here, so we close the gaps between them
    # instead, a spacing away from each strap.
    obstruction = re.search(r"^  OBS\n(.*?)^  END\n", lef, re.S | re.M)
    layers = re.split(r"(?m)^(?=    LAYER )", obstruction.group(1))
    kept = [part for part in layers if part and not part.startswith("    LAYER %s ;" % args.layer)]
    closed = "    LAYER %s ;\n" % args.layer + "".join(
        "     RECT  %.3f 0 %.3f %.3f ;\n" % (low, high, height)
        for low, high in gaps(straps, width, spacing))
    lef = lef[:obstruction.start(1)] + "".join(kept) + closed + lef[obstruction.end(1):]

    with open(args.output, "w") as output:
        output.write(lef)
    print("%s: %d straps on %s, %d gaps closed" % (args.output, len(straps), args.layer,
                                                  len(gaps(straps, width, spacing))))


if __name__ == "__main__":
    main()
