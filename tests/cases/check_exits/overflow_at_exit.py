#!/usr/bin/env python3
"""Writes a congestion report with one horizontal gcell over capacity where channel A leaves the SRAM block."""
import json
import sys

plan = json.load(open(sys.argv[1]))
column = plan["hold_columns"][0]
rows = sorted({plan["srams"][table]["y"] for table in column["tables"]})
x = plan["sram_block"][2] - 7.2
y = (rows[0] + plan["sram_size"][1] + rows[-1]) / 2
print("violation type: Horizontal congestion")
print("\tsrcs: net:case_net")
print("\tcomment: capacity:20 usage:22 congestion:2")
print("\tbbox = (%.4f, %.4f) - (%.4f, %.4f) on Layer -" % (x, y, x + 7.2, y + 7.2))
