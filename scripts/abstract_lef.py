#!/usr/bin/env python3
"""Clear the abstract's obstructions round its signal pins and open its supply layer over the straps."""

import argparse
import re
import sys


def layer_spacing(tech_lef, layer):
    """Largest spacing that the technology LEF asks on the layer, from SPACING or SPACINGTABLE."""
    text = open(tech_lef).read()
    block = re.search(r"^LAYER %s\b(.*?)^END %s\b" % (layer, layer), text, re.S | re.M).group(1)
    values = [float(v) for v in re.findall(r"^\s*SPACING\s+([\d.]+)", block, re.M)]
    table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH[\d.\s]+(WIDTH.*?);", block, re.S)
    if table:
        for row in re.findall(r"WIDTH\s+[\d.]+((?:\s+[\d.]+)+)", table.group(1)):
            values += [float(v) for v in row.split()]
    return max(values)


def pin_shapes(lef):
    """(pin, supply, layer, x1, y1, x2, y2) of every pin shape."""
    shapes = []
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", lef, re.S | re.M):
        supply = bool(re.search(r"USE (POWER|GROUND)", pin.group(2)))
        for layer, rects in re.findall(r"LAYER (\S+) ;\n((?:\s+RECT [^;]+;\n)+)", pin.group(2)):
            for rect in re.findall(r"RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", rects):
                shapes.append((pin.group(1), supply, layer) + tuple(float(v) for v in rect))
    return shapes


def subtract(rects, window):
    """Rectangles less one window, split into at most four pieces each."""
    wx1, wy1, wx2, wy2 = window
    kept = []
    for x1, y1, x2, y2 in rects:
        if x1 >= wx2 or x2 <= wx1 or y1 >= wy2 or y2 <= wy1:
            kept.append((x1, y1, x2, y2))
            continue
        pieces = [(x1, y1, wx1, y2), (wx2, y1, x2, y2),
                  (max(x1, wx1), y1, min(x2, wx2), wy1), (max(x1, wx1), wy2, min(x2, wx2), y2)]
        kept += [piece for piece in pieces if piece[2] > piece[0] and piece[3] > piece[1]]
    return kept


def supply_straps(shapes, layer):
    """x ranges of the supply pins' shapes on the layer, merged where they touch."""
    ranges = sorted((x1, x2) for _, supply, on, x1, _, x2, _ in shapes if supply and on == layer)
    merged = []
    for low, high in ranges:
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


def covered(rects, window):
    """Area of the window that the rectangles cover, by strips between their x edges."""
    wx1, wy1, wx2, wy2 = window
    clipped = [(max(x1, wx1), max(y1, wy1), min(x2, wx2), min(y2, wy2)) for x1, y1, x2, y2 in rects]
    clipped = [rect for rect in clipped if rect[2] > rect[0] and rect[3] > rect[1]]
    edges = sorted({rect[0] for rect in clipped} | {rect[2] for rect in clipped})
    area = 0.0
    for left, right in zip(edges, edges[1:]):
        spans = sorted((y1, y2) for x1, y1, x2, y2 in clipped if x1 <= left and x2 >= right)
        length, top = 0.0, None
        for low, high in spans:
            if top is None or low > top:
                length += high - low
                top = high
            elif high > top:
                length += high - top
                top = high
        area += length * (right - left)
    return area


def check_abstract(shapes, layers, width, height, signal_layers, supply_layer, inset):
    """Faults of the finished abstract: a signal layer open inside, or the supply layer closed over a strap."""
    faults = []
    inside = (inset, inset, width - inset, height - inset)
    inside_area = (inside[2] - inside[0]) * (inside[3] - inside[1])
    for layer in signal_layers:
        rects = layers.get(layer, []) + [shape[3:] for shape in shapes if shape[2] == layer]
        open_area = inside_area - covered(rects, inside)
        if open_area > 1e-6:
            faults.append("%s is open over %.3f um2 inside the block" % (layer, open_area))
    for name, supply, layer, x1, y1, x2, y2 in shapes:
        if supply and layer != supply_layer:
            faults.append("supply pin %s has a shape on %s" % (name, layer))
        if not supply and layer not in signal_layers:
            faults.append("signal pin %s is on %s" % (name, layer))
        if supply and layer == supply_layer and (x2 - x1) < (y2 - y1):
            if y1 > 0 or y2 < height:
                faults.append("strap of %s at x = %.3f does not run the full height" % (name, x1))
            if covered(layers.get(supply_layer, []), (x1, y1, x2, y2)) > 0:
                faults.append("%s closes the strap of %s at x = %.3f" % (supply_layer, name, x1))
    for layer in layers:
        if layer not in signal_layers and layer != supply_layer and layers[layer]:
            faults.append("%s is obstructed, but is left to the top" % layer)
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="abstract written by the router")
    parser.add_argument("--tech", required=True, help="technology LEF, for the layer's spacing")
    parser.add_argument("--layer", default="TopMetal1")
    parser.add_argument("--signal-layers", default="Metal1,Metal2,Metal3,Metal4,Metal5",
                        help="layers that must be closed inside the edge band")
    parser.add_argument("--inset", type=float, default=2.0,
                        help="depth of the edge band in which the router keeps real shapes, in um")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    lef = open(args.lef).read()
    width, height = (float(v) for v in re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", lef).groups())
    shapes = pin_shapes(lef)
    straps = supply_straps(shapes, args.layer)
    if not straps:
        sys.exit("abstract_lef: no supply pins on %s in %s" % (args.layer, args.lef))

    obstruction = re.search(r"^  OBS\n(.*?)^  END\n", lef, re.S | re.M)
    layers = {}
    for part in re.split(r"(?m)^(?=    LAYER )", obstruction.group(1)):
        name = re.match(r"    LAYER (\S+) ;", part)
        if name:
            layers[name.group(1)] = [tuple(float(v) for v in rect) for rect in re.findall(
                r"RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", part)]

    # The router merges each pin's own wire into the obstruction, which then covers most of the
    # pin. We clear a window of the layer's largest spacing round every signal pin, so the top's
    # wire can land on the whole pin without facing an obstruction closer than that.
    windows = 0
    for _, supply, layer, x1, y1, x2, y2 in shapes:
        if supply or layer not in layers:
            continue
        clearance = layer_spacing(args.tech, layer)
        window = (max(x1 - clearance, 0.0), max(y1 - clearance, 0.0),
                  min(x2 + clearance, width), min(y2 + clearance, height))
        layers[layer] = subtract(layers[layer], window)
        windows += 1

    # The router also closes the supply layer over the whole block, straps included, which would
    # keep the top's vias off them. Only the straps use the layer here, so we close the gaps
    # between them instead, a spacing away from each strap.
    spacing = layer_spacing(args.tech, args.layer)
    layers[args.layer] = [(low, 0.0, high, height) for low, high in gaps(straps, width, spacing)]

    signal_layers = args.signal_layers.split(",")
    faults = check_abstract(shapes, layers, width, height, signal_layers, args.layer, args.inset)
    if faults:
        for fault in faults:
            print("FAIL: %s" % fault)
        sys.exit(1)

    text = "".join("    LAYER %s ;\n" % layer + "".join(
        "     RECT  %.3f %.3f %.3f %.3f ;\n" % rect for rect in rects)
        for layer, rects in layers.items() if rects)
    lef = lef[:obstruction.start(1)] + text + lef[obstruction.end(1):]
    with open(args.output, "w") as output:
        output.write(lef)
    print("%s: %d pins cleared, %d straps on %s, %d gaps closed" % (
        args.output, windows, len(straps), args.layer, len(layers[args.layer])))
    print("PASS: %s closed more than %g um inside the edge, %s open over every strap, "
          "nothing above" % ("-".join((signal_layers[0], signal_layers[-1])), args.inset, args.layer))

if __name__ == "__main__":
    main()
