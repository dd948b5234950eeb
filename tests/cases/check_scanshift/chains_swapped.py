#!/usr/bin/env python3
import re
import sys

# Swaps the scan ports of u_part0 and u_part1 in a copy of the top netlist, so
# that the first chains at the top run through the second partition. Each
# chain stays whole and the partitions are alike, so the shift itself passes.
source, target = sys.argv[1], sys.argv[2]
text = open(source).read()


def instance(name):
    found = re.search(r"\batr_part\s+%s\s*\((.*?)\);" % name, text, re.S)
    if found is None:
        sys.exit("no instance %s in %s" % (name, source))
    return found


def port(body, pin):
    found = re.search(r"\.%s\((\{[^}]*\}|[^()]*)\)" % pin, body)
    if found is None:
        sys.exit("no %s connection" % pin)
    return found.group(1)


first, second = instance("u_part0"), instance("u_part1")
bodies = [first.group(1), second.group(1)]
swapped = []
for body, other in ((bodies[0], bodies[1]), (bodies[1], bodies[0])):
    for pin in ("scan_in", "scan_out"):
        body = body.replace(".%s(%s)" % (pin, port(body, pin)), ".%s(%s)" % (pin, port(other, pin)), 1)
    swapped.append(body)
text = (text[:first.start(1)] + swapped[0] + text[first.end(1):second.start(1)] + swapped[1]
        + text[second.end(1):])
open(target, "w").write(text)
