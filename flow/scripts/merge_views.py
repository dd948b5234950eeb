#!/usr/bin/env python3
import argparse
import re

parser = argparse.ArgumentParser(
    description="Join two timing views of one corner, written with a mode pin low and high, into one view whose "
                "differing arcs are conditioned on that pin")
parser.add_argument("low", help="view written with the pin held low")
parser.add_argument("high", help="view written with the pin held high")
parser.add_argument("--pin", required=True)
parser.add_argument("--library", required=True, help="name of the joined library")
parser.add_argument("--tolerance", type=float, default=0.001, help="largest difference of two equal values, in ns or pF")
parser.add_argument("--out", required=True)
args = parser.parse_args()

PIN = re.compile(r'^    pin\("(.+)"\) \{$')
TEMPLATE = re.compile(r"^  lu_table_template\((\w+)\) \{$")
NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:e[-+]?\d+)?")


def fail(message):
    raise SystemExit("merge_views: %s" % message)


# Returns the lines, the templates by name, the pins by name and the header
# attributes that name the corner. A pin holds its own lines, apart from its
# timing groups, and the timing groups with their related pins.
def read_view(path):
    lines = open(path).read().split("\n")
    templates, pins, corner = {}, {}, {}
    index = 0
    while index < len(lines):
        line = lines[index]
        template = TEMPLATE.match(line)
        pin = PIN.match(line)
        if template:
            end = lines.index("  }", index)
            templates[template.group(1)] = lines[index + 1:end]
            index = end
        elif pin:
            end = lines.index("    }", index)
            pins[pin.group(1)] = read_pin(lines[index:end + 1], path, index)
            index = end
        elif re.match(r"^  nom_(process|temperature|voltage) :", line):
            key, value = line.strip().rstrip(";").split(" : ")
            corner[key] = value
        index += 1
    if not pins:
        fail("%s has no pin" % path)
    return lines, templates, pins, corner


def read_pin(lines, path, offset):
    own, groups = [], []
    index = 0
    while index < len(lines):
        if lines[index] != "      timing() {":
            own.append(lines[index])
            index += 1
            continue
        end = lines.index("      }", index)
        group = lines[index:end + 1]
        related = [line.split('"')[1] for line in group if line.strip().startswith("related_pin :")]
        if len(related) > 1:
            fail("%s: the timing group at line %d has several related pins" % (path, offset + index + 1))
        if any(line.strip().startswith("when :") for line in group):
            fail("%s: the timing group at line %d already has a condition" % (path, offset + index + 1))
        groups.append(((related or [""])[0], group))
        index = end + 1
    return own, groups


def same(left, right):
    if len(left) != len(right):
        return False
    for one, other in zip(left, right):
        numbers, others = NUMBER.findall(one), NUMBER.findall(other)
        if NUMBER.sub("#", one) != NUMBER.sub("#", other):
            return False
        if any(abs(float(a) - float(b)) > args.tolerance for a, b in zip(numbers, others)):
            return False
    return True


low_lines, low_templates, low_pins, low_corner = read_view(args.low)
high_lines, high_templates, high_pins, high_corner = read_view(args.high)
if low_corner != high_corner:
    fail("the views are of different corners: %s against %s" % (low_corner, high_corner))
if set(low_pins) != set(high_pins):
    fail("the views have different pins: %s" % sorted(set(low_pins) ^ set(high_pins)))
if args.pin not in low_pins:
    fail("the views have no pin %s" % args.pin)

# TEMPLATES OF THE HIGH VIEW
# A template of the high view takes the name of the low view's template with
# the same axes, or is added under a name of its own.
renamed, added = {}, []
for name, body in high_templates.items():
    match = [other for other, text in low_templates.items() if text == body]
    if match:
        renamed[name] = match[0]
    else:
        renamed[name] = "%s_high" % name
        added += ["  lu_table_template(%s_high) {" % name] + body + ["  }"]


def rename_templates(group):
    return [re.sub(r"\((template_\d+)\)", lambda found: "(%s)" % renamed[found.group(1)], line) for line in group]


def conditioned(group, condition):
    return group[:1] + ['        when : "%s";' % condition] + group[1:]


# JOINED PINS
# The arcs between two pins stay as they are when both views agree on all of
# them. Otherwise each view's arcs between those pins are kept under its own
# value of the mode pin. Every arc of such a pair is conditioned, because the
# timer drops an unconditioned arc wherever a conditioned one between the
# same pins holds.
joined = {}
report = []
for name, (own, groups) in low_pins.items():
    high_own, high_groups = high_pins[name]
    if not same(own, high_own):
        fail("pin %s differs outside its timing groups" % name)
    changed = []
    for other in dict.fromkeys([pin for pin, _ in groups + high_groups]):
        low_set = [group for pin, group in groups if pin == other]
        high_set = [group for pin, group in high_groups if pin == other]
        if len(low_set) != len(high_set) or not all(same(a, rename_templates(b)) for a, b in zip(low_set, high_set)):
            changed.append(other)
            report.append("%s from %s: %d arcs with %s low, %d with it high"
                          % (name, other or "the clock tree", len(low_set), args.pin, len(high_set)))
    kept = []
    for position, (other, group) in enumerate(groups):
        if other not in changed:
            kept += group
            continue
        kept += conditioned(group, "!%s" % args.pin)
        if other not in [pin for pin, _ in groups[position + 1:]]:
            for high_group in [high_group for pin, high_group in high_groups if pin == other]:
                kept += conditioned(rename_templates(high_group), args.pin)
    for other in [pin for pin in changed if pin not in [pin for pin, _ in groups]]:
        for high_group in [high_group for pin, high_group in high_groups if pin == other]:
            kept += conditioned(rename_templates(high_group), args.pin)
    joined[name] = own[:-1] + kept + own[-1:]

# WRITE
out = []
index = 0
while index < len(low_lines):
    line = low_lines[index]
    pin = PIN.match(line)
    if pin:
        out += joined[pin.group(1)]
        index = low_lines.index("    }", index) + 1
        continue
    if line.startswith("library ("):
        line = "library (%s) {" % args.library
    out.append(line)
    index += 1
if added:
    last_template = max(index for index, line in enumerate(out) if TEMPLATE.match(line))
    end = out.index("  }", last_template)
    out[end + 1:end + 1] = added
open(args.out, "w").write("\n".join(out))
for line in report:
    print("conditioned %s" % line)
print("joined %s: %d pins, %d pin pairs conditioned on %s, %d templates added"
      % (args.library, len(low_pins), len(report), args.pin, sum(TEMPLATE.match(line) is not None for line in added)))
