#!/usr/bin/env python3
"""Write a flat netlist with its used spare flip-flops named as the golden's registers that they hold,
so that a paired equivalence job finds a partner for each."""
import argparse
import re
import sys

INSTANCE = re.compile(r"^(\s*\w+\s+)(\\\S+\s|\w+)(\s*\()(.*?)\);", re.S | re.M)


def q_owners(text):
    owners = {}
    for match in INSTANCE.finditer(text):
        found = re.search(r"\.Q\(\s*(\\\S+\s|[^()\s]+)\s*\)", match[4])
        if found:
            owners.setdefault(found[1].strip().lstrip("\\"), []).append(match[2].strip())
    return owners


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--map", required=True, help="spare flip-flop and register (its output net) on each row")
    parser.add_argument("--golden", required=True, help="netlist whose register names are taken")
    args = parser.parse_args()

    golden = q_owners(open(args.golden).read())
    text = open(args.netlist).read()
    names = {match[2].strip().lstrip("\\") for match in INSTANCE.finditer(text)}
    renamed = {}
    for line in open(args.map):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if len(fields) != 2:
            sys.exit(f"name_spares: {args.map}: row without two fields: {line.strip()}")
        spare, register = fields
        owners = golden.get(register, [])
        if len(owners) != 1:
            sys.exit(f"name_spares: {len(owners)} registers of {args.golden} drive {register}")
        if spare not in names:
            sys.exit(f"name_spares: no cell {spare} in {args.netlist}")
        if owners[0].lstrip("\\") in names:
            sys.exit(f"name_spares: {owners[0]} is already in {args.netlist}")
        renamed[spare] = owners[0] + " " if owners[0].startswith("\\") else owners[0]
    if not renamed:
        sys.exit(f"name_spares: no row in {args.map}")

    def rename(match):
        name = match[2].strip()
        if name not in renamed:
            return match[0]
        return match[1] + renamed[name] + match[3] + match[4] + ");"

    text = INSTANCE.sub(rename, text)
    sys.stderr.write(f"name_spares: {len(renamed)} spare flip-flops named as registers\n")
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
