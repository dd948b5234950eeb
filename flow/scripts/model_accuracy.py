#!/usr/bin/env python3
import argparse
import os

GROUPS = {
    "top_register": "top registers and macros",
    "top_port": "top outputs",
    "partition_input": "partition inputs",
    "partition_output": "partition outputs",
}
CHECKS = ("setup", "hold")

parser = argparse.ArgumentParser(description="Endpoint slack with the partitions' timing views against flat timing")
parser.add_argument("--work", required=True, help="folder of the sessions' slack lists")
parser.add_argument("--commit", required=True)
parser.add_argument("--timer", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("sessions", nargs="+", help="MODE:CORNER:VIEW, compared with MODE_CORNER_flat")
args = parser.parse_args()


def read_session(path):
    if not os.path.isfile(path):
        raise SystemExit("model_accuracy: %s is missing" % path)
    rows = [line.rstrip("\n").split("\t") for line in open(path)]
    if not rows or rows[-1] != ["end"] or any(len(row) != 6 for row in rows[:-1]):
        raise SystemExit("model_accuracy: %s is cut short or malformed" % path)
    clocks = {row[1]: float(row[2]) for row in rows[:-1] if row[0] == "clock"}
    return {row[1]: row for row in rows[:-1] if row[0] != "clock"}, clocks


def pairs(view, flat, groups, column):
    found = []
    for name, row in view.items():
        other = flat.get(name)
        if row[0] in groups and other is not None and other[0] == row[0] and row[column] and other[column]:
            found.append((name, float(row[column]), float(other[column])))
    return found


def stats(found):
    optimistic = max(found, key=lambda pair: pair[1] - pair[2])
    pessimistic = min(found, key=lambda pair: pair[1] - pair[2])
    differences = [view - flat for _, view, flat in found]
    return {
        "count": len(found),
        "optimistic": optimistic[1] - optimistic[2],
        "optimistic_at": optimistic[0],
        "pessimistic": pessimistic[1] - pessimistic[2],
        "pessimistic_at": pessimistic[0],
        "mean": sum(differences) / len(differences),
        "mean_abs": sum(abs(d) for d in differences) / len(differences),
        "view": min(view for _, view, _ in found),
        "flat": min(flat for _, _, flat in found),
    }


everything, between_registers, by_group, arrivals = [], [], [], []
for session in args.sessions:
    mode, corner, view_name = session.split(":")
    view, view_clocks = read_session(os.path.join(args.work, "%s_%s_%s.tsv" % (mode, corner, view_name)))
    flat, flat_clocks = read_session(os.path.join(args.work, "%s_%s_flat.tsv" % (mode, corner)))
    key = (mode, corner, view_name)
    for check, column in zip(CHECKS, (2, 3)):
        found = pairs(view, flat, GROUPS, column)
        if not found:
            raise SystemExit("model_accuracy: no endpoint of %s has a %s slack in both sessions" % (session, check))
        everything.append(key + (check, stats(found)))
        for group, label in GROUPS.items():
            found = pairs(view, flat, {group}, column)
            if found:
                by_group.append(key + (check, label, stats(found)))
    for check, column in zip(CHECKS, (4, 5)):
        found = pairs(view, flat, {"partition_input", "partition_output"}, column)
        if not found:
            raise SystemExit("model_accuracy: no partition pin of %s has a %s path between registers" % (session, check))
        between_registers.append(key + (check, stats(found)))
    for clock, arrival in view_clocks.items():
        arrivals.append(key + (clock, arrival, flat_clocks.get(clock)))

# REPORT
HEAD = "%-6s %-6s %-6s %-6s "
FIGURES = "%9s %10s %11s %9s %9s %10s %10s  %s, %s"
TITLES = FIGURES % ("endpoints", "optimistic", "pessimistic", "mean", "mean abs", "worst view", "worst flat",
                    "optimistic at", "pessimistic at")


def figures(values):
    return FIGURES % (values["count"], "%+.3f" % values["optimistic"], "%+.3f" % values["pessimistic"],
                      "%+.3f" % values["mean"], "%.3f" % values["mean_abs"], "%.3f" % values["view"],
                      "%.3f" % values["flat"], values["optimistic_at"], values["pessimistic_at"])


lines = [
    "Endpoint slack of the top's routed layout, partitions as timing views against flat",
    "",
    "commit  %s" % args.commit,
    "timer   %s, one corner a session" % args.timer,
    "",
    "A difference is the slack with the partitions' timing views less the flat slack,",
    "in ns, so a positive figure means that the view is optimistic. The optimistic",
    "and pessimistic columns give the largest difference each way, and the last",
    "column names the endpoint of each. Every endpoint with a slack in both",
    "sessions is compared. A partition pin counts as an endpoint with the slack of",
    "the worst path through it, which the flat session finds through the cell pins",
    "of the pin's inner net. The view column names the partition's timing view.",
    "The top's sign-off reads the merged view in every mode.",
    "",
    "The port budgets count from the clock arrival at the register nearest the mean",
    "arrival of the registers that a session sees. The flat session sees the",
    "partitions' registers too and may pick another register, so paths from and to",
    "the top's ports move with that choice. The third table leaves those paths out:",
    "it takes the paths through each partition pin that start or end at the top's",
    "own registers.",
    "",
    "ALL ENDPOINTS",
    HEAD % ("mode", "corner", "view", "check") + TITLES,
]
lines += [HEAD % row[:4] + figures(row[4]) for row in everything]

lines += ["", "BY GROUP", HEAD % ("mode", "corner", "view", "check") + "%-26s " % "group" + TITLES]
lines += [HEAD % row[:4] + "%-26s " % row[4] + figures(row[5]) for row in by_group]

lines += ["", "PARTITION PINS, PATHS BETWEEN THE TOP'S REGISTERS", HEAD % ("mode", "corner", "view", "check") + TITLES]
lines += [HEAD % row[:4] + figures(row[4]) for row in between_registers]

lines += ["", "MEAN CLOCK ARRIVAL AT THE REGISTERS", HEAD % ("mode", "corner", "view", "clock") + "%9s %9s" % ("view", "flat")]
lines += [HEAD % row[:4] + "%9.3f %9s" % (row[4], "-" if row[5] is None else "%.3f" % row[5]) for row in arrivals]

os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
open(args.out, "w").write("\n".join(lines) + "\n")
print("\n".join(lines[lines.index("ALL ENDPOINTS"):lines.index("BY GROUP") - 1]))
