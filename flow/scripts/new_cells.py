#!/usr/bin/env python3
import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")


def components(path):
    names = {}
    inside = False
    with open(path) as source:
        for line in source:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return names
            elif inside:
                match = COMPONENT.match(line)
                if match:
                    names[match.group(1)] = match.group(2)
    sys.exit(f"new_cells: {path} has no complete COMPONENTS section")


def main():
    parser = argparse.ArgumentParser(description="List the cells of a DEF that another DEF lacks, fill and decap cells left out.")
    parser.add_argument("start", help="the DEF before the change")
    parser.add_argument("changed", help="the DEF after it")
    args = parser.parse_args()
    start = components(args.start)
    changed = components(args.changed)
    new = sorted(name for name, master in changed.items()
                 if name not in start and not re.match(r"sg13g2_(fill|decap)", master))
    if not new:
        sys.exit("new_cells: the changed DEF adds no cell")
    print("\n".join(new))


if __name__ == "__main__":
    main()
