#!/usr/bin/env python3
"""DC current density of the supply grid against the technology LEF's DCCURRENTDENSITY limits."""

import argparse
import csv
import math
import pathlib
import re
import sys
from collections import defaultdict

BUCKET_UM = 20.0
TOLERANCE_UM = 0.005
VIA_SEARCH_UM = 5.0


class CheckError(Exception):
    pass


# technology LEF

def lef_statements(path):
    """Statements of a LEF file as token lists, comments removed."""
    text = pathlib.Path(path).read_text()
    text = re.sub(r"#[^\n]*", "", text)
    statement = []
    for token in text.split():
        if token == ";":
            yield statement
            statement = []
        else:
            statement.append(token)
    if statement:
        yield statement


def number(token, where):
    try:
        return float(token)
    except ValueError:
        raise CheckError(f"{where}: '{token}' is not a number") from None


def read_lef(path):
    """Layers in stack order with type, default width and current limit.

    A limit is a list of (width or cut area, mA) points, in mA per um of width for a routing
    layer and mA per cut for a cut layer.
    """
    layers = {}
    order = []
    current = None
    pending_table = None
    for statement in lef_statements(path):
        # END of a block shares its statement with the next one, as END has no semicolon.
        while statement and statement[0] == "END" and len(statement) >= 2:
            if current and statement[1] == current["name"]:
                current = None
            statement = statement[2:]
        if not statement:
            continue
        # A layer block opens with its TYPE; "LAYER name" alone belongs to a via or via rule.
        if statement[0] == "LAYER" and len(statement) > 3 and statement[2] == "TYPE" and current is None:
            current = {"name": statement[1], "type": None, "width": None, "limit": None}
            layers[statement[1]] = current
            order.append(statement[1])
            statement = statement[2:]
            if not statement:
                continue
        if current is None:
            continue
        where = f"{path}: layer {current['name']}"
        keyword = statement[0]
        if keyword == "TYPE" and len(statement) >= 2:
            current["type"] = statement[1]
        elif keyword == "WIDTH" and len(statement) == 2:
            current["width"] = number(statement[1], where)
        elif keyword == "DCCURRENTDENSITY":
            if len(statement) < 3 or statement[1] != "AVERAGE":
                raise CheckError(f"{where}: cannot read DCCURRENTDENSITY {' '.join(statement[1:])}")
            if statement[2] in ("WIDTH", "CUTAREA"):
                points = [number(token, where) for token in statement[3:]]
                if not points:
                    raise CheckError(f"{where}: empty DCCURRENTDENSITY {statement[2]} table")
                pending_table = points
            else:
                if len(statement) != 3:
                    raise CheckError(f"{where}: cannot read DCCURRENTDENSITY {' '.join(statement[1:])}")
                current["limit"] = [(0.0, number(statement[2], where))]
        elif keyword == "TABLEENTRIES" and pending_table is not None:
            values = [number(token, where) for token in statement[1:]]
            if not values or len(values) != len(pending_table):
                raise CheckError(f"{where}: DCCURRENTDENSITY table has {len(pending_table)} keys "
                                 f"and {len(values)} entries")
            current["limit"] = list(zip(pending_table, values))
            pending_table = None

    limited = [name for name in order if layers[name]["limit"]]
    if not limited:
        raise CheckError(f"{path}: no DCCURRENTDENSITY on any layer")
    return layers, order


def read_macro_pins(paths):
    """Supply pin rectangles of each macro, in um about its origin, with the macro's size."""
    macros = {}
    for path in paths:
        macro = pin = layer = None
        supply = False
        for statement in lef_statements(path):
            # A bare END closes a PORT or OBS block, END NAME a pin or the macro.
            while statement and statement[0] == "END":
                if len(statement) >= 2 and pin and statement[1] == pin:
                    pin = None
                    statement = statement[2:]
                elif len(statement) >= 2 and macro and statement[1] == macro:
                    macro = None
                    statement = statement[2:]
                else:
                    statement = statement[1:]
            if not statement:
                continue
            if statement[0] == "MACRO":
                macro = statement[1]
                macros[macro] = {"size": None, "pins": []}
                statement = statement[2:]
            if macro is None or not statement:
                continue
            if statement[0] == "PIN":
                pin, supply, layer = statement[1], False, None
                statement = statement[2:]
                if not statement:
                    continue
            where = f"{path}: macro {macro}"
            if statement[0] == "SIZE" and pin is None:
                macros[macro]["size"] = (number(statement[1], where), number(statement[3], where))
            elif statement[0] == "ORIGIN" and pin is None and any(number(value, where) for value in statement[1:3]):
                raise CheckError(f"{where}: ORIGIN other than 0 0")
            elif pin and statement[0] == "USE":
                supply = statement[1] in ("POWER", "GROUND")
            elif pin and supply and statement[0] == "PORT" and len(statement) >= 3 and statement[1] == "LAYER":
                layer = statement[2]
            elif pin and supply and statement[0] == "LAYER":
                layer = statement[1]
            elif pin and supply and layer and statement[0] == "RECT":
                values = [number(value, where) for value in statement[1:5]]
                macros[macro]["pins"].append((pin, layer, tuple(values)))
    return macros


def placed_box(box, origin, size, orientation, where):
    """A macro's rectangle in the layout, for the orientations that keep its axes."""
    x0, y0, x1, y1 = box
    width, height = size
    if orientation == "N":
        corners = (x0, y0, x1, y1)
    elif orientation == "S":
        corners = (width - x1, height - y1, width - x0, height - y0)
    elif orientation == "FN":
        corners = (width - x1, y0, width - x0, y1)
    elif orientation == "FS":
        corners = (x0, height - y1, x1, height - y0)
    else:
        raise CheckError(f"{where}: orientation {orientation} is not handled")
    return (origin[0] + corners[0], origin[1] + corners[1], origin[0] + corners[2], origin[1] + corners[3])


def limit_at(points, key):
    """Limit at a width or cut area, interpolated between table points and held past its ends."""
    if key is None or len(points) == 1 or key <= points[0][0]:
        return points[0][1]
    for (low_key, low_value), (high_key, high_value) in zip(points, points[1:]):
        if key <= high_key:
            return low_value + (high_value - low_value) * (key - low_key) / (high_key - low_key)
    return points[-1][1]


def cut_between(order, layers, lower, upper):
    """The cut layer between two routing layers of the stack."""
    try:
        low, high = sorted((order.index(lower), order.index(upper)))
    except ValueError:
        raise CheckError(f"layer {lower} or {upper} is not in the technology LEF") from None
    cuts = [name for name in order[low + 1:high] if layers[name]["type"] == "CUT"]
    if len(cuts) != 1:
        raise CheckError(f"no single cut layer between {lower} and {upper}")
    return cuts[0]


# supply wires and vias of the layout

class Shapes:
    """Rectangles by layer in a coarse bucket grid, in um."""

    def __init__(self):
        self.buckets = defaultdict(list)

    def add(self, layer, box, payload=None):
        x0, y0, x1, y1 = box
        for bx in range(int(x0 // BUCKET_UM), int(x1 // BUCKET_UM) + 1):
            for by in range(int(y0 // BUCKET_UM), int(y1 // BUCKET_UM) + 1):
                self.buckets[(layer, bx, by)].append((box, payload))

    def near(self, layer, x, y, radius):
        """Shapes within radius of a point, nearest first."""
        found = {}
        for bx in range(int((x - radius) // BUCKET_UM), int((x + radius) // BUCKET_UM) + 1):
            for by in range(int((y - radius) // BUCKET_UM), int((y + radius) // BUCKET_UM) + 1):
                for box, payload in self.buckets.get((layer, bx, by), ()):
                    distance = math.hypot(max(box[0] - x, 0.0, x - box[2]), max(box[1] - y, 0.0, y - box[3]))
                    if distance <= radius:
                        found[(box, payload)] = distance
        return [item for item, _ in sorted(found.items(), key=lambda entry: entry[1])]

    def at(self, layer, x, y):
        key = (layer, int(x // BUCKET_UM), int(y // BUCKET_UM))
        return [(box, payload) for box, payload in self.buckets.get(key, ())
                if box[0] - TOLERANCE_UM <= x <= box[2] + TOLERANCE_UM
                and box[1] - TOLERANCE_UM <= y <= box[3] + TOLERANCE_UM]


def def_sections(path):
    """Statements of the VIAS and SPECIALNETS sections of a DEF file, as token lists."""
    sections = {"VIAS": [], "SPECIALNETS": [], "COMPONENTS": []}
    section = None
    statement = []
    units = None
    with open(path) as stream:
        for line in stream:
            tokens = line.split()
            if not tokens:
                continue
            if section is None:
                if tokens[0] == "UNITS" and len(tokens) >= 4:
                    units = number(tokens[3], f"{path}: UNITS")
                if tokens[0] in sections:
                    section = tokens[0]
                continue
            if tokens[0] == "END" and len(tokens) >= 2 and tokens[1] == section:
                section = None
                continue
            for token in tokens:
                if token == ";":
                    sections[section].append(statement)
                    statement = []
                else:
                    statement.append(token)
    if units is None:
        raise CheckError(f"{path}: no UNITS DISTANCE MICRONS")
    return units, sections


def read_vias(statements, layers, units, path):
    """Cut layer, cut count and cut array outline (um, about the origin) of each DEF via."""
    vias = {}
    for statement in statements:
        if not statement or statement[0] != "-":
            raise CheckError(f"{path}: cannot read via {' '.join(statement[:6])}")
        name = statement[1]
        words = statement[2:]
        if "VIARULE" in words:
            cut_layer = words[words.index("LAYERS") + 2]
            cut_x, cut_y = (number(value, path) / units for value in words[words.index("CUTSIZE") + 1:][:2])
            space_x, space_y = (number(value, path) / units
                                for value in words[words.index("CUTSPACING") + 1:][:2])
            rows, columns = (1, 1)
            if "ROWCOL" in words:
                rows, columns = (int(value) for value in words[words.index("ROWCOL") + 1:][:2])
            width = columns * cut_x + (columns - 1) * space_x
            height = rows * cut_y + (rows - 1) * space_y
            vias[name] = (cut_layer, rows * columns, (-width / 2, -height / 2, width / 2, height / 2))
            continue
        cut_boxes = []
        for index, word in enumerate(words):
            if word == "RECT" and words[index + 1] in layers and layers[words[index + 1]]["type"] == "CUT":
                values = [number(value, path) / units for value in words[index + 2:index + 10]
                          if value not in ("(", ")")][:4]
                cut_boxes.append((words[index + 1], values))
        if not cut_boxes:
            raise CheckError(f"{path}: via {name} has no cut")
        cut_layer = cut_boxes[0][0]
        outline = (min(box[0] for _, box in cut_boxes), min(box[1] for _, box in cut_boxes),
                   max(box[2] for _, box in cut_boxes), max(box[3] for _, box in cut_boxes))
        vias[name] = (cut_layer, len(cut_boxes), outline)
    return vias


def read_supply_layout(path, layers, nets, macros):
    """Wire rectangles and via instances of the given supply nets in a DEF file, with the supply
    pins of the macros that the net names."""
    units, sections = def_sections(path)
    vias = read_vias(sections["VIAS"], layers, units, path)
    wires = {net: Shapes() for net in nets}
    cuts = {net: Shapes() for net in nets}
    placements = []
    for statement in sections["COMPONENTS"]:
        if len(statement) >= 9 and statement[2] in macros and statement[4] in ("PLACED", "FIXED"):
            origin = (number(statement[6], path) / units, number(statement[7], path) / units)
            placements.append((statement[1], statement[2], origin, statement[9]))
    found = set()
    for statement in sections["SPECIALNETS"]:
        if len(statement) < 2 or statement[0] != "-" or statement[1] not in nets:
            continue
        net = statement[1]
        found.add(net)
        add_wiring(statement[2:], wires[net], cuts[net], vias, units, path)

        # macro pins joined by the net, as ( instance pin ) pairs before its first option
        head = statement[2:statement.index("+")] if "+" in statement else statement[2:]
        joined = {(head[index + 1], head[index + 2]) for index, token in enumerate(head[:-2]) if token == "("}
        for instance, master, origin, orientation in placements:
            for pin, layer, box in macros[master]["pins"]:
                if (instance, pin) in joined or ("*", pin) in joined:
                    wires[net].add(layer, placed_box(box, origin, macros[master]["size"], orientation,
                                                     f"{path}: {instance}"))
    missing = set(nets) - found
    if missing:
        raise CheckError(f"{path}: no special wiring for {', '.join(sorted(missing))}")
    return wires, cuts


def add_wiring(tokens, wires, cuts, vias, units, path):
    """The ROUTED, FIXED and RECT clauses of one special net."""
    mode = None
    segment = []

    def flush():
        if mode == "routed" and segment:
            add_segment(segment, wires, cuts, vias, units, path)
        elif mode == "shape" and segment:
            add_shape(segment, wires, units, path)

    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            following = tokens[index + 1] if index + 1 < len(tokens) else ""
            if mode == "routed" and following in ("SHAPE", "MASK", "STYLE"):
                index += 3
                continue
            flush()
            segment = []
            if following in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                mode = "routed"
                index += 3 if following == "SHIELD" else 2
            elif following in ("RECT", "POLYGON"):
                mode = "shape"
                segment = [following]
                index += 2
            else:
                mode = None
                index += 2
            continue
        if token == "NEW" and mode == "routed":
            flush()
            segment = []
        elif mode in ("routed", "shape"):
            segment.append(token)
        index += 1
    flush()


def add_shape(words, wires, units, path):
    """A RECT clause; a polygon is left out, as pdngen draws none."""
    if words[0] != "RECT" or len(words) < 2:
        return
    if words[2:3] == ["+"]:
        words = words[:2] + words[4:]
    values = [number(value, path) / units for value in words[2:] if value not in ("(", ")")]
    if len(values) != 4:
        raise CheckError(f"{path}: cannot read RECT on {words[1]}")
    wires.add(words[1], (min(values[0], values[2]), min(values[1], values[3]),
                         max(values[0], values[2]), max(values[1], values[3])))


def add_segment(words, wires, cuts, vias, units, path):
    """One routed segment: LAYER WIDTH, points and an optional via with its DO repeat."""
    layer = words[0]
    width = number(words[1], path) / units
    points = []
    last = [0.0, 0.0]
    index = 2
    via = None
    while index < len(words):
        word = words[index]
        if word == "(":
            close = words.index(")", index)
            coordinates = words[index + 1:close]
            for axis in range(2):
                if coordinates[axis] != "*":
                    last[axis] = number(coordinates[axis], path) / units
            points.append(tuple(last))
            index = close + 1
            continue
        if word in vias:
            via = word
            repeat = (1, 1, 0.0, 0.0)
            if index + 7 < len(words) and words[index + 1] == "DO":
                repeat = (int(words[index + 2]), int(words[index + 4]),
                          number(words[index + 6], path) / units, number(words[index + 7], path) / units)
                index += 7
            cut_layer, count, outline = vias[via]
            x, y = last
            for step_x in range(repeat[0]):
                for step_y in range(repeat[1]):
                    center_x, center_y = x + step_x * repeat[2], y + step_y * repeat[3]
                    box = (center_x + outline[0], center_y + outline[1],
                           center_x + outline[2], center_y + outline[3])
                    cuts.add(cut_layer, box, (center_x, center_y, count))
            index += 1
            continue
        raise CheckError(f"{path}: cannot read '{word}' in special wiring on {layer}")
    if via is None:
        half = width / 2
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            wires.add(layer, (min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half))


# analysis results

COLUMNS = {
    "layer0": ("node0layer", "layer0", "fromlayer"),
    "x0": ("node0xlocation", "node0x", "x0", "fromx"),
    "y0": ("node0ylocation", "node0y", "y0", "fromy"),
    "layer1": ("node1layer", "layer1", "tolayer"),
    "x1": ("node1xlocation", "node1x", "x1", "tox"),
    "y1": ("node1ylocation", "node1y", "y1", "toy"),
    "current": ("current", "currenta", "current(a)"),
}
OPTIONAL = {"width": ("width", "widthum", "width(um)")}


def normalized(name):
    return re.sub(r"[\s_]", "", name.strip().lower())


def header_map(header, path, wanted, optional):
    names = [normalized(name) for name in header]
    found = {}
    for key, aliases in list(wanted.items()) + list(optional.items()):
        for alias in aliases:
            if alias in names:
                found[key] = names.index(alias)
                break
        else:
            if key in wanted:
                raise CheckError(f"{path}: no {key} column in header {','.join(header)}")
    return found


def read_table(path):
    """Rows of a CSV file, the header first; '#' lines above the header are comments."""
    with open(path, newline="") as stream:
        lines = stream.readlines()
    while lines and lines[0].startswith("#"):
        lines.pop(0)
    rows = list(csv.reader(lines))
    if not rows:
        raise CheckError(f"{path}: empty file")
    return rows


def read_currents(path):
    """Segments as (layer0, x0, y0, layer1, x1, y1, amperes, width or None)."""
    rows = read_table(path)
    columns = header_map(rows[0], path, COLUMNS, OPTIONAL)
    segments = []
    for line, row in enumerate(rows[1:], start=2):
        if not row or not "".join(row).strip():
            continue
        try:
            values = [row[columns[key]].strip() for key in COLUMNS]
            width = float(row[columns["width"]]) if "width" in columns else None
            segment = (values[0], float(values[1]), float(values[2]), values[3], float(values[4]),
                       float(values[5]), abs(float(values[6])), width)
        except (IndexError, ValueError):
            raise CheckError(f"{path}:{line}: cannot read '{','.join(row)}'") from None
        numbers = [segment[index] for index in (1, 2, 4, 5, 6)]
        if not all(math.isfinite(value) for value in numbers) or not segment[0] or not segment[3]:
            raise CheckError(f"{path}:{line}: cannot read '{','.join(row)}'")
        segments.append(segment)
    if not segments:
        raise CheckError(f"{path}: no segments")
    return segments


def read_voltages(path):
    """Lowest and highest node voltage of a voltage file."""
    rows = read_table(path)
    names = [normalized(name) for name in rows[0]]
    if "voltage" not in names:
        raise CheckError(f"{path}: no voltage column in header {','.join(rows[0])}")
    column = names.index("voltage")
    voltages = []
    for line, row in enumerate(rows[1:], start=2):
        if not row or not "".join(row).strip():
            continue
        try:
            voltages.append(float(row[column]))
        except (IndexError, ValueError):
            raise CheckError(f"{path}:{line}: cannot read '{','.join(row)}'") from None
    if not voltages:
        raise CheckError(f"{path}: no voltages")
    return min(voltages), max(voltages)


# check

def check_net(net, segments, layers, order, wires, cuts):
    """Worst density by layer, and the segments over their limit."""
    worst = {}
    failures = []
    assumed = defaultdict(int)
    via_current = defaultdict(float)

    for layer0, x0, y0, layer1, x1, y1, amperes, width in segments:
        milliamperes = amperes * 1e3
        if layer0 == layer1:
            layer = layers.get(layer0)
            if layer is None:
                raise CheckError(f"{net}: layer {layer0} is not in the technology LEF")
            if not layer["limit"]:
                raise CheckError(f"{net}: {layer0} carries current but has no DCCURRENTDENSITY")
            if width is None and wires is not None:
                horizontal = abs(y1 - y0) <= abs(x1 - x0)
                widths = [(box[3] - box[1]) if horizontal else (box[2] - box[0])
                          for box, _ in wires[net].at(layer0, x0, y0)
                          if box in [other for other, _ in wires[net].at(layer0, x1, y1)]]
                width = max(widths) if widths else None
            if width is None:
                # No wire of the net holds both ends, as in a macro's own pin: the layer's
                # minimum width is taken, which gives the highest density it could have.
                width = layer["width"]
                assumed[layer0] += 1
            if not width:
                raise CheckError(f"{net}: no width for a segment on {layer0}")
            density = milliamperes / width
            limit = limit_at(layer["limit"], width)
            place = f"{layer0} ({x0:.2f}, {y0:.2f}) to ({x1:.2f}, {y1:.2f}), {width:.2f} um"
            record(worst, failures, layer0, density, limit, place, "mA/um")
        else:
            cut = cut_between(order, layers, layer0, layer1)
            if not layers[cut]["limit"]:
                raise CheckError(f"{net}: {cut} carries current but has no DCCURRENTDENSITY")
            # The analysis snaps each node to its own layer's node pitch, so a via's two nodes can
            # lie a few um apart and either may miss the cut array: the nearest array is taken.
            x, y = (x0 + x1) / 2, (y0 + y1) / 2
            found = []
            if cuts is not None:
                for point in ((x0, y0), (x1, y1), (x, y)):
                    found = found or cuts[net].at(cut, *point)
                if not found:
                    nearby = cuts[net].near(cut, x0, y0, VIA_SEARCH_UM) + cuts[net].near(cut, x1, y1, VIA_SEARCH_UM)
                    found = nearby[:1]
            if found:
                cx, cy, count = min((payload for _, payload in found),
                                    key=lambda item: (item[0] - x) ** 2 + (item[1] - y) ** 2)
                via_current[(cut, cx, cy, count)] += milliamperes
            else:
                # a via that the layout does not show is taken as a single cut
                assumed[cut] += 1
                via_current[(cut, x, y, 1)] += milliamperes

    # Parallel connections through one via array add up before the current is shared by its cuts.
    for (cut, x, y, count), milliamperes in via_current.items():
        limit = limit_at(layers[cut]["limit"], None)
        record(worst, failures, cut, milliamperes / count, limit,
               f"{cut} at ({x:.2f}, {y:.2f}), {count} cuts", "mA/cut")
    return worst, failures, assumed


def record(worst, failures, layer, density, limit, place, unit):
    if layer not in worst or density / limit > worst[layer][0] / worst[layer][1]:
        worst[layer] = (density, limit, place, unit)
    if density > limit:
        failures.append((density / limit, layer, density, limit, place, unit))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--ir", required=True, help="folder with NET.current.csv and NET.voltage.csv")
    parser.add_argument("--def", dest="def_file", help="layout DEF, for wire widths and via cuts")
    parser.add_argument("--macro-lef", nargs="*", default=[], help="macro LEFs, for the widths of their supply pins")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--list", type=int, default=10, help="failing segments listed")
    args = parser.parse_args()

    try:
        layers, order = read_lef(args.lef)
        wires = cuts = None
        if args.def_file:
            wires, cuts = read_supply_layout(args.def_file, layers, args.nets, read_macro_pins(args.macro_lef))
        total_failures = 0
        for net in args.nets:
            folder = pathlib.Path(args.ir)
            low, high = read_voltages(folder / f"{net}.voltage.csv")
            segments = read_currents(folder / f"{net}.current.csv")
            worst, failures, assumed = check_net(net, segments, layers, order, wires, cuts)
            print(f"{net}: {len(segments)} segments, node voltages {low:.4f} to {high:.4f} V")
            print(f"  {'layer':<10} {'worst':>10} {'limit':>8} {'use':>6}  where")
            for layer in [name for name in order if name in worst]:
                density, limit, place, unit = worst[layer]
                print(f"  {layer:<10} {density:>10.4f} {limit:>8.3f} {100 * density / limit:>5.1f}%  "
                      f"{unit}, {place}")
            for layer, count in sorted(assumed.items()):
                what = "single cuts" if layers[layer]["type"] == "CUT" else "minimum width"
                plural = "s" if count != 1 else ""
                print(f"  note: {count} segment{plural} on {layer} not found in the layout, taken at {what}")
            for ratio, layer, density, limit, place, unit in sorted(failures, reverse=True)[:args.list]:
                print(f"  FAIL {layer}: {density:.4f} {unit} against {limit:.3f} ({ratio:.2f}x), {place}")
            if len(failures) > args.list:
                print(f"  ... {len(failures) - args.list} more")
            total_failures += len(failures)
    except (OSError, CheckError) as error:
        print(f"FAIL current density: {error}")
        sys.exit(1)

    if total_failures:
        print(f"FAIL current density: {total_failures} segments over their limit")
        sys.exit(1)
    print("PASS current density")


if __name__ == "__main__":
    main()
