#!/usr/bin/env python3
import argparse
import os
import re

parser = argparse.ArgumentParser(
    description="Refuse hand-off constraints that name a pin, cell or net inside the block, or a line that is not "
                "a known constraint")
parser.add_argument("sdc", nargs="+")
args = parser.parse_args()

COMMANDS = {
    "current_design", "create_clock", "create_generated_clock", "set_clock_uncertainty", "set_propagated_clock",
    "set_clock_latency", "set_clock_transition", "set_clock_groups", "set_input_delay", "set_output_delay",
    "set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path", "set_load", "set_driving_cell",
    "set_input_transition", "set_case_analysis", "set_timing_derate", "set_max_transition", "set_max_capacitance",
    "set_max_fanout", "set_units",
}
QUERIES = {"get_ports", "get_clocks", "all_inputs", "all_outputs", "all_clocks", "list"}
QUERY = re.compile(r"\[\s*(\w+)")
QUOTED = re.compile(r"\{[^{}]*\}")


# Commands with their first line number, continuation lines joined.
def commands(path):
    found, text, first = [], "", 0
    for number, line in enumerate(open(path), 1):
        if not text:
            first = number
        text += line.rstrip("\n")
        if text.endswith("\\"):
            text = text[:-1] + " "
            continue
        if text.strip() and not text.lstrip().startswith("#"):
            found.append((first, text.strip()))
        text = ""
    if text:
        found.append((first, text.strip()))
    return found


failures = []
for path in args.sdc:
    name = os.path.basename(path)
    if not os.path.isfile(path):
        failures.append("%s is missing" % path)
        continue
    delays, before = 0, len(failures)
    for number, command in commands(path):
        word = command.split()[0]
        if word not in COMMANDS:
            failures.append("%s line %d: %s is not a known constraint" % (name, number, word))
            continue
        for query in QUERY.findall(QUOTED.sub("{}", command)):
            if query not in QUERIES:
                failures.append("%s line %d: %s names an object inside the block" % (name, number, query))
        if "-reference_pin" in command:
            failures.append("%s line %d: -reference_pin names a pin inside the block" % (name, number))
        delays += word in ("set_input_delay", "set_output_delay")
    if delays == 0:
        failures.append("%s has no port delay, so it is cut short or no hand-off constraint" % name)
    elif len(failures) == before:
        print("PASS %s: %d port delays against ports and clocks only" % (name, delays))

for failure in failures:
    print("FAIL %s" % failure)
print("HANDOFF SDC %s" % ("FAIL" if failures else "PASS"))
raise SystemExit(1 if failures else 0)
