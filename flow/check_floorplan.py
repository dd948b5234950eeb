#!/usr/bin/env python3
import argparse
import os
import re
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
LEFS = [
    os.path.join(KIT, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
    os.path.join(KIT, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
    os.path.join(KIT, "sg13g2_sram", "lef", "RM_IHPSG13_1P_256x32_c2_bm_bist.lef"),
]
SRAM = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# TARGETS
UTILIZATION = (66.0, 70.0)
MAX_DIE_MM2 = 7.0
ASPECT = (2.1, 2.3)
MAX_PART_CHANNEL = 50.0
MIN_SRAM_CHANNEL = 80.0
MAX_CHAIN = 1000
RESERVED_PITCH = 1.68
RESERVED_CLEAR = 0.1 + 0.21    # half a minimum Metal5 wire and its spacing
LAYERS = {"atr_part": ("Metal2", "Metal4"), "atr_top": ("Metal2", "Metal5")}
ROUTING_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
NOT_CELLS = ("sg13g2_fill", "sg13g2_decap")
SITE_W = 0.48
ROW_H = 3.78


class Failures:
    def __init__(self):
        self.count = 0
        self.group = ""

    def start(self, group):
        self.group = group

    def fail(self, text):
        self.count += 1
        print("FAIL %s: %s" % (self.group, text))

    def note(self, text):
        print("     %s: %s" % (self.group, text))


# LEF
def read_lef(paths):
    macros, vias = {}, {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            macros[match.group(1)] = (float(size.group(1)), float(size.group(2)))
        for match in re.finditer(r"^Via\s+(\S+).*?\n(.*?)END \1", text, re.S | re.M | re.I):
            layers = {}
            for layer, rect in re.findall(r"LAYER (\S+) ;\s*RECT ([-\d.\s]+);", match.group(2)):
                layers[layer] = tuple(float(v) for v in rect.split())
            vias[match.group(1)] = layers
    return macros, vias


# DEF
def sections(text):
    found = {}
    for match in re.finditer(r"^(\w+) \d+ ;\n(.*?)^END \1", text, re.S | re.M):
        found[match.group(1)] = match.group(2)
    return found


def entries(body):
    return [e.strip() for e in re.split(r"^\s*- ", body, flags=re.M) if e.strip()]


def read_def(path, lef_vias):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    parts = sections(text)
    design = {"units": units, "die": die, "components": {}, "pins": {}, "nets": {},
              "rows": [], "blockages": [], "shapes": [], "vias": dict(lef_vias)}

    for row in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+)", text, re.M):
        design["rows"].append([float(v) / units for v in row.groups()[1:3]] + [int(row.group(4))])

    for entry in entries(parts.get("VIAS", "")):
        name = entry.split()[0]
        design["vias"][name] = generated_via(entry, units)

    for entry in entries(parts.get("COMPONENTS", "")):
        match = re.match(r"(\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry, re.S)
        if match:
            name = match.group(1).replace("\\", "")
            design["components"][name] = {"master": match.group(2), "x": float(match.group(3)) / units,
                                          "y": float(match.group(4)) / units, "orient": match.group(5)}
        else:
            name = entry.split()[0].replace("\\", "")
            design["components"][name] = {"master": entry.split()[1], "x": None, "y": None, "orient": None}

    for entry in entries(parts.get("PINS", "")):
        name = entry.split()[0].replace("\\", "")
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        layer = re.search(r"\+ LAYER (\S+)", entry)
        design["pins"][name] = {
            "xy": (float(placed.group(1)) / units, float(placed.group(2)) / units) if placed else None,
            "layer": layer.group(1) if layer else None,
            "special": "+ SPECIAL" in entry}

    for entry in entries(parts.get("NETS", "")):
        name = entry.split()[0].replace("\\", "")
        head = entry.split("+")[0]
        design["nets"][name] = [(a.replace("\\", ""), b) for a, b in re.findall(r"\( (\S+) (\S+) \)", head)]
        if "ROUTED" in entry:
            design["shapes"] += wiring(entry, units, design["vias"], special=False)

    for entry in entries(parts.get("SPECIALNETS", "")):
        design["shapes"] += wiring(entry, units, design["vias"], special=True)

    for entry in entries(parts.get("BLOCKAGES", "")):
        rect = [float(v) / units for v in re.search(
            r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry).groups()]
        layer = re.match(r"LAYER (\S+)", entry)
        design["blockages"].append(("PLACEMENT" if not layer else layer.group(1), rect))
    return design


def generated_via(entry, units):
    """Metal rectangles of a via from a via rule, centred on the origin."""
    layers = {}
    rule = re.search(r"CUTSIZE (\d+) (\d+).*?LAYERS (\S+) (\S+) (\S+).*?ENCLOSURE (\d+) (\d+) (\d+) (\d+)",
                     entry, re.S)
    if rule:
        cut_w, cut_h, bottom, _, top, bx, by, tx, ty = rule.groups()
        spacing = re.search(r"CUTSPACING (\d+) (\d+)", entry)
        space_x, space_y = spacing.groups() if spacing else (0, 0)
        rowcol = re.search(r"ROWCOL (\d+) (\d+)", entry)
        rows, cols = rowcol.groups() if rowcol else (1, 1)
        width = (int(cols) * int(cut_w) + (int(cols) - 1) * int(space_x)) / units
        height = (int(rows) * int(cut_h) + (int(rows) - 1) * int(space_y)) / units
        for layer, ex, ey in ((bottom, bx, by), (top, tx, ty)):
            half_x, half_y = width / 2 + int(ex) / units, height / 2 + int(ey) / units
            layers[layer] = (-half_x, -half_y, half_x, half_y)
    for layer, *rect in re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
        x0, y0, x1, y1 = (float(v) / units for v in rect)
        if layer in layers:
            old = layers[layer]
            x0, y0, x1, y1 = min(x0, old[0]), min(y0, old[1]), max(x1, old[2]), max(y1, old[3])
        layers[layer] = (x0, y0, x1, y1)
    return layers


def wiring(entry, units, vias, special):
    """Rectangles of a routed net, each as (layer, x0, y0, x1, y1)."""
    shapes = []
    for segment in re.split(r"\bNEW\b|\+ ROUTED|\+ FIXED|\+ COVER", entry)[1:]:
        words = segment.replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            continue
        layer = words[0]
        width = float(words[1]) / units if special and len(words) > 1 and words[1].isdigit() else 0.0
        points, last = [], None
        index = 0
        while index < len(words):
            if words[index] in ("RECT", "VIRTUAL") and last:
                end = words.index(")", index)
                if words[index] == "RECT":
                    dx0, dy0, dx1, dy1 = (float(v) / units for v in words[index + 2:index + 6])
                    shapes.append((layer, last[0] + dx0, last[1] + dy0, last[0] + dx1, last[1] + dy1))
                index = end + 1
                continue
            if words[index] == "(":
                x, y = words[index + 1], words[index + 2]
                x = last[0] if x == "*" else float(x) / units
                y = last[1] if y == "*" else float(y) / units
                last = (x, y)
                points.append(last)
                index = words.index(")", index) + 1
                continue
            if last and words[index] in vias:
                for via_layer, (x0, y0, x1, y1) in vias[words[index]].items():
                    shapes.append((via_layer, last[0] + x0, last[1] + y0, last[0] + x1, last[1] + y1))
            index += 1
        half = width / 2
        for (xa, ya), (xb, yb) in zip(points, points[1:]):
            shapes.append((layer, min(xa, xb) - (half if ya != yb else 0), min(ya, yb) - (half if xa != xb else 0),
                           max(xa, xb) + (half if ya != yb else 0), max(ya, yb) + (half if xa != xb else 0)))
    return shapes


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covers(outer, inner, slack=0.005):
    return (outer[0] <= inner[0] + slack and outer[1] <= inner[1] + slack
            and outer[2] >= inner[2] - slack and outer[3] >= inner[3] - slack)


# CHECKS
def check_outline(level, design, macros, out, placed=False):
    out.start("outline")
    x0, y0, x1, y1 = design["die"]
    area = (x1 - x0) * (y1 - y0) / 1e6
    if level == "atr_top":
        out.note("die %.1f x %.1f um, %.2f mm2, aspect %.2f" % (x1 - x0, y1 - y0, area, (x1 - x0) / (y1 - y0)))
        if area > MAX_DIE_MM2:
            out.fail("die of %.2f mm2 is over %.1f mm2" % (area, MAX_DIE_MM2))
        if not ASPECT[0] <= (x1 - x0) / (y1 - y0) <= ASPECT[1]:
            out.fail("aspect ratio %.2f is outside %.1f to %.1f" % ((x1 - x0) / (y1 - y0), *ASPECT))
        return
    cells = 0.0
    for name, comp in design["components"].items():
        if comp["master"] not in macros:
            out.fail("component %s has an unknown master %s" % (name, comp["master"]))
            continue
        if not comp["master"].startswith(NOT_CELLS):
            w, h = macros[comp["master"]]
            cells += w * h
    core = sum(count for _, _, count in design["rows"]) * SITE_W * ROW_H
    if core == 0:
        out.fail("no rows")
        return
    utilization = 100 * cells / core
    out.note("cells %.0f um2 over a core of %.0f um2: %.1f%%" % (cells, core, utilization))
    # Utilization is judged on the routed layout, after the tree and repair.
    if placed:
        out.note("placed layout: the utilization limit applies to the routed one")
    elif not UTILIZATION[0] <= utilization <= UTILIZATION[1]:
        out.fail("utilization %.1f%% is outside %.0f to %.0f%%" % (utilization, *UTILIZATION))


def side_of(xy, die):
    x, y = xy
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def expected_side(level, name):
    base = name.split("[")[0]
    if base.startswith("scan_"):
        return "south"
    if level == "atr_part":
        return "north"
    if base.startswith("samp_"):
        return "west"
    if base.startswith(("err_", "axi_", "rst_")) or base in ("clk", "axi_phase"):
        return "north"
    return None


def check_pins(level, design, out):
    out.start("pins")
    if not design["pins"]:
        out.fail("no pins in the layout")
    for name, pin in sorted(design["pins"].items()):
        if pin["special"]:
            continue
        want = expected_side(level, name)
        if want is None:
            out.fail("pin %s has no side rule" % name)
        elif pin["xy"] is None:
            out.fail("pin %s is not placed" % name)
        elif side_of(pin["xy"], design["die"]) != want:
            out.fail("pin %s is on the %s edge, not the %s edge" % (name, side_of(pin["xy"], design["die"]), want))


def check_macros(level, design, macros, package, out):
    out.start("macros")
    parts = sorted((c["x"], n) for n, c in design["components"].items() if c["master"] == "atr_part")
    srams = [(n, c) for n, c in design["components"].items() if c["master"] == SRAM]
    if level == "atr_part":
        if parts or srams:
            out.fail("the partition holds macros")
        return
    tables = package["PARTS"] * package["CHANNELS_PER_PART"]
    if len(parts) != package["PARTS"] or len(srams) != tables:
        out.fail("found %d partitions and %d SRAMs, expected %d and %d" % (
            len(parts), len(srams), package["PARTS"], tables))
    part_w, part_h = macros["atr_part"]
    for name in (n for _, n in parts):
        if design["components"][name]["orient"] != "N":
            out.fail("%s is placed %s, not R0" % (name, design["components"][name]["orient"]))
    for (xa, a), (xb, b) in zip(parts, parts[1:]):
        gap = xb - (xa + part_w)
        out.note("channel %s to %s: %.1f um" % (a, b, gap))
        if gap > MAX_PART_CHANNEL or gap < 0:
            out.fail("channel between %s and %s is %.1f um" % (a, b, gap))

    # An SRAM is unrotated (R0 or MX) and its pin edge faces a channel of at least 80 um.
    sram_w, sram_h = macros[SRAM]
    boxes = [(c["x"], c["y"], c["x"] + w, c["y"] + h) for c, (w, h) in
             ((c, macros[c["master"]]) for c in design["components"].values()
              if c["master"] in (SRAM, "atr_part") and c["x"] is not None)]
    for name, comp in srams:
        if comp["orient"] not in ("N", "FS"):
            out.fail("%s is placed %s, rotated" % (name, comp["orient"]))
            continue
        x0, x1 = comp["x"], comp["x"] + sram_w
        if comp["orient"] == "N":
            edge = comp["y"]
            facing = [edge - b[3] for b in boxes if b[3] <= edge and b[0] < x1 and x0 < b[2]]
        else:
            edge = comp["y"] + sram_h
            facing = [b[1] - edge for b in boxes if b[1] >= edge and b[0] < x1 and x0 < b[2]]
        channel = min(facing) if facing else float("inf")
        if channel < MIN_SRAM_CHANNEL:
            out.fail("%s faces a channel of %.1f um" % (name, channel))


def check_keepout(level, design, macros, out):
    out.start("keep-out")
    if level != "atr_top":
        return
    x0, y0, x1, y1 = design["die"]
    side = (y1 - y0) / 3
    square = (x1 - side, y1 - side, x1, y1)
    out.note("square %.1f um at (%.1f, %.1f)" % (side, square[0], square[1]))
    for name, comp in design["components"].items():
        if comp["x"] is None:
            continue
        w, h = macros.get(comp["master"], (0, 0))
        if overlaps((comp["x"], comp["y"], comp["x"] + w, comp["y"] + h), square):
            out.fail("cell %s lies in the keep-out" % name)
    for layer, *rect in design["shapes"]:
        if layer in ROUTING_ORDER[:5] and overlaps(rect, square):
            out.fail("%s shape at (%.2f, %.2f) lies in the keep-out" % (layer, rect[0], rect[1]))
            break
    for kind in ["PLACEMENT"] + ROUTING_ORDER[:5]:
        if not any(k == kind and covers(rect, square) for k, rect in design["blockages"]):
            out.fail("no %s blockage covers the keep-out" % kind)


def check_reserved(design, out):
    out.start("reserved Metal5")
    x0, y0, x1, y1 = design["die"]
    tracks = [k * RESERVED_PITCH for k in range(1, int(y1 / RESERVED_PITCH) + 1)
              if k * RESERVED_PITCH < y1 - 0.001]
    blocked = {round((r[1] + r[3]) / 2, 3) for k, r in design["blockages"]
               if k == "Metal5" and r[0] <= x0 and r[2] >= x1}
    missing = [t for t in tracks if round(t, 3) not in blocked]
    out.note("%d reserved tracks, %d blocked" % (len(tracks), len(tracks) - len(missing)))
    if missing:
        out.fail("%d reserved tracks are not blocked, the first at y = %.2f" % (len(missing), missing[0]))
    hits = 0
    for layer, sx0, sy0, sx1, sy1 in design["shapes"]:
        if layer != "Metal5":
            continue
        k = round(((sy0 + sy1) / 2) / RESERVED_PITCH)
        for track in (k - 1, k, k + 1):
            centre = track * RESERVED_PITCH
            if track > 0 and sy0 < centre + RESERVED_CLEAR and sy1 > centre - RESERVED_CLEAR:
                if hits < 5:
                    out.fail("Metal5 shape (%.2f, %.2f)-(%.2f, %.2f) is within spacing of the track at %.2f"
                             % (sx0, sy0, sx1, sy1, centre))
                hits += 1
    if hits > 5:
        out.fail("%d more Metal5 shapes on reserved tracks" % (hits - 5))


def check_layers(level, design, config, limits_file, out):
    out.start("layers")
    low, high = LAYERS[level]
    if config.get("MIN_ROUTING_LAYER") != low or config.get("MAX_ROUTING_LAYER") != high:
        out.fail("routing layers %s to %s in the flow, %s to %s wanted" % (
            config.get("MIN_ROUTING_LAYER"), config.get("MAX_ROUTING_LAYER"), low, high))
    limits = open(limits_file).read()
    top = re.search(r'top_layer = "(\S+)"', limits)
    if not top or top.group(1) != high:
        out.fail("the limits' top_layer is not %s" % high)
    top_index = ROUTING_ORDER.index(high)
    for name, pin in design["pins"].items():
        if not pin["special"] and pin["layer"] not in ROUTING_ORDER[:top_index + 1]:
            out.fail("pin %s is on %s" % (name, pin["layer"]))


def reach(net, design, loads, inverted=False, depth=0):
    """Terms that a net reaches directly or through repair buffers and pairs of
    inverters, which timing repair puts on a flop's output. A term reached
    through an odd number of inverters carries the inverted signal."""
    found = []
    for inst, pin in design["nets"].get(net, []):
        master = design["components"].get(inst, {}).get("master", "")
        if pin == "A" and re.match(r"sg13g2_(buf|dlygate)", master) and depth < 12:
            found += reach(loads.get((inst, "X")), design, loads, inverted, depth + 1)
        elif pin == "A" and re.match(r"sg13g2_inv_", master) and depth < 12:
            found += reach(loads.get((inst, "Y")), design, loads, not inverted, depth + 1)
        elif not inverted:
            found.append((inst, pin))
    return found


def driven(term, design, loads):
    """The net behind a pin, traced back through buffers."""
    net = loads.get(term)
    while net is not None:
        drivers = [(inst, pin) for inst, pin in design["nets"][net]
                   if pin == "X" and re.match(r"sg13g2_(buf|dlygate)",
                                              design["components"].get(inst, {}).get("master", ""))]
        if not drivers:
            return net
        net = loads.get((drivers[0][0], "A"))
    return None


def check_scan(level, design, macros, package, out):
    out.start("scan")
    parts, chains_part, chains_top = package["PARTS"], package["SCAN_CHAINS_PART"], package["SCAN_CHAINS_TOP"]
    loads = {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            loads.setdefault((inst, pin), net)
    scan_flops = {n for n, c in design["components"].items() if re.match(r"sg13g2_sdf", c["master"])}
    if not scan_flops:
        out.fail("no scan flops")
        return
    first = 0 if level == "atr_part" else parts * chains_part
    count = chains_part if level == "atr_part" else chains_top
    seen = set()
    for chain in range(first, first + count):
        net = loads.get(("PIN", "scan_in[%d]" % chain))
        length = 0
        while net is not None:
            terms = reach(net, design, loads)
            if ("PIN", "scan_out[%d]" % chain) in terms:
                break
            nxt = [inst for inst, pin in terms if pin == "SCD"]
            if len(nxt) != 1 or nxt[0] in seen or nxt[0] not in scan_flops:
                out.fail("chain %d breaks after %d flops at net %s" % (chain, length, net))
                break
            seen.add(nxt[0])
            length += 1
            net = loads.get((nxt[0], "Q"))
        else:
            out.fail("chain %d does not reach scan_out[%d]" % (chain, chain))
        out.note("chain %d: %d flops" % (chain, length))
        if length > MAX_CHAIN:
            out.fail("chain %d holds %d flops" % (chain, length))
    unchained = scan_flops - seen
    if unchained:
        out.fail("%d scan flops are on no chain, such as %s" % (len(unchained), sorted(unchained)[0]))
    if level == "atr_top":
        part_w = macros["atr_part"][0]
        for part in range(parts):
            placed = design["components"].get("u_part%d" % part)
            for bit in range(chains_part):
                port = part * chains_part + bit
                for kind in ("scan_in", "scan_out"):
                    pin = design["pins"].get("%s[%d]" % (kind, port))
                    if placed and pin and pin["xy"] and not placed["x"] <= pin["xy"][0] <= placed["x"] + part_w:
                        out.fail("%s[%d] is not under u_part%d" % (kind, port, part))
                port_in = reach(loads.get(("PIN", "scan_in[%d]" % port)), design, loads)
                if ("u_part%d" % part, "scan_in[%d]" % bit) not in port_in:
                    out.fail("scan_in[%d] does not reach u_part%d" % (port, part))
                source = driven(("PIN", "scan_out[%d]" % port), design, loads)
                if ("u_part%d" % part, "scan_out[%d]" % bit) not in design["nets"].get(source, []):
                    out.fail("scan_out[%d] is not driven by u_part%d" % (port, part))


def read_config(path):
    config = {}
    for line in open(path):
        match = re.match(r"\s*export (\w+)\s*=\s*(.*)", line)
        if match:
            config[match.group(1)] = match.group(2).strip()
    return config


def read_package(path):
    text = open(path).read()
    return {name: int(value) for name, value in re.findall(r"localparam int (\w+) = (\d+);", text)}


def main():
    parser = argparse.ArgumentParser(description="Hold a placed level to the floorplan and scan targets")
    parser.add_argument("--level", choices=sorted(LAYERS), required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--part-lef", default=os.path.join(ROOT, "build", "flow", "atr_part", "abstract", "atr_part.lef"))
    parser.add_argument("--package", default=os.path.join(ROOT, "rtl", "atr_pkg.sv"),
                        help="the product's package, which gives the counts of partitions, SRAMs and chains")
    parser.add_argument("--limits", help="the level's sign-off limits, by default signoff/LEVEL.limits.toml")
    parser.add_argument("--placed", action="store_true",
                        help="a placed layout, whose utilization is reported but not judged")
    parser.add_argument("--only", nargs="*", help="groups to run: outline pins macros keepout reserved layers scan")
    args = parser.parse_args()

    limits = args.limits or os.path.join(ROOT, "signoff", "%s.limits.toml" % args.level)
    lefs = LEFS + ([args.part_lef] if args.level == "atr_top" else [])
    for path in lefs + [args.def_file, args.config, args.package, limits]:
        if not os.path.exists(path):
            print("FAIL input: %s is missing" % path)
            return 1
    package = read_package(args.package)
    missing = [name for name in ("PARTS", "CHANNELS_PER_PART", "SCAN_CHAINS_PART", "SCAN_CHAINS_TOP")
               if name not in package]
    if missing:
        print("FAIL input: %s sets no %s" % (args.package, ", ".join(missing)))
        return 1
    macros, vias = read_lef(lefs)
    design = read_def(args.def_file, vias)
    config = read_config(args.config)
    groups = args.only or ["outline", "pins", "macros", "keepout", "reserved", "layers", "scan"]

    out = Failures()
    for group in groups:
        if group == "outline":
            check_outline(args.level, design, macros, out, args.placed)
        elif group == "pins":
            check_pins(args.level, design, out)
        elif group == "macros":
            check_macros(args.level, design, macros, package, out)
        elif group == "keepout":
            check_keepout(args.level, design, macros, out)
        elif group == "reserved":
            check_reserved(design, out)
        elif group == "layers":
            check_layers(args.level, design, config, limits, out)
        elif group == "scan":
            check_scan(args.level, design, macros, package, out)
        else:
            out.start("arguments")
            out.fail("unknown group %s" % group)
    print("%s: %d failed" % (args.level, out.count))
    return 1 if out.count else 0


if __name__ == "__main__":
    sys.exit(main())
