#!/usr/bin/env python3
"""Tracks used where each SRAM channel leaves the block, in the routed top, and the global route's overflow there."""
import argparse
import json
import re
import sys

import odb
from openroad import Design, Tech

TRACK_Y = 0.42
GCELL = 7.2
LAYERS = ("Metal3", "Metal5")


def fail(message):
    print("FAIL %s" % message)
    sys.exit(1)


def read_overflow(path):
    """Horizontal gcells over capacity, as (x0, y0, capacity, usage) in um."""
    cells = []
    for block in open(path).read().split("violation type: ")[1:]:
        load = re.search(r"capacity:(\d+) usage:(\d+)", block)
        box = re.search(r"bbox = \(([\d.]+), ([\d.]+)\)", block)
        if not load or not box:
            fail("unreadable entry in %s" % path)
        if block.startswith("Horizontal") and int(load.group(2)) > int(load.group(1)):
            cells.append((float(box.group(1)), float(box.group(2)), int(load.group(1)), int(load.group(2))))
    return cells


def crossing_wires(block, cut, low, high):
    """Horizontal wires of each layer that cross x = cut between low and high."""
    units = block.getDbUnitsPerMicron()
    x = round(cut * units)
    count = {layer: 0 for layer in LAYERS}
    for net in block.getNets():
        wire = net.getWire()
        if wire is None:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                item = shape.shape
                if item.isVia():
                    continue
                layer = item.getTechLayer().getName()
                if layer not in count:
                    continue
                if item.xMin() < x < item.xMax() and low * units <= item.yMin() and item.yMax() <= high * units \
                        and item.xMax() - item.xMin() > item.yMax() - item.yMin():
                    count[layer] += 1
    return count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--plan", required=True, help="plan.json of the top")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the top")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--congestion", required=True, help="the global route's last congestion report")
    args = parser.parse_args()

    plan = json.load(open(args.plan))
    if "hold_columns" not in plan:
        fail("the plan has no hold column for each channel")
    overflow = read_overflow(args.congestion)
    tech = Tech()
    for path in args.lef:
        tech.readLef(path)
    design = Design(tech)
    design.readDef(args.def_file)
    block = design.getBlock()

    sram_h = plan["sram_size"][1]
    cut = plan["sram_block"][2]
    print("%-8s %-16s %-8s %-16s %-16s %s" % ("channel", "y (um)", "tables", "Metal3 used", "Metal5 used",
                                             "overflowed gcells"))
    failed = False
    for column in plan["hold_columns"]:
        # The exit is the block's east edge, across the channel between the
        # pin edges of the two rows that face it.
        rows = sorted({plan["srams"][table]["y"] for table in column["tables"]})
        low, high = rows[0] + sram_h, rows[-1]
        if len(rows) == 1:
            low, high = rows[0] - plan["sram_channel_um"][1], rows[0]
        count = crossing_wires(block, cut, low, high)
        tracks = (high - low) / TRACK_Y
        free = {"Metal3": tracks, "Metal5": tracks * 0.75}
        over = [cell for cell in overflow
                if cell[0] - 2 * GCELL <= cut <= cell[0] + 3 * GCELL and low - GCELL <= cell[1] <= high]
        failed |= bool(over)
        print("%-8s %-16s %-8d %-16s %-16s %s" % (
            column["channel"], "%.1f-%.1f" % (low, high), len(column["tables"]),
            "%d of %d" % (count["Metal3"], free["Metal3"]), "%d of %d" % (count["Metal5"], free["Metal5"]),
            " ".join("%d/%d at %.0f,%.0f" % (use, cap, x, y) for x, y, cap, use in over) or "none"))
    print("EXITS %s" % ("FAIL" if failed else "PASS"))
    sys.exit(1 if failed else 0)


main()
