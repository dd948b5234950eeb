#!/usr/bin/env python3
import argparse
import re

# Without its gate area an input looks to the top's antenna check as if no
# gate were behind it, so a net that breaks the rule passes. Without its
# diffusion area an output looks undriven, and the check asks for diodes that
# the driver makes needless.
NEEDED = {"INPUT": "ANTENNAGATEAREA", "OUTPUT": "ANTENNADIFFAREA"}

parser = argparse.ArgumentParser(description="Antenna areas on every signal pin of a LEF abstract")
parser.add_argument("lef")
args = parser.parse_args()

text = open(args.lef).read()
pins = re.findall(r"^  PIN (\S+)\n(.*?)\n  END \1$", text, re.M | re.S)
failed = 0
checked = 0
for name, body in pins:
    if "USE SIGNAL ;" not in body:
        continue
    checked += 1
    direction = re.search(r"DIRECTION (\w+) ;", body).group(1)
    keyword = NEEDED.get(direction)
    if keyword is None:
        print("FAIL pin %s: direction %s has no antenna rule" % (name, direction))
        failed += 1
        continue
    values = [float(v) for v in re.findall(r"%s ([\d.]+)" % keyword, body)]
    if not values or max(values) <= 0:
        print("FAIL pin %s: %s pin without %s" % (name, direction.lower(), keyword))
        failed += 1

if checked == 0:
    print("FAIL no signal pin in %s" % args.lef)
    failed += 1
print("LEF ANTENNAS %s: %d signal pins, %d without their area" % ("FAIL" if failed else "PASS", checked, failed))
raise SystemExit(1 if failed else 0)
