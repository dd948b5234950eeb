import argparse
import math
import os
import re
import sys

import odb
from openroad import Design, Tech

TRUNK_LAYERS = {"atr_part": ("Metal3", "Metal4"), "atr_top": ("Metal4", "Metal5")}
RESERVED_EVERY = 4             # one Metal5 track in four
PADDED_PINS = 5                # signal pins that call for an empty site each side
PIN_ACCESS_UM = 1.0            # pin access: within this of a pin's box (plan.rst)
EMPTY_MASTERS = re.compile(r"sg13g2_fill_")
TREE_CELLS = re.compile(r"sg13g2_(buf|inv|dlygate)")
CLOCK_GATES = re.compile(r"sg13g2_(s?lgcp)")
SHOW = 5


def fail(message):
    print("FAIL %s" % message)
    print("RULES FAIL")
    sys.exit(1)


class Report:
    def __init__(self):
        self.counts = {}
        self.shown = {}

    def add(self, rule, text):
        self.counts[rule] = self.counts.get(rule, 0) + 1
        if self.shown.setdefault(rule, 0) < SHOW:
            self.shown[rule] += 1
            print("  %s: %s" % (rule, text))


# GEOMETRY
def distance(a, b):
    dx = max(0, a[0] - b[2], b[0] - a[2])
    dy = max(0, a[1] - b[3], b[1] - a[3])
    return math.hypot(dx, dy)


class Grid:
    """Boxes bucketed by a coarse grid, for neighbour queries."""

    def __init__(self, step):
        self.step = step
        self.cells = {}

    def keys(self, box):
        s = self.step
        for gx in range(box[0] // s, box[2] // s + 1):
            for gy in range(box[1] // s, box[3] // s + 1):
                yield gx, gy

    def add(self, box, item):
        for key in self.keys(box):
            self.cells.setdefault(key, []).append((box, item))

    def near(self, box, reach):
        grown = (box[0] - reach, box[1] - reach, box[2] + reach, box[3] + reach)
        seen = set()
        for key in self.keys(grown):
            for other, item in self.cells.get(key, ()):
                if id(other) not in seen:
                    seen.add(id(other))
                    yield other, item


def as_tuple(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


# SHAPES
def wire_shapes(net):
    """(layer name, box, is_via, bottom layer) of a net's routed wire."""
    wire = net.getWire()
    if wire is None:
        return []
    shapes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            item = shape.shape
            if item.isVia():
                via = item.getTechVia() or item.getVia()
                bottom = via.getBottomLayer().getName()
                x, y = item.getViaXY()
                for box in via.getBoxes():
                    layer = box.getTechLayer()
                    if layer is not None and layer.getType() == "ROUTING":
                        shapes.append((layer.getName(), (box.xMin() + x, box.yMin() + y, box.xMax() + x,
                                                         box.yMax() + y), True, bottom))
            else:
                layer = item.getTechLayer()
                shapes.append((layer.getName(), as_tuple(item), False, layer.getName()))
    return shapes


def special_shapes(net):
    shapes = []
    for swire in net.getSWires():
        for sbox in swire.getWires():
            if sbox.isVia():
                for box in sbox.getViaBoxes([]):
                    layer = box.getTechLayer()
                    if layer is not None and layer.getType() == "ROUTING":
                        shapes.append((layer.getName(), as_tuple(box)))
            else:
                shapes.append((sbox.getTechLayer().getName(), as_tuple(sbox)))
    return shapes


def pin_shapes(net):
    shapes = []
    for bterm in net.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                shapes.append((box.getTechLayer().getName(), as_tuple(box)))
    for iterm in net.getITerms():
        if iterm.getInst().getMaster().getType() != "BLOCK":
            continue
        for layer, rect in iterm.getGeometries():
            shapes.append((layer.getName(), as_tuple(rect)))
    return shapes


def terminal_boxes(net):
    boxes = [as_tuple(iterm.getBBox()) for iterm in net.getITerms()]
    for bterm in net.getBTerms():
        boxes.append(as_tuple(bterm.getBBox()))
    return boxes


# CLOCK TREE
def clock_nets(block, port):
    """Nets of the tree from the port, each marked trunk or leaf."""
    bterm = block.findBTerm(port)
    if bterm is None or bterm.getNet() is None:
        fail("missing input: the layout has no %s port" % port)
    found = {}
    todo = [bterm.getNet()]
    while todo:
        net = todo.pop()
        if net.getName() in found:
            continue
        trunk = False
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            master = iterm.getInst().getMaster()
            name = master.getName()
            # A clock gate ends a leaf cluster like a register, and the tree
            # starts again at its output.
            tree_cell = TREE_CELLS.match(name)
            if tree_cell or (CLOCK_GATES.match(name) and iterm.getMTerm().getName() == "CLK"):
                trunk = trunk or bool(tree_cell)
                for out in iterm.getInst().getITerms():
                    if out.isOutputSignal() and out.getNet() is not None:
                        todo.append(out.getNet())
            elif master.getType() == "BLOCK" and not name.startswith("RM_"):
                trunk = True       # the tree goes on inside a partition
        found[net.getName()] = (net, trunk)
    return found


# RULES
def check_trunks(block, level, tech, report, reserved):
    low, high = TRUNK_LAYERS[level]
    layers = {name: tech.findLayer(name) for name in (low, high)}
    spacing = {}
    for name, layer in layers.items():
        rule = layer.getSpacing() or layer.findV55Spacing(layer.getWidth(), 0)
        if rule <= 0:
            fail("no default spacing found for %s" % name)
        spacing[name] = 2 * rule
    access = int(PIN_ACCESS_UM * block.getDefUnits())

    nets = clock_nets(block, "clk")
    trunks = [(net, name) for name, (net, trunk) in sorted(nets.items()) if trunk]
    print("  %d clock nets, %d of them trunk nets" % (len(nets), len(trunks)))
    if not trunks:
        report.add("trunk layers", "no trunk net found from clk")

    guarded = {name: Grid(20000) for name in layers}
    for net, name in trunks:
        shapes = wire_shapes(net)
        if not shapes:
            report.add("trunk layers", "trunk net %s is not routed" % name)
            continue
        pins = terminal_boxes(net)
        for layer, box, is_via, bottom in shapes:
            near_pin = any(box[0] >= pin[0] - access and box[1] >= pin[1] - access and box[2] <= pin[2] + access
                           and box[3] <= pin[3] + access for pin in pins)
            # Pin access is exempt from the layer rule only, so a shape on a
            # trunk layer keeps the spacing even beside its pin.
            if near_pin and layer not in layers:
                continue
            if not near_pin and (layer not in layers or (is_via and bottom not in layers)):
                report.add("trunk layers", "net %s has a %s %s at (%.2f, %.2f)" % (
                    name, layer, "via" if is_via else "wire", box[0] / 1000, box[1] / 1000))
                continue
            guarded[layer].add(box, name)

    trunk_names = {name for _, name in trunks}
    for net in block.getNets():
        if net.getName() in trunk_names:
            continue
        others = [(layer, box) for layer, box, _, _ in wire_shapes(net)]
        others += special_shapes(net) + pin_shapes(net)
        for layer, box in others:
            if layer not in guarded:
                continue
            for trunk_box, trunk in guarded[layer].near(box, spacing[layer]):
                gap = distance(box, trunk_box)
                if gap < spacing[layer]:
                    report.add("trunk spacing", "%s on %s is %.3f um from net %s at (%.2f, %.2f)" % (
                        trunk, layer, gap / 1000, net.getName(), box[0] / 1000, box[1] / 1000))

    # Every reserved Metal5 track counts as a minimum-width wire.
    if "Metal5" in guarded:
        for track_box in reserved:
            for trunk_box, trunk in guarded["Metal5"].near(track_box, spacing["Metal5"]):
                gap = distance(track_box, trunk_box)
                if gap < spacing["Metal5"]:
                    report.add("trunk spacing", "%s on Metal5 is %.3f um from the reserved track at y %.2f" % (
                        trunk, gap / 1000, (track_box[1] + track_box[3]) / 2000))


def check_padding(block, report):
    site = block.getRows()[0].getSite().getWidth() if block.getRows() else 0
    if site == 0:
        fail("missing input: the layout has no rows")
    grid = Grid(20000)
    padded = []
    for inst in block.getInsts():
        if not inst.isPlaced():
            report.add("padding", "%s is not placed" % inst.getName())
            continue
        box = as_tuple(inst.getBBox())
        master = inst.getMaster()
        if not EMPTY_MASTERS.match(master.getName()):
            grid.add(box, inst.getName())
        if master.getType() != "CORE":
            continue
        signals = sum(1 for mterm in master.getMTerms() if mterm.getSigType() in ("SIGNAL", "CLOCK"))
        if signals >= PADDED_PINS:
            padded.append((inst.getName(), box))
    print("  %d placed cells with %d or more signal pins" % (len(padded), PADDED_PINS))
    for name, box in padded:
        for side, area in (("west", (box[0] - site, box[1], box[0], box[3])),
                           ("east", (box[2], box[1], box[2] + site, box[3]))):
            for other, neighbour in grid.near(area, 0):
                if neighbour != name and other[0] < area[2] and area[0] < other[2] \
                        and other[1] < area[3] and area[1] < other[3]:
                    report.add("padding", "%s has %s in its %s site" % (name, neighbour, side))


def reserved_tracks(block, tech):
    metal5 = tech.findLayer("Metal5")
    die = as_tuple(block.getDieArea())
    pitch = RESERVED_EVERY * metal5.getPitch()
    half = metal5.getWidth() // 2
    tracks = []
    y = die[1] + pitch
    while y < die[3]:
        tracks.append((die[0], y - half, die[2], y + half))
        y += pitch
    return tracks


def check_reserved(block, tech, report, reserved):
    metal5 = tech.findLayer("Metal5")
    clearance = metal5.getSpacing() or metal5.findV55Spacing(metal5.getWidth(), 0)
    print("  %d reserved Metal5 tracks" % len(reserved))
    grid = Grid(20000)
    for track in reserved:
        grid.add(track, (track[1] + track[3]) / 2000)
    for net in block.getNets():
        shapes = [(layer, box) for layer, box, _, _ in wire_shapes(net)]
        shapes += special_shapes(net) + pin_shapes(net)
        for layer, box in shapes:
            if layer != "Metal5":
                continue
            for track, y in grid.near(box, clearance):
                if distance(box, track) < clearance:
                    report.add("reserved Metal5", "net %s at (%.2f, %.2f)-(%.2f, %.2f) is within spacing of the track at y %.2f" % (
                        net.getName(), box[0] / 1000, box[1] / 1000, box[2] / 1000, box[3] / 1000, y))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()

    for path in args.lef + [args.def_file]:
        if not os.path.isfile(path):
            fail("missing input: %s" % path)
    tech = Tech()
    for path in args.lef:
        tech.readLef(path)
    design = Design(tech)
    try:
        design.readDef(args.def_file)
    except RuntimeError as error:
        fail("cannot read %s: %s" % (args.def_file, error))
    block = design.getBlock()
    level = block.getName()
    if level not in TRUNK_LAYERS:
        fail("unknown level %s" % level)
    db_tech = block.getTech()
    print("level %s, %s" % (level, args.def_file))

    report = Report()
    reserved = reserved_tracks(block, db_tech)
    check_trunks(block, level, db_tech, report, reserved)
    check_padding(block, report)
    check_reserved(block, db_tech, report, reserved)

    failed = 0
    for rule in ("trunk layers", "trunk spacing", "padding", "reserved Metal5"):
        count = report.counts.get(rule, 0)
        print("%s %s: %d violations" % ("PASS" if count == 0 else "FAIL", rule, count))
        failed += count
    print("RULES %s" % ("PASS" if failed == 0 else "FAIL"))
    sys.exit(1 if failed else 0)


try:
    main()
except SystemExit:
    raise
except Exception as error:
    print("FAIL the check stopped: %s: %s" % (type(error).__name__, error))
    print("RULES FAIL")
    sys.exit(1)
