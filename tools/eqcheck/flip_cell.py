#!/usr/bin/env python3
import argparse
import re
import sys

# Partners with the same pins and another function
PAIRS = [
    ("sg13g2_nand2_1", "sg13g2_nor2_1"),
    ("sg13g2_nor2_1", "sg13g2_nand2_1"),
    ("sg13g2_and2_1", "sg13g2_or2_1"),
    ("sg13g2_or2_1", "sg13g2_and2_1"),
]


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with one cell's function changed.")
    parser.add_argument("netlist")
    parser.add_argument("copy")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    for old, new in PAIRS:
        match = re.search(r"^(\s*)" + re.escape(old) + r"(\s+)(\S+)(\s*\()", text, re.M)
        if match:
            start, end = match.span()
            text = text[:start] + match.group(1) + new + match.group(2) + match.group(3) + match.group(4) + text[end:]
            print(f"flip_cell: {match.group(3)} changed from {old} to {new}")
            break
    else:
        sys.exit("flip_cell: the netlist holds none of the cell types to change")
    with open(args.copy, "w") as target:
        target.write(text)


if __name__ == "__main__":
    main()
