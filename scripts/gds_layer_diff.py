#!/usr/bin/env python3
"""Layer-by-layer XOR of two GDS files of one block.

Each layer and datatype of either file is flattened from its top cell and compared by XOR, in
the hierarchical mode so that cells common to both are compared once. The output lists every
layer with its XOR area and shape count, and the layer names of the kit's layer map where they
are known. The exit status is 1 when a layer that --held names differs. A held layer that
neither file draws is reported as such.
"""

import argparse
import sys

import klayout.db as db

# IHP SG13G2 GDS layer numbers of the layers that a metal ECO can touch
NAMES = {
    1: "Activ", 5: "GatPoly", 6: "Cont", 8: "Metal1", 19: "Via1", 10: "Metal2", 29: "Via2",
    30: "Metal3", 49: "Via3", 50: "Metal4", 66: "Via4", 67: "Metal5", 125: "TopVia1",
    126: "TopMetal1", 133: "TopVia2", 134: "TopMetal2",
}


def load(path):
    layout = db.Layout()
    layout.read(path)
    return layout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--held", nargs="*", default=[], help="layer names that must not differ")
    args = parser.parse_args()

    before = load(args.before)
    after = load(args.after)
    store = db.DeepShapeStore()
    keys = sorted({(info.layer, info.datatype) for layout in (before, after) for info in layout.layer_infos()})
    changed = []
    print(f"{'layer':>10} {'name':>10} {'xor_um2':>12} {'xor_shapes':>11}")
    for layer, datatype in keys:
        regions = []
        for layout in (before, after):
            index = layout.find_layer(layer, datatype)
            if index is None:
                regions.append(db.Region())
            else:
                regions.append(db.Region(layout.top_cell().begin_shapes_rec(index), store))
        difference = regions[0] ^ regions[1]
        area = difference.area() * before.dbu * before.dbu
        count = difference.count()
        name = NAMES.get(layer, "") + ("" if datatype == 0 else f".{datatype}")
        print(f"{layer:>6}/{datatype:<3} {name:>10} {area:>12.3f} {count:>11}")
        if count:
            changed.append(name or f"{layer}/{datatype}")
    print("changed: " + (" ".join(changed) if changed else "none"))
    held_present = {NAMES.get(layer) for layer, datatype in keys if datatype == 0}
    status = 0
    for name in args.held:
        if name not in NAMES.values():
            print(f"FAIL {name} is no layer of the map")
            status = 1
        elif name not in held_present:
            print(f"held layer {name}: drawn in neither file")
        elif name in changed:
            print(f"FAIL held layer {name} differs")
            status = 1
    if status == 0:
        print("held layers unchanged: " + " ".join(args.held))
    return status


if __name__ == "__main__":
    sys.exit(main())
