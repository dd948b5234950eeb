#!/usr/bin/env python3
import argparse
import re

# Metal5 is not a signal layer of the partition. Its only shapes there are the
# supply stacks' pads and the reserved tracks, so the abstract blocks Metal5
# only over the stack columns and leaves the rest to the top's buses.
SPACING = 0.21

parser = argparse.ArgumentParser(description="Partition abstract with Metal5 open between the supply columns")
parser.add_argument("bloated")
parser.add_argument("columns")
parser.add_argument("antennas")
parser.add_argument("out")
args = parser.parse_args()

text = open(args.bloated).read()
width, height = (float(v) for v in re.search(r"SIZE ([\d.]+) BY ([\d.]+)", text).groups())

# METAL5
rects = []
for line in open(args.columns):
    x0, y0, x1, y1 = (float(v) for v in line.split())
    rects.append("      RECT %.3f %.3f %.3f %.3f ;\n" % (x0 - SPACING, y0, x1 + SPACING, y1))
obs = re.search(r"^(\s*)LAYER Metal5 ;\n(?:\s*RECT[^\n]*\n)+", text, re.M)
if not obs:
    raise SystemExit("abstract_lef: no Metal5 obstruction in %s" % args.bloated)
text = text[:obs.start()] + obs.group(1) + "LAYER Metal5 ;\n" + "".join(rects) + text[obs.end():]

# TOPMETAL1
# The grid writes the supply pins only where the stripes meet the outline. The
# top joins them from TopMetal2 anywhere along their length, so each pin runs
# the full height, and TopMetal1 is blocked only between the pins.
columns = set()
for net in ("VDD", "VSS"):
    pin = re.search(r"(PIN %s\n.*?LAYER TopMetal1 ;\n)((?:\s*RECT[^\n]*\n)+)" % net, text, re.S)
    if not pin:
        raise SystemExit("abstract_lef: no TopMetal1 pin for %s" % net)
    spans = sorted({tuple(float(v) for v in r.split()[1:5:2])
                    for r in pin.group(2).strip().splitlines()})
    columns.update(spans)
    body = "".join("        RECT %.3f 0 %.3f %.3f ;\n" % (x0, x1, height) for x0, x1 in spans)
    text = text[:pin.start(2)] + body + text[pin.end(2):]
gap = 1.64
free, start = [], 0.0
for x0, x1 in sorted(columns):
    if x0 - gap > start:
        free.append((start, x0 - gap))
    start = x1 + gap
if start < width:
    free.append((start, width))
obs = re.search(r"^(\s*)LAYER TopMetal1 ;\n(?:\s*RECT[^\n]*\n)+", text[text.index("OBS"):], re.M)
begin = text.index("OBS") + obs.start()
end = text.index("OBS") + obs.end()
body = "".join("      RECT %.3f 0 %.3f %.3f ;\n" % (x0, x1, height) for x0, x1 in free)
text = text[:begin] + obs.group(1) + "LAYER TopMetal1 ;\n" + body + text[end:]

# ANTENNA AREAS
# The router's abstract writer may give its own areas or none, so every signal
# pin gets the areas summed from the cell pins on its net in the partition.
areas = {}
for line in open(args.antennas):
    name, _, gate, diff = line.split()
    areas[name] = (float(gate), float(diff))
AREA_LINE = re.compile(r"\s*ANTENNA(GATE|DIFF)AREA ([\d.]+)")
signal_pins = []
differing = []


def pin_antennas(match):
    name, body = match.group(1), match.group(2)
    if "USE SIGNAL ;" not in body:
        return match.group(0)
    if name not in areas:
        raise SystemExit("abstract_lef: no antenna areas for pin %s" % name)
    gate, diff = areas[name]
    signal_pins.append(name)

    head, port = body.split("    PORT\n", 1)
    lines = head.splitlines(keepends=True)
    given = {"GATE": 0.0, "DIFF": 0.0}
    for line in lines:
        area = AREA_LINE.match(line)
        if area:
            given[area.group(1)] += float(area.group(2))
    if abs(given["GATE"] - gate) > 5e-5 or abs(given["DIFF"] - diff) > 5e-5:
        differing.append(name)

    lines = [line for line in lines if not AREA_LINE.match(line)]
    model = next((i for i, line in enumerate(lines) if "ANTENNAMODEL" in line), None)
    if gate > 0:
        if model is None:
            lines.append("    ANTENNAMODEL OXIDE1 ;\n")
            model = len(lines) - 1
        lines.insert(model + 1, "    ANTENNAGATEAREA %.4f ;\n" % gate)
    if diff > 0:
        lines.insert(len(lines) if model is None else model, "    ANTENNADIFFAREA %.4f ;\n" % diff)
    return "  PIN %s\n%s    PORT\n%s" % (name, "".join(lines), port)


text = re.sub(r"^  PIN (\S+)\n(.*?\n  END \1\n)", pin_antennas, text, flags=re.M | re.S)

open(args.out, "w").write(text)
print("abstract_lef: Metal5 blocked over %d supply columns, %d TopMetal1 supply pins"
      % (len(rects), len(columns)))
print("abstract_lef: antenna areas on %d signal pins, %d of them other than the writer's%s"
      % (len(signal_pins), len(differing), "".join(" " + name for name in differing[:5])))
