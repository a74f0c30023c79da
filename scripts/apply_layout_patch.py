#!/usr/bin/env python3
"""Apply a layout patch table (cell, pin, net) to a flat Verilog netlist."""

import argparse
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<symbol>.)
""", re.VERBOSE | re.DOTALL)

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1"}
CONSTANT = re.compile(r"\d*'")
PLAIN = re.compile(r"^[A-Za-z_][\w$]*$")
LIBERTY = re.compile(r"""(?<![\w.])(?:(?P<group>cell|pin|bus|pg_pin)\s*\(\s*"?(?P<name>[\w$]+)"?\s*\)
                        |direction\s*:\s*"?(?P<direction>\w+))""", re.VERBOSE)


class PatchError(Exception):
    pass


def read_liberty(paths):
    directions = defaultdict(dict)
    for path in paths:
        cell = pin = None
        with open(path) as stream:
            text = stream.read()
        for match in LIBERTY.finditer(text):
            group = match.group("group")
            if group == "cell":
                cell, pin = match.group("name"), None
            elif group in ("pin", "bus") and cell:
                pin = match.group("name")
                directions[cell].setdefault(pin, None)
            elif group == "pg_pin":
                pin = None
            elif group is None and cell and pin and directions[cell][pin] is None:
                directions[cell][pin] = match.group("direction")
    return directions


def spelling(name):
    return name if PLAIN.match(name) else "\\" + name + " "


class Connection:
    def __init__(self, pin, text, nets):
        self.pin = pin
        self.text = text
        self.nets = nets


class Instance:
    def __init__(self, master, name, text_name, start, end, connections):
        self.master = master
        self.name = name
        self.text_name = text_name
        self.start = start
        self.end = end
        self.connections = connections

    def pins(self):
        return {connection.pin: connection for connection in self.connections}


class Netlist:
    """One flat module: its ports, wires, assigns and cell instances, with the text span of each
    instance so that the patch rewrites those alone."""

    def __init__(self, path, directions):
        self.path = path
        self.text = open(path).read()
        self.directions = directions
        self.instances = {}
        self.declared = set()
        self.spellings = {}
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        self.first_instance = None
        self.wire_indent = " "
        self._parse()

    def _tokens(self):
        for match in TOKEN.finditer(self.text):
            kind = match.lastgroup
            if kind not in ("space", "comment"):
                yield kind, match.group(kind), match.start(), match.end()

    def _parse(self):
        statement = []
        for token in self._tokens():
            statement.append(token)
            if token[1] == ";" and token[0] == "symbol":
                self._statement(statement)
                statement = []
            elif token[1] == "endmodule":
                statement = []
        if not self.instances:
            raise PatchError(f"{self.path}: no cell instance found")

    def _net(self, tokens, index):
        """One net at tokens[index]: its name (None for a constant) and the next index."""
        kind, text = tokens[index][0], tokens[index][1]
        if kind == "number" and CONSTANT.match(text):
            return None, index + 1
        if kind == "escaped":
            name, written, index = text[1:], text + " ", index + 1
        elif kind != "name":
            raise PatchError(f"{self.path}: cannot read a net at offset {tokens[index][2]}")
        elif index + 1 < len(tokens) and tokens[index + 1][1] == "[":
            if index + 3 >= len(tokens) or tokens[index + 3][1] != "]":
                raise PatchError(f"{self.path}: part select of {text} at offset {tokens[index][2]}")
            name = written = f"{text}[{tokens[index + 2][1]}]"
            index += 4
        else:
            name = written = text
            index += 1
        self.spellings.setdefault(name, written)
        return name, index

    def _nets(self, tokens):
        """Nets of an expression: one net, a constant or a concatenation."""
        nets = []
        index = 0
        while index < len(tokens):
            if tokens[index][1] in ("{", "}", ","):
                index += 1
                continue
            net, index = self._net(tokens, index)
            nets.append(net)
        return nets

    def _statement(self, tokens):
        head = tokens[0][1]
        if head in ("input", "output", "inout", "wire"):
            self._declaration(tokens)
        elif head == "assign":
            equal = next(index for index, token in enumerate(tokens) if token[1] == "=")
            for net in self._nets(tokens[1:equal]):
                self.drivers[net].append(("assign", net))
            for net in self._nets(tokens[equal + 1:-1]):
                if net is not None:
                    self.loads[net].append(("assign", net))
        elif head not in KEYWORDS:
            self._instance(tokens)

    def _declaration(self, tokens):
        kind = tokens[0][1]
        index = 1
        low = high = None
        if tokens[index][1] == "[":
            high, low = int(tokens[index + 1][1]), int(tokens[index + 3][1])
            index += 5
        if kind == "wire" and self.first_instance is None:
            self.wire_indent = self.text[self.text.rfind("\n", 0, tokens[0][2]) + 1:tokens[0][2]]
        for token in tokens[index:-1]:
            if token[1] == ",":
                continue
            name = token[1][1:] if token[0] == "escaped" else token[1]
            if high is None:
                bits = [name]
            else:
                step = 1 if high >= low else -1
                bits = [f"{name}[{bit}]" for bit in range(low, high + step, step)]
            for bit in bits:
                self.declared.add(bit)
                if kind == "input":
                    self.drivers[bit].append(("port", bit))
                elif kind == "output":
                    self.loads[bit].append(("port", bit))

    def _instance(self, tokens):
        master = tokens[0][1]
        index = 1
        if tokens[index][1] == "#":
            raise PatchError(f"{self.path}: parameters on instance of {master} at offset {tokens[0][2]}")
        text_name = tokens[index][1]
        name = text_name[1:] if tokens[index][0] == "escaped" else text_name
        if tokens[index + 1][1] != "(" or tokens[-2][1] != ")":
            raise PatchError(f"{self.path}: cannot read the statement at offset {tokens[0][2]}")
        if name in self.instances:
            raise PatchError(f"{self.path}: two instances named {name}")
        body = tokens[index + 2:-2]
        connections = []
        position = 0
        while position < len(body):
            if body[position][1] == ",":
                position += 1
                continue
            if body[position][1] != "." or body[position + 2][1] != "(":
                raise PatchError(f"{self.path}: {name} has a connection by order, which is not read")
            pin = body[position + 1][1]
            depth = 0
            close = position + 2
            while True:
                if body[close][0] == "symbol" and body[close][1] == "(":
                    depth += 1
                elif body[close][0] == "symbol" and body[close][1] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                close += 1
            inner = body[position + 3:close]
            nets = self._nets(inner)
            text = self.text[inner[0][2]:inner[-1][3]] if inner else ""
            if inner and inner[-1][0] == "escaped":
                text += " "
            connections.append(Connection(pin, text, nets))
            position = close + 1
        instance = Instance(master, name, text_name, tokens[0][2], tokens[-1][3], connections)
        self.instances[name] = instance
        if self.first_instance is None:
            self.first_instance = tokens[0][2]
        for connection in connections:
            direction = self.direction(master, connection.pin)
            for bit, net in enumerate(reversed(connection.nets)):
                if net is None:
                    continue
                pin = connection.pin if len(connection.nets) == 1 else f"{connection.pin}[{bit}]"
                if direction == "output":
                    self.drivers[net].append((name, pin))
                else:
                    self.loads[net].append((name, pin))

    def direction(self, master, pin):
        if master not in self.directions:
            raise PatchError(f"{self.path}: no Liberty cell {master}")
        if pin not in self.directions[master]:
            raise PatchError(f"{self.path}: {master} has no pin {pin} in the Liberty files")
        return self.directions[master][pin]

    def net_on(self, cell, pin):
        connection = self.instances[cell].pins().get(pin)
        if connection is None or len(connection.nets) != 1:
            return None
        return connection.nets[0]

    def exists(self, net):
        return net in self.declared or net in self.drivers or net in self.loads


class Row:
    def __init__(self, line, cell, pin, net):
        self.line = line
        self.cell = cell
        self.pin = pin
        self.net = net
        self.direction = None
        self.old = None
        self.target = None


def read_table(path):
    rows = []
    errors = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            fields = text.split()
            if len(fields) != 3:
                errors.append(f"{path}:{number}: a row has cell, pin and net, not {len(fields)} fields")
                continue
            rows.append(Row(number, *fields))
    return rows, errors


def check(rows, netlist, table):
    """Errors and warnings of the table against the unpatched netlist; references are resolved first."""
    errors = []
    warnings = []

    def fail(row, message):
        errors.append(f"{table}:{row.line}: {row.cell} {row.pin}: {message}")

    seen = {}
    for row in rows:
        key = (row.cell, row.pin)
        if key in seen:
            fail(row, f"second row for this pin (first on line {seen[key]})")
        else:
            seen[key] = row.line

    for row in rows:
        instance = netlist.instances.get(row.cell)
        if instance is None:
            fail(row, "no such cell in the netlist")
            continue
        pins = netlist.directions.get(instance.master, {})
        if row.pin not in pins:
            fail(row, f"{instance.master} has no pin {row.pin}")
            continue
        row.direction = pins[row.pin]
        if row.direction not in ("input", "output"):
            fail(row, f"pin direction {row.direction} is not patched")
            continue
        row.old = netlist.net_on(row.cell, row.pin)
        if not row.net.startswith("="):
            row.target = row.net
            continue
        cell, _, pin = row.net[1:].rpartition("/")
        if cell not in netlist.instances:
            fail(row, f"reference {row.net}: no such cell")
        elif pin not in netlist.directions.get(netlist.instances[cell].master, {}):
            fail(row, f"reference {row.net}: {netlist.instances[cell].master} has no pin {pin}")
        else:
            row.target = netlist.net_on(cell, pin)
            if row.target is None:
                fail(row, f"reference {row.net}: the pin has no net")
            elif not netlist.drivers.get(row.target):
                fail(row, f"reference {row.net}: net {row.target} has no driver")

    drivers = defaultdict(list)
    loads = defaultdict(list)
    for row in rows:
        if row.target is None:
            continue
        if row.net.startswith("="):
            if row.direction == "output":
                fail(row, f"output pin on the existing net {row.target}")
            continue
        if netlist.exists(row.net):
            fail(row, f"new net {row.net} is already in the netlist")
        (drivers if row.direction == "output" else loads)[row.net].append(row)
    for net in sorted(set(drivers) | set(loads)):
        first = (drivers.get(net) or loads[net])[0]
        if not drivers.get(net):
            fail(first, f"new net {net} has no driver")
        elif len(drivers[net]) > 1:
            lines = ", ".join(str(row.line) for row in drivers[net])
            fail(first, f"new net {net} has {len(drivers[net])} drivers (lines {lines})")
        if not loads.get(net):
            warnings.append(f"{table}:{first.line}: new net {net} drives nothing")

    # An output pin that leaves a net must take none of its loads along.
    leaving = {(row.cell, row.pin) for row in rows if row.direction == "input" and row.target is not None}
    for row in rows:
        if row.direction != "output" or row.old is None or row.target is None:
            continue
        left = [f"{cell}/{pin}" for cell, pin in netlist.loads.get(row.old, []) if (cell, pin) not in leaving]
        left += [f"{other.cell}/{other.pin}" for other in rows
                 if other.direction == "input" and other.net.startswith("=") and other.target == row.old]
        if left:
            shown = ", ".join(left[:4]) + (" .." if len(left) > 4 else "")
            fail(row, f"its old net {row.old} keeps {len(left)} loads ({shown})")
    return errors, warnings


def patched_text(netlist, rows):
    changes = defaultdict(dict)
    for row in rows:
        changes[row.cell][row.pin] = row.target
    spellings = {row.target: netlist.spellings.get(row.target, spelling(row.target)) for row in rows}

    pieces = []
    position = 0
    new_nets = sorted({row.target for row in rows if not row.net.startswith("=")})
    wires = "".join(f"{netlist.wire_indent}wire {spellings[net]};\n" for net in new_nets)
    line_start = netlist.text.rfind("\n", 0, netlist.first_instance) + 1
    pieces.append(netlist.text[:line_start])
    pieces.append(wires)
    position = line_start
    for instance in sorted((netlist.instances[cell] for cell in changes), key=lambda item: item.start):
        pins = changes[instance.name]
        connections = []
        for connection in instance.connections:
            net = pins.pop(connection.pin, None)
            connections.append(f".{connection.pin}({connection.text if net is None else spellings[net]})")
        connections.extend(f".{pin}({spellings[net]})" for pin, net in pins.items())
        pieces.append(netlist.text[position:instance.start])
        pieces.append(f"{instance.master} {instance.text_name} (" + ",\n    ".join(connections) + ");")
        position = instance.end
    pieces.append(netlist.text[position:])
    return "".join(pieces)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="patch table: cell, pin and net on each row")
    parser.add_argument("netlist", help="flat netlist before the patch")
    parser.add_argument("--liberty", required=True, nargs="+", help="Liberty files of every cell and macro")
    parser.add_argument("-o", "--output", required=True, help="patched netlist")
    parser.add_argument("--used", help="list of the cells that the table names, written here")
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlist, read_liberty(args.liberty))
        rows, errors = read_table(args.table)
        if not rows and not errors:
            errors.append(f"{args.table}: no row")
        found, warnings = check(rows, netlist, args.table)
        errors += found
    except (PatchError, OSError) as error:
        sys.exit(f"apply_layout_patch: {error}")
    for warning in warnings:
        sys.stderr.write(f"apply_layout_patch: warning: {warning}\n")
    if errors:
        for error in errors:
            sys.stderr.write(f"apply_layout_patch: {error}\n")
        sys.exit(f"apply_layout_patch: {len(errors)} errors, nothing written")

    with open(args.output, "w") as stream:
        stream.write(patched_text(netlist, rows))
    if args.used:
        used = {row.cell for row in rows}
        used.update(row.net[1:].rpartition("/")[0] for row in rows if row.net.startswith("="))
        with open(args.used, "w") as stream:
            stream.write("".join(f"{cell}\n" for cell in sorted(used)))

    new_nets = {row.target for row in rows if not row.net.startswith("=")}
    rewired = [row for row in rows if row.direction == "input" and row.old is not None]
    print(f"{len(rows)} pins patched on {len({row.cell for row in rows})} cells, {len(new_nets)} new nets, "
          f"{len(rewired)} input pins moved off a net")


if __name__ == "__main__":
    main()
