#!/usr/bin/env python3
"""Sets sizing values of a copy of rtl/atr_pkg.sv, each of which must be declared exactly once."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("package")
    parser.add_argument("values", nargs="+", help="NAME=VALUE")
    args = parser.parse_args()

    text = open(args.package).read()
    for item in args.values:
        name, _, value = item.partition("=")
        if not value.isdigit():
            sys.exit("set_package: %s needs a whole number" % item)
        pattern = re.compile(r"(localparam\s+int\s+%s\s*=\s*)\d+(\s*;)" % re.escape(name))
        text, count = pattern.subn(lambda match: match.group(1) + value + match.group(2), text)
        if count != 1:
            sys.exit("set_package: %s is declared %d times in %s" % (name, count, args.package))
        print("%s = %s" % (name, value))
    open(args.package, "w").write(text)


main()
