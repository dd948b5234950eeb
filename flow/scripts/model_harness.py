#!/usr/bin/env python3
import argparse
import re

parser = argparse.ArgumentParser(description="Verilog module that holds one instance of a timing model, "
                                             "with a port of the same name for each of its pins")
parser.add_argument("lib")
parser.add_argument("--cell", required=True)
parser.add_argument("--module", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

PIN = re.compile(r'^    pin\("(.+)"\) \{$')
DIRECTION = re.compile(r"^      direction : (\w+);$")

# PINS
pins = []
name = None
for line in open(args.lib):
    line = line.rstrip("\n")
    pin = PIN.match(line)
    if pin:
        name = pin.group(1)
        continue
    direction = DIRECTION.match(line)
    if direction and name:
        pins.append((name, direction.group(1)))
        name = None
if not pins:
    raise SystemExit("model_harness: %s has no pin of cell %s" % (args.lib, args.cell))

# BUSES
buses = {}
for name, direction in pins:
    bit = re.match(r"^(.+)\[(\d+)\]$", name)
    base = bit.group(1) if bit else name
    entry = buses.setdefault(base, [direction, []])
    if entry[0] != direction:
        raise SystemExit("model_harness: bus %s has pins of both directions" % base)
    if bit:
        entry[1].append(int(bit.group(2)))

ports, connections = [], []
for base, (direction, bits) in buses.items():
    width = "[%d:%d] " % (max(bits), min(bits)) if bits else ""
    ports.append("  %s %s%s" % (direction, width, base))
    connections.append("    .%s(%s)" % (base, base))

with open(args.out, "w") as out:
    out.write("module %s (\n%s\n);\n\n" % (args.module, ",\n".join(ports)))
    out.write("  %s u_model (\n%s\n  );\n\nendmodule\n" % (args.cell, ",\n".join(connections)))
print("model_harness: %d pins of %s in %d ports" % (len(pins), args.cell, len(buses)))
