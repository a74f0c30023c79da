#!/usr/bin/env python3
"""Joins the metal ECO's routed nets into the release DEF.

The ECO's session routes only the patch's nets and holds every other net as special wire. The
joined DEF takes the release DEF as it is and replaces the entries of the routed nets with the
session's, adds the new nets, and appends to each extended net the pins and wire of its
extension net, so that every held net keeps its release wiring exactly.
"""

import argparse
import re
import sys


def split_nets(text):
    """Text before the NETS section, the entries by name in order, and the text after it."""
    start = re.search(r"^NETS \d+ ;\n", text, re.M)
    end = re.search(r"^END NETS\n", text, re.M)
    if not start or not end:
        sys.exit("join_eco_def: no NETS section")
    body = text[start.end():end.start()]
    entries = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?;)\s*$", body, re.M | re.S):
        entries[match.group(1)] = match.group(0).strip("\n")
    return text[:start.start()], entries, text[end.start():]


def pins_and_options(entry):
    """The entry split after its name into the connection list and the options."""
    body = entry.strip()[2:].split(None, 1)[1].rstrip().rstrip(";")
    plus = re.search(r"(^|\s)\+ ", body)
    if plus is None:
        return body.strip(), ""
    return body[:plus.start()].strip(), body[plus.start():].strip()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    routed_nets = set()
    extensions = {}
    with open(args.nets) as stream:
        for line in stream:
            fields = line.split()
            if fields[0] == "route":
                routed_nets.add(fields[1])
            elif fields[0] == "extend":
                extensions[fields[1]] = fields[2]
            else:
                sys.exit(f"join_eco_def: unread line {line.strip()}")

    head, release, tail = split_nets(open(args.release).read())
    _, session, _ = split_nets(open(args.routed).read())

    joined = []
    for name, entry in release.items():
        if name in routed_nets:
            if name not in session:
                sys.exit(f"join_eco_def: {name} is missing from the routed DEF")
            joined.append(session[name])
        elif name in extensions:
            pins, options = pins_and_options(entry)
            extension = session[extensions[name]]
            extension_pins, extension_options = pins_and_options(extension)
            new_pins = [pin for pin in re.findall(r"\(\s*\S+\s+\S+\s*\)", extension_pins) if pin not in pins]
            wire = re.search(r"\+ ROUTED (.*)$", extension_options, re.S)
            if wire is None:
                sys.exit(f"join_eco_def: {extensions[name]} has no wire")
            if "+ ROUTED" not in options:
                sys.exit(f"join_eco_def: {name} has no wire to extend")
            joined.append(f"- {name} {pins} {' '.join(new_pins)}\n  {options}\n    NEW {wire.group(1)} ;")
        else:
            joined.append(entry)
    added = [name for name in session if name not in release and name not in extensions.values()]
    for name in added:
        if name not in routed_nets:
            sys.exit(f"join_eco_def: {name} is new and was not routed")
        joined.append(session[name])
    missing = routed_nets - set(release) - set(added) - set(extensions.values())
    if missing:
        sys.exit(f"join_eco_def: routed nets not found: {sorted(missing)[:5]}")

    with open(args.output, "w") as stream:
        stream.write(head)
        stream.write(f"NETS {len(joined)} ;\n")
        stream.write("\n".join(joined) + "\n")
        stream.write(tail)
    sys.stderr.write(f"join_eco_def: {len(routed_nets)} nets routed, {len(extensions)} extended, "
                     f"{len(added)} new, {len(joined)} in all\n")


if __name__ == "__main__":
    main()
