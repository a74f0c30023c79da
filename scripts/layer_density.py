#!/usr/bin/env python3
"""Measure the block GDS's density per layer against the kit's density rules."""

import argparse
import json
import math
import os
import sys

import klayout.db as db

# layer, GDS layer, datatypes counted (drawing, filler, mask), rules
# Each rule entry is (name, key in the kit's rule values, "global" or "window", "min" or "max").
LAYERS = [
    ("Activ", 1, (0, 22, 20), [("AFil.g", "AFil_g", "global", "min"), ("AFil.g1", "AFil_g1", "global", "max"),
                               ("AFil.g2", "AFil_g2", "window", "min"), ("AFil.g3", "AFil_g3", "window", "max")]),
    ("GatPoly", 5, (0, 22), [("GFil.g", "GFil_g", "global", "min")]),
    ("Metal1", 8, (0, 22), [("M1.j", "M1_j", "global", "min"), ("M1.k", "M1_k", "global", "max"),
                            ("M1Fil.h", "MFil_h", "window", "min"), ("M1Fil.k", "MFil_k", "window", "max")]),
]
for number, gds in ((2, 10), (3, 30), (4, 50), (5, 67)):
    LAYERS.append(("Metal%d" % number, gds, (0, 22), [
        ("M%d.j" % number, "Mn_j", "global", "min"), ("M%d.k" % number, "Mn_k", "global", "max"),
        ("M%dFil.h" % number, "MFil_h", "window", "min"), ("M%dFil.k" % number, "MFil_k", "window", "max")]))
LAYERS.append(("TopMetal1", 126, (0, 22), [("TM1.c", "TM1_c", "global", "min"),
                                           ("TM1.d", "TM1_d", "global", "max")]))
SLIT = 24
BOUNDARY = (189, 0)


def kit_rules(pdk_root):
    """Rule values as the kit's density deck takes them: its defaults, overridden by the tech file."""
    klayout = os.path.join(pdk_root, "ihp-sg13g2", "libs.tech", "klayout")
    default = os.path.join(klayout, "tech", "drc", "rule_decks", "sg13g2_tech_default.json")
    tech = os.path.join(klayout, "python", "sg13g2_pycell_lib", "sg13g2_tech_mod.json")
    with open(default) as source:
        rules = json.load(source)["drc_rules"]
    if os.path.exists(tech):
        with open(tech) as source:
            rules.update(json.load(source).get("drc_rules", {}))
    return rules, default


class Tiles(db.TileOutputReceiver):
    """Area of one layer in each tile, in um2."""

    def __init__(self):
        self.areas = {}

    def put(self, ix, iy, tile, area, dbu, clip):
        self.areas[(ix, iy)] = (tile.left * dbu, tile.bottom * dbu, area * dbu * dbu)


def tile_areas(layout, cell, layer, tile, origin, counts, threads):
    """Merged area of a layer in each tile of a grid, by tile index."""
    _, gds, datatypes, _ = layer
    processor = db.TilingProcessor()
    processor.tile_size(tile, tile)
    processor.tile_origin(*origin)
    processor.tiles(*counts)
    processor.threads = threads
    parts = []
    for datatype in datatypes:
        index = layout.find_layer(gds, datatype)
        if index is not None:
            name = "d%d" % datatype
            processor.input(name, layout, cell.cell_index(), index)
            parts.append(name)
    receiver = Tiles()
    processor.output("area", receiver)
    if not parts:
        return {}
    shapes = "(" + " + ".join(parts) + ")"
    slit = layout.find_layer(gds, SLIT)
    if slit is not None:
        processor.input("slit", layout, cell.cell_index(), slit)
        shapes = "(%s - slit)" % shapes
    processor.queue("_output(area, %s.area(_tile.bbox))" % shapes)
    processor.execute("density of %s" % layer[0])
    areas = {}
    for (ix, iy), (left, bottom, area) in receiver.areas.items():
        if abs(left - origin[0] - ix * tile) > 1e-3 or abs(bottom - origin[1] - iy * tile) > 1e-3:
            sys.exit("layer_density: tile %d,%d starts at %.3f,%.3f" % (ix, iy, left, bottom))
        areas[(ix, iy)] = area
    return areas


def windows(areas, first, last, span, origin, tile):
    """Area and lower left corner of every window of span x span tiles from the first to the last."""
    found = []
    for x in range(first[0], last[0] - span + 2):
        for y in range(first[1], last[1] - span + 2):
            area = sum(areas.get((x + i, y + j), 0.0) for i in range(span) for j in range(span))
            found.append((area, origin[0] + x * tile, origin[1] + y * tile))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT"))
    parser.add_argument("--tile", type=float, default=50.0, help="step of the sliding window in um")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--output", help="report; standard output if left out")
    args = parser.parse_args()
    if not args.pdk_root:
        sys.exit("layer_density: no kit root (PDK_ROOT)")

    rules, rule_file = kit_rules(args.pdk_root)
    layout = db.Layout()
    layout.read(args.gds)
    if len(layout.top_cells()) != 1:
        sys.exit("layer_density: %s has %d top cells" % (args.gds, len(layout.top_cells())))
    cell = layout.top_cell()

    # The deck measures against prBoundary where there is one, else against the layout's extent.
    boundary = layout.find_layer(*BOUNDARY)
    if boundary is not None and not cell.bbox_per_layer(boundary).empty():
        outline = cell.dbbox_per_layer(boundary)
    else:
        outline = cell.dbbox()
    if outline.left != 0 or outline.bottom != 0:
        sys.exit("layer_density: the outline does not start at the origin (%s)" % outline)
    block_area = outline.width() * outline.height()

    # The kit's windows are 800 um squares. The top's grid of windows will not line up with the
    # block, so we slide a window of that size over the whole block in steps of one tile, once on
    # tiles from the lower left corner and once on tiles from the upper right, so that windows
    # on every edge are measured.
    window = rules["MFil_h_w"]
    if rules["AFil_g_w"] != window:
        sys.exit("layer_density: Activ and metal windows differ (%s, %s)" % (rules["AFil_g_w"], window))
    span = int(round(window / args.tile))
    columns = math.ceil(outline.width() / args.tile - 1e-9)
    rows = math.ceil(outline.height() / args.tile - 1e-9)
    if span >= rows or span >= columns:
        sys.exit("layer_density: the block is smaller than one %g um window" % window)
    grids = [((0.0, 0.0), (0, 0), (columns - 2, rows - 2)),
             ((outline.width() - columns * args.tile, outline.height() - rows * args.tile), (1, 1),
              (columns - 1, rows - 1))]
    if any(abs(origin[0]) < 1e-6 and abs(origin[1]) < 1e-6 for origin, _, _ in grids[1:]):
        grids = grids[:1]
        grids[0] = ((0.0, 0.0), (0, 0), (columns - 1, rows - 1))
    count = sum((last[0] - first[0] - span + 2) * (last[1] - first[1] - span + 2)
                for _, first, last in grids)

    lines = ["# Density of %s, written by scripts/layer_density.py" % os.path.basename(args.gds),
             "# rule values from %s" % rule_file,
             "outline %.3f x %.3f um, window %g um in steps of %g um (%d windows)"
             % (outline.width(), outline.height(), window, args.tile, count),
             "",
             "%-10s %8s %8s %8s %10s  %s" % ("layer", "global", "window", "window", "least at",
                                              "rules"),
             "%-10s %8s %8s %8s %10s" % ("", "%", "min %", "max %", "x um")]
    over = []
    for layer in LAYERS:
        found = []
        for origin, first, last in grids:
            areas = tile_areas(layout, cell, layer, args.tile, origin, (columns, rows), args.threads)
            found += windows(areas, first, last, span, origin, args.tile)
        density = sum(areas.values()) / block_area
        sliding = [area / (window * window) for area, _, _ in found]
        least = min(found)[1]
        texts = []
        for name, key, scope, side in layer[3]:
            limit = rules[key]
            values = [density] if scope == "global" else sliding
            texts.append("%s %s %.0f%%" % (name, side, 100 * limit))
            if side == "max" and max(values) > limit:
                over.append("%s: %s density %.1f%% is over %s (%.0f%%)"
                            % (layer[0], scope, 100 * max(values), name, 100 * limit))
        lines.append("%-10s %8.2f %8.2f %8.2f %10.0f  %s" % (
            layer[0], 100 * density, 100 * min(sliding), 100 * max(sliding), least, ", ".join(texts)))
    text = "\n".join(lines) + "\n"
    if args.output:
        with open(args.output, "w") as output:
            output.write(text)
    sys.stdout.write(text)

    # Fill can only add metal, so a layer over its maximum cannot be mended at the top.
    if over:
        for fault in over:
            print("FAIL: %s" % fault)
        sys.exit(1)
    print("PASS: no layer over its maximum density, so fill at the top can bring each to its minimum")


if __name__ == "__main__":
    main()
