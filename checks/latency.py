#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

from netlist import expression, read_netlist

LIMIT = 5
TARGET = re.compile(r"g_chan\[(\d+)\]\.u_channel\.u_mixer\.operand_")
SOURCES = ("samp_data", "samp_valid")


def fail(message):
    print("FAIL %s" % message)
    print("LATENCY FAIL")
    sys.exit(1)


# LIBERTY
def read_liberty(path):
    """Per cell: its pins by direction, and for a flop the pins of next_state."""
    cells = {}
    text = open(path).read()
    for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        name = match.group(1)
        body_start = match.end()
        depth, index = 1, body_start
        while depth and index < len(text):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        body = text[body_start:index]
        pins = {}
        for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)direction\s*:\s*\"?(\w+)", body, re.S):
            pins[pin.group(1)] = pin.group(3)
        for bus in re.finditer(r"\bbus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{.*?bus_type\s*:\s*\"?(\w+).*?direction\s*:\s*\"?(\w+)", body, re.S):
            pins[bus.group(1)] = bus.group(3)
        kind, data = "comb", None
        flop = re.search(r"\bff\s*\([^)]*\)\s*\{(.*?)\}", body, re.S)
        if flop:
            kind = "flop"
            state = re.search(r"next_state\s*:\s*\"([^\"]+)\"", flop.group(1))
            data = set(re.findall(r"\w+", state.group(1))) if state else set()
        elif re.search(r"\blatch\s*\(", body) or "clock_gating_integrated_cell" in body:
            kind = "latch"
        elif re.search(r"\bmemory\s*\(|\bis_macro_cell\s*:\s*true", body):
            kind = "macro"
        cells[name] = {"pins": pins, "kind": kind, "data": data}
    return cells


# GRAPH
def build(modules, top, part, cells, graph, prefix, module_name):
    module = modules[module_name]
    targets = []
    for cell, inst, pins in module["instances"]:
        if cell == "assign":
            for source, sink in zip(pins["A"], pins["Y"]):
                graph[prefix + source].append((prefix + sink, 0))
            continue
        if cell == part:
            inner = prefix + inst + "/"
            inner_module = modules[part]
            for pin, bits in pins.items():
                if pin not in inner_module["directions"]:
                    fail("pin %s of %s is not a port of %s" % (pin, inst, part))
                inner_bits = expression([pin], inner_module["widths"])
                if len(bits) != len(inner_bits):
                    fail("pin %s of %s has %d bits, its port %d" % (pin, inst, len(bits), len(inner_bits)))
                for outer, inner_bit in zip(bits, inner_bits):
                    if inner_module["directions"][pin] == "input":
                        graph[prefix + outer].append((inner + inner_bit, 0))
                    else:
                        graph[inner + inner_bit].append((prefix + outer, 0))
            targets += build(modules, top, part, cells, graph, inner, part)
            continue
        if cell not in cells:
            fail("cell %s of %s is in no Liberty file" % (cell, prefix + inst))
        info = cells[cell]
        outputs = [bit for pin, bits in pins.items() if info["pins"].get(pin) == "output" for bit in bits]
        if info["kind"] == "latch":
            continue
        for pin, bits in pins.items():
            if info["pins"].get(pin) != "input":
                continue
            if info["kind"] == "flop" and pin not in info["data"]:
                continue
            weight = 0 if info["kind"] == "comb" else 1
            for bit in bits:
                for out in outputs:
                    graph[prefix + bit].append((prefix + out, weight))
        match = TARGET.search(inst)
        if match and info["kind"] == "flop":
            channel = int(match.group(1))
            for out in outputs:
                targets.append((prefix.rstrip("/"), channel, prefix + out))
    return targets


def distances(graph, starts):
    """Fewest register stages from the starts to every net."""
    best = {start: 0 for start in starts}
    queue = collections.deque(starts)
    while queue:
        net = queue.popleft()
        for nxt, weight in graph.get(net, ()):
            cost = best[net] + weight
            if cost < best.get(nxt, 1 << 30):
                best[nxt] = cost
                if weight:
                    queue.append(nxt)
                else:
                    queue.appendleft(nxt)
    return best


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--part-netlist", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--package", required=True)
    args = parser.parse_args()

    for path in [args.top_netlist, args.part_netlist, args.package] + args.liberty:
        if not os.path.isfile(path):
            fail("missing input: %s" % path)
    package = dict(re.findall(r"localparam int (\w+) = (\d+);", open(args.package).read()))
    if "CHANNELS_PER_PART" not in package or "PARTS" not in package:
        fail("cannot read the channel count from %s" % args.package)
    per_part, parts = int(package["CHANNELS_PER_PART"]), int(package["PARTS"])

    cells = {}
    for path in args.liberty:
        cells.update(read_liberty(path))
    modules = {}
    try:
        modules.update(read_netlist(args.part_netlist))
        modules.update(read_netlist(args.top_netlist))
    except (ValueError, IndexError) as error:
        fail("cannot parse a netlist: %s" % error)
    if "atr_top" not in modules or "atr_part" not in modules:
        fail("missing input: the netlists hold no atr_top or no atr_part")

    graph = collections.defaultdict(list)
    targets = build(modules, "atr_top", "atr_part", cells, graph, "", "atr_top")
    instances = sorted({inst for inst, _, _ in targets})
    print("partition instances: %s" % " ".join(instances))
    if len(instances) != parts:
        fail("found %d partitions with mixer operand registers, expected %d" % (len(instances), parts))

    # A channel beyond the package's count would go unchecked.
    failed = 0
    for inst in instances:
        extra = sorted({chan for name, chan, _ in targets if name == inst} - set(range(per_part)))
        if extra:
            print("FAIL %s: mixer operand registers of channel %s, and the package has %d channels a partition" % (
                inst, ", ".join(str(chan) for chan in extra), per_part))
            failed += 1

    for source in SOURCES:
        if source not in modules["atr_top"]["directions"]:
            fail("missing input: atr_top has no port %s" % source)
        best = distances(graph, expression([source], modules["atr_top"]["widths"]))
        seen = set()
        for part_index, inst in enumerate(instances):
            for channel in range(per_part):
                nets = [net for name, chan, net in targets if name == inst and chan == channel]
                stages = sorted({best.get(net) for net in nets}, key=lambda v: (v is None, v))
                label = "channel %d (%s channel %d)" % (part_index * per_part + channel, inst, channel)
                if not nets or None in stages:
                    print("FAIL %s %s: no path to the mixer operand register" % (label, source))
                    failed += 1
                    continue
                text = "%d" % stages[0] if len(stages) == 1 else "%d to %d" % (stages[0], stages[-1])
                good = len(stages) == 1 and stages[0] <= LIMIT
                print("%s %s %s: %s register stages" % ("PASS" if good else "FAIL", label, source, text))
                failed += 0 if good else 1
                seen.update(stages)
        if len(seen) > 1:
            print("FAIL %s: the channels differ (%s stages)" % (source, ", ".join(str(v) for v in sorted(seen))))
            failed += 1
    print("LATENCY %s" % ("PASS" if failed == 0 else "FAIL"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
