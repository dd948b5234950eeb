#!/usr/bin/env python3

import argparse
import json
import math
import os
import re
import sys

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
STDCELL_LEF = os.path.join(KIT, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")
SRAM_LEF = os.path.join(KIT, "sg13g2_sram", "lef", "RM_IHPSG13_1P_256x32_c2_bm_bist.lef")
SRAM_MASTER = "RM_IHPSG13_1P_256x32_c2_bm_bist"
PACKAGE = os.path.join(os.path.dirname(__file__), "..", "..", "rtl", "atr_pkg.sv")

# GRID
SITE_W = 0.48
ROW_H = 3.78
TRACK_Y = 0.42                 # horizontal tracks, Metal1, Metal3 and Metal5
RESERVED_PITCH = 4 * TRACK_Y   # one Metal5 track in four
PLACE_GRID = RESERVED_PITCH    # macro and partition origins keep the reserved tracks aligned

# TARGETS
UTILIZATION = 0.68
ASPECT = 2.2
MAX_DIE_UM2 = 7.0e6
PARTS = 4

# MARGINS
GROWTH = 0.06                  # clock tree and hold repair after placement, over the scan netlist
HOLD_COLUMNS = "shared"        # one column of hold registers for both SRAM channels
PART_MARGIN_X = 16 * SITE_W    # partition core to outline
PART_MARGIN_Y = 2 * ROW_H
EDGE_MARGIN = 30.0             # partitions to the die edge, room for port buffers
PART_CHANNEL = 40.0            # plain channel between partitions
PART_HALO = 10.0
BAND = 70.0                    # R1, R2 banks, result capture and register bus
BAND_GAP = 10.0
SRAM_CHANNEL = (90.0, 90.0)    # pin-facing channels A and B between two SRAM rows
SRAM_BACK_GAP = 10.0           # back-to-back SRAM rows
SRAM_COLUMN_GAP = 60.0         # vertical routes between channels A and B
SRAM_WEST_GAP = 60.0           # die edge to the SRAM block, for the same routes
CAPTURE_DEPTH = 20.0           # strip along an SRAM's pin edge for its capture register
HOLD_GAP = 30.0                # SRAM block to the column of hold registers
GCELL = 15 * SITE_W            # the global route's gcell
CHANNEL_HOLD_GAP = 120.0       # the same, with a hold column for each SRAM channel
HOLD_DENSITY = 0.5
NORTH_MARGIN = 30.0
SAMPLE_PINS = (0.12, 0.30)     # span of the partition's north edge under its R2 bank
TOP_CORE_MARGIN = 2 * ROW_H

SCAN_TWIN = {
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
}


def snap(value, grid, up=True):
    steps = value / grid
    steps = math.ceil(steps - 1e-9) if up else math.floor(steps + 1e-9)
    return round(steps * grid, 3)


def read_lef_macros(path):
    """Size and signal pin count of every macro in a LEF file."""
    text = open(path).read()
    macros = {}
    for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
        name, body = match.group(1), match.group(2)
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
        signals = 0
        for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
            use = re.search(r"USE (\w+)", pin.group(2))
            if not use or use.group(1) in ("SIGNAL", "CLOCK"):
                signals += 1
        macros[name] = {"w": float(size.group(1)), "h": float(size.group(2)), "signals": signals}
    return macros


def read_package(name):
    text = open(PACKAGE).read()
    return int(re.search(r"localparam int %s = (\d+);" % name, text).group(1))


def count_instances(netlist, masters):
    """Instances per master of the top module's flat netlist."""
    counts = {}
    for line in open(netlist):
        match = re.match(r"\s*(\w+)\s+\\?\S+\s*\(", line)
        if match and match.group(1) in masters:
            counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts


def count_matching(netlist, pattern):
    return sum(1 for line in open(netlist) if re.match(r"\s*sg13g2_\w+\s+\\\S*" + pattern, line))


def cell_budget(netlist, cells):
    """Final cell area of a level: scan flops, no synthesis buffers, growth for tree and repair."""
    counts = count_instances(netlist, cells)
    logic = flops = padded = 0
    area = scan_area = pad_area = 0.0
    for master, n in counts.items():
        if master.startswith(("sg13g2_buf_", "sg13g2_dlygate")):
            continue
        final = SCAN_TWIN.get(master, master)
        cell = cells[final]
        logic += n
        area += n * cells[master]["w"] * cells[master]["h"]
        scan_area += n * cell["w"] * cell["h"]
        if master in SCAN_TWIN:
            flops += n
        if cell["signals"] >= 5:
            padded += n
            pad_area += n * 2 * SITE_W * ROW_H
    final_area = scan_area * (1 + GROWTH)
    return {
        "cells": logic, "flops": flops, "padded_cells": padded,
        "synth_area_um2": round(area), "scan_area_um2": round(scan_area),
        "final_area_um2": round(final_area), "padding_um2": round(pad_area),
    }


def sram_rows(rows):
    """Orientation of each SRAM row from the south, and the channel that its pins face.

    Four rows face two channels in pairs, back to back in the middle. With three,
    the third row faces channel B alone, across from the back of the second.
    """
    if rows == 4:
        return [("MX", 0), ("R0", 0), ("MX", 1), ("R0", 1)]
    if rows == 3:
        return [("MX", 0), ("R0", 0), ("R0", 1)]
    sys.exit("floorplan: %d SRAM rows; the block has three or four" % rows)


def sram_block_height(sram, rows):
    gaps = [SRAM_CHANNEL[channel] if orient == "R0" else SRAM_BACK_GAP
            for orient, channel in sram_rows(rows)[1:]]
    return rows * sram["h"] + sum(gaps)


def north_strip_height(sram, rows=4):
    block = sram_block_height(sram, rows)
    return PART_HALO + BAND + BAND_GAP + block + NORTH_MARGIN


def partition_outline(core_area, sram, rows=4):
    """Core height that gives the die its aspect ratio around four partitions."""
    strip = north_strip_height(sram, rows)
    fixed_w = 2 * EDGE_MARGIN + (PARTS - 1) * PART_CHANNEL

    def outline_width(height):
        return (ASPECT * (EDGE_MARGIN + height + strip) - fixed_w) / PARTS

    def spare(height):
        return (outline_width(height) - 2 * PART_MARGIN_X) * (height - 2 * PART_MARGIN_Y) - core_area

    low, high = 2 * PART_MARGIN_Y + 1, 5000.0
    for _ in range(60):
        height = (low + high) / 2
        low, high = (height, high) if spare(height) < 0 else (low, height)
    core_h = snap(height - 2 * PART_MARGIN_Y, ROW_H)
    core_w = snap(core_area / core_h, SITE_W)
    return core_w, core_h


def write_mk(path, die, core):
    with open(path, "w") as out:
        out.write("export DIE_AREA = %.3f %.3f %.3f %.3f\n" % die)
        out.write("export CORE_AREA = %.3f %.3f %.3f %.3f\n" % core)


def pin_group(side, names, start, end):
    """Pins of one group, kept in order between two offsets along one edge."""
    return "set_io_pin_constraint -region %s:%.2f-%.2f -pin_names {%s} -group -order\n" % (
        side, start, end, " ".join(names))


def bus(name, width):
    return ["%s[%d]" % (name, i) for i in range(width)] if width > 1 else [name]


def part_pins(width, chains):
    """Functional pins on the north edge, scan pins on the south edge."""
    channels = read_package("CHANNELS_PER_PART")
    samples = bus("samp_data", 48) + ["samp_valid", "samp_dec", "samp_dump", "samp_run"]
    config = ["cfg_valid", "cfg_write"] + bus("cfg_addr", 8) + bus("cfg_wdata", 32) \
        + bus("cfg_rdata", 32) + ["cfg_rvalid"]
    results = ["res_valid"] + bus("res_chan", 3) + bus("res_corr_i", 25) + bus("res_corr_q", 25) \
        + bus("res_pwr_i", 23) + bus("res_pwr_q", 23) + ["res_locked"]
    snapshots = bus("pos_freq", 16 * channels) + ["pos_valid"]
    scan = ["scan_mode", "scan_en"] + bus("scan_in", chains) + bus("scan_out", chains)

    # west to east: samples under the R2 bank, reset, clock at the middle, then the back-end ports
    middle = width / 2
    text = pin_group("top", samples, SAMPLE_PINS[0] * width, SAMPLE_PINS[1] * width)
    text += pin_group("top", ["rst_n"], 0.32 * width, 0.34 * width)
    text += pin_group("top", ["clk"], middle - 1, middle + 1)
    text += pin_group("top", config, 0.36 * width, 0.48 * width)
    text += pin_group("top", results, 0.52 * width, 0.78 * width)
    text += pin_group("top", snapshots, 0.80 * width, 0.95 * width)
    text += pin_group("bottom", scan, 0.30 * width, 0.70 * width)
    return text


def plan_part(args):
    cells = read_lef_macros(STDCELL_LEF)
    sram = read_lef_macros(SRAM_LEF)[SRAM_MASTER]
    budget = cell_budget(args.netlist, cells)
    core_area = budget["final_area_um2"] / UTILIZATION
    core_w, core_h = partition_outline(core_area, sram, args.sram_rows)
    width = snap(core_w + 2 * PART_MARGIN_X, PLACE_GRID)
    height = snap(core_h + 2 * PART_MARGIN_Y, PLACE_GRID)
    options = arrangements(core_area, sram)
    die = (0.0, 0.0, width, height)
    core = (PART_MARGIN_X, PART_MARGIN_Y, PART_MARGIN_X + core_w, PART_MARGIN_Y + core_h)
    chains = read_package("SCAN_CHAINS_PART")
    pins = part_pins(width, chains)

    plan = dict(budget)
    plan.update({
        "level": "atr_part", "die": die, "core": core,
        "core_area_um2": round(core_w * core_h),
        "utilization_target": UTILIZATION, "growth": GROWTH,
        "expected_density_with_padding": round((budget["final_area_um2"] + budget["padding_um2"])
                                               / (core_w * core_h), 3),
        "scan_chains": chains,
        "chain_length": math.ceil(budget["flops"] / chains) if chains else 0,
        "pin_sides": {"north": "functional", "south": "scan_"},
        "routing_layers": ["Metal1", "Metal4"],
        "supply_pin_layer": "TopMetal1",
    })
    if args.sram_rows != 4 or HOLD_COLUMNS != "shared":
        plan.update({"sram_rows": args.sram_rows, "sram_channel_um": list(SRAM_CHANNEL), "band_um": BAND,
                     "north_margin_um": NORTH_MARGIN,
                     "sram_column_gap_um": SRAM_COLUMN_GAP, "arrangements": options})
        for option in options:
            print("arrangement %(rows)d rows x %(columns)d columns, tables on channels A and B "
                  "%(tables_a)d and %(tables_b)d: strip %(strip_um).1f um, partition %(part_w).1f x "
                  "%(part_h).1f um, die %(die_w).1f x %(die_h).1f um, %(die_mm2).3f mm2" % option)
    emit(args.out, plan, die, core, pins, "")


def arrangements(core_area, sram):
    """Die of each SRAM block arrangement, with the partition outline that it gives."""
    tables = PARTS * read_package("CHANNELS_PER_PART")
    options = []
    for rows in (4, 3):
        columns = math.ceil(tables / rows)
        core_w, core_h = partition_outline(core_area, sram, rows)
        part_w = snap(core_w + 2 * PART_MARGIN_X, PLACE_GRID)
        part_h = snap(core_h + 2 * PART_MARGIN_Y, PLACE_GRID)
        die_w = snap(2 * EDGE_MARGIN + PARTS * part_w + (PARTS - 1) * PART_CHANNEL, PLACE_GRID)
        die_h = snap(EDGE_MARGIN + part_h + north_strip_height(sram, rows), PLACE_GRID)
        faces = [channel for _, channel in sram_rows(rows)]
        options.append({
            "rows": rows, "columns": columns,
            "tables_a": columns * faces.count(0), "tables_b": columns * faces.count(1),
            "strip_um": north_strip_height(sram, rows), "part_w": part_w, "part_h": part_h,
            "die_w": die_w, "die_h": die_h, "die_mm2": round(die_w * die_h / 1e6, 3),
        })
    return options


def plan_top(args):
    cells = read_lef_macros(STDCELL_LEF)
    sram = read_lef_macros(SRAM_LEF)[SRAM_MASTER]
    part = read_lef_macros(args.part_lef)["atr_part"]
    budget = cell_budget(args.netlist, cells)
    part_w, part_h = part["w"], part["h"]

    # PARTITIONS
    width = snap(2 * EDGE_MARGIN + PARTS * part_w + (PARTS - 1) * PART_CHANNEL, PLACE_GRID)
    part_y = snap(EDGE_MARGIN, PLACE_GRID)
    partitions = []
    for index in range(PARTS):
        x = snap(EDGE_MARGIN + index * (part_w + PART_CHANNEL), PLACE_GRID)
        partitions.append({"name": "u_part%d" % index, "x": x, "y": part_y, "orient": "R0"})
    channel = partitions[1]["x"] - (partitions[0]["x"] + part_w)

    # SRAM BLOCK
    # Rows of tables, as many columns as the table count needs. Mirrored rows
    # have their pins up, into channel A or B above them.
    tables = PARTS * read_package("CHANNELS_PER_PART")
    rows = sram_rows(args.sram_rows)
    columns = math.ceil(tables / len(rows))
    band_y = part_y + part_h + PART_HALO
    row_y = [snap(band_y + BAND + BAND_GAP, PLACE_GRID)]
    for orient, side in rows[1:]:
        gap = SRAM_CHANNEL[side] if orient == "R0" else SRAM_BACK_GAP
        row_y.append(snap(row_y[-1] + sram["h"] + gap, PLACE_GRID))
    row_orient = [orient for orient, _ in rows]
    sram_x0 = snap(SRAM_WEST_GAP, PLACE_GRID)
    srams = []
    for row in range(len(rows)):
        for column in range(columns):
            x = snap(sram_x0 + column * (sram["w"] + SRAM_COLUMN_GAP), PLACE_GRID)
            srams.append({"row": row + 1, "column": column, "x": x, "y": row_y[row],
                          "orient": row_orient[row]})
    block_x1 = srams[-1]["x"] + sram["w"]
    block_y1 = row_y[-1] + sram["h"]
    if HOLD_COLUMNS != "shared":
        # The channels leave the block at its east edge, which is moved onto a
        # gcell boundary. The global route gave the gcell that the macros
        # covered in part 19 to 21 tracks, and it overflowed there.
        shift = 0.0
        while min(math.fmod(block_x1 + shift, GCELL), GCELL - math.fmod(block_x1 + shift, GCELL)) > 0.01:
            shift = round(shift + PLACE_GRID, 3)
        for placed in srams:
            placed["x"] = round(placed["x"] + shift, 3)
        block_x1 = round(block_x1 + shift, 3)
        sram_x0 = round(sram_x0 + shift, 3)

    # HOLD REGISTERS
    # The tables' hold registers stand in one column at the east end of the SRAM
    # block, beside the interpolator. The long wires from the west tables are
    # then a register-to-register hop, and the table select stays compact.
    scan_flop = cells["sg13g2_sdfrbpq_1"]
    hold_flops = count_matching(args.netlist, r"u_table\.word_\w+\\?\[\d+\\?\]\$_DFF")
    hold_area = hold_flops * (scan_flop["w"] + 2 * SITE_W) * scan_flop["h"] / HOLD_DENSITY
    if HOLD_COLUMNS == "shared":
        hold_x0 = block_x1 + HOLD_GAP
        hold_bank = [hold_x0, row_y[0], hold_x0 + hold_area / (block_y1 - row_y[0]), block_y1]
        hold_columns = []
        hold_x1 = hold_bank[2]
    else:
        # With six or more tables on a channel, one exit for both channels
        # overflows, so each channel gets a column of its own, level with the
        # rows whose pins face it.
        hold_bank = []
        hold_columns = []
        hold_x0 = block_x1 + CHANNEL_HOLD_GAP
        for sram_channel in (0, 1):
            facing = [index for index, placed in enumerate(srams) if rows[placed["row"] - 1][1] == sram_channel]
            row_numbers = sorted({srams[index]["row"] - 1 for index in facing})
            y0 = row_y[row_numbers[0]]
            if sram_channel == 1 and len(row_numbers) == 1:
                y0 = row_y[row_numbers[0] - 1] + sram["h"]
            y1 = row_y[row_numbers[-1]] + sram["h"]
            column_width = hold_area * len(facing) / len(srams) / (y1 - y0)
            hold_columns.append({"channel": "AB"[sram_channel], "tables": facing,
                                 "box": [hold_x0, y0, hold_x0 + column_width, y1]})
        hold_x1 = max(column["box"][2] for column in hold_columns)

    # DIE
    height = snap(block_y1 + NORTH_MARGIN, PLACE_GRID)
    die = (0.0, 0.0, width, height)
    core = (TOP_CORE_MARGIN, TOP_CORE_MARGIN, snap(width - TOP_CORE_MARGIN, SITE_W, False),
            TOP_CORE_MARGIN + snap(height - 2 * TOP_CORE_MARGIN, ROW_H, False))
    channels = [row_y[1] - (row_y[0] + sram["h"]), row_y[-1] - (row_y[-2] + sram["h"])]

    # KEEP-OUT
    side = snap(height / 3, PLACE_GRID)
    keepout = (width - side, height - side, width, height)
    if keepout[1] < band_y + BAND:
        sys.exit("floorplan: keep-out reaches the band")

    # PINS
    chains_part = read_package("SCAN_CHAINS_PART")
    chains_top = read_package("SCAN_CHAINS_TOP")
    samples = bus("samp_data", 48) + ["samp_valid"]
    north_x0, north_x1 = hold_x1 + 40, keepout[0] - 40
    span = north_x1 - north_x0
    control = ["clk", "rst_n", "rst_axi_n", "axi_phase"]
    errors = bus("err_az", 16) + bus("err_el", 16) + bus("err_quality", 8) + ["err_valid"]
    axi = []
    for name, width_bits in (("axi_awaddr", 16), ("axi_awprot", 3), ("axi_awvalid", 1),
                             ("axi_awready", 1), ("axi_wdata", 32), ("axi_wstrb", 4),
                             ("axi_wvalid", 1), ("axi_wready", 1), ("axi_bresp", 2),
                             ("axi_bvalid", 1), ("axi_bready", 1), ("axi_araddr", 16),
                             ("axi_arprot", 3), ("axi_arvalid", 1), ("axi_arready", 1),
                             ("axi_rdata", 32), ("axi_rresp", 2), ("axi_rvalid", 1),
                             ("axi_rready", 1)):
        axi += bus(name, width_bits)
    pins = pin_group("left", samples, band_y - 150, band_y + BAND + 150)
    pins += pin_group("top", control, north_x0, north_x0 + 0.06 * span)
    pins += pin_group("top", errors, north_x0 + 0.10 * span, north_x0 + 0.35 * span)
    pins += pin_group("top", axi, north_x0 + 0.40 * span, north_x1)
    for index, placed in enumerate(partitions):
        names = ["scan_in[%d]" % (index * chains_part + i) for i in range(chains_part)]
        names += ["scan_out[%d]" % (index * chains_part + i) for i in range(chains_part)]
        pins += pin_group("bottom", names, placed["x"] + 0.3 * part_w, placed["x"] + 0.7 * part_w)
    first_top = PARTS * chains_part
    names = ["scan_mode", "scan_en"]
    names += ["scan_in[%d]" % (first_top + i) for i in range(chains_top)]
    names += ["scan_out[%d]" % (first_top + i) for i in range(chains_top)]
    middle = partitions[2]["x"] - channel / 2
    pins += pin_group("bottom", names, middle - channel / 2 + 2, middle + channel / 2 - 2)

    core_area = (core[2] - core[0]) * (core[3] - core[1])
    free_area = core_area - PARTS * part_w * part_h - len(srams) * sram["w"] * sram["h"] \
        - side * side
    plan = dict(budget)
    plan.update({
        "level": "atr_top", "die": die, "core": core,
        "die_area_mm2": round(width * height / 1e6, 3), "aspect": round(width / height, 3),
        "partition_outline": [part_w, part_h], "partitions": partitions,
        "partition_channel_um": round(channel, 2),
        "band": [0.0, band_y, width, band_y + BAND],
        "sram_master": SRAM_MASTER, "srams": srams, "sram_size": [sram["w"], sram["h"]],
        "sram_block": [sram_x0, row_y[0], block_x1, block_y1],
        "sram_channels_um": [round(c, 2) for c in channels],
        "keepout": keepout,
        "r1_bank": [core[0], band_y, partitions[0]["x"] + SAMPLE_PINS[0] * part_w - BAND_GAP,
                    band_y + BAND],
        "r2_banks": [[p["x"] + SAMPLE_PINS[0] * part_w, band_y, p["x"] + SAMPLE_PINS[1] * part_w,
                      band_y + BAND] for p in partitions],
        "capture_banks": [capture_strip(s, sram) for s in srams],
        "hold_flops": hold_flops, "hold_bank": hold_bank,
        "top_free_area_um2": round(free_area),
        "top_utilization_of_free_area": round(budget["final_area_um2"] / free_area, 3),
        "scan_chains": chains_top, "scan_first": PARTS * chains_part,
        "chain_length": math.ceil(budget["flops"] / chains_top) if chains_top else 0,
        "routing_layers": ["Metal1", "Metal5"],
        "supply_pin_layer": "TopMetal2",
    })
    if hold_columns:
        plan.update({"sram_rows": len(rows), "hold_columns": hold_columns, "sram_inputs_at_pins": 1})
    if args.stack_step:
        plan["supply_stack_step"] = args.stack_step
    if width * height > MAX_DIE_UM2:
        print("WARNING: die of %.2f mm2 is over the outline budget of %.1f mm2"
              % (width * height / 1e6, MAX_DIE_UM2 / 1e6))
    emit(args.out, plan, die, core, pins, macro_tcl(plan))


def capture_strip(placed, sram):
    """Strip along the pin edge of one SRAM: the bottom edge in R0, the top in MX."""
    if placed["orient"] == "R0":
        return [placed["x"], placed["y"] - CAPTURE_DEPTH, placed["x"] + sram["w"], placed["y"]]
    top = placed["y"] + sram["h"]
    return [placed["x"], top, placed["x"] + sram["w"], top + CAPTURE_DEPTH]


def macro_tcl(plan):
    """Placement of the partitions and SRAMs, found by master name."""
    lines = ["set parts [lsort [find_macros_by_master atr_part]]\n",
             "set srams [lsort -command compare_table [find_macros_by_master %s]]\n"
             % plan["sram_master"]]
    for index, part in enumerate(plan["partitions"]):
        lines.append("place_macro -macro_name [lindex $parts %d] -location {%.3f %.3f} "
                     "-orientation %s\n" % (index, part["x"], part["y"], part["orient"]))
    for index, sram in enumerate(plan["srams"]):
        lines.append("place_macro -macro_name [lindex $srams %d] -location {%.3f %.3f} "
                     "-orientation %s\n" % (index, sram["x"], sram["y"], sram["orient"]))
    return "".join(lines)


def rounded(value):
    if isinstance(value, float):
        return round(value, 3)
    if isinstance(value, (list, tuple)):
        return [rounded(v) for v in value]
    if isinstance(value, dict):
        return {k: rounded(v) for k, v in value.items()}
    return value


def emit(folder, plan, die, core, pins, macros):
    os.makedirs(folder, exist_ok=True)
    plan = rounded(plan)
    with open(os.path.join(folder, "plan.json"), "w") as out:
        json.dump(plan, out, indent=1)
    write_mk(os.path.join(folder, "floorplan.mk"), die, core)
    with open(os.path.join(folder, "pins.tcl"), "w") as out:
        out.write(pins)
    with open(os.path.join(folder, "macros.tcl"), "w") as out:
        out.write(macros)
    with open(os.path.join(folder, "plan.tcl"), "w") as out:
        out.write("set ::plan_keepout {%s}\n" % " ".join("%.3f" % v for v in plan.get("keepout", [])))
        out.write("set ::plan_scan_chains %d\n" % plan["scan_chains"])
        out.write("set ::plan_scan_first %d\n" % plan.get("scan_first", 0))
        for key in ("r1_bank", "hold_bank"):
            out.write("set ::plan_%s {%s}\n" % (key, " ".join("%.3f" % v for v in plan.get(key, []))))
        for key in ("r2_banks", "capture_banks"):
            out.write("set ::plan_%s {%s}\n" % (key, " ".join(
                "{%s}" % " ".join("%.3f" % v for v in bank) for bank in plan.get(key, []))))
        if plan.get("sram_inputs_at_pins"):
            out.write("set ::plan_sram_inputs_at_pins 1\n")
        if plan.get("supply_stack_step"):
            out.write("set ::plan_supply_stack_step %d\n" % plan["supply_stack_step"])
        if plan.get("hold_columns"):
            out.write("set ::plan_hold_columns {%s}\n" % " ".join(
                "{{%s} {%s}}" % (" ".join("%.3f" % v for v in column["box"]),
                                 " ".join(str(t) for t in column["tables"]))
                for column in plan["hold_columns"]))
    for key in sorted(plan):
        if not isinstance(plan[key], (list, dict)) or key in ("die", "core", "keepout"):
            print("%-32s %s" % (key, plan[key]))


def main():
    global PACKAGE, GROWTH, HOLD_COLUMNS, SRAM_CHANNEL, SRAM_COLUMN_GAP, BAND, NORTH_MARGIN
    parser = argparse.ArgumentParser(
        description="Partition outline and top floorplan from the synthesized netlists")
    parser.add_argument("level", choices=["part", "top"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--part-lef", help="abstract of the placed partition")
    parser.add_argument("--out", required=True)
    parser.add_argument("--package", default=PACKAGE, help="the product's copy of atr_pkg.sv")
    parser.add_argument("--growth", type=float, default=GROWTH,
                        help="growth of the partition's cell area over the scan netlist")
    parser.add_argument("--hold-columns", choices=["shared", "per_channel"], default="shared")
    parser.add_argument("--sram-rows", type=int, choices=[3, 4], default=4)
    parser.add_argument("--sram-channel", default=None,
                        help="height of the pin-facing channels between two SRAM rows, um, as A or A,B")
    parser.add_argument("--north-margin", type=float, default=NORTH_MARGIN,
                        help="SRAM block to the north edge, um")
    parser.add_argument("--sram-column-gap", type=float, default=SRAM_COLUMN_GAP,
                        help="gap between two SRAM columns, um")
    parser.add_argument("--band", type=float, default=BAND, help="height of the band, um")
    parser.add_argument("--stack-step", type=int, choices=[2, 4, 6, 8], default=None,
                        help="Via4 and TopVia1 stacks at the top every this many reserved Metal5 pitches (2 by default)")
    args = parser.parse_args()
    PACKAGE, GROWTH, HOLD_COLUMNS = args.package, args.growth, args.hold_columns
    if args.sram_channel:
        heights = [float(value) for value in args.sram_channel.split(",")]
        SRAM_CHANNEL = (heights[0], heights[-1])
    SRAM_COLUMN_GAP, BAND, NORTH_MARGIN = args.sram_column_gap, args.band, args.north_margin
    if args.level == "part":
        plan_part(args)
    else:
        if not args.part_lef:
            parser.error("top needs --part-lef")
        plan_top(args)


if __name__ == "__main__":
    main()
