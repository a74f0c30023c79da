#!/usr/bin/env python3
"""Write a flat netlist with one output bus turned into an inner wire, for the equivalence job."""
import re
import sys


def main():
    port, path = sys.argv[1], sys.argv[2]
    text = open(path).read()
    header = re.compile(r"(module\s+\w+\s*\()(.*?)(\)\s*;)", re.S)
    match = header.search(text)
    names = [name.strip() for name in match[2].split(",")]
    kept = ", ".join(name for name in names if name != port)
    text = text[:match.start(2)] + kept + text[match.end(2):]
    text = re.sub(rf"\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?){port}\s*;", rf"wire\1{port};", text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
