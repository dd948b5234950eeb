#!/usr/bin/env python3
"""Picture of the top's floorplan with the gcells that a global route report lists over capacity."""
import argparse
import json
import re
import struct
import sys
import zlib

COLOURS = {
    "die": (20, 20, 20), "partition": (70, 110, 110), "sram": (110, 140, 60), "hold": (90, 90, 140),
    "keepout": (100, 50, 40), "band": (45, 45, 45), "over1": (255, 210, 0), "over2": (255, 120, 0),
    "over3": (255, 0, 0),
}


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--plan", required=True)
    parser.add_argument("--congestion", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--um-per-pixel", type=float, default=3.0)
    args = parser.parse_args()

    plan = json.load(open(args.plan))
    scale = args.um_per_pixel
    width = int(plan["die"][2] / scale) + 1
    height = int(plan["die"][3] / scale) + 1
    pixels = bytearray(width * height * 3)

    def fill(box, colour):
        x0, y0, x1, y1 = (int(v / scale) for v in box)
        for y in range(max(0, y0), min(height, y1 + 1)):
            row = height - 1 - y
            for x in range(max(0, x0), min(width, x1 + 1)):
                pixels[(row * width + x) * 3:(row * width + x) * 3 + 3] = bytes(colour)

    fill(plan["die"], COLOURS["die"])
    fill(plan["band"], COLOURS["band"])
    part_w, part_h = plan["partition_outline"]
    for part in plan["partitions"]:
        fill([part["x"], part["y"], part["x"] + part_w, part["y"] + part_h], COLOURS["partition"])
    sram_w, sram_h = plan["sram_size"]
    for sram in plan["srams"]:
        fill([sram["x"], sram["y"], sram["x"] + sram_w, sram["y"] + sram_h], COLOURS["sram"])
    for column in plan.get("hold_columns", []):
        fill(column["box"], COLOURS["hold"])
    if plan.get("hold_bank"):
        fill(plan["hold_bank"], COLOURS["hold"])
    fill(plan["keepout"], COLOURS["keepout"])

    cells = 0
    for block in open(args.congestion).read().split("violation type: ")[1:]:
        load = re.search(r"capacity:(\d+) usage:(\d+)", block)
        box = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", block)
        if not load or not box:
            sys.exit("congestion_map: unreadable entry in %s" % args.congestion)
        over = int(load.group(2)) - int(load.group(1))
        if over <= 0:
            continue
        x0, y0, x1, y1 = (float(v) for v in box.groups())
        grown = [x0 - scale, y0 - scale, x1 + scale, y1 + scale]
        fill(grown, COLOURS["over%d" % min(over, 3)])
        cells += 1
    write_png(args.out, pixels, width, height)
    print("%s: %d gcells over capacity drawn, %d x %d pixels" % (args.out, cells, width, height))


main()
